// Behavioural model of the ECP5 DELAYF for project simulation
`timescale 1ps/1fs

module DELAYF #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0,
    parameter TAP_PS    = 25
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output reg  Z = 1'b0,
    output wire CFLAG
);

    // The tap size is a model figure, not a datasheet value. DIRECTION low
    // adds delay on each rising MOVE, high removes it. LOADN low reloads
    // DEL_VALUE. CFLAG is high at the end of the range in the chosen direction.

    integer taps = DEL_VALUE;

    always @(negedge LOADN)
        taps = DEL_VALUE;

    always @(posedge MOVE)
        if (LOADN === 1'b1) begin
            if (DIRECTION == 1'b0 && taps < 127)
                taps = taps + 1;
            else if (DIRECTION == 1'b1 && taps > 0)
                taps = taps - 1;
        end

    assign CFLAG = (DIRECTION == 1'b0) ? (taps == 127) : (taps == 0);

    // Each edge is scheduled with a constant value, because Verilator 5.046
    // reads the right-hand side of a delayed assignment at the end of the
    // delay and would drop pulses shorter than the delay.
    always @(posedge A)
        Z <= #(TAP_PS * taps) 1'b1;

    always @(negedge A)
        Z <= #(TAP_PS * taps) 1'b0;

endmodule
