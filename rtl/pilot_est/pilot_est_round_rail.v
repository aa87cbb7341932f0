// One rail of the serial rounder

module pilot_est_round_rail (
    input  wire               clk,
    input  wire               load,
    input  wire signed [36:0] value,
    input  wire               shift_right,
    input  wire               shift_left,
    input  wire               step_eight,
    input  wire               finish,
    input  wire               right,
    output reg  signed [17:0] result,
    output reg                overflow
);

    reg signed [36:0] work;
    reg               lost, negative;

    // (work + 1) >> 1 leaves +-131071 exactly when work >= 2^18 - 1 or
    // work <= -2^18. Inside that range it is (work >> 1) plus bit 0, and only
    // the low 19 bits of work matter.
    wire [17:0] rounded = work[18:1] + {17'd0, work[0]};
    wire        fits_high = work[36:17] == {20{1'b0}} || work[36:17] == {20{1'b1}};
    wire        round_high = work[36] ? (work[36:18] != {19{1'b1}} || work[17:0] == 18'd0)
                                      : (work[36:18] != {19{1'b0}} || work[17:0] == {18{1'b1}});
    wire        left_over = lost || !fits_high || work == -37'sd131072;

    always @(posedge clk) begin
        if (load) begin
            work <= value;
            lost <= 1'b0;
            negative <= value[36];
        end else if (shift_right) begin
            work <= step_eight ? work >>> 8 : work >>> 1;
        end else if (shift_left) begin
            lost <= lost || (step_eight ? work[36:28] != {9{work[36]}} : work[36] != work[35]);
            work <= step_eight ? work <<< 8 : work <<< 1;
        end

        if (finish) begin
            if (right) begin
                overflow <= round_high;
                result <= round_high ? (work[36] ? -18'sd131071 : 18'sd131071) : rounded;
            end else begin
                overflow <= left_over;
                result <= left_over ? (negative ? -18'sd131071 : 18'sd131071) : work[17:0];
            end
        end
    end

endmodule
