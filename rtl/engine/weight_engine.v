// Weight engine: regularized zero-forcing weights for 100 subcarrier groups on two lanes.
// A start pulse captures the bank, the user mask, beta and the floor for the whole pass and
// starts lane 0; lane 1 follows one cycle later, so the lanes alternate on the shared Hc read
// port and W write port. Each lane sends one toggle per finished group.
module weight_engine (
    input  wire         clk_weight,
    input  wire         rst_weight,

    input  wire         start,
    input  wire         bank,
    input  wire [3:0]   active_mask,
    input  wire [15:0]  beta,
    input  wire [15:0]  floor,

    output wire         hc_rd_en,
    output reg  [11:0]  hc_rd_addr,
    input  wire [35:0]  hc_rd_data,

    output wire         w_we,
    output reg  [12:0]  w_addr,
    output reg  [35:0]  w_data,
    output wire         x_we,
    output reg  [7:0]   x_addr,
    output reg  [15:0]  x_data,

    output wire [1:0]   group_done_toggle,
    output wire         busy,
    output reg  [15:0]  pass_cycles,
    output reg  [27:0]  floored_count,
    output reg  [15:0]  saturated_count,
    output reg  [6:0]   empty_count
);

    // pass registers, held from the start pulse to the end of the pass
    reg        bank_pass;
    reg [3:0]  mask_pass;
    reg [15:0] beta_pass;
    reg [15:0] floor_pass;
    reg        go_0, go_1;
    wire       running_0, running_1, done_1;
    // lane 0 always finishes one cycle before lane 1, and lane 1 has no lane after it
    // verilator lint_off UNUSEDSIGNAL
    wire       done_0;
    wire [11*55-1:0] uc_pipe_1;
    // verilator lint_on UNUSEDSIGNAL

    // no request, write or busy shows in a cycle with rst_weight high, the first one included
    assign busy = (go_0 | go_1 | running_0 | running_1 | done_1) && !rst_weight;

    always @(posedge clk_weight) begin
        go_0 <= 1'b0;
        go_1 <= go_0 && !rst_weight;
        if (rst_weight) begin
            bank_pass <= 1'b0;
            mask_pass <= 4'd0;
            beta_pass <= 16'd0;
            floor_pass <= 16'd0;
        end else if (start && !busy) begin
            go_0 <= 1'b1;
            bank_pass <= bank;
            mask_pass <= active_mask;
            beta_pass <= beta;
            floor_pass <= floor;
        end
    end

    // lanes
    wire        hc_en_0, hc_en_1;
    wire [11:0] hc_addr_0, hc_addr_1;
    wire        w_we_0, w_we_1, x_we_0, x_we_1;
    wire [12:0] w_addr_0, w_addr_1;
    wire [35:0] w_data_0, w_data_1;
    wire [7:0]  x_addr_0, x_addr_1;
    wire [15:0] x_data_0, x_data_1;
    wire        report_0, report_1, empty_0, empty_1;
    wire [3:0]  floored_0, floored_1;
    wire [7:0]  saturated_0, saturated_1;
    wire [11*55-1:0] uc_pipe_0;

    engine_lane #(.LANE(0)) lane_0 (
        .clk(clk_weight), .rst(rst_weight), .go(go_0), .bank(bank_pass), .user_mask(mask_pass),
        .beta(beta_pass), .floor_level(floor_pass),
        .hc_rd_en(hc_en_0), .hc_rd_addr(hc_addr_0), .hc_rd_data(hc_rd_data),
        .w_we(w_we_0), .w_addr(w_addr_0), .w_data(w_data_0), .x_we(x_we_0), .x_addr(x_addr_0),
        .x_data(x_data_0), .toggle(group_done_toggle[0]), .report(report_0), .report_floored(floored_0),
        .report_empty(empty_0), .report_saturated(saturated_0), .uc_pipe(uc_pipe_0), .uc_pipe_shared({11*55{1'b0}}),
        .running(running_0), .done(done_0));

    engine_lane #(.LANE(1)) lane_1 (
        .clk(clk_weight), .rst(rst_weight), .go(go_1), .bank(bank_pass), .user_mask(mask_pass),
        .beta(beta_pass), .floor_level(floor_pass),
        .hc_rd_en(hc_en_1), .hc_rd_addr(hc_addr_1), .hc_rd_data(hc_rd_data),
        .w_we(w_we_1), .w_addr(w_addr_1), .w_data(w_data_1), .x_we(x_we_1), .x_addr(x_addr_1),
        .x_data(x_data_1), .toggle(group_done_toggle[1]), .report(report_1), .report_floored(floored_1),
        .report_empty(empty_1), .report_saturated(saturated_1), .uc_pipe(uc_pipe_1), .uc_pipe_shared(uc_pipe_0),
        .running(running_1), .done(done_1));

    // shared ports; lane 0 uses even cycles after the start and lane 1 odd ones
    reg hc_rd_en_q, w_we_q, x_we_q;

    always @(posedge clk_weight) begin
        hc_rd_en_q <= (hc_en_0 | hc_en_1) && !rst_weight;
        hc_rd_addr <= hc_en_0 ? hc_addr_0 : hc_addr_1;
        w_we_q <= (w_we_0 | w_we_1) && !rst_weight;
        w_addr <= w_we_0 ? w_addr_0 : w_addr_1;
        w_data <= w_we_0 ? w_data_0 : w_data_1;
        x_we_q <= (x_we_0 | x_we_1) && !rst_weight;
        x_addr <= x_we_0 ? x_addr_0 : x_addr_1;
        x_data <= x_we_0 ? x_data_0 : x_data_1;
    end

    assign hc_rd_en = hc_rd_en_q && !rst_weight;
    assign w_we = w_we_q && !rst_weight;
    assign x_we = x_we_q && !rst_weight;

    // pass statistics, cleared by the start pulse
    reg [15:0] cycles;
    reg [6:0]  floored_user [0:3];
    integer k, user;

    wire [8:0] saturated_step = {1'b0, report_0 ? saturated_0 : 8'd0} + {1'b0, report_1 ? saturated_1 : 8'd0};
    wire [16:0] saturated_next = {1'b0, saturated_count} + {8'd0, saturated_step};

    always @(posedge clk_weight) begin
        if (rst_weight) begin
            cycles <= 16'd0;
            pass_cycles <= 16'd0;
            saturated_count <= 16'd0;
            empty_count <= 7'd0;
            for (k = 0; k < 4; k = k + 1)
                floored_user[k] <= 7'd0;
        end else if (go_0) begin
            cycles <= 16'd1;
            saturated_count <= 16'd0;
            empty_count <= 7'd0;
            for (k = 0; k < 4; k = k + 1)
                floored_user[k] <= 7'd0;
        end else begin
            if (running_0 || running_1)
                cycles <= cycles + 16'd1;
            if (done_1)
                pass_cycles <= cycles;
            saturated_count <= saturated_next[16] ? 16'hffff : saturated_next[15:0];
            empty_count <= empty_count + {6'd0, report_0 & empty_0} + {6'd0, report_1 & empty_1};
            for (k = 0; k < 4; k = k + 1)
                floored_user[k] <= floored_user[k] + {6'd0, report_0 & floored_0[k]}
                                                    + {6'd0, report_1 & floored_1[k]};
        end
    end

    always @* begin
        for (user = 0; user < 4; user = user + 1)
            floored_count[7 * user +: 7] = floored_user[user];
    end

endmodule
