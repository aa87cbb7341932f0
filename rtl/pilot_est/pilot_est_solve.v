// Calibration solve.
//
// For every group and every chain m other than the reference, the solver reads
// a = y(m -> ref) and b = y(ref -> m) from the sum memories, checks both
// coupling powers against the threshold, and divides. It normalizes a and b
// together, forms a conj(b) and |b|^2, inverts the normalized |b|^2 from a seed
// and two Newton-Raphson steps, and rounds the normalized a conj(b) times that
// reciprocal to Q4.14 for the idle bank. It works one step at a time, with one
// multiplier, one serial rounder for both rails and a bit-length unit.

module pilot_est_solve (
    input  wire         clk,
    input  wire         rst,
    input  wire         start,
    input  wire         abort,
    input  wire [2:0]   ref_chain,
    input  wire [31:0]  threshold,
    output wire         reading,
    output wire [8:0]   read_address,
    input  wire [351:0] read_data,
    output reg  [3:0]   read_clear,
    output reg          write,
    output reg  [2:0]   write_chain,
    output reg  [6:0]   write_group,
    output reg  [35:0]  write_value,
    output reg          done,
    output reg  [7:0]   flags
);

    localparam IDLE = 5'd0, NEXT = 5'd1, READ_A = 5'd2, READ_B = 5'd3, TAKE_A = 5'd4, TAKE_B = 5'd5,
               POWER = 5'd6, PEAK = 5'd7, ROUND_A = 5'd8, ROUND_B = 5'd9, PRODUCTS = 5'd10,
               DENOMINATOR = 5'd11, ROUND_DEN = 5'd12, SEED = 5'd13, NEWTON = 5'd14, NUM_PEAK = 5'd15,
               ROUND_NUM = 5'd16, QUOTIENT = 5'd17, ROUND_Q = 5'd18, STORE = 5'd19, FINISH = 5'd20;

    reg [4:0] state;
    reg [4:0] step;
    reg [2:0] chain;
    reg [6:0] group;

    // Word addresses, a in the reference chain's half of the reference core or
    // its partner, b in chain m's half of its own core, as the accumulators
    // laid them out
    wire [2:0] slot = (chain < ref_chain) ? chain : chain - 3'd1;
    wire [1:0] a_core = slot[2] ? ref_chain[2:1] ^ 2'd1 : ref_chain[2:1];
    reg  [8:0] a_base;

    always @* begin
        case (slot[1:0])
            2'd0:    a_base = 9'd100;
            2'd1:    a_base = 9'd200;
            2'd2:    a_base = 9'd300;
            default: a_base = 9'd400;
        endcase
    end

    wire [8:0] a_word = a_base + {2'd0, group};
    wire [8:0] b_word = {2'd0, group};

    reg [8:0] word_address;

    assign reading = state == READ_A || state == READ_B;
    assign read_address = word_address;

    // a and b come back in successive cycles. For each, the cores that do not
    // hold it load zeros into their read register, so an OR of the four words
    // replaces the core select. An abort drops the clear at once, so it cannot
    // reach a pilot's first reads.
    reg         take_half;

    always @(posedge clk) begin
        take_half <= (state == READ_B) ? ref_chain[0] : chain[0];
        if (rst || abort)
            read_clear <= 4'b0000;
        else if (state == READ_A)
            read_clear <= ~(4'b0001 << a_core);
        else if (state == READ_B)
            read_clear <= ~(4'b0001 << chain[2:1]);
        else
            read_clear <= 4'b0000;
    end

    wire [87:0] take_word = read_data[87:0] | read_data[175:88] | read_data[263:176] | read_data[351:264];
    wire [43:0] taken = take_half ? take_word[87:44] : take_word[43:0];

    // Operands and intermediate results
    reg signed [21:0] a_re, a_im, b_re, b_im;
    reg signed [17:0] a18_re, a18_im, b18_re, b18_im;
    reg signed [36:0] num_re, num_im;
    reg        [35:0] den;
    reg               den_zero;
    reg        [5:0]  den_length;
    reg signed [17:0] dn, x, e, n18_re, n18_im;
    reg signed [35:0] p_re;
    reg signed [6:0]  shift;
    reg               weak, zero;

    // Reciprocal seeds
    reg [16:0] seeds [0:63];

    initial $readmemh("rtl/pilot_est/pilot_est_seeds.hex", seeds);

    // Multiplier and accumulator. An operand pair issued in cycle k is
    // collected in k + 2, with the accumulator operation that travels with it.
    reg signed [17:0] mul_x, mul_y;
    reg signed [35:0] mul_p;
    reg signed [47:0] acc;
    reg [5:0]         op_issue, op_held;

    localparam OP_VALID = 5, OP_SET = 4, OP_SUB = 3;

    // Powers from y = 16 yh + yl, as 256 yh^2 + 32 yh yl + yl^2
    wire signed [17:0] a_re_high = a_re[21:4], a_im_high = a_im[21:4];
    wire signed [17:0] b_re_high = b_re[21:4], b_im_high = b_im[21:4];
    wire signed [17:0] a_re_low = {14'd0, a_re[3:0]}, a_im_low = {14'd0, a_im[3:0]};
    wire signed [17:0] b_re_low = {14'd0, b_re[3:0]}, b_im_low = {14'd0, b_im[3:0]};

    reg signed [47:0] term;

    always @* begin
        case (op_held[1:0])
            2'd1:    term = {{4{mul_p[35]}}, mul_p, 8'd0};
            2'd2:    term = {{7{mul_p[35]}}, mul_p, 5'd0};
            default: term = {{12{mul_p[35]}}, mul_p};
        endcase
    end

    wire signed [47:0] acc_base = op_held[OP_SET] ? 48'sd0 : acc;
    wire signed [47:0] acc_next = op_held[OP_SUB] ? acc_base - term : acc_base + term;

    always @(posedge clk) begin
        mul_p <= mul_x * mul_y;
        op_held <= op_issue;
        if (op_held[OP_VALID])
            acc <= acc_next;
    end

    // Bit length of the largest magnitude fed since the last clear
    reg  [39:0] spread;
    reg  [5:0]  spread_length;
    reg  [39:0] feed;
    reg         feed_valid, feed_clear;
    wire [39:0] feed_magnitude = (feed ^ {40{feed[39]}}) + {39'd0, feed[39]};

    function [5:0] bit_length;
        input [39:0] value;
        integer i;
        begin
            bit_length = 6'd0;
            for (i = 0; i < 40; i = i + 1)
                if (value[i])
                    bit_length = i[5:0] + 6'd1;
        end
    endfunction

    always @(posedge clk) begin
        if (feed_valid)
            spread <= feed_clear ? feed_magnitude : spread | feed_magnitude;
        spread_length <= bit_length(spread);
    end

    // One rounder for both rails
    reg                round_start;
    reg signed [36:0]  round_value_re, round_value_im;

    // Each rounding state starts the rounder in its first cycle, with operands
    // that stay put until the rounder has taken them.
    always @* begin
        case (state)
            ROUND_A: begin
                round_value_re = {{15{a_re[21]}}, a_re};
                round_value_im = {{15{a_im[21]}}, a_im};
            end
            ROUND_B: begin
                round_value_re = {{15{b_re[21]}}, b_re};
                round_value_im = {{15{b_im[21]}}, b_im};
            end
            ROUND_DEN: begin
                round_value_re = {1'b0, den};
                round_value_im = 37'sd0;
            end
            ROUND_NUM: begin
                round_value_re = num_re;
                round_value_im = num_im;
            end
            default: begin
                round_value_re = {p_re[35], p_re};
                round_value_im = {mul_p[35], mul_p};
            end
        endcase
    end

    wire               round_both;
    wire signed [17:0] round_re, round_im;
    wire               overflow_re, overflow_im;

    pilot_est_round rounder (
        .clk(clk), .rst(rst), .start(round_start), .value_re(round_value_re), .value_im(round_value_im),
        .shift(shift), .done(round_both), .result_re(round_re), .result_im(round_im),
        .overflow_re(overflow_re), .overflow_im(overflow_im)
    );

    // Newton-Raphson, e = 2^17 - rnd(dn x, 16) and x + rnd(x e, 17)
    // dn x is positive and near 2^33, so its rounding needs no sign handling
    reg  [17:0] rounded_16;
    // |x e| <= 2^34, so the rounded correction fits 19 bits and x plus it 20.
    // (v + 2^16) >> 17 is taken as (v >> 17) plus bit 16.
    reg  signed [18:0] rounded_17;
    wire signed [18:0] correction = mul_p[35:17] + {18'd0, mul_p[16]};
    wire [17:0] error = 18'h20000 - rounded_16;
    wire signed [19:0] x_next = {{2{x[17]}}, x} + {rounded_17[18], rounded_17};
    wire signed [17:0] x_saturated = (x_next > 20'sd131071) ? 18'sd131071
                                   : (x_next < -20'sd131071) ? -18'sd131071 : x_next[17:0];

    // Weak coupling, (|y|^2 >> 12) <= threshold
    wire weak_now = acc[43:12] <= threshold;

    always @(posedge clk) begin
        op_issue <= 6'd0;
        feed_valid <= 1'b0;
        feed_clear <= 1'b0;
        round_start <= 1'b0;
        write <= 1'b0;
        done <= 1'b0;

        if (rst || abort) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE:
                    if (start) begin
                        chain <= 3'd0;
                        group <= 7'd0;
                        flags <= 8'd0;
                        state <= NEXT;
                    end

                NEXT: begin
                    word_address <= a_word;
                    if (chain == ref_chain) begin
                        write <= 1'b1;
                        write_chain <= chain;
                        write_group <= group;
                        write_value <= {18'sd16384, 18'sd0};
                        state <= STORE;
                    end else
                        state <= READ_A;
                end

                READ_A: begin
                    word_address <= b_word;
                    state <= READ_B;
                end

                READ_B:
                    state <= TAKE_A;

                TAKE_A: begin
                    a_re <= taken[43:22];
                    a_im <= taken[21:0];
                    state <= TAKE_B;
                end

                TAKE_B: begin
                    b_re <= taken[43:22];
                    b_im <= taken[21:0];
                    weak <= 1'b0;
                    zero <= 1'b0;
                    step <= 5'd0;
                    state <= POWER;
                end

                // Twelve products, a then b, each rail as yh yh, yh yl, yl yl
                POWER: begin
                    step <= step + 5'd1;
                    case (step)
                        5'd0:  begin mul_x <= a_re_high; mul_y <= a_re_high; op_issue <= 6'b110001; end
                        5'd1:  begin mul_x <= a_re_high; mul_y <= a_re_low;  op_issue <= 6'b100010; end
                        5'd2:  begin mul_x <= a_re_low;  mul_y <= a_re_low;  op_issue <= 6'b100000; end
                        5'd3:  begin mul_x <= a_im_high; mul_y <= a_im_high; op_issue <= 6'b100001; end
                        5'd4:  begin mul_x <= a_im_high; mul_y <= a_im_low;  op_issue <= 6'b100010; end
                        5'd5:  begin mul_x <= a_im_low;  mul_y <= a_im_low;  op_issue <= 6'b100000; end
                        5'd6:  begin mul_x <= b_re_high; mul_y <= b_re_high; op_issue <= 6'b110001; end
                        5'd7:  begin mul_x <= b_re_high; mul_y <= b_re_low;  op_issue <= 6'b100010; end
                        5'd8:  begin mul_x <= b_re_low;  mul_y <= b_re_low;  op_issue <= 6'b100000; end
                        5'd9:  begin mul_x <= b_im_high; mul_y <= b_im_high; op_issue <= 6'b100001; end
                        5'd10: begin mul_x <= b_im_high; mul_y <= b_im_low;  op_issue <= 6'b100010; end
                        5'd11: begin mul_x <= b_im_low;  mul_y <= b_im_low;  op_issue <= 6'b100000; end
                        default: ;
                    endcase
                    // The last product of a is collected in step 7 and of b in
                    // step 13, and each power is in the accumulator a cycle later
                    if (step == 5'd8 || step == 5'd14)
                        weak <= weak || weak_now;
                    if (step == 5'd14) begin
                        step <= 5'd0;
                        state <= PEAK;
                    end
                end

                // Joint bit length of a and b
                PEAK: begin
                    step <= step + 5'd1;
                    feed_valid <= step < 5'd4;
                    feed_clear <= step == 5'd0;
                    case (step[1:0])
                        2'd0:    feed <= {{18{a_re[21]}}, a_re};
                        2'd1:    feed <= {{18{a_im[21]}}, a_im};
                        2'd2:    feed <= {{18{b_re[21]}}, b_re};
                        default: feed <= {{18{b_im[21]}}, b_im};
                    endcase
                    // The fourth value is in the spread two cycles after it is fed
                    if (step == 5'd6) begin
                        shift <= $signed({1'b0, spread_length}) - 7'sd17;
                        round_start <= 1'b1;
                        state <= ROUND_A;
                    end
                end

                ROUND_A:
                    if (round_both) begin
                        a18_re <= round_re;
                        a18_im <= round_im;
                        round_start <= 1'b1;
                        state <= ROUND_B;
                    end

                ROUND_B:
                    if (round_both) begin
                        b18_re <= round_re;
                        b18_im <= round_im;
                        step <= 5'd0;
                        state <= PRODUCTS;
                    end

                // a conj(b) and |b|^2
                PRODUCTS: begin
                    step <= step + 5'd1;
                    case (step)
                        5'd0: begin mul_x <= a18_re; mul_y <= b18_re; op_issue <= 6'b110000; end
                        5'd1: begin mul_x <= a18_im; mul_y <= b18_im; op_issue <= 6'b100000; end
                        5'd2: begin mul_x <= a18_im; mul_y <= b18_re; op_issue <= 6'b110000; end
                        5'd3: begin mul_x <= a18_re; mul_y <= b18_im; op_issue <= 6'b101000; end
                        5'd4: begin mul_x <= b18_re; mul_y <= b18_re; op_issue <= 6'b110000; end
                        5'd5: begin mul_x <= b18_im; mul_y <= b18_im; op_issue <= 6'b100000; end
                        default: ;
                    endcase
                    if (step == 5'd4)
                        num_re <= acc[36:0];
                    if (step == 5'd6)
                        num_im <= acc[36:0];
                    if (step == 5'd8) begin
                        den <= acc[35:0];
                        den_zero <= acc[35:0] == 36'd0;
                        step <= 5'd0;
                        state <= DENOMINATOR;
                    end
                end

                DENOMINATOR: begin
                    step <= step + 5'd1;
                    feed_valid <= step == 5'd0;
                    feed_clear <= 1'b1;
                    feed <= {4'd0, den};
                    if (den_zero) begin
                        zero <= 1'b1;
                        state <= STORE;
                        write <= 1'b1;
                        write_chain <= chain;
                        write_group <= group;
                        write_value <= 36'd0;
                    end else if (step == 5'd3) begin
                        den_length <= spread_length;
                        shift <= $signed({1'b0, spread_length}) - 7'sd17;
                        round_start <= 1'b1;
                        state <= ROUND_DEN;
                    end
                end

                ROUND_DEN:
                    if (round_both) begin
                        dn <= round_re;
                        state <= SEED;
                    end

                SEED: begin
                    x <= {1'b0, seeds[dn[15:10]]};
                    step <= 5'd0;
                    state <= NEWTON;
                end

                // Two steps of eight cycles, dn x and then x e
                NEWTON: begin
                    step <= step + 5'd1;
                    case (step)
                        5'd0, 5'd8:  begin mul_x <= dn; mul_y <= x; end
                        5'd2, 5'd10: rounded_16 <= mul_p[33:16] + {17'd0, mul_p[15]};
                        5'd3, 5'd11: e <= error;
                        5'd4, 5'd12: begin mul_x <= x; mul_y <= e; end
                        5'd6, 5'd14: rounded_17 <= correction;
                        5'd7, 5'd15: x <= x_saturated;
                        default: ;
                    endcase
                    if (step == 5'd15) begin
                        step <= 5'd0;
                        state <= NUM_PEAK;
                    end
                end

                NUM_PEAK: begin
                    step <= step + 5'd1;
                    feed_valid <= step < 5'd2;
                    feed_clear <= step == 5'd0;
                    feed <= (step == 5'd0) ? {{3{num_re[36]}}, num_re} : {{3{num_im[36]}}, num_im};
                    if (step == 5'd4) begin
                        shift <= $signed({1'b0, spread_length}) - 7'sd17;
                        round_start <= 1'b1;
                        state <= ROUND_NUM;
                    end
                end

                ROUND_NUM:
                    if (round_both) begin
                        n18_re <= round_re;
                        n18_im <= round_im;
                        // L + 2 - (length - 17), from the length still in the shift
                        shift <= $signed({1'b0, den_length}) + 7'sd2 - shift;
                        step <= 5'd0;
                        state <= QUOTIENT;
                    end

                QUOTIENT: begin
                    step <= step + 5'd1;
                    if (step == 5'd0) begin
                        mul_x <= n18_re;
                        mul_y <= x;
                    end
                    if (step == 5'd1) begin
                        mul_x <= n18_im;
                        mul_y <= x;
                    end
                    if (step == 5'd2)
                        p_re <= mul_p;
                    if (step == 5'd3) begin
                        round_start <= 1'b1;
                        state <= ROUND_Q;
                    end
                end

                ROUND_Q:
                    if (round_both) begin
                        write <= 1'b1;
                        write_chain <= chain;
                        write_group <= group;
                        write_value <= {round_re, round_im};
                        zero <= zero || overflow_re || overflow_im;
                        state <= STORE;
                    end

                // Record the pair's flag and move on, chains inside groups
                STORE: begin
                    if (chain != ref_chain && (weak || zero))
                        flags[chain] <= 1'b1;
                    chain <= chain + 3'd1;
                    if (chain == 3'd7) begin
                        group <= group + 7'd1;
                        if (group == 7'd99)
                            state <= FINISH;
                        else
                            state <= NEXT;
                    end else
                        state <= NEXT;
                end

                default: begin
                    done <= 1'b1;
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
