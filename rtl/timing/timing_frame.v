// Slot, symbol and frame counters, PPS alignment and the frame table
//
// Counters change at the strobe, the first cycle of a sample. The values for
// the next sample are worked out in phase 0, the table word is looked up in
// phase 1, and everything loads together at the end of phase 2, so every
// output describes the same sample. A PPS edge outside its window starts a
// count of PPS_OFFSET samples, after which the timing jumps to a frame start,
// and every later edge must fall within PPS_WINDOW samples of its second.

module timing_frame #(
    parameter FRAMES_PER_SECOND = 100
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [1:0]  sample_phase,
    input  wire        anchored,

    input  wire        pps,
    input  wire [18:0] pps_offset,
    input  wire [3:0]  pps_window,

    input  wire        calibration_request,
    input  wire        calibration_blocked,
    output reg         calibration_start,
    output reg         calibration_cut,

    output reg         running,
    output reg  [13:0] slot_sample,
    output reg  [2:0]  symbol,
    output reg  [11:0] symbol_sample,
    output reg  [4:0]  slot,
    output reg  [7:0]  frame,
    output reg         frame_start,
    output reg         calibration_frame,
    output reg  [15:0] word,
    output reg         capture_window,
    output reg         jump,
    output wire        realign,

    output reg  [1:0]  pps_state,
    output reg  signed [7:0] pps_error,
    output reg         pps_loss
);

    localparam [24:0] SECOND = FRAMES_PER_SECOND * 307200;

    localparam [1:0] PPS_SEARCHING = 2'd0,
                     PPS_LOCKED    = 2'd1,
                     PPS_LOST      = 2'd2;

    localparam [2:0] USE_PILOT = 3'd0,
                     USE_CAL   = 3'd5;

    // Samples since the expected PPS edge
    reg [24:0] tick;

    // Next sample, worked out in phase 0
    reg [13:0] ahead_slot_sample;
    reg [2:0]  ahead_symbol;
    reg [11:0] ahead_symbol_sample;
    reg [4:0]  ahead_slot;
    reg        ahead_frame_start;
    reg        ahead_calibration;

    // A window cut short runs again at the next frame boundary where it is not
    // blocked, because the host's request was taken with the first.
    reg        calibration_retry;
    reg        window_cut_seen;
    reg [24:0] ahead_tick;

    wire slot_end = slot_sample == 14'd15359;
    wire symbol_end = symbol_sample == ((symbol == 3'd0) ? 12'd2207 : 12'd2191);

    always @(posedge clk) begin
        if (sample_phase == 2'd0) begin
            ahead_slot_sample <= slot_end ? 14'd0 : slot_sample + 14'd1;
            ahead_symbol_sample <= symbol_end ? 12'd0 : symbol_sample + 12'd1;
            ahead_symbol <= !symbol_end ? symbol : (symbol == 3'd6) ? 3'd0 : symbol + 3'd1;
            ahead_slot <= !slot_end ? slot : (slot == 5'd19) ? 5'd0 : slot + 5'd1;
            ahead_frame_start <= slot_end && slot == 5'd19;
            ahead_calibration <= (slot_end && slot == 5'd19) ? (calibration_request || calibration_retry) && !calibration_blocked
                                                             : calibration_frame;
            ahead_tick <= (tick == SECOND - 25'd1) ? 25'd0 : tick + 25'd1;
        end
    end

    // Table word of the next sample, looked up in phase 1
    wire [15:0] table_word;
    reg  [15:0] ahead_word;

    timing_frame_table frame_table (
        .calibration (ahead_calibration),
        .slot        (ahead_slot),
        .symbol      (ahead_symbol),
        .word        (table_word)
    );

    // Word of a frame start, for the sample after a realignment
    wire [15:0] start_word;

    timing_frame_table start_table (
        .calibration (1'b0),
        .slot        (5'd0),
        .symbol      (3'd0),
        .word        (start_word)
    );

    always @(posedge clk) begin
        if (sample_phase == 2'd1)
            ahead_word <= table_word;
    end

    wire [2:0]  ahead_use = ahead_word[10:8];
    wire [11:0] ahead_cp = (ahead_symbol == 3'd0) ? 12'd160 : 12'd144;
    wire        ahead_capture = (ahead_use == USE_PILOT || ahead_use == USE_CAL) && ahead_symbol_sample >= ahead_cp;

    // PPS edges, held until the end of the sample
    reg pps_last;
    reg pps_seen;

    wire pps_edge = pps && !pps_last;
    wire edge_in_sample = pps_seen || pps_edge;

    always @(posedge clk) begin
        pps_last <= pps;
        if (rst || sample_phase == 2'd2)
            pps_seen <= 1'b0;
        else if (pps_edge)
            pps_seen <= 1'b1;
    end

    reg         window_hit;

    // Count to the frame start after an aligning edge
    reg        counting;
    reg [18:0] remaining;

    // The compares on the tick, the count and the two PPS settings are
    // registered in every cycle and used only in phase 2, and the settings
    // are held in the same cycle, so a compare always matches the setting
    // that is used with it. Tick and count change only at the end of phase 2
    // or in reset, so in phase 2 each register holds the compare of the
    // values it stands for. The one exception, the first phase 2 after a
    // reset or the loss of the anchor, finds the PPS search state and no
    // count running, where neither compare has an effect. The timing unit's
    // testbench checks the equality in every phase 2.
    reg [3:0]  window_held;
    reg [18:0] offset_held;
    reg        in_window;
    reg        window_end;
    reg        offset_zero;
    reg        count_zero;

    wire [24:0] window = {21'd0, window_held};

    always @(posedge clk) begin
        window_held <= pps_window;
        offset_held <= pps_offset;
        in_window <= tick <= {21'd0, pps_window} || tick >= SECOND - {21'd0, pps_window};
        window_end <= tick == {21'd0, pps_window};
        offset_zero <= pps_offset == 19'd0;
        count_zero <= remaining == 19'd0;
    end

    wire       aligning_edge = edge_in_sample && (pps_state == PPS_SEARCHING || (pps_state == PPS_LOST && !in_window));
    wire       restart = aligning_edge ? offset_zero : (counting && count_zero);

    assign realign = !rst && anchored && sample_phase == 2'd2 && restart;

    // Load at the end of phase 2
    always @(posedge clk) begin
        if (rst || !anchored) begin
            running <= 1'b0;
            slot_sample <= 14'd15359;
            symbol <= 3'd6;
            symbol_sample <= 12'd2191;
            slot <= 5'd19;
            frame <= 8'd255;
            frame_start <= 1'b0;
            calibration_frame <= 1'b0;
            calibration_start <= 1'b0;
            word <= 16'd0;
            capture_window <= 1'b0;
            jump <= 1'b0;
            tick <= 25'd0;
            counting <= 1'b0;
            remaining <= 19'd0;
            pps_state <= PPS_SEARCHING;
            pps_error <= 8'sd0;
            pps_loss <= 1'b0;
            window_hit <= 1'b0;
        end else if (sample_phase == 2'd2) begin
            running <= 1'b1;
            pps_loss <= 1'b0;

            if (aligning_edge) begin
                counting <= !offset_zero;
                remaining <= offset_held - 19'd1;
            end else if (counting) begin
                counting <= remaining != 19'd0;
                remaining <= remaining - 19'd1;
            end

            // The tick of the frame start is the offset plus the edge sample itself.
            if (restart) begin
                slot_sample <= 14'd0;
                symbol_sample <= 12'd0;
                symbol <= 3'd0;
                slot <= 5'd0;
                frame <= frame + 8'd1;
                frame_start <= 1'b1;
                calibration_frame <= 1'b0;
                calibration_start <= 1'b0;
                word <= start_word;
                capture_window <= 1'b0;
                jump <= 1'b1;
                tick <= {6'd0, offset_held} + 25'd1;
                window_hit <= {6'd0, offset_held} < window;
                pps_state <= PPS_LOCKED;
            end else begin
                slot_sample <= ahead_slot_sample;
                symbol_sample <= ahead_symbol_sample;
                symbol <= ahead_symbol;
                slot <= ahead_slot;
                calibration_frame <= ahead_calibration;
                calibration_start <= ahead_frame_start && ahead_calibration;
                frame_start <= ahead_frame_start;
                word <= ahead_word;
                capture_window <= ahead_capture;
                tick <= ahead_tick;
                jump <= 1'b0;
                if (ahead_frame_start)
                    frame <= frame + 8'd1;

                // One window per second around the expected edge
                if (edge_in_sample && in_window && pps_state != PPS_SEARCHING) begin
                    window_hit <= 1'b1;
                    pps_error <= (tick <= window) ? {3'd0, tick[4:0]} : {3'b111, tick[4:0] - SECOND[4:0]};
                end
                if (window_end) begin
                    window_hit <= 1'b0;
                    if (window_hit || (edge_in_sample && in_window)) begin
                        if (pps_state == PPS_LOST)
                            pps_state <= PPS_LOCKED;
                    end else if (pps_state == PPS_LOCKED) begin
                        pps_state <= PPS_LOST;
                        pps_loss <= 1'b1;
                    end
                end
            end
        end else begin
            pps_loss <= 1'b0;
            frame_start <= frame_start && sample_phase != 2'd0;
            calibration_start <= calibration_start && sample_phase != 2'd0;
        end
    end

    // Window cuts, at most one a window
    wire window_running = calibration_frame && slot < 5'd6 && !window_cut_seen;
    wire window_cut = window_running && (calibration_blocked || realign);

    always @(posedge clk) begin
        if (rst || !anchored) begin
            calibration_cut <= 1'b0;
            calibration_retry <= 1'b0;
            window_cut_seen <= 1'b0;
        end else begin
            calibration_cut <= window_cut;
            if (window_cut) begin
                calibration_retry <= 1'b1;
                window_cut_seen <= 1'b1;
            end else if (calibration_start) begin
                calibration_retry <= 1'b0;
                window_cut_seen <= 1'b0;
            end
        end
    end

endmodule
