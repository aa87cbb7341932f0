// Twiddles of the last radix-2^2 pair: 1, -j, W8 and W8^3 by slot position.
// W8^3 is taken as -j followed by W8, so one pair of multipliers by
// cos(pi/4) serves both, and -j alone is a swap with one negation.
module fft_rotator_w8 (
    input  wire               clk,
    input  wire               rst,
    input  wire [3:0]         tag_transform,
    input  wire [3:0]         tag_inverse,
    input  wire               in_valid,
    // Bit 0 of the label does not move the twiddle.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]         in_slot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [1:0]         in_tag,
    input  wire signed [17:0] in_re,
    input  wire signed [17:0] in_im,
    output reg                out_valid,
    output reg  [1:0]         out_slot,
    output reg  [1:0]         out_tag,
    output reg  [17:0]        out_complement_re,
    output reg  [17:0]        out_complement_im,
    output reg                saturated,
    output reg                saturated_inverse
);

    localparam LATENCY = 4;

    // cos(pi/4) in Q2.16, as in the octant table
    localparam signed [17:0] HALF_ROOT = 18'sd46341;

    // Positions 3 and 7 of each eight take -j, positions 5 and 7 take W8. The
    // stages ahead delay by 4092 slots, so the position is the label's plus two.
    wire [2:0] position = {in_slot[3:2] + 2'd1, in_slot[1]};
    wire       turn = position[1] && position[0];
    wire       multiply = position[2] && position[0];

    // Positions without W8 multiply by 2^16 instead, so the products carry
    // the bypass values and only the sum and difference are switched.
    localparam signed [17:0] UNITY = 18'sd65536;

    reg signed [17:0] re_1, im_1;
    reg               multiply_1, multiply_2;
    reg signed [34:0] real_2, imag_2;
    wire signed [17:0] factor_1 = multiply_1 ? HALF_ROOT : UNITY;
    // The low 15 bits only feed the rounding carry.
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [34:0] sum_3, difference_3;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        re_1 <= turn ? in_im : in_re;
        im_1 <= turn ? -in_re : in_im;
        multiply_1 <= multiply;

        real_2 <= re_1 * factor_1;
        imag_2 <= im_1 * factor_1;
        multiply_2 <= multiply_1;

        sum_3 <= multiply_2 ? imag_2 + real_2 : real_2;
        difference_3 <= multiply_2 ? imag_2 - real_2 : imag_2;
    end

    // Round and saturate. The rounding half is added to the sum from bit 15
    // up, which is the same as adding 2^15 before the shift. A bypassed
    // value comes back exactly and never saturates. The output is inverted
    // for the last butterfly, as in the other twiddle stages.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [19:0] half_up_re = sum_3[34:15] + 20'd1;
    wire [19:0] half_up_im = difference_3[34:15] + 20'd1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [18:0] rounded_re = half_up_re[19:1];
    wire [18:0] rounded_im = half_up_im[19:1];
    wire [1:0]  over_re = {!rounded_re[18] && rounded_re[17],
                           rounded_re[18] && (!rounded_re[17] || rounded_re[16:0] == 17'd0)};
    wire [1:0]  over_im = {!rounded_im[18] && rounded_im[17],
                           rounded_im[18] && (!rounded_im[17] || rounded_im[16:0] == 17'd0)};

    always @(posedge clk) begin
        out_complement_re[17] <= over_re[1] ? 1'b1 : !(over_re[0] | rounded_re[17]);
        out_complement_re[16:1] <= over_re[0] ? 16'hffff : ~(rounded_re[16:1] | {16{over_re[1]}});
        out_complement_re[0] <= !(rounded_re[0] | (|over_re));
        out_complement_im[17] <= over_im[1] ? 1'b1 : !(over_im[0] | rounded_im[17]);
        out_complement_im[16:1] <= over_im[0] ? 16'hffff : ~(rounded_im[16:1] | {16{over_im[1]}});
        out_complement_im[0] <= !(rounded_im[0] | (|over_im));
    end

    // Valid and tag follow the data. Labels rise by one with every valid
    // slot, so the output label is counted rather than carried.
    reg [LATENCY-2:0]   valid_line;
    reg [2*LATENCY-3:0] tag_line;
    wire                valid_last = valid_line[LATENCY-2];
    wire [1:0]          tag_last = tag_line[2*LATENCY-3 -: 2];

    always @(posedge clk) begin
        tag_line <= {tag_line[2*LATENCY-5:0], in_tag};
        out_tag <= tag_last;
        saturated_inverse <= tag_inverse[tag_last];
        if (rst) begin
            valid_line <= {(LATENCY-1){1'b0}};
            out_valid <= 1'b0;
            out_slot <= 2'b11;
            saturated <= 1'b0;
        end else begin
            valid_line <= {valid_line[LATENCY-3:0], in_valid};
            out_valid <= valid_last;
            out_slot <= out_slot + {1'b0, valid_last};
            saturated <= valid_last && tag_transform[tag_last] && |{over_re, over_im};
        end
    end

endmodule
