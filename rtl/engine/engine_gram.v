// Gram unit of one weight engine lane.
// It reads a group's 32 channel words and its exponent from the Hc store, one word every
// other cycle, and forms the ten Gram entries exactly in one complex MAC whose eight
// accumulators circulate in a ring. The ring keeps turning after the last chain, and the
// normalization takes the diagonal, its carry check and the eight rounded words from the
// ring output as they pass, writing G into the factorization register file at the start
// of the next period.
module engine_gram (
    input  wire        clk,
    input  wire        rst,
    input  wire [6:0]  cycle,
    input  wire        active,
    input  wire [6:0]  group,
    input  wire [2:0]  block,
    input  wire [3:0]  user_mask,

    output wire        hc_rd_en,
    output wire [11:0] hc_rd_addr,
    input  wire [35:0] hc_rd_data,

    output wire        ring_we,
    output wire [7:0]  ring_addr,
    output wire [35:0] ring_data,

    output wire signed [39:0] round_re,
    output wire signed [39:0] round_im,
    output reg  signed [7:0]  round_shift_re,
    output reg  signed [7:0]  round_shift_im,
    input  wire signed [17:0] rounded_re,
    input  wire signed [17:0] rounded_im,
    input  wire        clipped_re,
    input  wire        clipped_im,

    output reg         inject_we,
    output reg  [8:0]  inject_addr,
    output wire [35:0] inject_data,

    output reg         status_we,
    output reg  [2:0]  status_block,
    output reg  [6:0]  status_s_g,
    output reg  [11:0] status_shift,
    output reg         status_empty,
    output reg  [7:0]  status_e_h,
    output reg  [19:0] status_beta_shift
);

    `include "engine_microcode.vh"

    localparam EXPONENT_READ = 7'd64;
    localparam OP_FIRST = 7'd11;
    localparam OP_LAST = 7'd74;
    localparam DIAGONAL = 7'd83;
    localparam CARRY = 7'd91;
    localparam ENTRIES = 7'd99;

    function [5:0] bit_length;
        input [39:0] value;
        integer index;
        begin
            bit_length = 6'd0;
            for (index = 0; index < 40; index = index + 1)
                if (value[index])
                    bit_length = index[5:0] + 6'd1;
        end
    endfunction

    function [17:0] magnitude;
        input [17:0] value;
        begin
            magnitude = value[17] ? -value : value;
        end
    endfunction

    // loader, one read on every even cycle; the word is registered here three cycles later
    assign hc_rd_en = active && !cycle[0] && cycle <= EXPONENT_READ;
    assign hc_rd_addr = (cycle == EXPONENT_READ) ? 12'd3200 + {5'd0, group} : {group, cycle[5:1]};

    reg [35:0] hc_word;

    always @(posedge clk)
        hc_word <= hc_rd_data;

    // Capture, and the OR of each column's magnitudes. Only the bit length of the column peak
    // is used, and the OR has the same length as the largest magnitude, so no compare is needed.
    wire        capture = active && cycle[0] && cycle >= 7'd3 && cycle <= 7'd65;
    wire [4:0]  word = cycle[5:1] - 5'd1;
    wire [1:0]  word_user = word[1:0];
    wire [35:0] masked = user_mask[word_user] ? hc_word : 36'd0;
    reg  [17:0] peak_re, peak_im;
    reg  [1:0]  peak_user;
    reg         peak_first, peak_valid;
    wire [17:0] word_bits = peak_re | peak_im;

    reg [35:0] h [0:7];
    reg [17:0] column_bits [0:3];
    reg [7:0]  e_h;

    // the product unit reads a block of the ring five periods later, so the word goes in as it is captured
    assign ring_we = capture;
    assign ring_addr = {block, word};
    assign ring_data = masked;

    always @(posedge clk) begin
        peak_re <= magnitude(masked[35:18]);
        peak_im <= magnitude(masked[17:0]);
        peak_user <= word_user;
        peak_first <= word[4:2] == 3'd0;
        peak_valid <= capture;
        if (peak_valid)
            column_bits[peak_user] <= peak_first ? word_bits : column_bits[peak_user] | word_bits;
        if (capture)
            h[{word[2], word_user}] <= masked;
        if (active && cycle == EXPONENT_READ + 7'd3)
            e_h <= hc_word[7:0];
    end

    // column shifts, at most EQ_MAX; only a peak longer than 17 - EQ_MAX bits needs its length
    localparam TOP = 17 - EQ_MAX;

    reg [2:0] shift [0:3];
    reg [2:0] next_shift [0:3];
    reg [5:0] peak_length;
    integer shift_user, load_user;

    always @* begin
        for (shift_user = 0; shift_user < 4; shift_user = shift_user + 1) begin
            peak_length = bit_length({{(40 - 18 + TOP){1'b0}}, column_bits[shift_user][17:TOP]});
            if (column_bits[shift_user] == 18'd0)
                next_shift[shift_user] = 3'd0;
            else if (peak_length == 6'd0)
                next_shift[shift_user] = EQ_MAX[2:0];
            else
                next_shift[shift_user] = 3'd1 - peak_length[2:0] - TOP[2:0];
        end
    end

    always @(posedge clk)
        if (cycle == 7'd67)
            for (load_user = 0; load_user < 4; load_user = load_user + 1)
                shift[load_user] <= next_shift[load_user];

    // gram operands, chain m read on cycles 11 + 8m to 18 + 8m
    wire [6:0] op_cycle = cycle - OP_FIRST;
    wire       op_valid = active && cycle >= OP_FIRST && cycle <= OP_LAST;
    wire       op_bank = op_cycle[3];
    wire [2:0] step = op_cycle[2:0];
    wire       op_first = op_cycle[6:3] == 4'd0;

    reg [1:0] index_a;
    reg [1:0] index_b;

    always @* begin
        case (step)
            3'd0: begin index_a = 2'd1; index_b = 2'd0; end
            3'd1: begin index_a = 2'd2; index_b = 2'd0; end
            3'd2: begin index_a = 2'd3; index_b = 2'd0; end
            3'd3: begin index_a = 2'd2; index_b = 2'd1; end
            3'd4: begin index_a = 2'd3; index_b = 2'd1; end
            3'd5: begin index_a = 2'd3; index_b = 2'd2; end
            3'd6: begin index_a = 2'd0; index_b = 2'd1; end
            default: begin index_a = 2'd2; index_b = 2'd3; end
        endcase
    end

    wire [35:0] operand_a = h[{op_bank, index_a}];
    wire [35:0] operand_b = h[{op_bank, index_b}];
    wire        norm = step[2] & step[1];

    // a * conj(b), or |a|^2 and |b|^2 for the diagonal. The operand selection sits between
    // the operand registers and the multipliers, and the term goes into the ring adder without
    // a register, so the operands are read a cycle later than the ring needs its terms.
    reg  [35:0] a_1, b_1;
    reg  signed [35:0] p0, p1, p2, p3;
    reg         norm_1, norm_2, first_1, first_2, valid_1, valid_2;
    wire signed [17:0] m0a = a_1[35:18];
    wire signed [17:0] m0b = norm_1 ? a_1[35:18] : b_1[35:18];
    wire signed [17:0] m1a = a_1[17:0];
    wire signed [17:0] m1b = norm_1 ? a_1[17:0] : b_1[17:0];
    wire signed [17:0] m2a = norm_1 ? b_1[35:18] : a_1[17:0];
    wire signed [17:0] m2b = b_1[35:18];
    wire signed [17:0] m3a = norm_1 ? b_1[17:0] : a_1[35:18];
    wire signed [17:0] m3b = b_1[17:0];

    always @(posedge clk) begin
        a_1 <= operand_a;
        b_1 <= operand_b;
        norm_1 <= norm;
        first_1 <= op_first;
        valid_1 <= op_valid && !rst;

        p0 <= m0a * m0b;
        p1 <= m1a * m1b;
        p2 <= m2a * m2b;
        p3 <= m3a * m3b;
        norm_2 <= norm_1;
        first_2 <= first_1;
        valid_2 <= valid_1 && !rst;
    end

    wire signed [39:0] term_re = {{4{p0[35]}}, p0} + {{4{p1[35]}}, p1};
    wire signed [39:0] term_im = norm_2 ? {{4{p2[35]}}, p2} + {{4{p3[35]}}, p3} : {{4{p2[35]}}, p2} - {{4{p3[35]}}, p3};

    // eight accumulators in a ring, one turn per chain; slot s of the last chain leaves
    // the ring at cycles 77 + s + 8k until the next group overwrites it. The ring is a LUT RAM
    // whose one address counts round, so each word is read and rewritten every eight cycles.
    reg  [2:0]  ring_position;
    reg  [79:0] ring [0:7];
    wire [79:0] ring_out = ring[ring_position];
    wire signed [39:0] out_re = ring_out[79:40];
    wire signed [39:0] out_im = ring_out[39:0];
    wire signed [39:0] next_re = valid_2 ? (first_2 ? term_re : out_re + term_re) : out_re;
    wire signed [39:0] next_im = valid_2 ? (first_2 ? term_im : out_im + term_im) : out_im;

    always @(posedge clk) begin
        ring[ring_position] <= {next_re, next_im};
        ring_position <= rst ? 3'd0 : ring_position + 3'd1;
    end

    // diagonal lengths as slots 6 and 7 pass, then the normalization shift over two cycles
    reg [5:0] length [0:3];
    wire [6:0] shifted [0:3];
    reg [6:0] longest_01, longest_23;
    reg [5:0] plain_01, plain_23;
    reg [6:0] try_shift;
    reg [6:0] base_shift;
    reg       empty;

    genvar length_user;
    generate
        for (length_user = 0; length_user < 4; length_user = length_user + 1) begin : shifted_length
            assign shifted[length_user] = {1'b0, length[length_user]} + {3'd0, shift[length_user], 1'b0};
        end
    endgenerate

    always @(posedge clk) begin
        if (cycle == DIAGONAL) begin
            length[0] <= bit_length(out_re);
            length[1] <= bit_length(out_im);
        end
        if (cycle == DIAGONAL + 7'd1) begin
            length[2] <= bit_length(out_re);
            length[3] <= bit_length(out_im);
        end
        if (cycle == DIAGONAL + 7'd3) begin
            longest_01 <= (shifted[0] > shifted[1]) ? shifted[0] : shifted[1];
            longest_23 <= (shifted[2] > shifted[3]) ? shifted[2] : shifted[3];
            plain_01 <= (length[0] > length[1]) ? length[0] : length[1];
            plain_23 <= (length[2] > length[3]) ? length[2] : length[3];
        end
        if (cycle == DIAGONAL + 7'd4) begin
            try_shift <= ((longest_01 > longest_23) ? longest_01 : longest_23) - 7'd17;
            base_shift <= {1'b0, (plain_01 > plain_23) ? plain_01 : plain_23} - 7'd17;
            empty <= plain_01 == 6'd0 && plain_23 == 6'd0;
        end
    end

    // rounding requests: diagonals at 91 and 92 with the trial shift, then slots 6, 7, 0 .. 5;
    // each shift is worked out a cycle ahead from the slot that the ring will present next, and
    // its column part a cycle before that
    reg  [2:0]  slot;
    reg  [1:0]  pair_i, pair_j;
    reg  [3:0]  offset_re, offset_im;
    reg  [6:0]  norm_shift;
    wire [6:0]  next_cycle = (cycle == 7'd99) ? 7'd0 : cycle + 7'd1;
    wire [6:0]  later_cycle = (cycle >= 7'd98) ? cycle - 7'd98 : cycle + 7'd2;
    wire        checking = next_cycle == CARRY || next_cycle == CARRY + 7'd1;
    wire [6:0]  base = checking ? try_shift : norm_shift;
    wire [7:0]  base_wide = {base[6], base};

    always @* begin
        slot = (later_cycle >= 7'd77) ? later_cycle[2:0] - 3'd5 : later_cycle[2:0] - 3'd1;
        case (slot)
            3'd0: begin pair_i = 2'd1; pair_j = 2'd0; end
            3'd1: begin pair_i = 2'd2; pair_j = 2'd0; end
            3'd2: begin pair_i = 2'd3; pair_j = 2'd0; end
            3'd3: begin pair_i = 2'd2; pair_j = 2'd1; end
            3'd4: begin pair_i = 2'd3; pair_j = 2'd1; end
            3'd5: begin pair_i = 2'd3; pair_j = 2'd2; end
            3'd6: begin pair_i = 2'd0; pair_j = 2'd1; end
            default: begin pair_i = 2'd2; pair_j = 2'd3; end
        endcase
    end

    // a diagonal word carries |a|^2 and |b|^2, the others a * conj(b)
    wire [2:0] shift_i = shift[pair_i];
    wire [2:0] shift_j = shift[pair_j];
    wire [3:0] shift_pair = {1'b0, shift_i} + {1'b0, shift_j};
    wire       diagonal = slot[2] & slot[1];

    always @(posedge clk) begin
        offset_re <= diagonal ? {shift_i, 1'b0} : shift_pair;
        offset_im <= diagonal ? {shift_j, 1'b0} : shift_pair;
        round_shift_re <= base_wide - {4'd0, offset_re};
        round_shift_im <= base_wide - {4'd0, offset_im};
    end

    assign round_re = out_re;
    assign round_im = out_im;

    // a diagonal that rounds to 2^17 clips, and the shift grows by one; never below G_SHIFT_MIN
    reg        carry;
    wire       carry_seen = carry | clipped_re | clipped_im;
    wire [6:0] final_shift = try_shift + {6'd0, carry_seen};

    always @(posedge clk) begin
        if (cycle == CARRY + 7'd3)
            carry <= clipped_re | clipped_im;
        if (cycle == CARRY + 7'd4)
            norm_shift <= ($signed(final_shift) < G_SHIFT_MIN) ? G_SHIFT_MIN[6:0] : final_shift;
    end

    // results reach the register file three cycles after each request, slots 6, 7, 0 .. 5 as
    // words 0 to 7 in cycles 2 to 9 of the next period
    reg       flushing;
    reg [2:0] flush_block;
    wire      flush_cycle = cycle >= 7'd1 && cycle < 7'd9;
    wire [2:0] next_word = cycle[2:0] - 3'd1;

    always @(posedge clk) begin
        if (cycle == ENTRIES) begin
            flushing <= active && !rst;
            flush_block <= block;
        end
        inject_we <= flushing && flush_cycle && !rst;
        inject_addr <= {flush_block, 3'd0, next_word};
    end

    assign inject_data = {rounded_re, rounded_im};

    // group status; the beta shift only goes below zero for groups held at the minimum G shift
    reg signed [7:0] beta_shift [0:3];

    integer beta_user, status_user;

    wire signed [7:0] beta_base = 8'sd17 + {base_shift[6], base_shift} - {norm_shift[6], norm_shift};

    always @*
        for (beta_user = 0; beta_user < 4; beta_user = beta_user + 1)
            beta_shift[beta_user] = beta_base + {4'd0, shift[beta_user], 1'b0};

    always @(posedge clk) begin
        status_we <= active && cycle == CARRY + 7'd5 && !rst;
        status_block <= block;
        status_s_g <= norm_shift;
        status_shift <= {shift[3], shift[2], shift[1], shift[0]};
        status_empty <= empty;
        status_e_h <= e_h;
        for (status_user = 0; status_user < 4; status_user = status_user + 1)
            status_beta_shift[5 * status_user +: 5] <= beta_shift[status_user][7] ? 5'd0 :
                (beta_shift[status_user][6:5] != 2'd0) ? 5'd31 : beta_shift[status_user][4:0];
    end

endmodule
