// Factorization unit of one weight engine lane: Cholesky with rsqrt and the inverse factor V.
// A generated microcode ROM with one word per cycle of the group period drives a two-multiplier
// MAC; each word belongs to one of five stages, so five groups are in flight and group n uses
// register block n mod 8. Results are rounded at one point per operation and written back ten
// cycles after the last issue; a pivot also sets the user's exponent and kill bit.
module engine_factor #(
    parameter OWN_ROM = 1
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [6:0]  cycle,
    input  wire [6:0]  period,
    input  wire        running,
    input  wire [3:0]  user_mask,
    input  wire [15:0] beta,
    input  wire [15:0] floor_level,

    input  wire        inject_we,
    input  wire [8:0]  inject_addr,
    input  wire [35:0] inject_data,

    input  wire        status_we,
    input  wire [2:0]  status_block,
    input  wire        status_empty,
    input  wire [19:0] status_beta_shift,
    input  wire [11:0] status_column_shift,

    output wire [35:0] export_a,
    output wire [35:0] export_b,

    output wire [11*55-1:0] uc_pipe,
    // stages 1, 8 and 9 read no field, so their words stay zero
    // verilator lint_off UNUSEDSIGNAL
    input  wire [11*55-1:0] uc_pipe_shared,
    // verilator lint_on UNUSEDSIGNAL

    input  wire [2:0]  query_block,
    output wire [5:0]  query_e_min,
    output wire [3:0]  query_kill,
    output wire [7:0]  query_saturated
);

    `include "engine_microcode.vh"
    `include "engine_seed.vh"

    localparam GROUPS = 7'd50;
    localparam INIT_PIVOT = 3'd1, INIT_G = 3'd2, INIT_ONE = 3'd3, INIT_Y = 3'd4, INIT_PASS = 3'd5,
               INIT_PIVOT_IM = 3'd6;
    localparam KIND_PIVOT = 2'd1, KIND_SEED = 2'd2, KIND_FINAL = 2'd3;

    function [5:0] bit_length;
        input [41:0] value;
        integer index;
        begin
            bit_length = 6'd0;
            for (index = 0; index < 42; index = index + 1)
                if (value[index])
                    bit_length = index[5:0] + 6'd1;
        end
    endfunction

    // Microcode word of this cycle and its pipeline; the ROM is read two cycles ahead. Lane 1
    // runs exactly one cycle behind lane 0, so it takes each stage from lane 0's next stage
    // and keeps no microcode registers of its own.
    wire [6:0] ahead = (cycle >= PERIOD - 2) ? cycle + 7'd2 - PERIOD : cycle + 7'd2;
    reg  [54:0] rom_word;
    reg  [54:0] own_0, own_1, own_2, own_3, own_4, own_5, own_6, own_7, own_8, own_9, own_10, own_11;

    always @(posedge clk) begin
        rom_word <= uc_word(ahead);
        own_0 <= rom_word;
        own_1 <= own_0;
        own_2 <= own_1;
        own_3 <= own_2;
        own_4 <= own_3;
        own_5 <= own_4;
        own_6 <= own_5;
        own_7 <= own_6;
        own_8 <= own_7;
        own_9 <= own_8;
        own_10 <= own_9;
        own_11 <= own_10;
    end

    // fields read in each stage; only these go to lane 1, because the ports between the lanes
    // stay in the netlist and would otherwise keep every bit of every stage
    localparam [54:0] ONE = 55'd1;
    localparam [54:0] READ_0 = (ONE << UC_VALID) | (55'd7 << UC_STAGE) | (55'd63 << UC_SRC_A) | (55'd63 << UC_SRC_B);
    localparam [54:0] READ_2 = 55'd3 << UC_USER;
    localparam [54:0] READ_3 = (55'd3 << UC_X0) | (55'd3 << UC_X1) | (ONE << UC_Y0) | (ONE << UC_Y1)
                               | (ONE << UC_NEG) | (ONE << UC_DIFF) | (ONE << UC_SINGLE);
    localparam [54:0] READ_4 = 55'd7 << UC_INIT;
    localparam [54:0] READ_5 = (ONE << UC_DBL) | (ONE << UC_TERM) | (55'd3 << UC_TARGET) | (ONE << UC_ACC)
                               | (ONE << UC_FIRST) | (ONE << UC_LAST);
    localparam [54:0] READ_6 = (55'd3 << UC_USER) | (55'd63 << UC_SHIFT) | (ONE << UC_USE_ED) | (ONE << UC_USE_EMIN)
                               | (55'd3 << UC_KIND);
    localparam [54:0] READ_7 = 55'd3 << UC_KIND;
    localparam [54:0] READ_10 = (55'd3 << UC_KIND) | (55'd3 << UC_USER) | (55'd63 << UC_DST) | (ONE << UC_COUNT);

    assign uc_pipe = OWN_ROM ? {own_11 & READ_10, 55'd0, 55'd0, own_8 & READ_7, own_7 & READ_6, own_6 & READ_5,
                                own_5 & READ_4, own_4 & READ_3, own_3 & READ_2, 55'd0, own_1 & READ_0}
                             : {11*55{1'b0}};

    // each stage reads only some fields of its word
    // verilator lint_off UNUSEDSIGNAL
    wire [54:0] uc = OWN_ROM ? own_0 : uc_pipe_shared[0 +: 55];
    wire [54:0] uc_2 = OWN_ROM ? own_2 : uc_pipe_shared[110 +: 55];
    wire [54:0] uc_3 = OWN_ROM ? own_3 : uc_pipe_shared[165 +: 55];
    wire [54:0] uc_4 = OWN_ROM ? own_4 : uc_pipe_shared[220 +: 55];
    wire [54:0] uc_5 = OWN_ROM ? own_5 : uc_pipe_shared[275 +: 55];
    wire [54:0] uc_6 = OWN_ROM ? own_6 : uc_pipe_shared[330 +: 55];
    wire [54:0] uc_7 = OWN_ROM ? own_7 : uc_pipe_shared[385 +: 55];
    wire [54:0] uc_10 = OWN_ROM ? own_10 : uc_pipe_shared[550 +: 55];
    // verilator lint_on UNUSEDSIGNAL

    wire [2:0] uc_stage = uc[UC_STAGE +: 3];
    wire [6:0] group_index = period - 7'd1 - {4'd0, uc_stage};
    wire       issue = running && uc[UC_VALID] && !group_index[6] && group_index < GROUPS;
    wire [2:0] block = group_index[2:0];

    // register file, two copies for two read ports; V is read for the product unit in cycles 0 to 4.
    // The read addresses are registered, so the operands reach the multipliers in stage 4.
    wire [2:0] export_block = period[2:0] - 3'd1 - FACTOR_STAGES[2:0];
    reg  [5:0] export_reg_a, export_reg_b;

    always @* begin
        case (cycle[2:0])
            3'd0: begin export_reg_a = REG_V00[5:0]; export_reg_b = REG_V11[5:0]; end
            3'd1: begin export_reg_a = REG_V22[5:0]; export_reg_b = REG_V33[5:0]; end
            3'd2: begin export_reg_a = REG_V10[5:0]; export_reg_b = REG_V20[5:0]; end
            3'd3: begin export_reg_a = REG_V30[5:0]; export_reg_b = REG_V21[5:0]; end
            default: begin export_reg_a = REG_V31[5:0]; export_reg_b = REG_V32[5:0]; end
        endcase
    end

    wire       exporting = cycle < 7'd5;
    wire [8:0] read_a = exporting ? {export_block, export_reg_a} : {block, uc[UC_SRC_A +: 6]};
    wire [8:0] read_b = exporting ? {export_block, export_reg_b} : {block, uc[UC_SRC_B +: 6]};

    reg        write_we;
    reg [8:0]  write_addr;
    reg [35:0] write_data;

    reg [35:0] file_a [0:511];
    reg [35:0] file_b [0:511];
    reg [8:0]  read_a_1, read_b_1;
    reg [35:0] file_a_out, file_b_out;
    reg [35:0] rf_a, rf_b;

    wire       file_we = inject_we | write_we;
    wire [8:0] file_addr = inject_we ? inject_addr : write_addr;
    wire [35:0] file_data = inject_we ? inject_data : write_data;

    always @(posedge clk) begin
        if (file_we) begin
            file_a[file_addr] <= file_data;
            file_b[file_addr] <= file_data;
        end
        read_a_1 <= read_a;
        read_b_1 <= read_b;
        file_a_out <= file_a[read_a_1];
        file_b_out <= file_b[read_b_1];
        rf_a <= file_a_out;
        rf_b <= file_b_out;
    end

    assign export_a = rf_a;
    assign export_b = rf_b;

    // group status kept per block
    reg [4:0] beta_shift [0:31];
    reg [1:0] column_shift [0:31];
    reg       empty [0:7];
    integer status_user;

    always @(posedge clk)
        if (status_we) begin
            empty[status_block] <= status_empty;
            for (status_user = 0; status_user < 4; status_user = status_user + 1) begin
                beta_shift[{status_block, status_user[1:0]}] <= status_beta_shift[5 * status_user +: 5];
                column_shift[{status_block, status_user[1:0]}] <= status_column_shift[3 * status_user +: 2];
            end
        end

    // control pipeline
    reg        issue_1, issue_2, issue_3, issue_4, issue_5, issue_6, issue_7, issue_8, issue_9, issue_10;
    reg [2:0]  block_1, block_2, block_3, block_4, block_5, block_6, block_7, block_8, block_9, block_10;

    always @(posedge clk) begin
        issue_1 <= issue && !rst;                     block_1 <= block;
        issue_2 <= issue_1 && !rst;                   block_2 <= block_1;
        issue_3 <= issue_2 && !rst;                   block_3 <= block_2;
        issue_4 <= issue_3 && !rst;                   block_4 <= block_3;
        issue_5 <= issue_4 && !rst;                   block_5 <= block_4;
        issue_6 <= issue_5 && uc_5[UC_LAST] && !rst;  block_6 <= block_5;
        issue_7 <= issue_6 && !rst;                   block_7 <= block_6;
        issue_8 <= issue_7 && !rst;                   block_8 <= block_7;
        issue_9 <= issue_8 && !rst;                   block_9 <= block_8;
        issue_10 <= issue_9 && !rst;                  block_10 <= block_9;
    end

    // stage 3: operands; a negated term negates its first operand, a difference the second one
    function signed [17:0] pick_x;
        input [1:0]  select;
        input [35:0] a;
        input [35:0] b;
        begin
            case (select)
                2'd0: pick_x = a[35:18];
                2'd1: pick_x = a[17:0];
                2'd2: pick_x = b[35:18];
                default: pick_x = b[17:0];
            endcase
        end
    endfunction

    wire signed [17:0] pick_0 = pick_x(uc_3[UC_X0 +: 2], rf_a, rf_b);
    wire signed [17:0] pick_1 = pick_x(uc_3[UC_X1 +: 2], rf_a, rf_b);
    reg  signed [17:0] x0, y0, x1, y1;
    reg  [35:0] init_a_4;
    reg  [4:0]  beta_shift_3;
    reg  [1:0]  column_shift_3;

    always @(posedge clk) begin
        beta_shift_3 <= beta_shift[{block_2, uc_2[UC_USER +: 2]}];
        column_shift_3 <= column_shift[{block_2, uc_2[UC_USER +: 2]}];

        x0 <= uc_3[UC_NEG] ? -pick_0 : pick_0;
        y0 <= uc_3[UC_Y0] ? rf_b[17:0] : rf_b[35:18];
        x1 <= uc_3[UC_SINGLE] ? 18'sd0 : (uc_3[UC_NEG] ^ uc_3[UC_DIFF]) ? -pick_1 : pick_1;
        y1 <= uc_3[UC_Y1] ? rf_b[17:0] : rf_b[35:18];
        init_a_4 <= rf_a;
    end

    // stage 4: products, the beta term and the initial value
    reg signed [35:0] p0, p1;
    reg [38:0] beta_term;
    reg [1:0]  column_shift_4, column_shift_5;

    always @(posedge clk) begin
        p0 <= x0 * y0;
        p1 <= x1 * y1;
        beta_term <= {23'd0, beta} << beta_shift_3;
        column_shift_4 <= column_shift_3;
        column_shift_5 <= column_shift_4;
    end

    wire signed [41:0] a_re = {{24{init_a_4[35]}}, init_a_4[35:18]};
    wire signed [41:0] a_im = {{24{init_a_4[17]}}, init_a_4[17:0]};
    reg  signed [41:0] init_re, init_im;

    always @(posedge clk) begin
        case (uc_4[UC_INIT +: 3])
            INIT_PIVOT:    begin init_re <= (a_re <<< 17) + $signed({3'd0, beta_term}); init_im <= 42'sd0; end
            INIT_PIVOT_IM: begin init_re <= (a_im <<< 17) + $signed({3'd0, beta_term}); init_im <= 42'sd0; end
            INIT_G:        begin init_re <= a_re <<< 17; init_im <= a_im <<< 17; end
            INIT_ONE:      begin init_re <= 42'sd1 <<< 32; init_im <= 42'sd0; end
            INIT_Y:        begin init_re <= a_re <<< 23; init_im <= 42'sd0; end
            INIT_PASS:     begin init_re <= a_re; init_im <= 42'sd0; end
            default:       begin init_re <= 42'sd0; init_im <= 42'sd0; end
        endcase
    end

    // stage 5: term, accumulated in one of two accumulators without a register of its own
    wire signed [37:0] pair = {{2{p0[35]}}, p0} + {{2{p1[35]}}, p1};
    wire signed [39:0] pair_wide = {{2{pair[37]}}, pair};
    wire signed [39:0] pair_scaled = uc_5[UC_DBL] ? pair_wide <<< V_OFF_EXTRA : pair_wide;
    reg  signed [41:0] term_re, term_im;

    always @* begin
        if (!uc_5[UC_TERM]) begin
            term_re = 42'sd0;
            term_im = 42'sd0;
        end else
            case (uc_5[UC_TARGET +: 2])
                2'd0: begin term_re = {{2{pair_scaled[39]}}, pair_scaled}; term_im = 42'sd0; end
                2'd1: begin term_re = 42'sd0; term_im = {{2{pair_scaled[39]}}, pair_scaled}; end
                default: begin term_re = {{6{p0[35]}}, p0}; term_im = {{6{p1[35]}}, p1}; end
            endcase
    end

    reg signed [41:0] acc_re [0:1];
    reg signed [41:0] acc_im [0:1];
    wire       acc_index = uc_5[UC_ACC];
    wire signed [41:0] sum_re = (uc_5[UC_FIRST] ? init_re : acc_re[acc_index]) + term_re;
    wire signed [41:0] sum_im = (uc_5[UC_FIRST] ? init_im : acc_im[acc_index]) + term_im;
    reg  signed [41:0] sum_re_6, sum_im_6;

    always @(posedge clk) begin
        acc_re[acc_index] <= sum_re;
        acc_im[acc_index] <= sum_im;
        sum_re_6 <= sum_re;
        sum_im_6 <= sum_im;
    end

    // per-block exponents and kill bits
    reg signed [5:0] e_d [0:31];
    reg        kill [0:31];
    reg signed [5:0] e_min [0:7];
    reg        live_seen [0:7];
    reg [7:0]  saturated [0:7];

    // The floor is compared with the pivot of the unshifted column, floor << (17 + 2 n), so a
    // user that the column shift lifted out of the noise is still floored. The term is
    // registered beside the stage-6 sum to keep its shift out of the compare.
    wire [15:0] floor_lsb = (floor_level == 16'd0) ? 16'd1 : floor_level;
    reg  [21:0] floor_scaled_6;

    always @(posedge clk)
        floor_scaled_6 <= {6'd0, floor_lsb} << {column_shift_5, 1'b0};

    // stage 6: pivot length and kill test, and the rounding shift of every kind; the pivot
    // normalizes to an odd shift s and e_d = (s - 17) / 2, and a killed pivot rounds the
    // constant 2^34 with a shift of 19
    wire [1:0]  user_6 = uc_6[UC_USER +: 2];
    wire [4:0]  slot_6 = {block_6, user_6};
    wire signed [41:0] floor_term = $signed({3'd0, floor_scaled_6, 17'd0});
    wire [5:0]  pivot_length = bit_length(sum_re_6);
    wire signed [7:0] pivot_shift = {2'b00, pivot_length} - 8'sd17 + {7'd0, pivot_length[0]};
    // a pivot below one LSB of G is always floored
    wire        kill_6 = !user_mask[user_6] || empty[block_6] || sum_re_6 < floor_term;
    wire        is_pivot_6 = uc_6[UC_KIND +: 2] == KIND_PIVOT;
    wire signed [7:0] other_shift = {2'b00, uc_6[UC_SHIFT +: 6]}
                                    + (uc_6[UC_USE_ED] ? {{2{e_d[slot_6][5]}}, e_d[slot_6]} : 8'sd0)
                                    - (uc_6[UC_USE_EMIN] ? {{2{e_min[block_6][5]}}, e_min[block_6]} : 8'sd0);
    reg  [4:0]  pivot_half_7;
    reg  signed [7:0] round_shift;
    reg         kill_7;
    reg  signed [41:0] value_re_7, value_im_7;

    always @(posedge clk) begin
        pivot_half_7 <= pivot_shift[5:1];
        kill_7 <= kill_6;
        round_shift <= is_pivot_6 ? (kill_6 ? 8'sd19 : pivot_shift) : other_shift;
        value_re_7 <= sum_re_6;
        value_im_7 <= sum_im_6;
    end

    // stage 7
    wire signed [5:0] pivot_base = $signed({1'b0, pivot_half_7}) - 6'sd8;
    wire        is_pivot_7 = uc_7[UC_KIND +: 2] == KIND_PIVOT;
    wire signed [41:0] round_value_re = (is_pivot_7 && kill_7) ? 42'sd1 <<< 34 : value_re_7;
    reg  signed [5:0]  exponent_8, exponent_9, exponent_10;
    reg         kill_8, kill_9, kill_10;

    always @(posedge clk) begin
        exponent_8 <= pivot_base;
        kill_8 <= kill_7;
        exponent_9 <= exponent_8;
        kill_9 <= kill_8;
        exponent_10 <= exponent_9;
        kill_10 <= kill_9;
    end

    // Stages 7 and 8 round, and stage 9 only holds the result. The rounding units take the
    // stage-7 sums directly, because a register in front of them would hold two 42-bit values
    // and this one holds two 18-bit results.
    wire signed [17:0] round_re, round_im;
    wire        round_clip_re, round_clip_im;
    reg  signed [17:0] rounded_re, rounded_im;
    reg         clipped_re, clipped_im;

    engine_round #(.IN(42), .OUT(18), .LEFT(0), .RIGHT(31)) round_real (
        .clk(clk), .value(round_value_re), .shift(round_shift), .result(round_re),
        .clipped(round_clip_re));
    engine_round #(.IN(42), .OUT(18), .LEFT(0), .RIGHT(31)) round_imag (
        .clk(clk), .value(value_im_7), .shift(round_shift), .result(round_im),
        .clipped(round_clip_im));

    always @(posedge clk) begin
        rounded_re <= round_re;
        rounded_im <= round_im;
        clipped_re <= round_clip_re;
        clipped_im <= round_clip_im;
    end

    // stage 10: result by kind, write back
    wire [1:0]  kind_10 = uc_10[UC_KIND +: 2];
    wire [1:0]  user_10 = uc_10[UC_USER +: 2];
    wire [4:0]  slot_10 = {block_10, user_10};
    wire        pivot_carry = clipped_re;
    wire signed [5:0] pivot_exponent = exponent_10 + $signed({5'd0, pivot_carry});
    wire        live_10 = !kill_10;
    reg  [35:0] result_10;

    always @* begin
        case (kind_10)
            KIND_PIVOT: result_10 = {pivot_carry ? 18'd32768 : rounded_re, 18'd0};
            KIND_SEED:  result_10 = {1'b0, seed_word(rounded_re[16:10]), 18'd0};
            KIND_FINAL: result_10 = kill[slot_10] ? 36'd0 : {rounded_re, rounded_im};
            default:    result_10 = {rounded_re, rounded_im};
        endcase
        write_we = issue_10 && !rst;
        write_addr = {block_10, uc_10[UC_DST +: 6]};
        write_data = result_10;
    end

    // A group clears its block's clip count with the pivot of user 0, before any counted
    // operation of the group, so the count needs no reset and can sit in LUT RAM.
    always @(posedge clk) begin
        if (issue_10 && !rst) begin
            if (kind_10 == KIND_PIVOT) begin
                e_d[slot_10] <= live_10 ? pivot_exponent : 6'sd0;
                kill[slot_10] <= kill_10;
                if (user_10 == 2'd0) begin
                    e_min[block_10] <= live_10 ? pivot_exponent : 6'sd0;
                    live_seen[block_10] <= live_10;
                    saturated[block_10] <= 8'd0;
                end else if (live_10 && (!live_seen[block_10] || pivot_exponent < e_min[block_10])) begin
                    e_min[block_10] <= pivot_exponent;
                    live_seen[block_10] <= 1'b1;
                end
            end else if (uc_10[UC_COUNT] && (clipped_re || clipped_im)) begin
                saturated[block_10] <= (saturated[block_10] >= 8'hfe) ? 8'hff :
                                       saturated[block_10] + {7'd0, clipped_re} + {7'd0, clipped_im};
            end
        end
    end

    assign query_e_min = e_min[query_block];
    assign query_kill = {kill[{query_block, 2'd3}], kill[{query_block, 2'd2}],
                         kill[{query_block, 2'd1}], kill[{query_block, 2'd0}]};
    assign query_saturated = saturated[query_block];

endmodule
