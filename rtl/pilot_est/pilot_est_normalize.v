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

    // Round half up and saturate with one adder. Of the two values that would
    // round to +-2^17, the top one keeps its increment back and the bottom one
    // always takes it, which gives sat18 exactly.
    reg  [18:0]        window_held;
    wire signed [17:0] half = window_held[18:1];
    wire               increment = (half == 18'sd131071) ? 1'b0
                                 : (half == -18'sd131072) ? 1'b1 : window_held[0];

    // A second register keeps the latency of the lane's former FIFO output
    // register
    reg signed [17:0] saturated;

    always @(posedge clk) begin
        window_held <= window;
        saturated <= half + $signed({17'd0, increment});
        result <= saturated;
    end

endmodule
