// Unit testbench of the frame timing unit
`timescale 1ps/1fs

module tb_timing #(
    parameter FRAMES_PER_PPS = 1
);

    localparam real    TICK       = 1.0e6 / 368.64;
    localparam real    OSC_PERIOD = 40000.0;
    localparam integer SLOT       = 15360;
    localparam integer FRAME      = 20 * SLOT;
    localparam integer PPS_PERIOD = FRAMES_PER_PPS * FRAME;
    localparam integer LOSS_LIMIT = 9216;
    localparam integer KEEPALIVE  = 3840;
    localparam integer PILOT      = 0;
    localparam integer GUARD      = 2;

    // Settings and bookkeeping

    string  case_name;
    string  table_path;
    string  window_path;
    integer seed = 1;
    integer rng = 1;
    integer chosen_phase = 1;
    integer phase_mismatch = 0;
    integer tr_offset = 48;
    integer held_window_skew = 0;
    integer offset_setting = 1000;
    integer window_setting = 3;

    integer errors = 0;
    integer max_shown = 40;
    integer x_input = 0;
    integer checks = 0;
    longint cycle = 0;
    longint sample = 0;
    integer phase = -1;

    function automatic integer uniform(input integer low, input integer high);
        uniform = low + (($random(rng) & 32'h7fffffff) % (high - low + 1));
    endfunction

    task automatic mismatch(input string text);
        errors = errors + 1;
        if (errors <= max_shown)
            $display("error at sample %0d cycle %0d: %s", sample, cycle, text);
    endtask

    // Clocks

    reg     clk_core     = 1'b0;
    reg     marker_clock = 1'b0;
    reg     clk_osc      = 1'b0;
    reg     core_enable  = 1'b1;
    reg     core_running = 1'b1;
    real    tick_length  = TICK;
    real    next_tick    = 20000.0;
    longint tick         = 0;
    integer marker_ticks = 1;

    // The marker rises half an edge clock after a clk_core edge, so the capture
    // flop sees it high in one cycle of three (marker_ticks 1) or two (3).
    // clk_core stops and starts only on a marker period, which keeps the
    // cycle count a multiple of three.
    initial begin : tx_clocks
        forever begin
            #(next_tick - $realtime);
            if (tick % 12 == 0)
                core_running = core_enable;
            clk_core = core_running && (tick % 4 < 2);
            marker_clock = ((tick - marker_ticks) % 12 + 12) % 12 < 6;
            tick = tick + 1;
            next_tick = next_tick + tick_length;
        end
    end

    real osc_start = 1000.0;

    initial begin : osc_clock
        #(osc_start);
        forever begin
            clk_osc = 1'b1;
            #(OSC_PERIOD / 2.0);
            clk_osc = 1'b0;
            #(OSC_PERIOD / 2.0);
        end
    end

    wire marker_tx;

    FD1S3AX #(.GSR("DISABLED")) capture_tx (.CK(clk_core), .D(marker_clock), .Q(marker_tx));

    // Unit under test

    reg         rst_core = 1'b1;
    reg         rst_osc = 1'b1;
    reg         tx_phase_chosen = 1'b1;
    reg         pps_in = 1'b0;
    reg  [18:0] pps_offset = 19'd1000;
    reg  [3:0]  pps_window = 4'd3;
    reg         calibration_request = 1'b0;
    reg         fh_frame_valid = 1'b0;
    reg         mute = 1'b0;
    reg         slot_mute = 1'b0;
    reg         beam_valid = 1'b0;
    reg         beam_write = 1'b0;
    reg  [1:0]  beam_set = 2'd0;
    reg  [2:0]  beam_subarray = 3'd0;
    reg  [3:0]  beam_word = 4'd0;
    reg  [31:0] beam_write_data = 32'd0;
    reg  [1:0]  data_set = 2'd0;
    reg  [1:0]  broadcast_set = 2'd1;
    reg  [1:0]  calibration_set = 2'd3;
    reg  [39:0] beam_length = {10'd700, 10'd37, 10'd100, 10'd512};
    reg  [2:0]  lock_status = 3'b000;
    reg         sample_ready = 1'b0;
    reg         rx_ready = 1'b0;
    reg         datapath_ready = 1'b0;

    wire        beam_ready;
    wire        beam_read_valid;
    wire [31:0] beam_read_data;
    wire        timing_valid;
    wire        sample_strobe;
    wire [1:0]  sample_phase;
    wire [13:0] slot_sample;
    wire [2:0]  symbol;
    wire [11:0] symbol_sample;
    wire [4:0]  slot;
    wire [7:0]  frame;
    wire        frame_start;
    wire        jump;
    wire [2:0]  symbol_use;
    wire [7:0]  symbol_tx_mask;
    wire [2:0]  cal_chain;
    wire        capture_window;
    wire        calibration_frame;
    wire        calibration_start;
    wire        calibration_cut;
    wire        calibration_active;
    wire        pilot_start;
    wire        timing_mute;
    wire        pps_mute;
    wire        fronthaul_mute;
    wire        frames_seen;
    wire [7:0]  beam_generation;
    wire [7:0]  pilot_generation;
    wire [7:0]  tr_tx;
    wire [7:0]  pa_en;
    wire [1:0]  dac_tx_en;
    wire        beam_sclk;
    wire        beam_cs_n;
    wire        beam_load;
    wire [7:0]  beam_data;
    wire [31:0] status_pps;
    wire        pps_loss_event;
    wire        fh_loss_event;
    wire        phase_error;
    wire        marker_fault;
    wire        marker_slip;
    wire        beam_busy;
    wire        transmit_permit;
    wire        heartbeat_ok;
    wire        supervisor_mute;
    wire [2:0]  supervisor_step;

    timing #(
        .FRAMES_PER_SECOND (FRAMES_PER_PPS)
    ) dut (
        .clk_core            (clk_core),
        .rst_core            (rst_core),
        .marker_tx           (marker_tx),
        .tx_phase_chosen     (tx_phase_chosen),
        .pps_in              (pps_in),
        .pps_offset          (pps_offset),
        .pps_window          (pps_window),
        .calibration_request (calibration_request),
        .fh_frame_valid      (fh_frame_valid),
        .mute                (mute),
        .slot_mute           (slot_mute),
        .beam_valid          (beam_valid),
        .beam_ready          (beam_ready),
        .beam_write          (beam_write),
        .beam_set            (beam_set),
        .beam_subarray       (beam_subarray),
        .beam_word           (beam_word),
        .beam_write_data     (beam_write_data),
        .beam_read_valid     (beam_read_valid),
        .beam_read_data      (beam_read_data),
        .data_set            (data_set),
        .broadcast_set       (broadcast_set),
        .calibration_set     (calibration_set),
        .beam_length         (beam_length),
        .timing_valid        (timing_valid),
        .sample_strobe       (sample_strobe),
        .sample_phase        (sample_phase),
        .slot_sample         (slot_sample),
        .symbol              (symbol),
        .symbol_sample       (symbol_sample),
        .slot                (slot),
        .frame               (frame),
        .frame_start         (frame_start),
        .jump                (jump),
        .symbol_use          (symbol_use),
        .symbol_tx_mask      (symbol_tx_mask),
        .cal_chain           (cal_chain),
        .capture_window      (capture_window),
        .calibration_frame   (calibration_frame),
        .calibration_start   (calibration_start),
        .calibration_cut     (calibration_cut),
        .calibration_active  (calibration_active),
        .pilot_start         (pilot_start),
        .timing_mute         (timing_mute),
        .pps_mute            (pps_mute),
        .fronthaul_mute      (fronthaul_mute),
        .frames_seen         (frames_seen),
        .beam_generation     (beam_generation),
        .pilot_generation    (pilot_generation),
        .tr_tx               (tr_tx),
        .pa_en               (pa_en),
        .dac_tx_en           (dac_tx_en),
        .beam_sclk           (beam_sclk),
        .beam_cs_n           (beam_cs_n),
        .beam_load           (beam_load),
        .beam_data           (beam_data),
        .status_pps          (status_pps),
        .pps_loss_event      (pps_loss_event),
        .fh_loss_event       (fh_loss_event),
        .phase_error         (phase_error),
        .marker_fault        (marker_fault),
        .marker_slip         (marker_slip),
        .beam_busy           (beam_busy),
        .clk_osc             (clk_osc),
        .rst_osc             (rst_osc),
        .lock_status         (lock_status),
        .sample_ready        (sample_ready),
        .rx_ready            (rx_ready),
        .datapath_ready      (datapath_ready),
        .transmit_permit     (transmit_permit),
        .heartbeat_ok        (heartbeat_ok),
        .supervisor_mute     (supervisor_mute),
        .supervisor_step     (supervisor_step)
    );

    // Frame table and capture windows from the model, with a sentinel entry

    reg [15:0] table_words [0:280];
    reg [11:0] window_start [0:280];

    function automatic integer symbol_start(input integer index);
        case (index)
            0: symbol_start = 0;
            1: symbol_start = 2208;
            2: symbol_start = 4400;
            3: symbol_start = 6592;
            4: symbol_start = 8784;
            5: symbol_start = 10976;
            default: symbol_start = 13168;
        endcase
    endfunction

    function automatic integer symbol_of(input integer position);
        integer index;
        symbol_of = 0;
        for (index = 1; index < 7; index = index + 1)
            if (position >= symbol_start(index))
                symbol_of = index;
    endfunction

    function automatic [1:0] groups_of(input [7:0] mask);
        groups_of = {|mask[7:4], |mask[3:0]};
    endfunction

    // Beam memory as written through the window

    reg [31:0] mirror [0:511];
    reg        mirror_known [0:511];

    function automatic integer length_of(input integer set);
        integer value;
        value = beam_length[10 * set +: 10];
        length_of = value > 512 ? 512 : value;
    endfunction

    function automatic integer set_of(input integer kind);
        case (kind)
            1: set_of = data_set;
            2: set_of = broadcast_set;
            default: set_of = calibration_set;
        endcase
    endfunction

    function automatic bit_of(input integer set, input integer subarray, input integer index);
        bit_of = mirror[128 * set + 16 * subarray + index / 32][31 - index % 32];
    endfunction

    function automatic set_known(input integer set, input integer length);
        integer subarray;
        integer index;
        set_known = 1'b1;
        for (subarray = 0; subarray < 8; subarray = subarray + 1)
            for (index = 0; index < (length + 31) / 32; index = index + 1)
                if (!mirror_known[128 * set + 16 * subarray + index])
                    set_known = 1'b0;
    endfunction

    // Reference state
    //
    // Every check looks at the cycle that has just ended, so inputs and
    // outputs are seen as the unit saw them at the closing edge. Phase 0 is
    // the cycle of a marker rise, and sample counts phase-0 cycles.

    reg     marker_last = 1'b0;
    integer slips = 0;
    reg     reset_seen = 1'b1;
    reg     core_released = 1'b0;
    reg     osc_released = 1'b0;
    reg     first_after_reset = 1'b0;
    longint released_at = 0;

    // frame position, known once the unit has taken a PPS edge
    reg     aligned = 1'b0;
    integer realigns = 0;
    longint origin = 0;
    longint jump_sample = -1;
    integer frame_base = -1;
    reg     calibration_frames [0:255];
    integer word = 0;
    integer position = 0;
    integer slot_ref = 0;
    integer symbol_ref = 0;
    integer symbol_sample_ref = 0;
    integer frame_ref = 0;
    reg     calibration_ref = 1'b0;
    integer use_now = 0;

    // PPS
    longint pps_edges [0:63];
    integer pps_edge_count = 0;
    integer pps_edge_next = 0;
    integer pps_state = 0;
    longint pps_expected = 0;
    longint pps_window_end = 0;
    reg     pps_edge_in_window = 1'b0;
    longint pps_realign_at = -1;
    longint pps_change = 0;
    integer pps_loss_events = 0;
    reg     pps_event_last = 1'b0;
    integer pps_event_long = 0;
    reg     fh_event_last = 1'b0;
    integer fh_event_long = 0;
    longint pps_missed = 0;
    longint pps_loss_seen = -1;
    integer last_error_ref = 0;
    longint last_error_due = -1;
    integer last_errors_checked = 0;

    // fronthaul
    reg     fh_tracking = 1'b0;
    reg     fh_resync = 1'b1;
    longint fh_last = -1;
    reg     fh_loss = 1'b0;
    longint fh_unmute_at = -1;
    longint fh_change = 0;
    integer fh_loss_events = 0;
    reg     fh_mute_last = 1'b0;
    longint fh_mute_after = -1;
    longint fh_unmute_seen = -1;

    // enables
    reg [7:0] tr_ref = 8'd0;
    reg [7:0] pa_ref = 8'd0;
    reg [1:0] dac_ref = 2'd0;
    reg [7:0] tr_before = 8'd0;
    reg [7:0] pa_before = 8'd0;
    reg [1:0] dac_before = 2'd0;
    reg       muted = 1'b1;
    reg       guard_clean = 1'b0;
    reg       guard_ambiguous = 1'b0;
    reg       mute_last = 1'b1;
    reg       enables_known = 1'b0;
    integer   tr_edges = 0;
    integer   pa_edges = 0;
    integer   dac_edges = 0;
    reg [7:0] tr_seen = 8'd0;
    reg [7:0] pa_seen = 8'd0;
    reg [1:0] dac_seen = 2'd0;
    integer   ambiguous_guards = 0;
    integer   outside_bus = 0;
    longint   outside_bus_last = 0;
    integer   outside_tr = 0;

    // beam bus
    reg       bus_cs_n = 1'b1;
    reg       bus_sclk = 1'b0;
    reg       bus_load = 1'b0;
    reg [7:0] bus_data = 8'd0;
    reg       bus_load_open = 1'b0;
    reg       bus_cs_n_before = 1'b1;
    reg       bus_sclk_before = 1'b0;
    reg       bus_load_before = 1'b0;
    reg [7:0] bus_data_before = 8'd0;
    reg       bus_load_open_before = 1'b0;
    reg       load_shown = 1'b0;
    reg       bus_known = 1'b0;
    reg       load_known = 1'b0;
    integer   load_set = 0;
    integer   load_length = 0;
    integer   loads = 0;
    integer   loads_checked = 0;
    integer   loads_unknown = 0;
    integer   load_sets_seen = 0;
    integer   generation_base = -1;
    integer   load_end_at_70 = 0;
    integer   load_end_at_71 = 0;

    // counters of what was compared
    integer symbols_checked = 0;
    integer pilots = 0;
    integer pilot_generation_due = -1;
    integer windows_seen = 0;

    // host window
    longint read_due [0:15];
    integer read_address [0:15];
    integer reads_pending = 0;
    integer reads_done = 0;
    integer writes_done = 0;
    integer first_cycle_accepts = 0;

    task automatic realign(input longint at);
        integer index;
        origin = at;
        jump_sample = at;
        aligned = 1'b1;
        realigns = realigns + 1;
        frame_base = -1;
        for (index = 0; index < 256; index = index + 1)
            calibration_frames[index] = 1'b0;
        pps_expected = at - offset_setting - 1 + PPS_PERIOD;
        pps_window_end = pps_expected + window_setting;
        pps_edge_in_window = 1'b0;
        enables_known = 1'b0;
        bus_known = 1'b0;
    endtask

    task automatic pps_reference;
        longint seen_at;
        seen_at = -1;
        if (pps_edge_next < pps_edge_count && pps_edges[pps_edge_next % 64] == sample) begin
            seen_at = sample;
            pps_edge_next = pps_edge_next + 1;
        end

        if (pps_realign_at == sample) begin
            realign(sample);
            pps_realign_at = -1;
            pps_state = 1;
            pps_change = sample;
        end

        if (seen_at >= 0 && timing_valid) begin
            if (pps_state == 1 && seen_at >= pps_expected - window_setting && seen_at <= pps_window_end) begin
                pps_edge_in_window = 1'b1;
                last_error_ref = seen_at - pps_expected;
                last_error_due = sample + 3;
            end else if (pps_state == 2 && seen_at >= pps_expected - window_setting && seen_at <= pps_window_end) begin
                pps_edge_in_window = 1'b1;
                pps_state = 1;
                pps_change = sample;
            end else if (pps_state != 1 && pps_realign_at < 0) begin
                pps_realign_at = seen_at + offset_setting + 1;
            end
        end

        if (aligned && sample == pps_window_end + 1) begin
            pps_missed = pps_expected;
            if (!pps_edge_in_window && pps_state == 1) begin
                pps_state = 2;
                pps_change = sample;
            end
            pps_expected = pps_expected + PPS_PERIOD;
            pps_window_end = pps_expected + window_setting;
            pps_edge_in_window = 1'b0;
        end
    endtask

    // A loss is due once 9,216 whole samples have passed without a frame,
    // so a keep-alive arriving in the 9,216th sample still holds it off.
    task automatic fronthaul_reference;
        if (fh_last < 0)
            return;
        if (!fh_loss && sample - fh_last > LOSS_LIMIT) begin
            fh_loss = 1'b1;
            fh_change = sample;
        end
        if (fh_unmute_at == sample) begin
            fh_unmute_at = -1;
            fh_change = sample;
        end
        if (fh_resync && aligned && fh_last > origin && sample >= origin + 2 * SLOT && fh_unmute_at < 0) begin
            fh_resync = 1'b0;
            fh_change = sample;
        end
    endtask

    // guard events of the T/R, PA and DAC enables, once per sample
    task automatic enable_events;
        integer mask;
        mask = word & 8'hff;
        if (use_now != GUARD)
            return;
        if (symbol_sample_ref == 0) begin
            guard_clean = !mute_last;
            guard_ambiguous = 1'b0;
        end
        if (symbol_sample_ref == 16)
            pa_ref = pa_ref & ~(tr_ref & ~mask[7:0]);
        if (symbol_sample_ref == tr_offset) begin
            tr_ref = mask[7:0];
            if (!muted)
                dac_ref = groups_of(mask[7:0]);
        end
        if (symbol_sample_ref == 1024 && guard_clean) begin
            muted = 1'b0;
            pa_ref = tr_ref;
            dac_ref = groups_of(tr_ref);
        end
        if (symbol_sample_ref == 1026 && guard_ambiguous) begin
            // The mute cleared inside this guard before offset 1,024, where
            // either reading of the rule holds. Follow the unit from here.
            ambiguous_guards = ambiguous_guards + 1;
            if (pa_en == tr_ref && dac_tx_en == groups_of(tr_ref)) begin
                muted = 1'b0;
                pa_ref = tr_ref;
                dac_ref = groups_of(tr_ref);
            end
            guard_ambiguous = 1'b0;
        end
    endtask

    // expected beam bus of one sample, before the two-cycle output delay
    task automatic bus_events;
        integer kind;
        integer offset;
        integer subarray;
        kind = (word >> 14) & 3;
        offset = symbol_sample_ref;
        bus_cs_n = 1'b1;
        bus_sclk = 1'b0;
        bus_data = 8'd0;
        bus_load = 1'b0;
        bus_load_open = 1'b0;
        if (use_now != GUARD || kind == 0)
            return;
        if (offset == 0) begin
            load_set = set_of(kind);
            load_length = length_of(load_set);
            load_known = set_known(load_set, load_length);
        end
        if (load_length == 0)
            return;
        if (offset >= 64 && offset < 64 + 2 * load_length) begin
            bus_cs_n = 1'b0;
            bus_sclk = (offset - 64) % 2;
            for (subarray = 0; subarray < 8; subarray = subarray + 1)
                bus_data[subarray] = bit_of(load_set, subarray, (offset - 64) / 2);
        end
        if (offset >= 66 + 2 * load_length && offset < 70 + 2 * load_length)
            bus_load = 1'b1;
        if (offset == 70 + 2 * load_length)
            bus_load_open = 1'b1;
        if (offset == 64) begin
            loads = loads + 1;
            if (!load_known)
                loads_unknown = loads_unknown + 1;
        end
        if (offset == 72 + 2 * load_length) begin
            load_sets_seen = load_sets_seen | (1 << load_set);
            loads_checked = loads_checked + 1;
            if (generation_base >= 0 && beam_generation != ((generation_base + loads) & 8'hff))
                mismatch($sformatf("beam_generation %0d after load %0d, expected %0d", beam_generation, loads,
                                   (generation_base + loads) & 8'hff));
        end
    endtask

    // Per-cycle checks. Stimulus waits for cycle_done, so it sees the phase
    // and sample of the cycle that has just ended.

    event cycle_done;

    integer mute_any = 1;
    integer start_offset;
    reg     expected_window;
    reg     load_ok;

    always @(posedge clk_core) begin
        cycle = cycle + 1;

        // reference phase from the captured marker
        if (marker_tx && !marker_last) begin
            if (phase >= 0 && phase != 2)
                slips = slips + 1;
            phase = 0;
        end else if (phase >= 0) begin
            phase = (phase + 1) % 3;
        end
        marker_last = marker_tx;
        if (phase == 0) begin
            sample = sample + 1;
            pps_reference();
            fronthaul_reference();
        end

        // values during and right after rst_core
        if (reset_seen) begin
            checks = checks + 1;
            if (tr_tx !== 8'd0 || pa_en !== 8'd0 || dac_tx_en !== 2'd0 || beam_sclk !== 1'b0 || beam_load !== 1'b0
                    || beam_data !== 8'd0 || beam_cs_n !== 1'b1)
                mismatch($sformatf("pins during rst_core: tr %h pa %h dac %b sclk %b cs_n %b load %b data %h", tr_tx,
                                   pa_en, dac_tx_en, beam_sclk, beam_cs_n, beam_load, beam_data));
            if (timing_valid)
                mismatch("timing_valid high during rst_core");
        end
        if (rst_core && beam_ready)
            mismatch("beam_ready high while rst_core is asserted");
        first_after_reset = reset_seen && !rst_core;
        if (first_after_reset) begin
            released_at = sample;
            checks = checks + 1;
            if (!beam_ready)
                mismatch("beam_ready low in the first cycle after rst_core");
            if (beam_valid && beam_ready)
                first_cycle_accepts = first_cycle_accepts + 1;
        end

        // no unknown control output once rst_core has ended (Icarus runs only)
        if (core_released && (^{tr_tx, pa_en, dac_tx_en, beam_sclk, beam_cs_n, beam_load, beam_data, beam_ready,
                                beam_read_valid, timing_valid, timing_mute, sample_phase, capture_window, jump, frame_start,
                                pilot_start, symbol_use, symbol_tx_mask, pps_loss_event, fh_loss_event, beam_busy}) === 1'bx)
            mismatch($sformatf("unknown control output after rst_core ended: tr %b pa %b dac %b bus %b%b%b %b ready %b%b valid %b mute %b phase %b window %b jump %b starts %b%b use %b mask %b events %b%b busy %b",
                               tr_tx, pa_en, dac_tx_en, beam_sclk, beam_cs_n, beam_load, beam_data, beam_ready,
                               beam_read_valid, timing_valid, timing_mute, sample_phase, capture_window, jump,
                               frame_start, pilot_start, symbol_use, symbol_tx_mask, pps_loss_event, fh_loss_event,
                               beam_busy));
        if (!rst_core)
            core_released = 1'b1;

        // The PPS compares that the frame counters register a cycle early must
        // equal, in every phase 2, the compares of the tick, the count and the
        // held settings they stand for. held_window_skew moves the window of
        // this reference, to show that the check can fail.
        if (!rst_core && dut.counters.anchored && dut.counters.sample_phase == 2'd2) begin
            checks = checks + 1;
            if (dut.counters.in_window !== (dut.counters.tick <= dut.counters.window_held + held_window_skew
                                            || dut.counters.tick >= PPS_PERIOD - dut.counters.window_held - held_window_skew)
                    || dut.counters.window_end !== (dut.counters.tick == dut.counters.window_held + held_window_skew)
                    || dut.counters.offset_zero !== (dut.counters.offset_held == 19'd0)
                    || dut.counters.count_zero !== (dut.counters.remaining == 19'd0))
                mismatch($sformatf("held PPS compares in phase 2: in_window %b window_end %b offset_zero %b count_zero %b for tick %0d window %0d offset %0d count %0d",
                                   dut.counters.in_window, dut.counters.window_end, dut.counters.offset_zero,
                                   dut.counters.count_zero, dut.counters.tick, dut.counters.window_held,
                                   dut.counters.offset_held, dut.counters.remaining));
        end

        // the unit's phase against the marker
        if (timing_valid && !reset_seen) begin
            checks = checks + 1;
            if (phase < 0 || sample_phase != phase[1:0] || sample_strobe != (phase == 0))
                mismatch($sformatf("sample_phase %0d strobe %b, the marker gives phase %0d", sample_phase,
                                   sample_strobe, phase));
        end
        if (!timing_valid && (capture_window || frame_start || pilot_start))
            mismatch("capture_window, frame_start or pilot_start while timing_valid is low");

        // timing_mute and the enables it drops
        checks = checks + 1;
        if (timing_mute !== (pps_mute | fronthaul_mute | !timing_valid))
            mismatch($sformatf("timing_mute %b with pps_mute %b fronthaul_mute %b timing_valid %b", timing_mute,
                               pps_mute, fronthaul_mute, timing_valid));
        if (mute_last && (pa_en != 8'd0 || dac_tx_en != 2'd0))
            mismatch($sformatf("pa_en %h dac_tx_en %b in the cycle after a mute", pa_en, dac_tx_en));
        if ((pa_en & ~tr_tx) != 8'd0)
            mismatch($sformatf("pa_en %h without its tr_tx %h", pa_en, tr_tx));
        if (!aligned && !reset_seen && timing_valid && pps_realign_at < 0 && sample > released_at + 2 && !pps_mute)
            mismatch("pps_mute low before the unit has taken a PPS edge");

        // frame position, counters and table fields
        if (aligned && sample >= origin && !reset_seen) begin
            position = (sample - origin) % SLOT;
            slot_ref = ((sample - origin) / SLOT) % 20;
            frame_ref = (sample - origin) / FRAME;
            symbol_ref = symbol_of(position);
            symbol_sample_ref = position - symbol_start(symbol_ref);
            calibration_ref = calibration_frames[frame_ref % 256];
            word = table_words[(calibration_ref ? 140 : 0) + 7 * slot_ref + symbol_ref];
            use_now = (word >> 8) & 7;

            checks = checks + 1;
            if (!timing_valid)
                mismatch("timing_valid low after alignment");
            if (slot_sample != position || slot != slot_ref || symbol != symbol_ref || symbol_sample != symbol_sample_ref)
                mismatch($sformatf("slot %0d sample %0d symbol %0d+%0d, expected slot %0d sample %0d symbol %0d+%0d",
                                   slot, slot_sample, symbol, symbol_sample, slot_ref, position, symbol_ref,
                                   symbol_sample_ref));
            if (symbol_use != use_now || symbol_tx_mask != word[7:0] || cal_chain != ((word >> 11) & 7))
                mismatch($sformatf("use %0d mask %h chain %0d at slot %0d symbol %0d, the model's word is %h",
                                   symbol_use, symbol_tx_mask, cal_chain, slot_ref, symbol_ref, word));
            if (phase == 0 && symbol_sample_ref == 0)
                symbols_checked = symbols_checked + 1;

            start_offset = window_start[(calibration_ref ? 140 : 0) + 7 * slot_ref + symbol_ref];
            expected_window = start_offset != 0 && symbol_sample_ref >= start_offset
                              && symbol_sample_ref < start_offset + 2048;
            if (expected_window && phase == 0 && symbol_sample_ref == start_offset)
                windows_seen = windows_seen + 1;
            if (sample != jump_sample && capture_window != expected_window)
                mismatch($sformatf("capture_window %b at slot %0d symbol %0d sample %0d (use %0d, calibration %b)",
                                   capture_window, slot_ref, symbol_ref, symbol_sample_ref, use_now, calibration_ref));

            if (frame_start != (phase == 0 && position == 0 && slot_ref == 0))
                mismatch($sformatf("frame_start %b at phase %0d slot %0d sample %0d", frame_start, phase, slot_ref,
                                   position));
            if (calibration_start != (phase == 0 && position == 0 && slot_ref == 0 && calibration_ref))
                mismatch($sformatf("calibration_start %b at phase %0d slot %0d sample %0d", calibration_start, phase,
                                   slot_ref, position));
            if (calibration_frame != calibration_ref
                    || calibration_active != (calibration_ref && slot_ref >= 2 && slot_ref <= 5))
                mismatch($sformatf("calibration_frame %b active %b in slot %0d, expected frame %b", calibration_frame,
                                   calibration_active, slot_ref, calibration_ref));
            if (pilot_start != (phase == 1 && position == 0 && use_now == PILOT))
                mismatch($sformatf("pilot_start %b at phase %0d slot %0d sample %0d", pilot_start, phase, slot_ref,
                                   position));
            if (jump != (sample == jump_sample))
                mismatch($sformatf("jump %b, the realignment was at sample %0d", jump, jump_sample));

            if (phase == 0 && position == 0 && slot_ref == 0) begin
                if (frame_base < 0)
                    frame_base = (frame - frame_ref) & 8'hff;
                else if (frame != ((frame_base + frame_ref) & 8'hff))
                    mismatch($sformatf("frame number %0d, expected %0d", frame, (frame_base + frame_ref) & 8'hff));
            end
            if (pilot_start) begin
                pilots = pilots + 1;
                pilot_generation_due = 4;
            end

            // enables and beam bus, stepped once per sample
            if (phase == 0) begin
                tr_before = tr_ref;
                pa_before = pa_ref;
                dac_before = dac_ref;
                bus_cs_n_before = bus_cs_n;
                bus_sclk_before = bus_sclk;
                bus_load_before = bus_load;
                bus_data_before = bus_data;
                bus_load_open_before = bus_load_open;
                if (sample == jump_sample) begin
                    // After a jump the T/R state is whatever the table held at
                    // the old position, so the reference takes it from the pins.
                    tr_ref = tr_tx;
                    tr_before = tr_tx;
                    pa_ref = 8'd0;
                    dac_ref = 2'd0;
                    muted = 1'b1;
                    guard_clean = 1'b0;
                    enables_known = 1'b1;
                end
                enable_events();
                if (position == 0)
                    bus_known = 1'b1;
                bus_events();
            end

            if (enables_known) begin
                checks = checks + 1;
                if (tr_tx != tr_ref && !(phase != 2 && tr_tx == tr_before))
                    mismatch($sformatf("tr_tx %h, expected %h at slot %0d symbol %0d sample %0d", tr_tx, tr_ref,
                                       slot_ref, symbol_ref, symbol_sample_ref));
                if (!guard_ambiguous && !mute_last) begin
                    if (pa_en != pa_ref && !(phase != 2 && pa_en == pa_before))
                        mismatch($sformatf("pa_en %h, expected %h at slot %0d symbol %0d sample %0d", pa_en, pa_ref,
                                           slot_ref, symbol_ref, symbol_sample_ref));
                    if (dac_tx_en != dac_ref && !(phase != 2 && dac_tx_en == dac_before))
                        mismatch($sformatf("dac_tx_en %b, expected %b at slot %0d symbol %0d sample %0d", dac_tx_en,
                                           dac_ref, slot_ref, symbol_ref, symbol_sample_ref));
                end
            end

            // bus pins change in phase 2 of their sample
            if (bus_known) begin
                checks = checks + 1;
                if (phase == 2) begin
                    load_ok = bus_load_open || beam_load == bus_load;
                    if (beam_cs_n != bus_cs_n || beam_sclk != bus_sclk || !load_ok
                            || (load_known && beam_data != bus_data) || (bus_cs_n && beam_data != 8'd0))
                        mismatch($sformatf("beam bus cs_n %b sclk %b load %b data %h, expected %b %b %b %h at slot %0d symbol %0d sample %0d",
                                           beam_cs_n, beam_sclk, beam_load, beam_data, bus_cs_n, bus_sclk, bus_load,
                                           bus_data, slot_ref, symbol_ref, symbol_sample_ref));
                    if (bus_load_open) begin
                        if (beam_load)
                            load_end_at_71 = load_end_at_71 + 1;
                        else
                            load_end_at_70 = load_end_at_70 + 1;
                    end
                    load_shown = beam_load;
                end else begin
                    load_ok = bus_load_open_before ? beam_load == load_shown : beam_load == bus_load_before;
                    if (beam_cs_n != bus_cs_n_before || beam_sclk != bus_sclk_before || !load_ok
                            || (load_known && beam_data != bus_data_before) || (bus_cs_n_before && beam_data != 8'd0))
                        mismatch($sformatf("beam bus changed in phase %0d at slot %0d symbol %0d sample %0d", phase,
                                           slot_ref, symbol_ref, symbol_sample_ref));
                end
            end
        end

        // bus activity and T/R changes outside a guard, whatever the reference says
        if (aligned && !reset_seen && sample >= origin) begin
            if (use_now != GUARD && (!beam_cs_n || beam_sclk || beam_load)) begin
                if (outside_bus == 0)
                    $display("beam bus active outside a guard at slot %0d symbol %0d sample %0d, %0d samples after the realignment",
                             slot_ref, symbol_ref, symbol_sample_ref, sample - jump_sample);
                outside_bus = outside_bus + 1;
                outside_bus_last = sample - jump_sample;
            end
            if (use_now != GUARD && tr_tx != tr_seen && sample != jump_sample)
                outside_tr = outside_tr + 1;
        end

        // edge counts for the summary
        if (enables_known && !reset_seen) begin
            if (tr_tx != tr_seen)
                tr_edges = tr_edges + 1;
            if (pa_en != pa_seen)
                pa_edges = pa_edges + 1;
            if (dac_tx_en != dac_seen)
                dac_edges = dac_edges + 1;
        end
        tr_seen = tr_tx;
        pa_seen = pa_en;
        dac_seen = dac_tx_en;

        // generations
        if (generation_base < 0 && aligned && !reset_seen && !beam_busy)
            generation_base = (beam_generation - loads) & 8'hff;
        if (pilot_generation_due > 0) begin
            pilot_generation_due = pilot_generation_due - 1;
            if (pilot_generation_due == 0 && pilot_generation != beam_generation)
                mismatch($sformatf("pilot_generation %0d after a pilot, beam_generation %0d", pilot_generation,
                                   beam_generation));
        end

        // PPS outputs, with two samples of grace at each change
        if (aligned && !reset_seen && sample > pps_change + 2) begin
            checks = checks + 1;
            if (pps_mute != (pps_state != 1) || status_pps[1:0] != pps_state[1:0])
                mismatch($sformatf("pps_mute %b STATE %0d, expected STATE %0d", pps_mute, status_pps[1:0], pps_state));
        end
        if (last_error_due == sample && phase == 2) begin
            checks = checks + 1;
            last_errors_checked = last_errors_checked + 1;
            if ($signed(status_pps[15:8]) != last_error_ref)
                mismatch($sformatf("LAST_ERROR %0d, expected %0d", $signed(status_pps[15:8]), last_error_ref));
        end
        // loss events, counted by their rising edge, each one cycle long
        if (pps_loss_event && !pps_event_last) begin
            pps_loss_events = pps_loss_events + 1;
            pps_loss_seen = sample;
            $display("pps_loss_event at sample %0d phase %0d, %0d samples after the expected edge", sample, phase,
                     sample - pps_missed);
        end
        if (pps_loss_event && pps_event_last)
            pps_event_long = pps_event_long + 1;
        pps_event_last = pps_loss_event;

        // fronthaul outputs. A loss flagged in the 9,216th sample itself is
        // taken as in time, and the keep-alive runs count such events apart.
        if (fh_loss_event && !fh_loss && fh_last >= 0 && sample - fh_last == LOSS_LIMIT) begin
            fh_loss = 1'b1;
            fh_change = sample;
        end
        if (fh_frame_valid && !reset_seen) begin
            if (fh_loss) begin
                fh_loss = 1'b0;
                fh_unmute_at = sample - (sample - origin) % SLOT + SLOT;
            end
            fh_last = sample;
            fh_change = sample;
        end
        if (fh_loss_event && !fh_event_last)
            fh_loss_events = fh_loss_events + 1;
        if (fh_loss_event && fh_event_last)
            fh_event_long = fh_event_long + 1;
        fh_event_last = fh_loss_event;
        if (fronthaul_mute && !fh_mute_last && fh_last >= 0)
            fh_mute_after = sample - fh_last;
        if (!fronthaul_mute && fh_mute_last && aligned)
            fh_unmute_seen = (sample - origin) % SLOT;
        fh_mute_last = fronthaul_mute;
        if (fh_tracking && !fh_resync && aligned && !reset_seen && sample > fh_change + 1
                && sample - fh_last != LOSS_LIMIT) begin
            checks = checks + 1;
            if (fronthaul_mute != (fh_loss || fh_unmute_at >= 0))
                mismatch($sformatf("fronthaul_mute %b, %0d samples after the last frame", fronthaul_mute,
                                   sample - fh_last));
            if (frames_seen != !fh_loss)
                mismatch($sformatf("frames_seen %b, %0d samples after the last frame", frames_seen, sample - fh_last));
        end

        // host window
        if (reads_pending > 0 && read_due[0] == cycle) begin
            checks = checks + 1;
            if (!beam_read_valid)
                mismatch("no beam_read_valid three cycles after a read");
            else if (mirror_known[read_address[0]] && beam_read_data != mirror[read_address[0]])
                mismatch($sformatf("beam read of word %0d gave %h, expected %h", read_address[0], beam_read_data,
                                   mirror[read_address[0]]));
            else
                reads_done = reads_done + 1;
            for (integer index = 1; index < 16; index = index + 1) begin
                read_due[index - 1] = read_due[index];
                read_address[index - 1] = read_address[index];
            end
            reads_pending = reads_pending - 1;
        end else if (beam_read_valid) begin
            mismatch("beam_read_valid without a read three cycles before");
        end
        if (beam_valid && beam_ready && !rst_core) begin
            if (beam_write) begin
                mirror[128 * beam_set + 16 * beam_subarray + beam_word] = beam_write_data;
                mirror_known[128 * beam_set + 16 * beam_subarray + beam_word] = 1'b1;
                writes_done = writes_done + 1;
            end else if (reads_pending < 16) begin
                read_due[reads_pending] = cycle + 3;
                read_address[reads_pending] = 128 * beam_set + 16 * beam_subarray + beam_word;
                reads_pending = reads_pending + 1;
            end
        end

        // this cycle's mute acts from the next cycle on
        mute_any = mute | slot_mute | timing_mute;
        if (mute_any) begin
            muted = 1'b1;
            pa_ref = 8'd0;
            dac_ref = 2'd0;
            if (aligned && use_now == GUARD && symbol_sample_ref < 1024)
                guard_clean = 1'b0;
        end else if (mute_last && aligned && use_now == GUARD && symbol_sample_ref > 0 && symbol_sample_ref < 1024) begin
            guard_ambiguous = 1'b1;
        end
        mute_last = mute_any;

        reset_seen = rst_core;
        if (rst_core) begin
            // the bus pins are idle in reset, so the held reference must be too
            bus_cs_n = 1'b1;
            bus_sclk = 1'b0;
            bus_load = 1'b0;
            bus_data = 8'd0;
            bus_load_open = 1'b0;
            aligned = 1'b0;
            enables_known = 1'b0;
            bus_known = 1'b0;
            generation_base = -1;
            pps_state = 0;
            pps_realign_at = -1;
            pps_change = sample;
            fh_resync = 1'b1;
            fh_loss = 1'b0;
            fh_unmute_at = -1;
            fh_last = -1;
        end
        -> cycle_done;
    end

    always @(posedge clk_osc) begin
        if (osc_released && (^{transmit_permit, heartbeat_ok, supervisor_mute, supervisor_step}) === 1'bx)
            mismatch($sformatf("unknown supervisor output after rst_osc ended: permit %b heartbeat_ok %b mute %b step %b",
                               transmit_permit, heartbeat_ok, supervisor_mute, supervisor_step));
        if (!rst_osc)
            osc_released = 1'b1;
    end

    // Stimulus

    task automatic cycles(input integer count);
        repeat (count) @(cycle_done);
    endtask

    task automatic wait_sample(input longint target);
        while (sample < target)
            @(cycle_done);
    endtask

    task automatic wait_realign(input integer count);
        integer guard;
        guard = 0;
        while (realigns <= count && guard < 3000000) begin
            @(cycle_done);
            guard = guard + 1;
        end
        if (realigns <= count)
            mismatch("no realignment to PPS");
    endtask

    // Raise pps_in one nanosecond into the last cycle of the sample before
    // the target, so that the edge is seen in the target sample with or
    // without the synchronizer's extra cycle.
    task automatic pps_edge_at(input longint target);
        while (!(sample == target - 1 && phase == 1))
            @(cycle_done);
        pps_edges[pps_edge_count % 64] = target;
        pps_edge_count = pps_edge_count + 1;
        #1000;
        pps_in = 1'b1;
        fork
            begin
                #10000000;
                pps_in = 1'b0;
            end
        join_none
    endtask

    reg     pps_running = 1'b0;
    longint pps_next = 0;

    initial begin : pps_generator
        forever begin
            @(cycle_done);
            if (pps_running && sample == pps_next - 1 && phase == 1) begin
                pps_edges[pps_edge_count % 64] = pps_next;
                pps_edge_count = pps_edge_count + 1;
                pps_next = pps_next + PPS_PERIOD;
                #1000;
                pps_in = 1'b1;
                #10000000;
                pps_in = 1'b0;
            end
        end
    end

    // distributed unit, one valid frame every gap_low to gap_high samples,
    // each in phase 1 of its sample
    reg     du_running = 1'b0;
    integer gap_low = 3000;
    integer gap_high = 3800;
    integer drop_next = 0;
    integer dropped_frames = 0;
    longint du_next = 0;

    always @(cycle_done) begin
        fh_frame_valid <= 1'b0;
        if (du_running && phase == 0 && sample >= du_next) begin
            if (drop_next > 0) begin
                drop_next = drop_next - 1;
                dropped_frames = dropped_frames + 1;
            end else begin
                fh_frame_valid <= 1'b1;
            end
            du_next = sample + uniform(gap_low, gap_high);
        end
    end

    task automatic start_du(input integer low, input integer high);
        gap_low = low;
        gap_high = high;
        du_next = sample + 1;
        du_running = 1'b1;
    endtask

    task automatic host_access(input integer write, input integer set, input integer subarray, input integer index,
                               input [31:0] data);
        beam_valid <= 1'b1;
        beam_write <= write != 0;
        beam_set <= set[1:0];
        beam_subarray <= subarray[2:0];
        beam_word <= index[3:0];
        beam_write_data <= data;
        @(cycle_done);
        while (!(beam_ready && !rst_core))
            @(cycle_done);
        beam_valid <= 1'b0;
        beam_write <= 1'b0;
    endtask

    task automatic fill_beams;
        integer set;
        integer subarray;
        integer index;
        for (set = 0; set < 4; set = set + 1)
            for (subarray = 0; subarray < 8; subarray = subarray + 1)
                for (index = 0; index < 16; index = index + 1)
                    host_access(1, set, subarray, index, $random(rng));
    endtask

    task automatic start_up;
        lock_status = 3'b111;
        sample_ready = 1'b1;
        rx_ready = 1'b1;
        datapath_ready = 1'b1;
        repeat (20) @(posedge clk_osc);
        rst_osc = 1'b0;
        cycles(uniform(20, 80));
        @(cycle_done);
        rst_core <= 1'b0;
        @(cycle_done);
    endtask

    task automatic start_regular_pps;
        wait (timing_valid);
        cycles(3);
        pps_next = sample + uniform(2000, 4000);
        pps_running = 1'b1;
        wait_realign(realigns);
    endtask

    // Calibration requests, held as the register block holds them, and cuts

    reg     request_hold = 1'b0;
    integer calibration_starts = 0;
    integer calibration_cuts = 0;
    integer cuts_expected = 0;
    integer cut_long = 0;
    reg     cut_last = 1'b0;
    longint cut_sample = -1;
    longint cause_sample = -1;
    integer free_boundaries = 0;

    wire calibration_blocked = mute || pps_mute || fronthaul_mute || !timing_valid || !transmit_permit
                               || !rx_ready;

    always @(cycle_done) begin
        if (frame_start && !aligned)
            free_boundaries = free_boundaries + 1;
        if (calibration_start) begin
            calibration_starts = calibration_starts + 1;
            $display("calibration frame starts at sample %0d, frame %0d", sample, frame_ref);
            if (calibration_blocked)
                mismatch($sformatf("calibration frame started while blocked: mute %b pps_mute %b fronthaul_mute %b timing_valid %b permit %b rx_ready %b",
                                   mute, pps_mute, fronthaul_mute, timing_valid, transmit_permit, rx_ready));
            if (request_hold)
                calibration_request <= 1'b0;
        end
        if (calibration_cut && !cut_last) begin
            calibration_cuts = calibration_cuts + 1;
            cut_sample = sample;
            $display("calibration_cut at sample %0d, frame %0d slot %0d", sample, frame_ref, slot_ref);
        end
        if (calibration_cut && cut_last)
            cut_long = cut_long + 1;
        cut_last = calibration_cut;
    end

    function automatic longint frame_at(input integer index);
        frame_at = origin + index * FRAME;
    endfunction

    function automatic integer frame_now;
        frame_now = (sample - origin) / FRAME;
    endfunction

    // Causes that block a calibration window: 0 MUTE_FORCE or CONFIG_VALID 0,
    // 1 rx_ready low, 2 the permit low through a lock loss, 3 fronthaul lost.
    task automatic block(input integer cause, input reg level);
        case (cause)
            0: mute = level;
            1: rx_ready = !level;
            2: lock_status = level ? 3'b101 : 3'b111;
            default: begin
                if (level)
                    du_running = 1'b0;
                else
                    start_du(3000, 3800);
            end
        endcase
    endtask

    function automatic string cause_name(input integer cause);
        case (cause)
            0: cause_name = "mute";
            1: cause_name = "rx_ready low";
            2: cause_name = "permit low";
            default: cause_name = "fronthaul lost";
        endcase
    endfunction

    task automatic request_calibration;
        request_hold = 1'b1;
        calibration_request = 1'b1;
    endtask

    task automatic expect_starts(input integer count, input string text);
        checks = checks + 1;
        if (calibration_starts != count)
            mismatch($sformatf("%s: %0d calibration frames started, expected %0d", text, calibration_starts, count));
        if (calibration_cuts != cuts_expected)
            mismatch($sformatf("%s: %0d calibration cuts, expected %0d", text, calibration_cuts, cuts_expected));
    endtask

    // A cause raised before the frame boundary and cleared after it holds the
    // request over that boundary, and the window runs at the next one.
    task automatic hold_over_boundary(input integer cause);
        integer first;
        integer starts;
        first = frame_now();
        wait_sample(frame_at(first) + 7 * SLOT + uniform(0, SLOT));
        block(cause, 1'b1);
        wait_sample(frame_at(first) + 9 * SLOT + uniform(0, 2 * SLOT));
        starts = calibration_starts;
        request_calibration();
        wait_sample(frame_at(first + 1) + uniform(1, 3) * SLOT + uniform(0, SLOT));
        expect_starts(starts, $sformatf("%s over a frame boundary", cause_name(cause)));
        checks = checks + 1;
        if (!calibration_request)
            mismatch($sformatf("the request was dropped while %s", cause_name(cause)));
        calibration_frames[(first + 2) % 256] = 1'b1;
        block(cause, 1'b0);
        wait_sample(frame_at(first + 2) + 6 * SLOT + 100);
        expect_starts(starts + 1, $sformatf("after %s cleared", cause_name(cause)));
        $display("%s held the request over frame %0d, the window ran in frame %0d", cause_name(cause), first + 1,
                 first + 2);
    endtask

    task automatic expect_cut(input longint raised, input string text);
        checks = checks + 1;
        if (calibration_cuts != cuts_expected)
            mismatch($sformatf("%s: %0d calibration cuts, expected %0d", text, calibration_cuts, cuts_expected));
        else if (cut_sample < raised || cut_sample > raised + 64)
            mismatch($sformatf("%s: calibration_cut %0d samples after the cause", text, cut_sample - raised));
    endtask

    // Cases

    task automatic case_frames;
        longint base;
        integer index;
        integer expected_loads;
        integer expected_pilots;
        start_up();
        fill_beams();
        start_du(3000, 3800);
        fh_tracking = 1'b1;
        start_regular_pps();

        // two normal frames, a calibration frame, then a normal one
        base = origin;
        wait_sample(base + FRAME + 5 * SLOT + 1234);
        calibration_request = 1'b1;
        calibration_frames[2] = 1'b1;
        wait_sample(base + 2 * FRAME + 1);
        cycles(uniform(0, 100));
        calibration_request = 1'b0;

        // mute causes in mid-symbol, reads while a load runs
        wait_sample(base + 3 * FRAME + 10 * SLOT + 8784 + 300);
        mute = 1'b1;
        cycles(uniform(1, 30));
        mute = 1'b0;
        wait_sample(base + 3 * FRAME + 14 * SLOT + 10976 + 700);
        slot_mute = 1'b1;
        wait_sample(base + 3 * FRAME + 15 * SLOT);
        slot_mute = 1'b0;
        wait_sample(base + 3 * FRAME + 16 * SLOT + 13168 + 200);
        repeat (40) begin
            host_access(0, uniform(0, 3), uniform(0, 7), uniform(0, 15), 0);
            cycles(uniform(0, 3));
        end
        host_access(1, 2, 2, 5, 32'h5a5aa5a5);
        wait_sample(base + 4 * FRAME + 16);

        // loads and pilots that three normal frames and one calibration frame hold
        expected_loads = 0;
        expected_pilots = 0;
        for (index = 0; index < 280; index = index + 1) begin
            if (((table_words[index] >> 8) & 7) == GUARD && ((table_words[index] >> 14) & 3) != 0)
                expected_loads = expected_loads + (index < 140 ? 3 : 1);
            if (((table_words[index] >> 8) & 7) == PILOT)
                expected_pilots = expected_pilots + (index < 140 ? 3 : 1);
        end
        checks = checks + 1;
        if (symbols_checked < 7 * 20 * 4)
            mismatch($sformatf("only %0d symbols compared", symbols_checked));
        if (loads_checked != expected_loads || loads_unknown != 0)
            mismatch($sformatf("%0d beam loads compared, expected %0d, %0d of them from unwritten memory",
                               loads_checked, expected_loads, loads_unknown));
        if (load_sets_seen != 4'b1011)
            mismatch($sformatf("sets loaded %b, expected the data, broadcast and calibration sets 0, 1 and 3",
                               load_sets_seen));
        if (pilots != expected_pilots)
            mismatch($sformatf("%0d pilots in four frames, expected %0d", pilots, expected_pilots));
        $display("frames: %0d symbols, %0d loads, %0d windows, %0d pilots, edges tr %0d pa %0d dac %0d, %0d reads, %0d writes",
                 symbols_checked, loads_checked, windows_seen, pilots, tr_edges, pa_edges, dac_edges, reads_done,
                 writes_done);
        $display("beam_load fell at offset 70 + 2L in %0d loads and at 71 + 2L in %0d, %0d ambiguous guards",
                 load_end_at_70, load_end_at_71, ambiguous_guards);
    endtask

    task automatic case_fronthaul;
        integer stop;
        integer position_in_slot;
        longint stopped_at;
        longint deadline;
        start_up();
        fill_beams();
        start_du(3000, 3800);
        fh_tracking = 1'b1;
        start_regular_pps();
        wait_sample(origin + 3 * SLOT);

        // frames stopped at random points, the first just after symbol 5 starts
        for (stop = 0; stop < 5; stop = stop + 1) begin
            position_in_slot = stop == 0 ? 10976 + uniform(1, 40) : uniform(0, SLOT - 1);
            wait_sample(sample - (sample - origin) % SLOT + SLOT + position_in_slot);
            du_running = 1'b0;
            stopped_at = sample;
            deadline = stopped_at + SLOT;
            while (!(timing_mute && pa_en == 8'd0 && dac_tx_en == 2'd0) && sample < deadline)
                @(cycle_done);
            checks = checks + 1;
            if (sample >= deadline)
                mismatch($sformatf("no mute within one slot of frames stopping at slot sample %0d", position_in_slot));
            else if (sample - fh_last > LOSS_LIMIT + 1)
                mismatch($sformatf("muted %0d samples after the last valid frame", sample - fh_last));
            $display("frames stopped at slot sample %0d: muted after %0d samples, %0d after the last frame",
                     position_in_slot, sample - stopped_at, fh_mute_after);
            cycles(3 * uniform(100, 20000));
            start_du(3000, 3800);
            wait_sample(sample + 2 * SLOT);
            $display("  mute lifted at slot sample %0d", fh_unmute_seen);
        end

        // keep-alives exactly every 125 us for three frames, then with one lost
        start_du(KEEPALIVE, KEEPALIVE);
        wait_sample(sample + SLOT);
        fh_loss_events = 0;
        wait_sample(sample + 3 * FRAME);
        checks = checks + 1;
        if (fh_loss_events != 0)
            mismatch($sformatf("%0d fronthaul losses with a keep-alive every 125 us", fh_loss_events));
        for (stop = 0; stop < 4; stop = stop + 1) begin
            drop_next = 1;
            wait_sample(sample + 3 * KEEPALIVE + uniform(0, 1000));
        end
        checks = checks + 1;
        if (fh_loss_events != 0)
            mismatch($sformatf("%0d fronthaul losses with single keep-alives lost at 125 us spacing", fh_loss_events));
        $display("keep-alive runs: %0d frames lost on purpose, %0d loss events", dropped_frames, fh_loss_events);
    endtask

    task automatic case_pps;
        longint nominal;
        integer count;
        start_up();
        fill_beams();
        start_du(3000, 3800);
        fh_tracking = 1'b1;
        wait (timing_valid);
        cycles(3);

        // acquisition, then edges on time, late and early inside the window
        nominal = sample + uniform(2000, 4000);
        count = realigns;
        pps_edge_at(nominal);
        wait_realign(count);
        checks = checks + 1;
        if (jump_sample != nominal + offset_setting + 1)
            mismatch($sformatf("frame start %0d samples after the edge, expected PPS_OFFSET + 1", jump_sample - nominal));
        nominal = nominal + PPS_PERIOD;
        pps_edge_at(nominal);
        nominal = nominal + PPS_PERIOD;
        pps_edge_at(nominal + window_setting);
        nominal = nominal + PPS_PERIOD;
        pps_edge_at(nominal - window_setting);

        // a missing edge
        nominal = nominal + PPS_PERIOD;
        wait_sample(nominal + window_setting + 8);
        checks = checks + 1;
        if (pps_loss_events != 1 || pps_loss_seen < nominal + window_setting + 1
                || pps_loss_seen > nominal + window_setting + 2)
            mismatch($sformatf("%0d PPS loss events, the last %0d samples after the expected edge", pps_loss_events,
                               pps_loss_seen - nominal));
        $display("missing PPS edge: loss event %0d samples after the expected edge, pps_mute %b", pps_loss_seen - nominal,
                 pps_mute);

        // back inside the window: relock without a jump
        nominal = nominal + PPS_PERIOD;
        count = realigns;
        pps_edge_at(nominal + 1);
        wait_sample(nominal + 10);
        checks = checks + 1;
        if (pps_state != 1 || realigns != count || pps_mute)
            mismatch("no relock without a jump for an edge back inside the window");

        // moved by 100 samples: lost at the window end, then a jump to it
        nominal = nominal + PPS_PERIOD;
        count = realigns;
        pps_edge_at(nominal + 100);
        wait_realign(count);
        wait_sample(jump_sample + 10);
        checks = checks + 1;
        if (jump_sample != nominal + 100 + offset_setting + 1)
            mismatch($sformatf("the moved edge gave a frame start %0d samples after it", jump_sample - nominal - 100));
        if (pps_loss_events != 2)
            mismatch($sformatf("%0d PPS loss events after the moved edge, expected 2", pps_loss_events));
        nominal = nominal + 100 + PPS_PERIOD;
        pps_edge_at(nominal);
        wait_sample(nominal + 2 * SLOT);
        checks = checks + 1;
        if (last_errors_checked != 4)
            mismatch($sformatf("LAST_ERROR compared %0d times, expected 4", last_errors_checked));
        $display("pps: %0d edges, %0d loss events, %0d realignments, %0d LAST_ERROR values compared", pps_edge_count,
                 pps_loss_events, realigns, last_errors_checked);
    endtask

    task automatic case_pps_offset;
        longint first;
        start_up();
        fill_beams();
        start_du(3000, 3800);
        fh_tracking = 1'b1;
        wait (timing_valid);
        cycles(3);
        first = sample + uniform(2000, 4000);
        pps_next = first;
        pps_running = 1'b1;
        wait_realign(0);
        checks = checks + 1;
        if (jump_sample != first + offset_setting + 1)
            mismatch($sformatf("frame start %0d samples after the edge with PPS_OFFSET %0d", jump_sample - first,
                               offset_setting));
        wait_sample(first + 3 * PPS_PERIOD + 2 * SLOT);
        checks = checks + 1;
        if (pps_loss_events != 0 || realigns != 1 || last_errors_checked < 2)
            mismatch($sformatf("%0d PPS losses, %0d realignments and %0d in-window edges with regular edges",
                               pps_loss_events, realigns, last_errors_checked));
        $display("PPS_OFFSET %0d: frame start %0d samples after the edge, %0d losses, %0d edges in the window",
                 offset_setting, jump_sample - first, pps_loss_events, last_errors_checked);
    endtask

    // supervisor, in clk_osc

    task automatic expect_step(input integer step, input string text);
        checks = checks + 1;
        if (supervisor_step != step || transmit_permit)
            mismatch($sformatf("%s: step %0d permit %b, expected step %0d without the permit", text, supervisor_step,
                               transmit_permit, step));
    endtask

    task automatic wait_permit(input integer limit_us, input string text);
        integer count;
        count = 0;
        while (!transmit_permit && count < limit_us * 25) begin
            @(posedge clk_osc);
            count = count + 1;
        end
        checks = checks + 1;
        if (!transmit_permit)
            mismatch($sformatf("%s: no permit within %0d us", text, limit_us));
    endtask

    task automatic time_drop(output integer taken);
        taken = 0;
        while (transmit_permit && taken < 10000) begin
            @(posedge clk_osc);
            taken = taken + 1;
        end
    endtask

    task automatic case_supervisor;
        integer bit_index;
        integer taken;
        integer previous;
        checks = checks + 1;
        if (transmit_permit !== 1'b0)
            mismatch("transmit_permit not low from configuration");
        repeat (20) @(posedge clk_osc);
        rst_osc = 1'b0;
        repeat (10) @(posedge clk_osc);
        expect_step(0, "no lock");

        // steps in order, each one held back for a while
        lock_status = 3'b011;
        repeat (200) @(posedge clk_osc);
        expect_step(0, "PLL_SYS not locked");
        lock_status = 3'b111;
        repeat (200) @(posedge clk_osc);
        expect_step(1, "sample_ready low");
        @(cycle_done);
        rst_core <= 1'b0;
        datapath_ready = 1'b1;
        sample_ready = 1'b1;
        repeat (300 * 25) @(posedge clk_osc);
        expect_step(3, "rx_ready low with datapath_ready already high");
        rx_ready = 1'b1;
        repeat (100) @(posedge clk_osc);
        expect_step(5, "PPS not taken");
        start_du(3000, 3800);
        start_regular_pps();
        repeat (10) @(posedge clk_osc);
        checks = checks + 1;
        if (!transmit_permit || supervisor_step != 7)
            mismatch($sformatf("no permit after every step, step %0d", supervisor_step));

        // lock loss, one bit at a time, drops the permit at the next edge
        for (bit_index = 0; bit_index < 3; bit_index = bit_index + 1) begin
            @(posedge clk_osc);
            #1000;
            lock_status[bit_index] = 1'b0;
            @(posedge clk_osc);
            #1;
            checks = checks + 1;
            if (transmit_permit)
                mismatch($sformatf("permit still high one clk_osc edge after lock bit %0d fell", bit_index));
            repeat (50) @(posedge clk_osc);
            lock_status[bit_index] = 1'b1;
            wait_permit(400, "after a lock loss");
        end

        // sample_ready drop returns to step 1
        @(posedge clk_osc);
        sample_ready = 1'b0;
        repeat (20) @(posedge clk_osc);
        expect_step(1, "sample_ready dropped");
        sample_ready = 1'b1;
        wait_permit(400, "after sample_ready returned");

        // clk_core stopped
        @(posedge clk_osc);
        core_enable = 1'b0;
        time_drop(taken);
        checks = checks + 1;
        if (taken > 5000 || heartbeat_ok)
            mismatch($sformatf("permit dropped %0d clk_osc cycles after clk_core stopped, heartbeat_ok %b", taken,
                               heartbeat_ok));
        $display("clk_core stopped: permit low after %0d clk_osc cycles (%0d us)", taken, taken / 25);
        repeat (100) @(posedge clk_osc);
        core_enable = 1'b1;
        wait_permit(400, "after clk_core restarted");

        // clk_core 4% slow, then 1% fast
        tick_length = TICK * 1.04;
        time_drop(taken);
        checks = checks + 1;
        if (taken > 5000)
            mismatch("permit still high with clk_core 4% slow");
        $display("clk_core 4%% slow: permit low after %0d clk_osc cycles", taken);
        tick_length = TICK / 1.01;
        wait_permit(400, "with clk_core 1% fast");
        repeat (6 * 2500) @(posedge clk_osc);
        checks = checks + 1;
        if (!transmit_permit || !heartbeat_ok)
            mismatch("permit or heartbeat_ok low with clk_core 1% fast");
        tick_length = TICK;

        // rst_osc alone
        @(posedge clk_osc);
        rst_osc = 1'b1;
        repeat (2) @(posedge clk_osc);
        #1;
        checks = checks + 1;
        if (transmit_permit)
            mismatch("permit high during rst_osc");
        repeat (30) @(posedge clk_osc);
        rst_osc = 1'b0;
        previous = supervisor_step;
        repeat (25 * 400) begin
            @(posedge clk_osc);
            if (supervisor_step < previous)
                mismatch($sformatf("supervisor_step went back from %0d to %0d with every cause clear", previous,
                                   supervisor_step));
            if (transmit_permit && supervisor_step != 7)
                mismatch("permit high before step 7");
            previous = supervisor_step;
        end
        checks = checks + 1;
        if (!transmit_permit)
            mismatch("no permit 400 us after rst_osc");
    endtask

    task automatic case_resets;
        integer round;
        integer held;
        integer permit_low = 0;
        integer count;
        longint target;
        start_up();
        fill_beams();
        start_du(3000, 3800);
        fh_tracking = 1'b1;
        start_regular_pps();
        wait_sample(origin + 3 * SLOT);

        for (round = 0; round < 4; round = round + 1) begin
            // rst_core in a beam shift, in symbol 4, in a pilot, and long
            case (round)
                0: target = sample - (sample - origin) % SLOT + SLOT + 13168 + uniform(64, 1000);
                1: target = sample - (sample - origin) % SLOT + SLOT + 8784 + uniform(1100, 2000);
                2: target = sample - (sample - origin) % SLOT + SLOT + uniform(100, 2000);
                default: target = sample + uniform(1000, 20000);
            endcase
            wait_sample(target);
            cycles(uniform(0, 2));
            rst_core <= 1'b1;
            held = round == 3 ? 3 * 12000 : uniform(3, 600);

            // a write presented during the reset must not land
            cycles(2);
            beam_valid <= 1'b1;
            beam_write <= 1'b1;
            beam_set <= 2'd3;
            beam_subarray <= 3'd7;
            beam_word <= 4'd15;
            beam_write_data <= 32'hdeadbeef;
            cycles(held);
            checks = checks + 1;
            if (round == 3 && !heartbeat_ok)
                mismatch("heartbeat_ok dropped during a long rst_core alone");
            if (!transmit_permit)
                permit_low = permit_low + 1;

            // a write in the first cycle after the release
            rst_core <= 1'b0;
            beam_subarray <= 3'd6;
            beam_word <= round[3:0];
            beam_write_data <= 32'h12340000 + round;
            @(cycle_done);
            beam_valid <= 1'b0;
            beam_write <= 1'b0;
            @(cycle_done);
            host_access(0, 3, 6, round, 0);
            host_access(0, 3, 7, 15, 0);
            cycles(10);

            count = realigns;
            wait_realign(count);
            wait_sample(origin + 2 * SLOT);
        end
        checks = checks + 1;
        if (first_cycle_accepts != 4)
            mismatch($sformatf("%0d of 4 writes in the first cycle after rst_core accepted", first_cycle_accepts));
        if (permit_low != 0)
            mismatch($sformatf("the permit was low at the end of %0d of 4 rst_core pulses alone", permit_low));
        $display("resets: 4 rounds, %0d first-cycle writes accepted, %0d reads compared", first_cycle_accepts,
                 reads_done);
    endtask

    // A request held from before the first PPS edge, then over a boundary by each other cause
    task automatic case_calibration_hold;
        integer cause;
        integer boundaries;
        start_up();
        fill_beams();
        start_du(3000, 3800);
        fh_tracking = 1'b1;
        wait (timing_valid);
        cycles(3 * uniform(100, 20000));
        request_calibration();

        // free-running frame boundary while PPS is not taken
        boundaries = free_boundaries;
        while (free_boundaries == boundaries)
            @(cycle_done);
        cycles(3 * uniform(2000, 30000));
        expect_starts(0, "PPS not taken");
        pps_next = sample + uniform(2000, 4000);
        pps_running = 1'b1;
        wait_realign(0);
        calibration_frames[1] = 1'b1;
        wait_sample(frame_at(1) + 6 * SLOT + 100);
        expect_starts(1, "first frame after the PPS edge");

        for (cause = 0; cause < 4; cause = cause + 1)
            hold_over_boundary(cause);
        expect_starts(5, "end");
        $display("calibration_hold: %0d calibration frames, %0d cuts, %0d free-running boundaries", calibration_starts,
                 calibration_cuts, free_boundaries);
    endtask

    // Causes inside a running window, one after it, and one held over the next boundary
    task automatic case_calibration_cut;
        integer cause;
        integer other;
        longint raised;
        start_up();
        fill_beams();
        start_du(3000, 3800);
        fh_tracking = 1'b1;
        start_regular_pps();

        wait_sample(frame_at(0) + 8 * SLOT);
        request_calibration();
        calibration_frames[1] = 1'b1;

        // two short causes in the window of frame 1 give one cut
        cause = uniform(0, 2);
        other = uniform(0, 2);
        wait_sample(frame_at(1) + uniform(100, 4 * SLOT));
        block(cause, 1'b1);
        raised = sample;
        cuts_expected = 1;
        cycles(3 * uniform(10, 2000));
        block(cause, 1'b0);
        calibration_frames[2] = 1'b1;
        wait_sample(frame_at(1) + 5 * SLOT + uniform(0, 10000));
        block(other, 1'b1);
        cycles(3 * uniform(10, 2000));
        block(other, 1'b0);
        wait_sample(frame_at(1) + 7 * SLOT);
        expect_cut(raised, $sformatf("%s, then %s, in the window", cause_name(cause), cause_name(other)));

        // the window runs again without a request, and a cause after slot 5 cuts nothing
        wait_sample(frame_at(2) + 6 * SLOT + uniform(100, 5000));
        block(cause, 1'b1);
        cycles(3 * uniform(10, 2000));
        block(cause, 1'b0);
        wait_sample(frame_at(3) + 8 * SLOT);
        expect_starts(2, "a cause after the window");

        // a cause held from the window over the next boundary
        request_calibration();
        calibration_frames[4] = 1'b1;
        cause = uniform(0, 2);
        wait_sample(frame_at(4) + uniform(2, 5) * SLOT + uniform(0, SLOT));
        block(cause, 1'b1);
        raised = sample;
        cuts_expected = 2;
        wait_sample(frame_at(5) + uniform(1, 4) * SLOT);
        block(cause, 1'b0);
        calibration_frames[6] = 1'b1;
        wait_sample(frame_at(6) + 6 * SLOT + 100);
        expect_cut(raised, $sformatf("%s over the next boundary", cause_name(cause)));
        expect_starts(4, "end");
        $display("calibration_cut: %0d calibration frames, %0d cuts", calibration_starts, calibration_cuts);
    endtask

    // With PPS_OFFSET 0 a missed edge at a calibration frame start, then an
    // edge in its slots 1 to 4, loses the lock and realigns inside the window.
    task automatic case_calibration_realign;
        longint window_begin;
        longint moved;
        start_up();
        fill_beams();
        start_du(3000, 3800);
        fh_tracking = 1'b1;
        start_regular_pps();

        wait_sample(frame_at(0) + 8 * SLOT);
        request_calibration();
        calibration_frames[1] = 1'b1;
        wait_sample(frame_at(0) + 10 * SLOT);
        pps_running = 1'b0;
        cuts_expected = 1;
        window_begin = frame_at(1);
        moved = window_begin + uniform(SLOT, 4 * SLOT);
        pps_edge_at(moved);
        wait_realign(1);
        wait_sample(jump_sample + 100);
        expect_cut(window_begin, "lock lost and realigned in the window");
        pps_next = jump_sample - 1 + PPS_PERIOD;
        pps_running = 1'b1;
        calibration_frames[1] = 1'b1;
        wait_sample(frame_at(1) + 6 * SLOT + 100);
        expect_starts(2, "after the realignment");
        $display("calibration_realign: edge %0d samples into the window, %0d calibration frames, %0d cuts",
                 moved - window_begin, calibration_starts, calibration_cuts);
    endtask

    // short run for the four-state simulator: configuration, resets, PPS and two slots
    task automatic case_x_check;
        start_up();
        fill_beams();
        if (x_input)
            host_access(1, data_set, 0, 0, 32'hxxxxxxxx);
        start_du(3000, 3800);
        fh_tracking = 1'b1;
        start_regular_pps();
        wait_sample(origin + 2 * SLOT + 100);
        checks = checks + 1;
        $display("x_check: %0d loads, %0d pilots, %0d T/R edges without an unknown control output", loads_checked,
                 pilots, tr_edges);
    endtask

    task automatic case_phase_error;
        start_up();
        pps_next = sample + 5000;
        pps_running = 1'b1;
        cycles(3 * 3 * SLOT);
        checks = checks + 1;
        if (!phase_error || timing_valid || !timing_mute || pa_en != 8'd0 || dac_tx_en != 2'd0)
            mismatch($sformatf("wrong divider phase: phase_error %b timing_valid %b timing_mute %b", phase_error,
                               timing_valid, timing_mute));
        $display("phase_error %b, timing_valid %b after %0d samples", phase_error, timing_valid, sample);
    endtask

    // Configuration values, before the first edge

    initial begin : configuration
        #1;
        if (tr_tx !== 8'd0 || pa_en !== 8'd0 || dac_tx_en !== 2'd0 || beam_cs_n !== 1'b1 || beam_sclk !== 1'b0
                || beam_load !== 1'b0 || beam_data !== 8'd0 || transmit_permit !== 1'b0)
            mismatch("pins not at their safe values from configuration");
    end

    initial begin : main
        integer index;
        if (!$value$plusargs("case=%s", case_name) || !$value$plusargs("table=%s", table_path)
                || !$value$plusargs("windows=%s", window_path)) begin
            $display("FAIL tb_timing: missing +case, +table or +windows");
            $finish;
        end
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("max_shown=%d", max_shown));
        void'($value$plusargs("x_input=%d", x_input));
        void'($value$plusargs("phase_mismatch=%d", phase_mismatch));
        void'($value$plusargs("tr_offset=%d", tr_offset));
        void'($value$plusargs("held_window_skew=%d", held_window_skew));
        void'($value$plusargs("pps_offset=%d", offset_setting));
        void'($value$plusargs("pps_window=%d", window_setting));
        rng = seed;
        for (index = 0; index < 281; index = index + 1) begin
            table_words[index] = 16'h0000;
            window_start[index] = 12'h000;
        end
        $readmemh(table_path, table_words);
        $readmemh(window_path, window_start);
        if (table_words[280] != 16'hbeef || window_start[280] != 12'hbee) begin
            $display("FAIL tb_timing: table files lack their closing entry");
            $finish;
        end
        for (index = 0; index < 512; index = index + 1)
            mirror_known[index] = 1'b0;
        for (index = 0; index < 256; index = index + 1)
            calibration_frames[index] = 1'b0;

        osc_start = 1000.0 + uniform(0, 37000);
        chosen_phase = uniform(0, 1);
        marker_ticks = chosen_phase ? 1 : 3;
        tx_phase_chosen = phase_mismatch ? !chosen_phase : chosen_phase;
        pps_offset = offset_setting;
        pps_window = window_setting;
        beam_length[20 +: 10] = uniform(1, 512);
        $display("tb_timing case %s seed %0d divider phase %0d, beam lengths %0d %0d %0d %0d", case_name, seed,
                 chosen_phase, beam_length[9:0], beam_length[19:10], beam_length[29:20], beam_length[39:30]);

        if (case_name == "frames")
            case_frames();
        else if (case_name == "fronthaul")
            case_fronthaul();
        else if (case_name == "pps")
            case_pps();
        else if (case_name == "pps_offset")
            case_pps_offset();
        else if (case_name == "supervisor")
            case_supervisor();
        else if (case_name == "resets")
            case_resets();
        else if (case_name == "phase_error")
            case_phase_error();
        else if (case_name == "x_check")
            case_x_check();
        else if (case_name == "calibration_hold")
            case_calibration_hold();
        else if (case_name == "calibration_cut")
            case_calibration_cut();
        else if (case_name == "calibration_realign")
            case_calibration_realign();
        else
            mismatch($sformatf("unknown case %s", case_name));

        if (outside_bus != 0 || outside_tr != 0)
            mismatch($sformatf("%0d cycles of beam bus activity outside guards, the last %0d samples after a realignment, and %0d T/R changes outside guards",
                               outside_bus, outside_bus_last, outside_tr));
        if (pps_event_long != 0 || fh_event_long != 0)
            mismatch($sformatf("pps_loss_event high for %0d and fh_loss_event for %0d cycles beyond the first of a pulse",
                               pps_event_long, fh_event_long));
        if (calibration_cuts != cuts_expected || cut_long != 0)
            mismatch($sformatf("%0d calibration cuts, expected %0d, and calibration_cut high for %0d cycles beyond the first of a pulse",
                               calibration_cuts, cuts_expected, cut_long));
        if (slips != 0)
            mismatch($sformatf("%0d marker rises off the testbench's own phase", slips));
        if (case_name != "phase_error" && (marker_slip || phase_error || marker_fault))
            mismatch($sformatf("marker_slip %b phase_error %b marker_fault %b", marker_slip, phase_error, marker_fault));
        if (errors == 0 && checks > 0)
            $display("PASS tb_timing case=%s seed=%0d checks=%0d errors=0 samples=%0d", case_name, seed, checks,
                     sample);
        else
            $display("FAIL tb_timing case=%s seed=%0d checks=%0d errors=%0d samples=%0d", case_name, seed, checks,
                     errors, sample);
        $finish;
    end

endmodule
