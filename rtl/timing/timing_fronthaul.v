// Fronthaul watchdog: mute when no valid frame has come for 300 us
//
// Every frame that passes the format check with a good FCS restarts the
// timer. After an expiry the first valid frame ends the loss, and the mute is
// lifted at the next slot boundary, so no slot goes out in part.

module timing_fronthaul #(
    parameter TIMEOUT_SAMPLES = 9216
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [1:0]  sample_phase,
    input  wire        running,
    input  wire [13:0] slot_sample,
    input  wire        frame_valid,

    output reg         mute,
    output wire        frames_seen,
    output reg         loss
);

    wire strobe = sample_phase == 2'd0 && running;

    reg [13:0] silence;
    reg        expired;

    always @(posedge clk) begin
        if (rst) begin
            silence <= 14'd0;
            expired <= 1'b1;
            mute <= 1'b1;
            loss <= 1'b0;
        end else begin
            loss <= 1'b0;
            if (strobe && slot_sample == 14'd0 && !expired)
                mute <= 1'b0;
            if (frame_valid) begin
                silence <= 14'd0;
                expired <= 1'b0;
            end else if (strobe && !expired) begin
                silence <= silence + 14'd1;
                if (silence == TIMEOUT_SAMPLES[13:0] - 14'd1) begin
                    expired <= 1'b1;
                    mute <= 1'b1;
                    loss <= 1'b1;
                end
            end
        end
    end

    assign frames_seen = !expired;

endmodule
