// Eight-chain precoder in front of the four IFFT cores
//
// Each pass streams three frames of 2,048 bins into the IFFT in natural order:
// symbol 4, symbol 5 with the same weights, and a zero frame that pushes
// symbol 5 out. A used bin takes two cycles, the even chain of each core and
// then the odd one, and in each cycle a core's four three-multiplier MACs cover
// the four users of that chain, so the sum needs no accumulation over cycles.
// A group's weights are copied from the weight store into a small LUT RAM per
// MAC once the handover has counted the group as written, and the group is
// zeroed there if its aligned weights would not fit 18 bits.

module precoder #(
    parameter WEIGHT_LATENCY = 1
) (
    input  wire                clk_core,
    input  wire                rst_core,

    // pass control
    input  wire                pass_start,
    input  wire                pass_bank,
    input  wire                pass_abort,
    input  wire signed [7:0]   tx_scale,
    output reg                 pass_begin,
    output reg                 pass_busy,
    output reg                 pass_overrun,

    // handover counts of the current pass
    input  wire                bank_valid,
    input  wire [5:0]          lane_groups0,
    input  wire [5:0]          lane_groups1,

    // weight store read port
    output reg                 weight_read,
    output reg                 weight_bank,
    output reg  [8:0]          weight_address,
    input  wire [287:0]        weight_data,
    input  wire signed [9:0]   exponent_data,

    // QAM symbols of the four users
    input  wire                symbol_valid,
    output wire                symbol_ready,
    input  wire [127:0]        symbol_data,

    // IFFT input, core c carries chains 2c and 2c + 1
    input  wire                ifft_ready,
    output reg                 ifft_valid,
    output reg                 ifft_start,
    output reg                 ifft_chain,
    output reg  [71:0]         ifft_re,
    output reg  [71:0]         ifft_im,

    // status
    output reg                 group_zeroed,
    output reg  [6:0]          zeroed_groups,
    output reg  [2:0]          saturations
);

    localparam CHAINS = 8;
    localparam CORES = 4;

    // Bin sequence
    // The bin's class is kept in flags that move with the counter, so the
    // launch decision is a few gates deep.
    reg        busy;
    reg [1:0]  frame;
    reg [10:0] bin;
    reg        bin_used;
    reg        bin_last;
    reg        beat;
    reg        filling;
    reg [3:0]  tone;

    reg [1:0]  cur_slot;
    reg        next_full;

    wire [1:0] next_slot = cur_slot + 2'd1;

    wire [10:0] bin_next = bin + 11'd1;
    wire        next_used = bin_next <= 11'd600 || bin_next >= 11'd1448;
    wire        data_bin = bin_used && frame != 2'd2 && !filling;
    wire        new_group = data_bin && tone == 4'd0;
    wire        launch = busy && !beat && ifft_ready &&
                        (!data_bin || (symbol_valid && (!new_group || next_full)));
    wire [1:0]  launch_slot = new_group ? next_slot : cur_slot;

    assign symbol_ready = launch && data_bin;

    always @(posedge clk_core) begin
        pass_begin <= 1'b0;
        pass_overrun <= 1'b0;
        if (rst_core) begin
            busy <= 1'b0;
            frame <= 2'd0;
            bin <= 11'd0;
            bin_used <= 1'b0;
            bin_last <= 1'b0;
            beat <= 1'b0;
            filling <= 1'b0;
            tone <= 4'd0;
            weight_bank <= 1'b0;
        end else begin
            beat <= launch;

            if (pass_start && busy)
                pass_overrun <= 1'b1;

            if (pass_start && !busy) begin
                busy <= 1'b1;
                pass_begin <= 1'b1;
                frame <= 2'd0;
                bin <= 11'd0;
                bin_used <= 1'b0;
                bin_last <= 1'b0;
                beat <= 1'b0;
                filling <= 1'b0;
                tone <= 4'd0;
                weight_bank <= pass_bank;
            end else begin
                if (pass_abort && busy)
                    filling <= 1'b1;

                if (launch) begin
                    bin <= bin_next;
                    bin_used <= next_used && !bin_last;
                    bin_last <= bin_next == 11'd2047;
                    if (data_bin)
                        tone <= (tone == 4'd11) ? 4'd0 : tone + 4'd1;
                    if (bin_last) begin
                        frame <= frame + 2'd1;
                        tone <= 4'd0;
                        if (frame == 2'd2)
                            busy <= 1'b0;
                    end
                end
            end
        end
    end

    always @(posedge clk_core)
        if (rst_core)
            pass_busy <= 1'b0;
        else
            pass_busy <= busy;

    // Weight loader
    // Groups are loaded in IFFT order, twice per pass. Position p is ready
    // once lane p mod 2 has finished more than p div 2 groups. The position is
    // counted beside load_count to keep the ready test short.
    reg        loading;
    reg        requesting;
    reg [1:0]  request_user;
    reg [7:0]  load_count;
    reg [6:0]  load_position;
    reg signed [7:0] pass_scale;

    wire [6:0] load_group = (load_position >= 7'd50) ? load_position - 7'd50 : load_position + 7'd50;
    wire [5:0] lane_count = load_position[0] ? lane_groups1 : lane_groups0;
    wire       load_ready = bank_valid && lane_count > load_position[6:1];
    wire       load_go = busy && !filling && !loading && !next_full && load_count < 8'd200 && load_ready;

    reg        params_done;

    always @(posedge clk_core) begin
        if (rst_core) begin
            loading <= 1'b0;
            requesting <= 1'b0;
            request_user <= 2'd0;
            load_count <= 8'd0;
            load_position <= 7'd0;
            weight_read <= 1'b0;
            weight_address <= 9'd0;
            pass_scale <= 8'sd0;
        end else begin
            weight_read <= requesting;
            weight_address <= {load_group, request_user};

            if (pass_start && !busy) begin
                loading <= 1'b0;
                requesting <= 1'b0;
                load_count <= 8'd0;
                load_position <= 7'd0;
                pass_scale <= tx_scale;
            end else begin
                if (load_go) begin
                    loading <= 1'b1;
                    requesting <= 1'b1;
                    request_user <= 2'd0;
                end else if (requesting) begin
                    request_user <= request_user + 2'd1;
                    if (request_user == 2'd3)
                        requesting <= 1'b0;
                end
                if (params_done) begin
                    loading <= 1'b0;
                    load_count <= load_count + 8'd1;
                    load_position <= (load_position == 7'd99) ? 7'd0 : load_position + 7'd1;
                end
            end
        end
    end

    // Returned words
    reg [WEIGHT_LATENCY-1:0]   return_valid;
    reg [2*WEIGHT_LATENCY-1:0] return_user;
    integer stage;

    always @(posedge clk_core) begin
        if (rst_core) begin
            return_valid <= {WEIGHT_LATENCY{1'b0}};
            return_user <= {2*WEIGHT_LATENCY{1'b0}};
        end else begin
            return_valid[0] <= weight_read;
            return_user[1:0] <= weight_address[1:0];
            for (stage = 1; stage < WEIGHT_LATENCY; stage = stage + 1) begin
                return_valid[stage] <= return_valid[stage-1];
                return_user[2*stage +: 2] <= return_user[2*stage-2 +: 2];
            end
        end
    end

    reg                data_valid;
    reg  [1:0]         data_user;
    reg  [287:0]       data_words;
    reg  signed [10:0] data_align;

    always @(posedge clk_core) begin
        data_words <= weight_data;
        data_user <= return_user[2*WEIGHT_LATENCY-2 +: 2];
        if (return_valid[WEIGHT_LATENCY-1] && return_user[2*WEIGHT_LATENCY-2 +: 2] == 2'd0)
            data_align <= {exponent_data[9], exponent_data} - {{3{pass_scale[7]}}, pass_scale};
        if (rst_core)
            data_valid <= 1'b0;
        else
            data_valid <= return_valid[WEIGHT_LATENCY-1];
    end

    // Overflow test
    // The group overflows when some rail has |x| >= 2^t with t = 17 - a. We OR
    // the ones' complement magnitudes, which are |x| - 1 for negative rails,
    // so a negative rail of exactly -2^t is caught by its own compare. This
    // avoids sixteen 18-bit negations.
    wire signed [11:0] limit_raw = 12'sd17 - $signed({data_align[10], data_align});
    wire [4:0]         limit = limit_raw < 12'sd0 ? 5'd0 : limit_raw > 12'sd18 ? 5'd18 : limit_raw[4:0];

    reg [17:0]  limit_mask;
    reg         late_valid;
    reg [1:0]   late_user;
    reg [287:0] late_words;
    integer     b;

    always @(posedge clk_core) begin
        for (b = 0; b < 18; b = b + 1)
            limit_mask[b] <= b >= limit;
        late_words <= data_words;
        late_user <= data_user;
        if (rst_core)
            late_valid <= 1'b0;
        else
            late_valid <= data_valid;
    end

    reg [16:0] word_or;
    reg        word_edge;
    integer    m;

    always @(*) begin
        word_or = 17'd0;
        word_edge = 1'b0;
        for (m = 0; m < 2*CHAINS; m = m + 1) begin
            word_or = word_or | (late_words[18*m +: 17] ^ {17{late_words[18*m+17]}});
            word_edge = word_edge | (late_words[18*m +: 18] == limit_mask);
        end
    end

    reg        peak_last;
    reg [16:0] peak_or;
    reg        peak_edge;

    always @(posedge clk_core) begin
        if (rst_core)
            peak_last <= 1'b0;
        else
            peak_last <= late_valid && late_user == 2'd3;
        if (late_valid) begin
            peak_or <= (late_user == 2'd0) ? word_or : (peak_or | word_or);
            peak_edge <= (late_user == 2'd0) ? word_edge : (peak_edge | word_edge);
        end
    end

    // Group parameters
    // The output shift is 17 - a, taken here as k = 16 - a because the round
    // is done as ((sum >>> k) + 1) >>> 1. Every group that is not zeroed has
    // k >= 0 unless all its weights are zero, and a clamp at 35 still rounds
    // any sum below 2^35 to zero.
    wire               overflow = (peak_or & limit_mask[16:0]) != 17'd0 || (peak_edge && limit_mask != 18'd0);
    wire signed [11:0] shift_raw = 12'sd16 - $signed({data_align[10], data_align});
    wire [5:0]         shift = shift_raw < 12'sd0 ? 6'd0 : shift_raw > 12'sd35 ? 6'd35 : shift_raw[5:0];

    reg [5:0] param_shift [0:1];
    reg       param_zero [0:1];

    always @(posedge clk_core) begin
        if (rst_core) begin
            params_done <= 1'b0;
            group_zeroed <= 1'b0;
            zeroed_groups <= 7'd0;
        end else begin
            params_done <= peak_last;
            group_zeroed <= peak_last && overflow && load_count < 8'd100;
            if (pass_start && !busy)
                zeroed_groups <= 7'd0;
            else if (peak_last && overflow && load_count < 8'd100)
                zeroed_groups <= zeroed_groups + 7'd1;
        end
        if (peak_last) begin
            param_shift[next_slot[0]] <= shift;
            param_zero[next_slot[0]] <= overflow;
        end
    end

    always @(posedge clk_core) begin
        if (rst_core) begin
            cur_slot <= 2'd0;
            next_full <= 1'b0;
        end else if (pass_start && !busy) begin
            next_full <= 1'b0;
        end else if (launch && new_group) begin
            cur_slot <= next_slot;
            next_full <= 1'b0;
        end else if (params_done) begin
            next_full <= 1'b1;
        end
    end

    // Launched bin
    // Every cycle writes the bin that could launch, with its symbols and group
    // parameters, into two delay lines. A bin launched in cycle I is read back
    // twice from each, once for each chain of a core, its symbols in cycles
    // I + 2 and I + 3 and its parameters in I + 7 and I + 8. Note that beat is
    // high exactly in the cycle after a launch.
    reg         launched_late;
    reg  [3:0]  line_write;

    always @(posedge clk_core) begin
        if (rst_core) begin
            launched_late <= 1'b0;
            line_write <= 4'd0;
        end else begin
            launched_late <= beat;
            line_write <= line_write + 4'd1;
        end
    end

    // Chain order, even chains first
    localparam DEPTH = 10;
    localparam READ = 3;

    reg [DEPTH-1:0] flow_valid;
    reg [DEPTH-1:0] flow_phase;

    always @(posedge clk_core) begin
        if (rst_core) begin
            flow_valid <= {DEPTH{1'b0}};
            flow_phase <= {DEPTH{1'b0}};
        end else begin
            flow_valid <= {flow_valid[DEPTH-2:0], beat || launched_late};
            flow_phase <= {flow_phase[DEPTH-2:0], launched_late};
        end
    end

    // The symbol line is an EBR because the bin must wait for the fixed latency,
    // and 130-bit register stages would cost more than the RAM. The read address
    // trails the write address by 2 or 3, so the two never meet, and no_rw_check
    // stops Yosys from adding registers of collision logic.
    wire [129:0] line_in = {launch_slot, symbol_data};
    wire [7:0]   params_in = {!data_bin || param_zero[launch_slot[0]], bin == 11'd0 && frame != 2'd2,
                              param_shift[launch_slot[0]]};

    (* ram_style = "block", no_rw_check *) reg [129:0] line [0:15];
    reg [129:0] line_out;
    reg [7:0]   params_line [0:15];

    wire [3:0]  line_read = line_write - 4'd2 - {3'd0, flow_phase[0]};
    wire [3:0]  params_read = line_write - 4'd7 - {3'd0, flow_phase[5]};

    always @(posedge clk_core) begin
        line[line_write] <= line_in;
        line_out <= line[line_read];
        params_line[line_write] <= params_in;
    end

    reg  [127:0] delayed_symbols;
    reg  [1:0]   delayed_slot;
    reg  [1:0]   weight_slot;
    reg  [7:0]   params;
    reg  [2:0]   start_late;

    always @(posedge clk_core) begin
        {delayed_slot, delayed_symbols} <= line_out;
        weight_slot <= delayed_slot;
        params <= params_line[params_read];
        start_late <= {start_late[1:0], params[6]};
    end

    // Symbol operands
    // The pre-added operands are registered once and then copied, once for
    // cores 0 and 1 and once for cores 2 and 3, so that each copy can sit near
    // its multipliers. One register set driving the multipliers of all four
    // cores spent more than 3 ns on routing.
    reg signed [15:0] shared_re [0:3];
    reg signed [16:0] shared_sum [0:3];
    reg signed [16:0] shared_difference [0:3];
    reg signed [15:0] symbol_re [0:7];
    reg signed [16:0] symbol_sum [0:7];
    reg signed [16:0] symbol_difference [0:7];

    genvar user;
    genvar copy;

    generate
        for (user = 0; user < 4; user = user + 1) begin : operand
            wire signed [15:0] rail_re = delayed_symbols[32*user+16 +: 16];
            wire signed [15:0] rail_im = delayed_symbols[32*user +: 16];
            wire signed [16:0] rail_sum = $signed({rail_re[15], rail_re}) + $signed({rail_im[15], rail_im});
            wire signed [16:0] rail_difference = $signed({rail_im[15], rail_im}) - $signed({rail_re[15], rail_re});

            always @(posedge clk_core) begin
                shared_re[user] <= rail_re;
                shared_sum[user] <= rail_sum;
                shared_difference[user] <= rail_difference;
            end

            for (copy = 0; copy < 2; copy = copy + 1) begin : duplicate
                (* keep *)
                always @(posedge clk_core) begin
                    symbol_re[2*user+copy] <= shared_re[user];
                    symbol_sum[2*user+copy] <= shared_sum[user];
                    symbol_difference[2*user+copy] <= shared_difference[user];
                end
            end
        end
    endgenerate

    // The rounded value (y + 1) >>> 1 fits 18 bits exactly when y lies in
    // -262,143 to 262,142, so we test y's top bits instead of comparing.
    function in_range;
        input signed [19:0] value;
        begin
            in_range = value[19] == value[18] && value[18:0] != 19'h3ffff && value[18:0] != 19'h40000;
        end
    endfunction

    function [17:0] round_saturate;
        input signed [19:0] value;
        begin
            if (in_range(value))
                round_saturate = value[18:1] + {17'd0, value[0]};
            else
                round_saturate = value[19] ? 18'h20001 : 18'h1ffff;
        end
    endfunction

    // Shift by 8 (k div 8), which is at most 4 because k is clamped at 35. The
    // select is one-hot so that each bit is a two-level AND-OR behind the adders.
    function [26:0] coarse_shift;
        input [35:0] value;
        input [4:0]  select;
        begin
            coarse_shift = ({27{select[0]}} & value[26:0]) |
                           ({27{select[1]}} & value[34:8]) |
                           ({27{select[2]}} & {{7{value[35]}}, value[35:16]}) |
                           ({27{select[3]}} & {{15{value[35]}}, value[35:24]}) |
                           ({27{select[4]}} & {{23{value[35]}}, value[35:32]});
        end
    endfunction

    function [19:0] fine_shift;
        input [26:0] value;
        input [7:0]  select;
        integer      step;
        begin
            fine_shift = 20'd0;
            for (step = 0; step < 8; step = step + 1)
                fine_shift = fine_shift | ({20{select[step]}} & value[step +: 20]);
        end
    endfunction

    // Per-core MACs and rounding
    reg [CORES-1:0] core_saturated;

    genvar unit;

    generate
        for (unit = 0; unit < CORES; unit = unit + 1) begin : core
            wire [35:0] even_word = data_words[72*unit +: 36];
            wire [35:0] odd_word = late_words[72*unit+36 +: 36];

            // The even chain's word of user u arrives in u's load cycle and the
            // odd chain's a cycle later. Users 0 and 2 share one write bus and
            // users 1 and 3 the other, so no LUT RAM needs a data multiplexer.
            wire [35:0] write_bus [0:1];

            assign write_bus[0] = (data_valid && !data_user[0]) ? even_word : odd_word;
            assign write_bus[1] = (data_valid && data_user[0]) ? even_word : odd_word;

            // The pre-added weight c + d is formed once on each write bus and stored
            // beside the weight, so that no adder sits in front of the multipliers.
            wire signed [18:0] bus_sum [0:1];

            assign bus_sum[0] = $signed({write_bus[0][35], write_bus[0][35:18]}) +
                                $signed({write_bus[0][17], write_bus[0][17:0]});
            assign bus_sum[1] = $signed({write_bus[1][35], write_bus[1][35:18]}) +
                                $signed({write_bus[1][17], write_bus[1][17:0]});

            wire signed [33:0] part_1 [0:3];
            wire signed [34:0] part_2 [0:3];
            wire signed [34:0] part_3 [0:3];
            wire signed [15:0] part_odd [0:3];

            for (user = 0; user < 4; user = user + 1) begin : multiply
                localparam [1:0] USER = user;

                // Four group slots of two chains each
                wire even_write = data_valid && data_user == USER;
                wire odd_write = late_valid && late_user == USER;

                (* ram_style = "distributed" *) reg [54:0] cache [0:7];

                always @(posedge clk_core)
                    if (even_write || odd_write)
                        cache[{next_slot, odd_write}] <= {write_bus[user % 2], bus_sum[user % 2]};

                wire [54:0] entry = cache[{weight_slot, flow_phase[READ]}];
                wire [35:0] weight = entry[54:19];

                // The pre-added weight needs 19 bits and the multiplier takes 18, so
                // we multiply by its upper 18 bits and add the symbol back for an odd sum.
                wire signed [18:0] weight_sum = entry[18:0];

                reg signed [17:0] c;
                reg signed [17:0] d;
                reg signed [17:0] half;
                reg               odd;

                always @(posedge clk_core) begin
                    c <= weight[35:18];
                    d <= weight[17:0];
                    half <= weight_sum[18:1];
                    odd <= weight_sum[0];
                end

                // re = a (c + d) - d (a + b), im = a (c + d) + c (b - a)
                reg signed [33:0] product_1;
                reg signed [34:0] product_2;
                reg signed [34:0] product_3;

                always @(posedge clk_core) begin
                    product_1 <= symbol_re[2*user+unit/2] * half;
                    product_2 <= d * symbol_sum[2*user+unit/2];
                    product_3 <= c * symbol_difference[2*user+unit/2];
                end

                assign part_1[user] = product_1;
                assign part_2[user] = product_2;
                assign part_3[user] = product_3;
                assign part_odd[user] = odd ? symbol_re[2*user+unit/2] : 16'sd0;
            end

            // Yosys merges a sum that feeds only another sum into one multi-operand
            // adder built from LUTs, so every sum that feeds a sum is a module.
            wire signed [34:0] pair_1 [0:1];
            wire signed [35:0] pair_2 [0:1];
            wire signed [35:0] pair_3 [0:1];
            wire signed [16:0] pair_odd [0:1];

            genvar half_index;

            for (half_index = 0; half_index < 2; half_index = half_index + 1) begin : pair
                precoder_sum #(.WIDTH(34)) sum_1 (.a(part_1[2*half_index]), .b(part_1[2*half_index+1]), .y(pair_1[half_index]));
                precoder_sum #(.WIDTH(35)) sum_2 (.a(part_2[2*half_index]), .b(part_2[2*half_index+1]), .y(pair_2[half_index]));
                precoder_sum #(.WIDTH(35)) sum_3 (.a(part_3[2*half_index]), .b(part_3[2*half_index+1]), .y(pair_3[half_index]));
                precoder_sum #(.WIDTH(16)) sum_odd (.a(part_odd[2*half_index]), .b(part_odd[2*half_index+1]),
                                                    .y(pair_odd[half_index]));
            end

            reg signed [17:0] correction;
            reg signed [34:0] sum_1;
            reg signed [35:0] sum_2;
            reg signed [35:0] sum_3;
            reg signed [17:0] sum_odd;

            always @(posedge clk_core) begin
                correction <= pair_odd[0] + pair_odd[1];

                sum_1 <= pair_1[0] + pair_1[1];
                sum_2 <= pair_2[0] + pair_2[1];
                sum_3 <= pair_3[0] + pair_3[1];
                sum_odd <= correction;
            end

            // Totals, wrapping at 36 bits, which is exact because they fit
            wire signed [35:0] common = {sum_1, 1'b0} + {{18{sum_odd[17]}}, sum_odd};

            reg signed [35:0] total_re;
            reg signed [35:0] total_im;

            always @(posedge clk_core) begin
                total_re <= common - sum_2;
                total_im <= common + sum_3;
            end

            // Rounding parameters, a copy per core to keep the fanout local
            // Both shift selects are one-hot and registered, so each shifter bit is
            // a two-level AND-OR. The shift of a zero bin is cleared as well,
            // because before the first group is loaded it is unknown.
            reg [4:0] coarse_select;
            reg [2:0] fine_step;
            reg       step_zero;
            reg [7:0] fine_select;

            (* keep *)
            always @(posedge clk_core) begin
                coarse_select <= params[7] ? 5'd1 : 5'd1 << params[5:3];
                fine_step <= params[7] ? 3'd0 : params[2:0];
                step_zero <= params[7];
                fine_select <= 8'd1 << fine_step;
            end

            // Only 27 bits are kept after the coarse shift and 20 after the fine
            // one, because a group that is not zeroed has |total| < 2^(k + 19).
            // A zeroed group clears the coarse value, which rounds to zero and
            // never counts as saturated.
            reg signed [26:0] coarse_re;
            reg signed [26:0] coarse_im;

            always @(posedge clk_core)
                if (step_zero) begin
                    coarse_re <= 27'd0;
                    coarse_im <= 27'd0;
                end else begin
                    coarse_re <= coarse_shift(total_re, coarse_select);
                    coarse_im <= coarse_shift(total_im, coarse_select);
                end

            reg signed [19:0] fine_re;
            reg signed [19:0] fine_im;

            always @(posedge clk_core) begin
                fine_re <= fine_shift(coarse_re, fine_select);
                fine_im <= fine_shift(coarse_im, fine_select);
            end

            always @(posedge clk_core) begin
                ifft_re[18*unit +: 18] <= round_saturate(fine_re);
                ifft_im[18*unit +: 18] <= round_saturate(fine_im);
            end

            always @(posedge clk_core)
                if (rst_core)
                    core_saturated[unit] <= 1'b0;
                else
                    core_saturated[unit] <= flow_valid[DEPTH-1] && !(in_range(fine_re) && in_range(fine_im));
        end
    endgenerate

    always @(posedge clk_core) begin
        if (rst_core) begin
            ifft_valid <= 1'b0;
            ifft_start <= 1'b0;
            ifft_chain <= 1'b0;
            saturations <= 3'd0;
        end else begin
            ifft_valid <= flow_valid[DEPTH-1];
            ifft_start <= flow_valid[DEPTH-1] && !flow_phase[DEPTH-1] && start_late[2];
            ifft_chain <= flow_phase[DEPTH-1];
            saturations <= {2'd0, core_saturated[0]} + {2'd0, core_saturated[1]} +
                           {2'd0, core_saturated[2]} + {2'd0, core_saturated[3]};
        end
    end

endmodule
