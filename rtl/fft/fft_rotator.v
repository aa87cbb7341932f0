// Twiddle multiplier after radix-2^2 pair PAIR (block length 2048 / 4^PAIR).
// The exponent comes from the slot position and is folded into the first
// octant to address the common cos/sin table. The product uses three
// multipliers in the form c(a+b) - b(c+s), c(a+b) + a(s-c), and is exact
// before the single rounding to 18 bits.
module fft_rotator #(
    parameter PAIR = 0
) (
    input  wire                    clk,
    input  wire                    rst,
    input  wire [3:0]              tag_transform,
    input  wire [3:0]              tag_inverse,
    // Bit 0 of the label does not move the twiddle.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11-2*PAIR:0]      early_slot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                    in_valid,
    input  wire [1:0]              in_tag,
    input  wire signed [17:0]      in_re,
    input  wire signed [17:0]      in_im,
    output wire [8:0]              table_index,
    input  wire [35:0]             table_value,
    output reg                     out_valid,
    output reg  [9-2*PAIR:0]       out_slot,
    output wire [9-2*PAIR:0]       ahead_slot,
    output reg  [1:0]              out_tag,
    output reg  [17:0]             out_complement_re,
    output reg  [17:0]             out_complement_im,
    output reg                     saturated,
    output reg                     saturated_inverse
);

    localparam LENGTH_BITS = 11 - 2 * PAIR;
    localparam QUARTER_BITS = LENGTH_BITS - 2;
    localparam LATENCY = 5;

    // The label comes from the input of the pair, four cycles ahead of the
    // data, so the twiddle is ready when the data arrive. The stages ahead of
    // this one delay by 4096 - 2^(10 - 2 PAIR) slots, so the block number is
    // one more than the label's.
    wire [1:0] block = early_slot[LENGTH_BITS:LENGTH_BITS-1] + 2'd1;
    wire [QUARTER_BITS-1:0] offset = early_slot[QUARTER_BITS:1];

    // Exponent offset * bitreverse(block), in 2048ths of a turn
    wire [10:0] offset_wide = {{(11 - QUARTER_BITS){1'b0}}, offset};
    wire [10:0] single = block[1] ? offset_wide : 11'd0;
    wire [10:0] double = block[0] ? {offset_wide[9:0], 1'b0} : 11'd0;
    wire [10:0] exponent = single + double;

    // Twiddle fetch, ahead of the data
    reg [10:0] angle;
    reg [2:0]  octant_index, octant_read, octant_table;
    reg [8:0]  index;
    reg [35:0] entry;

    always @(posedge clk) begin
        angle <= exponent << (2 * PAIR);
        octant_index <= angle[10:8];
        index <= angle[8] ? 9'd256 - {1'b0, angle[7:0]} : {1'b0, angle[7:0]};
        octant_read <= octant_index;
        octant_table <= octant_read;
    end

    // The block table needs a register after its read, and the logic table
    // has it inside.
    generate
        if (PAIR < 2) begin : table_register
            always @(posedge clk)
                entry <= table_value;
        end else begin : table_wire
            always @(*)
                entry = table_value;
        end
    endgenerate

    assign table_index = index;

    // Octant symmetry
    wire [17:0] first_entry = entry[35:18];
    wire [17:0] second_entry = entry[17:0];
    wire swap = (octant_table == 3'd1) || (octant_table == 3'd2) || (octant_table == 3'd5) || (octant_table == 3'd6);
    wire cosine_negative = (octant_table >= 3'd2) && (octant_table <= 3'd5);
    wire sine_negative = octant_table[2];
    wire signed [17:0] cosine = swap ? second_entry : first_entry;
    wire signed [17:0] sine = swap ? first_entry : second_entry;

    reg signed [17:0] c_1, s_1;

    wire signed [17:0] c_next = (cosine ^ {18{cosine_negative}}) + {17'd0, cosine_negative};

    always @(posedge clk) begin
        c_1 <= c_next;
        s_1 <= (sine ^ {18{!sine_negative}}) + {17'd0, !sine_negative};
    end

    // The 19-bit pre-add a+b is split as 2*half + odd, so every multiplier
    // operand stays within 18 bits and the product is exact. c(a+b) needs
    // only the cosine, so it starts a cycle before the other two products.
    // Each multiplier registers its operands and its product itself, so an
    // operand goes in as the value that a fabric register of the stage before
    // would hold: the DSP input registers of common_2 hold c_1 and the upper
    // half of a+b, those of real_3 and imag_3 hold im_2, re_2, c+s and s-c.
    reg signed [17:0] re_1, im_1;
    reg               odd_1;
    wire signed [18:0] pre_sum = in_re + in_im;

    always @(posedge clk) begin
        re_1 <= in_re;
        im_1 <= in_im;
        odd_1 <= pre_sum[0];
    end

    // Products. The rotator keeps bits 34:0 of each, the width its sums are
    // sized for.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] common_product, real_product, imag_product;
    /* verilator lint_on UNUSEDSIGNAL */

    fft_multiplier common_multiplier (.clk(clk), .a(c_next), .b(pre_sum[18:1]), .product(common_product));
    fft_multiplier real_multiplier (.clk(clk), .a(im_1), .b(c_1 + s_1), .product(real_product));
    fft_multiplier imag_multiplier (.clk(clk), .a(re_1), .b(s_1 - c_1), .product(imag_product));

    wire signed [34:0] common_2 = common_product[34:0];
    wire signed [34:0] real_3 = real_product[34:0];
    wire signed [34:0] imag_3 = imag_product[34:0];
    reg  signed [18:0] offset_2;
    reg  signed [35:0] total_3;

    always @(posedge clk) begin
        offset_2 <= (odd_1 ? {c_1[17], c_1} : 19'sd0) + 19'sd32768;
        total_3 <= {common_2, 1'b0} + {{17{offset_2[18]}}, offset_2};
    end

    // The low 16 bits only feed the rounding carry.
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [35:0] re_4, im_4;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        re_4 <= total_3 - {real_3[34], real_3};
        im_4 <= total_3 + {imag_3[34], imag_3};
    end

    // Round and saturate. The output is inverted, because the butterfly
    // after this stage takes its input as the complement.
    wire [19:0] rounded_re = re_4[35:16];
    wire [19:0] rounded_im = im_4[35:16];
    wire [1:0]  over_re = {!rounded_re[19] && rounded_re[18:17] != 2'd0,
                           rounded_re[19] && (rounded_re[18:17] != 2'b11 || rounded_re[16:0] == 17'd0)};
    wire [1:0]  over_im = {!rounded_im[19] && rounded_im[18:17] != 2'd0,
                           rounded_im[19] && (rounded_im[18:17] != 2'b11 || rounded_im[16:0] == 17'd0)};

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

    assign ahead_slot = out_slot + {{(9-2*PAIR){1'b0}}, valid_last};

    always @(posedge clk) begin
        tag_line <= {tag_line[2*LATENCY-5:0], in_tag};
        out_tag <= tag_last;
        saturated_inverse <= tag_inverse[tag_last];
        if (rst) begin
            valid_line <= {(LATENCY-1){1'b0}};
            out_valid <= 1'b0;
            out_slot <= {(10-2*PAIR){1'b1}};
            saturated <= 1'b0;
        end else begin
            valid_line <= {valid_line[LATENCY-3:0], in_valid};
            out_valid <= valid_last;
            out_slot <= ahead_slot;
            saturated <= valid_last && tag_transform[tag_last] && |{over_re, over_im};
        end
    end

endmodule
