// clk_core side of the register block
//
// Shadowed fields are requested at sample 13,168 and taken only if the copy
// comes back in time. REF_CHAIN and THRESHOLD are taken at the start of a
// calibration frame, and the PN and burst fields pass straight to lvds_tx,
// which takes them at the frame boundary itself. The 32-bit counters sit in
// a small RAM that a round-robin read-modify-write brings up to date every
// 32 cycles from one free-running accumulator per counter. The status words
// and counters are written word by word into one bank of the status RAM, and
// the bank is handed to clk_sys when it is complete, so a word never crosses
// torn.

module register_core (
    input  wire          clk_core,
    input  wire          rst_core,

    // slot timing
    input  wire          shadow_point,
    input  wire [7:0]    frame,
    input  wire [4:0]    slot,

    // shadow copy
    output reg           shadow_request,
    input  wire          shadow_request_busy,
    input  wire          shadow_valid,
    input  wire [144:0]  shadow_data,

    // immediate fields
    input  wire          immediate_valid,
    input  wire [83:0]   immediate_data,

    // configuration bundle
    output reg           shadow_update,
    output reg  [3:0]    active_mask,
    output reg  [7:0]    modulation,
    output reg  [15:0]   beta,
    output reg  [15:0]   pivot_floor,
    output reg  [10:0]   fft_mask,
    output reg  [10:0]   ifft_mask,
    output reg  [1:0]    data_set,
    output reg  [1:0]    broadcast_set,
    output reg  [1:0]    calibration_set,
    output reg  [39:0]   beam_length,
    output reg  [31:0]   tx_scale,
    output wire [7:0]    pn_chain_mask,
    output wire [8:0]    pn_amplitude,
    output reg  [2:0]    ref_chain,
    output wire [8:0]    cal_amplitude,
    output reg  [31:0]   coupling_threshold,
    output reg  [3:0]    pps_window,
    output reg  [18:0]   pps_offset,

    // calibration request
    input  wire          calibration_seen,
    output wire          calibration_acknowledge,
    output reg           calibration_request,
    input  wire          calibration_start,
    input  wire          calibration_active,

    // window into clk_core
    input  wire          window_valid,
    input  wire [44:0]   window_data,
    output reg           window_response_send,
    output reg  [31:0]   window_response,
    output reg           window_write_toggle,
    output reg           beam_valid,
    input  wire          beam_ready,
    output reg           beam_write,
    output reg  [1:0]    beam_set,
    output reg  [2:0]    beam_subarray,
    output reg  [3:0]    beam_word,
    output reg  [31:0]   beam_write_data,
    input  wire          beam_read_valid,
    input  wire [31:0]   beam_read_data,
    output reg           table_valid,
    input  wire          table_ready,
    output reg  [2:0]    table_chain,
    output reg  [6:0]    table_group,
    output reg           table_imaginary,
    input  wire          table_read_valid,
    input  wire [17:0]   table_read_data,

    // status images, laid out as their registers
    input  wire [31:0]   status_mute,
    input  wire [31:0]   status_rx,
    input  wire [31:0]   status_rx_distance,
    input  wire [31:0]   status_calibration,
    input  wire [31:0]   status_cal_distance,
    input  wire [31:0]   status_pps,
    input  wire [31:0]   status_engine,
    input  wire [31:0]   status_engine_max,
    input  wire [31:0]   status_floored_users,
    // The reserved bits of the lane images are not used.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [575:0]  status_lanes,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire          frames_seen,
    input  wire [7:0]    buffer_state,

    // counter increments and interrupt events
    input  wire [111:0]  counter_increment,
    input  wire [18:0]   frame_increment,
    input  wire [11:0]   irq_event,

    // status RAM write port and bank handover
    output reg           status_write,
    output reg  [7:0]    status_write_address,
    output reg  [31:0]   status_write_data,
    output reg           snapshot_send,
    output reg           snapshot_bank,
    input  wire          snapshot_busy,

    // words for the status frame
    output wire [31:0]   mute_word,
    output wire [31:0]   calibration_word,
    output wire [31:0]   link_word
);

    localparam [31:0] MASK_MUTE        = 32'h0001_03F8;
    localparam [31:0] MASK_RX          = 32'h0003_FF03;
    localparam [31:0] MASK_RX_DISTANCE = 32'h0003_FFFF;
    localparam [31:0] MASK_CALIBRATION = 32'h00FF_FF1F;
    localparam [31:0] MASK_DISTANCE    = 32'h0000_FFFF;
    localparam [31:0] MASK_PPS         = 32'h0000_FF03;
    localparam [31:0] MASK_ENGINE_MAX  = 32'h0000_FFFF;

    // The beam load starts 64 samples (192 cycles) after the copy point, so
    // a copy that returns later than this is dropped and the old one stays.
    localparam [7:0] SHADOW_LIMIT = 8'd160;

    // shadow copy
    reg       shadow_waiting;
    reg [7:0] shadow_age;

    always @(posedge clk_core)
        if (rst_core) begin
            shadow_request <= 1'b0;
            shadow_waiting <= 1'b0;
            shadow_age <= 8'd0;
            shadow_update <= 1'b0;
            active_mask <= 4'd0;
            modulation <= 8'd0;
            beta <= 16'd0;
            pivot_floor <= 16'd0;
            fft_mask <= 11'h600;
            ifft_mask <= 11'h155;
            data_set <= 2'd0;
            broadcast_set <= 2'd1;
            calibration_set <= 2'd2;
            beam_length <= {4{10'd512}};
            tx_scale <= 32'd0;
        end else begin
            shadow_request <= 1'b0;
            shadow_update <= 1'b0;

            if (shadow_point && !shadow_request_busy) begin
                shadow_request <= 1'b1;
                shadow_waiting <= 1'b1;
                shadow_age <= 8'd0;
            end else if (shadow_waiting && shadow_age != 8'hff) begin
                shadow_age <= shadow_age + 8'd1;
            end

            if (shadow_valid && shadow_waiting) begin
                shadow_waiting <= 1'b0;
                if (shadow_age < SHADOW_LIMIT && !shadow_data[0]) begin
                    shadow_update <= 1'b1;
                    {tx_scale, beam_length, calibration_set, broadcast_set, data_set,
                     ifft_mask, fft_mask, pivot_floor, beta, modulation, active_mask} <= shadow_data[144:1];
                end
            end
        end

    // frame, window and immediate fields
    // lvds_tx plays the first PN symbol of a frame in the cycle of the
    // boundary, so it latches the PN and burst fields there from the live
    // word. A second latch here would delay them by a frame.
    assign {pn_amplitude, pn_chain_mask} = immediate_data[16:0];
    assign cal_amplitude = immediate_data[28:20];

    always @(posedge clk_core)
        if (rst_core) begin
            ref_chain <= 3'd0;
            coupling_threshold <= 32'd0;
            pps_window <= 4'd3;
            pps_offset <= 19'd0;
        end else begin
            if (calibration_start)
                {coupling_threshold, ref_chain} <= {immediate_data[60:29], immediate_data[19:17]};
            if (immediate_valid)
                {pps_offset, pps_window} <= immediate_data[83:61];
        end

    // calibration request
    // The acknowledge stays up while the request is pending, so the host
    // reads CAL_REQUEST as 1 until the calibration frame starts.
    reg calibration_seen_last;

    assign calibration_acknowledge = calibration_seen || calibration_request;

    always @(posedge clk_core)
        if (rst_core) begin
            calibration_seen_last <= 1'b0;
            calibration_request <= 1'b0;
        end else begin
            calibration_seen_last <= calibration_seen;
            if (calibration_start)
                calibration_request <= 1'b0;
            else if (calibration_seen && !calibration_seen_last && !calibration_active)
                calibration_request <= 1'b1;
        end

    // window accesses
    // The write toggle flips in the cycle the beam memory takes a window
    // write. It has no reset, so clk_sys still learns of a write that landed
    // just before a clk_core reset swallowed its answer.
    // verilator lint_off PROCASSINIT
    initial window_write_toggle = 1'b0;
    // verilator lint_on PROCASSINIT

    always @(posedge clk_core)
        if (beam_valid && beam_ready && beam_write)
            window_write_toggle <= !window_write_toggle;

    wire        window_is_write = window_data[44];
    wire [11:0] window_index = window_data[43:32];
    reg         window_open;
    reg         window_answered;

    always @(posedge clk_core)
        if (rst_core) begin
            window_open <= 1'b0;
            window_answered <= 1'b0;
            window_response_send <= 1'b0;
            beam_valid <= 1'b0;
            table_valid <= 1'b0;
        end else begin
            window_response_send <= 1'b0;

            if (window_valid) begin
                window_open <= 1'b1;
                window_answered <= 1'b0;
                if (window_index[11]) begin
                    table_valid <= 1'b1;
                    table_group <= window_index[10:4];
                    table_chain <= window_index[3:1];
                    table_imaginary <= window_index[0];
                end else begin
                    beam_valid <= 1'b1;
                    beam_write <= window_is_write;
                    beam_set <= window_index[8:7];
                    beam_subarray <= window_index[6:4];
                    beam_word <= window_index[3:0];
                    beam_write_data <= window_data[31:0];
                end
            end

            if (beam_valid && beam_ready) begin
                beam_valid <= 1'b0;
                if (beam_write) begin
                    window_answered <= 1'b1;
                    window_response <= 32'd0;
                end
            end

            if (table_valid && table_ready)
                table_valid <= 1'b0;

            if (window_open && !window_answered && beam_read_valid) begin
                window_answered <= 1'b1;
                window_response <= beam_read_data;
            end

            if (window_open && !window_answered && table_read_valid) begin
                window_answered <= 1'b1;
                window_response <= {{14{table_read_data[17]}}, table_read_data};
            end

            if (window_open && window_answered) begin
                window_open <= 1'b0;
                window_response_send <= 1'b1;
            end
        end

    // counters
    // Counter c sits at 0x140 + 4c. The fronthaul counters are c = 12 to 19.
    // Each accumulator runs free and wraps, and a visit adds to the RAM word
    // the accumulator's step since the word's own low bits, which the last
    // visit set equal to it. A counter moves by at most 32 x 255 between
    // visits, so 13 bits cover it, and fewer where the increment is narrower.
    reg [4:0]  visit;
    reg [4:0]  visited;
    reg        visited_valid;
    reg        first_round;
    reg [12:0] taken;
    reg [31:0] counter_ram [0:31];
    reg [31:0] counter_read;
    reg [31:0] counter_sum;
    reg        counter_sum_valid;
    reg [4:0]  counter_sum_index;

    function integer width_of;
        input integer index;
        begin
            if (index == 12 || index == 13 || (index >= 15 && index <= 17))
                width_of = 6;
            else if (index == 14 || index == 18)
                width_of = 8;
            else
                width_of = 13;
        end
    endfunction

    // increments in counter order, the narrow fronthaul ones widened to 8 bits
    wire [175:0] increments = {counter_increment[111:96], frame_increment[18:11], 5'd0, frame_increment[10:8],
                               7'd0, frame_increment[7], 7'd0, frame_increment[6], 7'd0, frame_increment[5],
                               5'd0, frame_increment[4:2], 7'd0, frame_increment[1], 7'd0, frame_increment[0],
                               counter_increment[95:0]};

    function [12:0] mask_of;
        input [4:0] index;
        mask_of = {13{1'b1}} >> (13 - width_of({27'd0, index}));
    endfunction

    wire [1023:0] accumulator_items;

    genvar item;

    generate
        for (item = 0; item < 32; item = item + 1) begin : accumulators
            if (item < 22) begin : used
                localparam WIDTH = width_of(item);

                reg [WIDTH-1:0] accumulator;

                // A narrow counter's increment fits its width, and the bits
                // above are always zero.
                /* verilator lint_off UNUSEDSIGNAL */
                wire [12:0] increment = {5'd0, increments[8*item +: 8]};
                /* verilator lint_on UNUSEDSIGNAL */

                always @(posedge clk_core)
                    if (rst_core)
                        accumulator <= {WIDTH{1'b0}};
                    else
                        accumulator <= accumulator + increment[WIDTH-1:0];

                assign accumulator_items[32*item +: 32] = {{(32 - WIDTH){1'b0}}, accumulator};
            end else begin : unused
                assign accumulator_items[32*item +: 32] = 32'd0;
            end
        end
    endgenerate

    `include "select_item.vh"

    // The tree is 32 bits wide and the accumulators fill the low 13.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] accumulator_item = select_item(visit, accumulator_items);
    /* verilator lint_on UNUSEDSIGNAL */
    wire [12:0] step = (taken - counter_read[12:0]) & mask_of(visited);

    // The RAM cannot be cleared, so the round after a clk_core reset reads
    // every word as zero and writes back the accumulator alone.
    always @(posedge clk_core) begin
        if (rst_core || first_round)
            counter_read <= 32'd0;
        else
            counter_read <= counter_ram[visit];
        if (counter_sum_valid)
            counter_ram[counter_sum_index] <= counter_sum;
    end

    always @(posedge clk_core)
        if (rst_core) begin
            visit <= 5'd0;
            visited <= 5'd0;
            visited_valid <= 1'b0;
            first_round <= 1'b1;
            counter_sum_valid <= 1'b0;
        end else begin
            visit <= visit + 5'd1;
            visited <= visit;
            visited_valid <= visit < 5'd22;
            taken <= accumulator_item[12:0];
            counter_sum_valid <= visited_valid;
            counter_sum_index <= visited;
            counter_sum <= counter_read + {19'd0, step};
            if (visit == 5'd31)
                first_round <= 1'b0;
        end

    // interrupt events
    // A flag per interrupt bit records an event since the flags went into the
    // last bank that was handed over. Flags have no reset, so a clk_core reset
    // neither raises nor loses an interrupt, and a bank cut by the reset
    // clears nothing.
    // verilator lint_off PROCASSINIT
    reg [11:0] event_flags = 12'd0;
    reg [11:0] event_written = 12'd0;
    // verilator lint_on PROCASSINIT

    wire [11:0] event_now = rst_core ? 12'd0 : irq_event;
    wire [11:0] event_writing;

    // status words
    assign mute_word = status_mute & MASK_MUTE;
    assign calibration_word = status_calibration & MASK_CALIBRATION;
    assign link_word = {16'd0, buffer_state, 7'd0, frames_seen};

    reg  [6:0]  snapshot_index;
    wire [31:0] word;

    // status words 0 to 15 and lanes 64 to 81
    wire [511:0] status_items = {128'd0,
                                 status_floored_users, status_engine_max & MASK_ENGINE_MAX, status_engine,
                                 link_word, {19'd0, slot, frame}, status_pps & MASK_PPS,
                                 status_cal_distance & MASK_DISTANCE, calibration_word,
                                 status_rx_distance & MASK_RX_DISTANCE, status_rx & MASK_RX, mute_word, 32'd0};
    wire [31:0]  status_item;
    wire [1023:0] lane_items;
    wire [31:0]   lane_item;

    // lane fields are bits 6:0, 14:8, 19:16, 24 and 25 of each LANE_STATUS
    genvar lane;

    generate
        for (lane = 0; lane < 32; lane = lane + 1) begin : lanes
            if (lane < 18) begin : used
                assign lane_items[32*lane +: 32] = {6'd0, status_lanes[32*lane + 24 +: 2], 4'd0,
                                                    status_lanes[32*lane + 16 +: 4], 1'b0,
                                                    status_lanes[32*lane + 8 +: 7], 1'b0, status_lanes[32*lane +: 7]};
            end else begin : unused
                assign lane_items[32*lane +: 32] = 32'd0;
            end
        end
    endgenerate

    assign status_item = select_item({1'b0, snapshot_index[3:0]}, {512'd0, status_items});
    assign lane_item = select_item(snapshot_index[4:0], lane_items);
    assign word = snapshot_index[6] ? lane_item : status_item;

    // interrupt flags and the shadowed beam select go at words 120 to 123
    reg [31:0] internal_word;

    always @(*)
        case (snapshot_index[1:0])
            2'd0:    internal_word = {28'd0, event_flags[3:0]};
            2'd1:    internal_word = {28'd0, event_flags[7:4]};
            2'd2:    internal_word = {28'd0, event_flags[11:8]};
            default: internal_word = {26'd0, calibration_set, broadcast_set, data_set};
        endcase

    // snapshot writer
    // The writer walks the 128 words of a bank. It enters the counters, words
    // 16 to 47, only when the round-robin is at counter 0, and then takes each
    // counter as it is written back.
    // The bank bit and the handover have no reset: a clk_core reset only
    // restarts the bank being written, never the one clk_sys reads.
    // verilator lint_off PROCASSINIT
    initial snapshot_bank = 1'b0;
    // verilator lint_on PROCASSINIT

    wire in_counters = snapshot_index[6:4] == 3'd1 || snapshot_index[6:4] == 3'd2;
    wire counters_aligned = counter_sum_index == snapshot_index[4:0] + 5'd16;
    wire writer_go = !snapshot_busy && !snapshot_send
                     && (!in_counters || (snapshot_index != 7'd16 || counters_aligned));

    always @(posedge clk_core) begin
        status_write <= 1'b0;
        snapshot_send <= 1'b0;
        if (rst_core) begin
            snapshot_index <= 7'd0;
        end else if (writer_go) begin
            status_write <= 1'b1;
            status_write_address <= {snapshot_bank, snapshot_index};
            if (in_counters)
                status_write_data <= counter_sum_valid ? counter_sum : 32'd0;
            else if (snapshot_index[6:2] == 5'd30)
                status_write_data <= internal_word;
            else
                status_write_data <= word;
            snapshot_index <= snapshot_index + 7'd1;
            if (snapshot_index == 7'd127)
                snapshot_send <= 1'b1;
        end
    end

    always @(posedge clk_core)
        if (snapshot_send)
            snapshot_bank <= !snapshot_bank;

    // An event after its flag was written keeps the flag past the handover.
    wire writing_flags = writer_go && !rst_core && snapshot_index[6:2] == 5'd30;

    assign event_writing = !writing_flags ? 12'd0
                         : snapshot_index[1:0] == 2'd0 ? 12'h00f
                         : snapshot_index[1:0] == 2'd1 ? 12'h0f0
                         : snapshot_index[1:0] == 2'd2 ? 12'hf00 : 12'd0;

    always @(posedge clk_core)
        if (snapshot_send) begin
            event_flags <= (event_flags & ~event_written) | event_now;
            event_written <= 12'd0;
        end else begin
            event_flags <= event_flags | event_now;
            event_written <= ((event_written & ~event_writing) | (event_flags & event_writing)) & ~event_now;
        end

endmodule
