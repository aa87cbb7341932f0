// One lane of the weight engine.
// The lane takes every other group in IFFT order and runs a fixed period of 100 cycles per
// group: the Gram unit works on group n while the factorization unit has groups n-1 to n-4
// in its four stages, the product unit group n-5 and the writer group n-6. Nothing in the
// lane stalls, so every read and write happens at a cycle fixed from the start pulse.
module engine_lane #(
    parameter LANE = 0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        go,
    input  wire        bank,
    input  wire [3:0]  user_mask,
    input  wire [15:0] beta,
    input  wire [15:0] floor_level,

    output wire        hc_rd_en,
    output wire [11:0] hc_rd_addr,
    input  wire [35:0] hc_rd_data,

    output wire        w_we,
    output wire [12:0] w_addr,
    output wire [35:0] w_data,
    output wire        x_we,
    output wire [7:0]  x_addr,
    output wire [15:0] x_data,
    output wire        toggle,

    output wire        report,
    output wire [3:0]  report_floored,
    output wire        report_empty,
    output wire [7:0]  report_saturated,

    output wire [11*55-1:0] uc_pipe,
    input  wire [11*55-1:0] uc_pipe_shared,

    output reg         running,
    output reg         done
);

    `include "engine_microcode.vh"

    localparam GROUPS = 7'd50;
    localparam LAST_PERIOD = GROUPS + FACTOR_STAGES[6:0] + 7'd1;
    localparam LAST_CYCLE = 7'd81;

    // period and cycle counters
    reg [6:0] period;
    reg [6:0] cycle;

    always @(posedge clk) begin
        done <= 1'b0;
        if (rst) begin
            running <= 1'b0;
            period <= 7'd0;
            cycle <= 7'd0;
        end else if (go && !running) begin
            running <= 1'b1;
            period <= 7'd0;
            cycle <= 7'd0;
        end else if (running) begin
            if (period == LAST_PERIOD && cycle == LAST_CYCLE) begin
                running <= 1'b0;
                done <= 1'b1;
            end else if (cycle == PERIOD - 1) begin
                cycle <= 7'd0;
                period <= period + 7'd1;
            end else begin
                cycle <= cycle + 7'd1;
            end
        end
    end

    // lane groups in IFFT order: 50, 52 .. 98, 0, 2 .. 48 on lane 0, one more on lane 1
    function [6:0] group_of;
        input [6:0] index;
        reg   [7:0] order;
        begin
            order = {index, 1'b0} + LANE + 8'd50;
            group_of = (order >= 8'd100) ? order[6:0] - 7'd100 : order[6:0];
        end
    endfunction

    wire [6:0] product_index = period - 7'd1 - FACTOR_STAGES[6:0];
    wire [6:0] writer_index = period - 7'd2 - FACTOR_STAGES[6:0];
    wire       gram_active = running && period < GROUPS;
    wire       product_active = running && !product_index[6] && product_index < GROUPS;
    wire       writer_active = running && !writer_index[6] && writer_index < GROUPS;

    // Gram unit
    wire        ring_we;
    wire [7:0]  ring_addr;
    wire [35:0] ring_data;
    wire        inject_we;
    wire [8:0]  inject_addr;
    wire [35:0] inject_data;
    wire        status_we;
    wire [2:0]  status_block;
    wire [6:0]  status_s_g;
    wire [11:0] status_shift;
    wire        status_empty;
    wire [7:0]  status_e_h;
    wire [19:0] status_beta_shift;

    wire signed [39:0] gram_round_re, gram_round_im;
    wire signed [7:0]  gram_shift_re, gram_shift_im;
    wire signed [39:0] product_round_re, product_round_im;
    wire signed [17:0] rounded_re, rounded_im;
    wire        clipped_re, clipped_im;

    engine_gram gram (
        .clk(clk), .rst(rst), .cycle(cycle), .active(gram_active), .group(group_of(period)), .block(period[2:0]),
        .user_mask(user_mask), .hc_rd_en(hc_rd_en), .hc_rd_addr(hc_rd_addr), .hc_rd_data(hc_rd_data),
        .ring_we(ring_we), .ring_addr(ring_addr), .ring_data(ring_data),
        .round_re(gram_round_re), .round_im(gram_round_im), .round_shift_re(gram_shift_re),
        .round_shift_im(gram_shift_im), .rounded_re(rounded_re), .rounded_im(rounded_im),
        .clipped_re(clipped_re), .clipped_im(clipped_im), .inject_we(inject_we), .inject_addr(inject_addr), .inject_data(inject_data),
        .status_we(status_we), .status_block(status_block), .status_s_g(status_s_g),
        .status_shift(status_shift), .status_empty(status_empty), .status_e_h(status_e_h),
        .status_beta_shift(status_beta_shift));

    // channel words kept for the product unit, eight groups
    reg  [35:0] ring [0:255];
    wire [7:0]  ring_rd_addr;
    reg  [35:0] ring_rd_data;

    always @(posedge clk) begin
        if (ring_we)
            ring[ring_addr] <= ring_data;
        ring_rd_data <= ring[ring_rd_addr];
    end

    // group status for the product unit and the writer
    reg [6:0]  block_s_g [0:7];
    reg [11:0] block_shift [0:7];
    reg [7:0]  block_e_h [0:7];
    reg        block_empty [0:7];

    always @(posedge clk)
        if (status_we) begin
            block_s_g[status_block] <= status_s_g;
            block_shift[status_block] <= status_shift;
            block_e_h[status_block] <= status_e_h;
            block_empty[status_block] <= status_empty;
        end

    // factorization unit
    wire [35:0] export_a, export_b;
    wire [5:0]  query_e_min;
    wire [3:0]  query_kill;
    wire [7:0]  query_saturated;
    wire [2:0]  next_block = period[2:0] - FACTOR_STAGES[2:0];

    engine_factor #(.OWN_ROM(LANE == 0)) factor (
        .clk(clk), .rst(rst), .cycle(cycle), .period(period), .running(running),
        .user_mask(user_mask), .beta(beta), .floor_level(floor_level),
        .inject_we(inject_we), .inject_addr(inject_addr), .inject_data(inject_data),
        .status_we(status_we), .status_block(status_block), .status_empty(status_empty),
        .status_beta_shift(status_beta_shift), .status_column_shift(status_shift),
        .export_a(export_a), .export_b(export_b),
        .uc_pipe(uc_pipe), .uc_pipe_shared(uc_pipe_shared),
        .query_block(next_block), .query_e_min(query_e_min), .query_kill(query_kill),
        .query_saturated(query_saturated));

    // The product unit works on block period - 6 and the writer on block period - 7 for a
    // whole period, and the Gram unit writes neither block's status in that time, so both read
    // it straight from the block tables. The factorization context is taken at the period's end.
    reg  [2:0]  product_block, writer_block;
    wire [11:0] product_shift = block_shift[product_block];

    reg  [5:0]  product_e_min, writer_e_min;
    reg  [3:0]  product_kill, writer_kill;
    reg  [7:0]  product_saturated, writer_saturated;
    reg  signed [7:0] b_shift;

    // shift of B: f_v + floor((s_g + 17) / 2) - 16 with f_v = 16 + e_min
    wire signed [7:0] next_b_shift = $signed({{2{query_e_min[5]}}, query_e_min})
                                     + ($signed({block_s_g[next_block][6], block_s_g[next_block]} + 8'sd17) >>> 1);

    wire [35:0] peak0, peak1, peak2, peak3;
    wire [5:0]  length0, length1, length2, length3;
    wire [7:0]  product_clips;
    wire [8:0]  clip_sum = {1'b0, product_saturated} + {1'b0, product_clips};

    always @(posedge clk)
        if (cycle == PERIOD - 1) begin
            writer_block <= product_block;
            writer_e_min <= product_e_min;
            writer_kill <= product_kill;
            writer_saturated <= clip_sum[8] ? 8'hff : clip_sum[7:0];

            product_block <= next_block;
            product_e_min <= query_e_min;
            product_kill <= query_kill;
            product_saturated <= query_saturated;
            b_shift <= next_b_shift;
        end

    // product unit
    wire [5:0]  wtemp_rd_addr;
    wire [71:0] wtemp_rd_data;

    engine_product #(.OFF_SHIFT(V_OFF_EXTRA)) product (
        .clk(clk), .rst(rst), .cycle(cycle), .active(product_active), .block(product_index[2:0]),
        .parity(product_index[0]), .column_shift(product_shift),
        .export_a(export_a), .export_b(export_b), .ring_rd_addr(ring_rd_addr), .ring_rd_data(ring_rd_data),
        .round_re(product_round_re), .round_im(product_round_im), .rounded_re(rounded_re),
        .rounded_im(rounded_im), .clipped_re(clipped_re), .clipped_im(clipped_im),
        .wtemp_rd_addr(wtemp_rd_addr), .wtemp_rd_data(wtemp_rd_data),
        .column_peak0(peak0), .column_peak1(peak1), .column_peak2(peak2), .column_peak3(peak3),
        .column_length0(length0), .column_length1(length1), .column_length2(length2), .column_length3(length3),
        .saturated(product_clips));

    // one rounding unit for B in cycles 14 to 75 and for G from cycle 91 to cycle 6 of the next
    // period; the turn is registered so that the selection is the last logic before the unit's
    // input register
    wire [6:0] next_cycle = (cycle == PERIOD - 1) ? 7'd0 : cycle + 7'd1;
    reg        gram_turn;

    always @(posedge clk)
        gram_turn <= next_cycle >= 7'd77 || next_cycle < 7'd8;

    wire signed [39:0] round_value_re = gram_turn ? gram_round_re : product_round_re;
    wire signed [39:0] round_value_im = gram_turn ? gram_round_im : product_round_im;
    engine_round #(.IN(40), .OUT(18), .LEFT(0), .RIGHT(28), .INPUT_REG(1)) round_real (
        .clk(clk), .value(round_value_re), .shift(gram_turn ? gram_shift_re : b_shift),
        .result(rounded_re), .clipped(clipped_re));
    engine_round #(.IN(40), .OUT(18), .LEFT(0), .RIGHT(28), .INPUT_REG(1)) round_imag (
        .clk(clk), .value(round_value_im), .shift(gram_turn ? gram_shift_im : b_shift),
        .result(rounded_im), .clipped(clipped_im));

    // writer
    engine_writer writer (
        .clk(clk), .rst(rst), .cycle(cycle), .active(writer_active), .parity(writer_index[0]), .bank(bank),
        .group(group_of(writer_index)), .user_mask(user_mask),
        .column_peak0(peak0), .column_peak1(peak1), .column_peak2(peak2),
        .column_peak3(peak3), .column_length0(length0), .column_length1(length1),
        .column_length2(length2), .column_length3(length3), .column_shift(block_shift[writer_block]),
        .s_g(block_s_g[writer_block]), .e_h(block_e_h[writer_block]),
        .e_min(writer_e_min), .kill(writer_kill), .empty(block_empty[writer_block]), .saturated(writer_saturated),
        .wtemp_rd_addr(wtemp_rd_addr), .wtemp_rd_data(wtemp_rd_data),
        .w_we(w_we), .w_addr(w_addr), .w_data(w_data), .x_we(x_we), .x_addr(x_addr), .x_data(x_data),
        .toggle(toggle), .report(report), .report_floored(report_floored), .report_empty(report_empty),
        .report_saturated(report_saturated));

endmodule
