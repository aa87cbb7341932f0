// Product unit of one weight engine lane: B = V Hs^T, then W = B^H V before normalization.
// Two complex MACs run the same 10-cycle sequences for the two chains of a pair, the second
// one cycle behind, so they share the V operand, one B rounding unit and one W store port.
// B of pair p is computed ahead of W of pair p-1, and W sums are kept at 36 bits with the
// column peaks that the writer needs for the group exponent.
module engine_product #(
    parameter OFF_SHIFT = 1
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [6:0]  cycle,
    input  wire        active,
    input  wire [2:0]  block,
    input  wire        parity,
    input  wire [11:0] column_shift,

    input  wire [35:0] export_a,
    input  wire [35:0] export_b,

    output reg  [7:0]  ring_rd_addr,
    input  wire [35:0] ring_rd_data,

    input  wire [5:0]  wtemp_rd_addr,
    output reg  [71:0] wtemp_rd_data,

    output wire signed [39:0] round_re,
    output wire signed [39:0] round_im,
    input  wire signed [17:0] rounded_re,
    input  wire signed [17:0] rounded_im,
    input  wire        clipped_re,
    input  wire        clipped_im,

    output reg  [35:0] column_peak0,
    output reg  [35:0] column_peak1,
    output reg  [35:0] column_peak2,
    output reg  [35:0] column_peak3,
    output reg  [5:0]  column_length0,
    output reg  [5:0]  column_length1,
    output reg  [5:0]  column_length2,
    output reg  [5:0]  column_length3,
    output reg  [7:0]  saturated
);

    // V entries: 0..3 diagonal, then V10 V20 V30 V21 V31 V32; even entries come on port a
    // and odd ones on port b, two a cycle in cycles 3 to 7
    reg  [35:0] v_even [0:7];
    reg  [35:0] v_odd [0:7];
    wire [2:0]  v_write = cycle[2:0] - 3'd3;

    always @(posedge clk)
        if (cycle >= 7'd3 && cycle <= 7'd7) begin
            v_even[v_write] <= export_a;
            v_odd[v_write] <= export_b;
        end

    function [3:0] v_index;
        input [1:0] row;
        input [1:0] column;
        begin
            if (row == column)
                v_index = {2'd0, row};
            else
                case ({row, column})
                    4'b0100: v_index = 4'd4;
                    4'b1000: v_index = 4'd5;
                    4'b1100: v_index = 4'd6;
                    4'b1001: v_index = 4'd7;
                    4'b1101: v_index = 4'd8;
                    default: v_index = 4'd9;
                endcase
        end
    endfunction

    // phases: B0 9, B1 20, W0 30, B2 40, W1 50, B3 60, W2 70, W3 81, counted here one cycle
    // ahead; the idle cycles before B1 and W3 keep the second MAC's last result off the next
    // phase's first one
    wire [6:0] next_cycle = (cycle == 7'd99) ? 7'd0 : cycle + 7'd1;
    reg        in_phase;
    reg        w_phase;
    reg [1:0]  pair;
    reg [3:0]  step;

    // the step only needs the low bits of the difference
    always @* begin
        in_phase = 1'b1;
        w_phase = 1'b0;
        pair = 2'd0;
        step = next_cycle[3:0] - 4'd9;
        if (next_cycle >= 7'd9 && next_cycle < 7'd19) begin
            step = next_cycle[3:0] - 4'd9;
        end else if (next_cycle >= 7'd20 && next_cycle < 7'd30) begin
            pair = 2'd1; step = next_cycle[3:0] - 4'd4;
        end else if (next_cycle >= 7'd30 && next_cycle < 7'd40) begin
            w_phase = 1'b1; step = next_cycle[3:0] - 4'd14;
        end else if (next_cycle >= 7'd40 && next_cycle < 7'd50) begin
            pair = 2'd2; step = next_cycle[3:0] - 4'd8;
        end else if (next_cycle >= 7'd50 && next_cycle < 7'd60) begin
            w_phase = 1'b1; pair = 2'd1; step = next_cycle[3:0] - 4'd2;
        end else if (next_cycle >= 7'd60 && next_cycle < 7'd70) begin
            pair = 2'd3; step = next_cycle[3:0] - 4'd12;
        end else if (next_cycle >= 7'd70 && next_cycle < 7'd80) begin
            w_phase = 1'b1; pair = 2'd2; step = next_cycle[3:0] - 4'd6;
        end else if (next_cycle >= 7'd81 && next_cycle < 7'd91) begin
            w_phase = 1'b1; pair = 2'd3; step = next_cycle[3:0] - 4'd1;
        end else begin
            in_phase = 1'b0;
        end
    end

    reg        in_phase_e, w_phase_e;
    reg  [1:0] pair_e;
    reg  [3:0] step_e;

    always @(posedge clk) begin
        in_phase_e <= in_phase;
        w_phase_e <= w_phase;
        pair_e <= pair;
        step_e <= step;
    end

    // row j and term index of each step; B: 0 | 1 1 | 2 2 2 | 3 3 3 3, W columns 3 | 2 2 | 1 1 1 | 0 0 0 0
    reg [1:0] row, term;
    reg       first, last;

    always @* begin
        case (step_e)
            4'd0: begin row = 2'd0; term = 2'd0; end
            4'd1: begin row = 2'd1; term = 2'd0; end
            4'd2: begin row = 2'd1; term = 2'd1; end
            4'd3: begin row = 2'd2; term = 2'd0; end
            4'd4: begin row = 2'd2; term = 2'd1; end
            4'd5: begin row = 2'd2; term = 2'd2; end
            4'd6: begin row = 2'd3; term = 2'd0; end
            4'd7: begin row = 2'd3; term = 2'd1; end
            4'd8: begin row = 2'd3; term = 2'd2; end
            default: begin row = 2'd3; term = 2'd3; end
        endcase
        first = term == 2'd0;
        last = term == row;
    end

    // B rows j from V[j][i] h_i; W column k = 3 - row from V[j][k] conj(B_j), j = k + term
    wire [1:0] w_column = 2'd3 - row;
    wire [1:0] w_row = w_column + term;
    reg        in_phase_d, w_phase_d, first_d, last_d, doubled_d;
    reg  [1:0] pair_d, operand_y_d, out_index_d;
    reg  [3:0] operand_v_d;

    always @(posedge clk) begin
        in_phase_d <= in_phase_e;
        w_phase_d <= w_phase_e;
        pair_d <= pair_e;
        first_d <= first;
        last_d <= last;
        operand_v_d <= w_phase_e ? v_index(w_row, w_column) : v_index(row, term);
        operand_y_d <= w_phase_e ? w_row : term;
        doubled_d <= w_phase_e ? (w_row != w_column) : (term != row);
        out_index_d <= w_phase_e ? w_column : row;
    end

    // h for the two chains of a pair, loaded nine cycles before its B phase
    reg [35:0] h [0:15];
    reg        load_valid;
    reg [3:0]  load_slot;
    reg [1:0]  load_user;
    wire [6:0] load_cycle = (cycle < 7'd11) ? cycle : (cycle < 7'd31) ? cycle - 7'd11 :
                            (cycle < 7'd51) ? cycle - 7'd31 : cycle - 7'd51;
    wire [1:0] load_pair = (cycle < 7'd11) ? 2'd0 : (cycle < 7'd31) ? 2'd1 : (cycle < 7'd51) ? 2'd2 : 2'd3;
    wire       loading = active && load_cycle < 7'd8 && cycle < 7'd59;

    function [17:0] shifted;
        input [17:0] value;
        input [2:0]  amount;
        begin
            shifted = value << amount;
        end
    endfunction

    always @(posedge clk) begin
        ring_rd_addr <= {block, load_pair, load_cycle[0], load_cycle[2:1]};
        load_valid <= loading;
        load_slot <= {load_pair[0], load_cycle[0], load_cycle[2:1]};
        load_user <= load_cycle[2:1];
    end

    reg        read_valid, store_valid;
    reg [3:0]  read_slot, store_slot;
    reg [1:0]  read_user, store_user;
    reg [35:0] ring_word;

    always @(posedge clk) begin
        read_valid <= load_valid;
        read_slot <= load_slot;
        read_user <= load_user;
        store_valid <= read_valid;
        store_slot <= read_slot;
        store_user <= read_user;
        ring_word <= ring_rd_data;
        if (store_valid)
            h[store_slot] <= {shifted(ring_word[35:18], column_shift[3 * store_user +: 3]),
                              shifted(ring_word[17:0], column_shift[3 * store_user +: 3])};
    end

    // B results, two sets by pair parity, per chain of the pair
    reg [35:0] b [0:15];

    // control of MAC 0 and, one cycle later, MAC 1
    reg        valid_0, valid_1;
    reg        w_0, w_1, first_0, first_1, last_0, last_1, double_0, double_1;
    reg [1:0]  out_0, out_1, pair_0, pair_1;
    reg [1:0]  y_0, y_1;
    reg [3:0]  v_entry;

    always @(posedge clk) begin
        valid_0 <= active && in_phase_d;
        w_0 <= w_phase_d;
        first_0 <= first_d;
        last_0 <= last_d;
        double_0 <= doubled_d;
        out_0 <= out_index_d;
        pair_0 <= pair_d;
        y_0 <= operand_y_d;
        v_entry <= operand_v_d;

        valid_1 <= valid_0;
        w_1 <= w_0;
        first_1 <= first_0;
        last_1 <= last_0;
        double_1 <= double_0;
        out_1 <= out_0;
        pair_1 <= pair_0;
        y_1 <= y_0;
    end

    // V operand registers of the two MACs
    reg  [35:0] v_0, v_1;

    always @(posedge clk) begin
        v_0 <= v_entry[0] ? v_odd[v_entry[3:1]] : v_even[v_entry[3:1]];
        v_1 <= v_0;
    end

    wire [35:0] y_value_0 = w_0 ? b[{pair_0[0], 1'b0, y_0}] : h[{pair_0[0], 1'b0, y_0}];
    wire [35:0] y_value_1 = w_1 ? b[{pair_1[0], 1'b1, y_1}] : h[{pair_1[0], 1'b1, y_1}];

    // two complex MACs; the second one's outputs trail by one cycle
    wire signed [39:0] acc_re_0, acc_im_0, acc_re_1, acc_im_1;
    wire        done_0, done_1, done_w_0, done_w_1;
    wire [1:0]  done_index_0, done_index_1, done_pair_0, done_pair_1;

    engine_product_mac #(.OFF_SHIFT(OFF_SHIFT)) mac_0 (
        .clk(clk), .rst(rst), .valid(valid_0), .w_mode(w_0), .first(first_0), .last(last_0),
        .doubled(double_0), .index(out_0), .pair(pair_0), .v(v_0), .y(y_value_0),
        .acc_re(acc_re_0), .acc_im(acc_im_0), .done(done_0), .done_w(done_w_0), .done_index(done_index_0), .done_pair(done_pair_0));

    engine_product_mac #(.OFF_SHIFT(OFF_SHIFT)) mac_1 (
        .clk(clk), .rst(rst), .valid(valid_1), .w_mode(w_1), .first(first_1), .last(last_1),
        .doubled(double_1), .index(out_1), .pair(pair_1), .v(v_1), .y(y_value_1),
        .acc_re(acc_re_1), .acc_im(acc_im_1), .done(done_1), .done_w(done_w_1), .done_index(done_index_1), .done_pair(done_pair_1));

    // B: the lane's shared rounding unit registers the sum in the cycle that the MAC holds it
    // and answers three cycles later
    wire        b_in_0 = done_0 && !done_w_0;
    wire        b_in_1 = done_1 && !done_w_1;
    reg         b_valid_a, b_valid_b, b_valid_c;
    reg  [3:0]  b_slot_a, b_slot_b, b_slot_c;

    assign round_re = b_in_0 ? acc_re_0 : acc_re_1;
    assign round_im = b_in_0 ? acc_im_0 : acc_im_1;
    wire signed [17:0] b_re = rounded_re;
    wire signed [17:0] b_im = rounded_im;
    wire        b_clip_re = clipped_re;
    wire        b_clip_im = clipped_im;

    always @(posedge clk) begin
        b_valid_a <= (b_in_0 || b_in_1) && !rst;
        b_slot_a <= b_in_0 ? {done_pair_0[0], 1'b0, done_index_0} : {done_pair_1[0], 1'b1, done_index_1};
        b_valid_b <= b_valid_a && !rst;
        b_slot_b <= b_slot_a;
        b_valid_c <= b_valid_b && !rst;
        b_slot_c <= b_slot_b;
    end

    // B is kept conjugated for the W phases; the rounding saturates symmetrically, so -b_im fits
    always @(posedge clk)
        if (b_valid_c)
            b[b_slot_c] <= {b_re, -b_im};

    // W: sum rounded by 2^4; it stays below 2^38 before the shift, so 36 bits hold it
    wire        w_in_0 = done_0 && done_w_0;
    wire        w_in_1 = done_1 && done_w_1;
    wire signed [39:0] w_acc_re = w_in_0 ? acc_re_0 : acc_re_1;
    wire signed [39:0] w_acc_im = w_in_0 ? acc_im_0 : acc_im_1;
    // the four bits below the rounding point are dropped
    // verilator lint_off UNUSEDSIGNAL
    wire signed [39:0] w_sum_re = w_acc_re + 40'sd8;
    wire signed [39:0] w_sum_im = w_acc_im + 40'sd8;
    // verilator lint_on UNUSEDSIGNAL
    wire [35:0] w_re = w_sum_re[39:4];
    wire [35:0] w_im = w_sum_im[39:4];

    reg        w_we;
    reg [5:0]  w_addr;
    reg [71:0] w_data;
    reg [1:0]  w_user;

    always @(posedge clk) begin
        w_we <= (w_in_0 || w_in_1) && !rst;
        w_addr <= w_in_0 ? {parity, done_pair_0, 1'b0, done_index_0} : {parity, done_pair_1, 1'b1, done_index_1};
        w_data <= {w_re[35:0], w_im[35:0]};
        w_user <= w_in_0 ? done_index_0 : done_index_1;
    end

    reg [71:0] wtemp [0:63];

    always @(posedge clk) begin
        if (w_we)
            wtemp[w_addr] <= w_data;
        wtemp_rd_data <= wtemp[wtemp_rd_addr];
    end

    // column peaks, their bit lengths and the clip count of the group; the largest length is
    // the length of the largest peak, so one measurement per entry here spares the writer four
    // in its first cycle. The lengths trail the peaks by a cycle and are read by the writer in
    // cycle 0, before they are cleared.
    function [5:0] bit_length;
        input [35:0] value;
        integer index;
        begin
            bit_length = 6'd0;
            for (index = 0; index < 36; index = index + 1)
                if (value[index])
                    bit_length = index[5:0] + 6'd1;
        end
    endfunction

    function [35:0] magnitude;
        input [35:0] value;
        begin
            magnitude = value[35] ? -value : value;
        end
    endfunction

    wire [35:0] peak_re = magnitude(w_data[71:36]);
    wire [35:0] peak_im = magnitude(w_data[35:0]);
    reg  [35:0] peak;
    reg         peak_valid;
    reg  [1:0]  peak_user;

    always @(posedge clk) begin
        peak <= (peak_re > peak_im) ? peak_re : peak_im;
        peak_valid <= w_we && !rst;
        peak_user <= w_user;
    end

    reg  [5:0] peak_length;
    reg        length_valid;
    reg  [1:0] length_user;

    always @(posedge clk) begin
        peak_length <= bit_length(peak);
        length_valid <= peak_valid && !rst;
        length_user <= peak_user;
    end

    always @(posedge clk) begin
        if (cycle == 7'd0) begin
            column_length0 <= 6'd0;
            column_length1 <= 6'd0;
            column_length2 <= 6'd0;
            column_length3 <= 6'd0;
            saturated <= 8'd0;
        end else begin
            if (length_valid)
                case (length_user)
                    2'd0: if (peak_length > column_length0) column_length0 <= peak_length;
                    2'd1: if (peak_length > column_length1) column_length1 <= peak_length;
                    2'd2: if (peak_length > column_length2) column_length2 <= peak_length;
                    default: if (peak_length > column_length3) column_length3 <= peak_length;
                endcase
            if (active && b_valid_c && (b_clip_re || b_clip_im))
                saturated <= (saturated >= 8'hfe) ? 8'hff :
                             saturated + {7'd0, b_clip_re} + {7'd0, b_clip_im};
        end
    end

    // The writer reads the peaks in cycles 3 to 6 of the next period, so they are cleared
    // only in cycle 7. The last peak of a group lands in cycle 98 and the first of the next
    // group after cycle 40.
    always @(posedge clk) begin
        if (cycle == 7'd7) begin
            column_peak0 <= 36'd0;
            column_peak1 <= 36'd0;
            column_peak2 <= 36'd0;
            column_peak3 <= 36'd0;
        end else if (peak_valid)
            case (peak_user)
                2'd0: if (peak > column_peak0) column_peak0 <= peak;
                2'd1: if (peak > column_peak1) column_peak1 <= peak;
                2'd2: if (peak > column_peak2) column_peak2 <= peak;
                default: if (peak > column_peak3) column_peak3 <= peak;
            endcase
    end

endmodule
