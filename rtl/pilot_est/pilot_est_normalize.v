// Block normalization of one rail, sat18(rnd(value, length - 17)) in four stages

module pilot_est_normalize (
    input  wire               clk,
    input  wire signed [35:0] value,
    input  wire [5:0]         length,
    output reg  signed [17:0] result
);

    // The caller guarantees |value| < 2^length, so shifting left by 35 - length
    // loses only sign copies and the window [35:17] holds the rounding bit.
    wire [5:0] shift = 6'd35 - length;

    // Coarse shift, multiples of eight
    reg [25:0] coarse;
    reg [2:0]  fine_shift;

    always @(posedge clk) begin
        case (shift[5:3])
            3'd0:    coarse <= value[35:10];
            3'd1:    coarse <= value[27:2];
            3'd2:    coarse <= {value[19:0], 6'd0};
            3'd3:    coarse <= {value[11:0], 14'd0};
            default: coarse <= {value[3:0], 22'd0};
        endcase
        fine_shift <= shift[2:0];
    end

    // Fine shift and round half up
    reg  [18:0]        window;
    reg  signed [18:0] rounded;

    always @* begin
        case (fine_shift)
            3'd0:    window = coarse[25:7];
            3'd1:    window = coarse[24:6];
            3'd2:    window = coarse[23:5];
            3'd3:    window = coarse[22:4];
            3'd4:    window = coarse[21:3];
            3'd5:    window = coarse[20:2];
            3'd6:    window = coarse[19:1];
            default: window = coarse[18:0];
        endcase
    end

    // (w + 1) >> 1 is (w >> 1) plus the bit shifted out
    always @(posedge clk)
        rounded <= $signed({window[18], window[18:1]}) + $signed({18'd0, window[0]});

    // Symmetric saturation, and a register to keep the latency of the lane's
    // former FIFO output register
    reg signed [17:0] saturated;

    always @(posedge clk) begin
        if (rounded == 19'sd131072)
            saturated <= 18'sd131071;
        else if (rounded == -19'sd131072)
            saturated <= -18'sd131071;
        else
            saturated <= rounded[17:0];
        result <= saturated;
    end

endmodule
