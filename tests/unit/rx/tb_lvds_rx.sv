// Unit testbench of the receive lanes, with the clocking and reset plan around them
`timescale 1ps/1fs

module tb_lvds_rx #(
    parameter DWELL_WORDS   = 4,
    parameter SETTLE_CYCLES = 4
);

    localparam real    SAMPLE   = 1.0e6 / 30.72;
    localparam real    BIT      = SAMPLE / 12.0;
    localparam real    TICK     = SAMPLE / 24.0;
    localparam real    TAP      = 25.0;
    localparam real    ORIGIN   = 50000.0;
    localparam integer LANES    = 18;
    localparam integer CHAINS   = 8;
    localparam integer WINDOW   = 2048;
    localparam integer PILOT_CP = 160;

    // Settings and bookkeeping

    string  case_name;
    integer seed = 1;
    integer rng = 1;
    integer rounds = 20;
    integer slot_length = 2560;
    integer max_shown = 40;
    integer errors = 0;
    integer checks = 0;
    integer copy_lanes = 0;
    integer late_chain = -1;

    function automatic integer uniform(input integer low, input integer high);
        uniform = low + (($random(rng) & 32'h7fffffff) % (high - low + 1));
    endfunction

    task automatic mismatch(input string text);
        errors = errors + 1;
        if (errors <= max_shown)
            $display("error at %0.3f us: %s", $realtime / 1.0e6, text);
    endtask

    // Board
    //
    // Both reference copies and the ADC run from one time base. The PLL
    // stand-ins keep a fixed phase to their reference copy over every lock,
    // as a PLL with CLKOP feedback does, and only their lock time is random.

    real skew_rx = 0.0;
    real skew_tx = 0.0;
    real arrival [0:1];
    real lane_skew [0:LANES-1];
    real lane_drift [0:LANES-1];
    reg [11:0] train_pattern = 12'hb38;

    function automatic integer group_of(input integer lane);
        group_of = lane < 16 ? lane / 8 : lane - 16;
    endfunction

    function automatic real lane_time(input integer lane);
        lane_time = ORIGIN + arrival[group_of(lane)] + lane_skew[lane] + lane_drift[lane];
    endfunction

    // PLL stand-ins and the 25 MHz oscillator

    reg  lock_rx = 1'b0;
    reg  lock_tx = 1'b0;
    reg  pll_rx_clock = 1'b0;
    reg  pll_tx_clock = 1'b0;
    reg  marker_rx_clock = 1'b0;
    reg  marker_tx_clock = 1'b0;
    reg  clk_osc = 1'b0;

    // CLKOP rises every fourth VCO tick and CLKOS2 two ticks after every
    // 24th, so the marker stays high for three edge clock periods.
    initial begin : rx_vco
        longint half;
        half = 0;
        #1;
        forever begin
            #(skew_rx + ORIGIN - SAMPLE + half * 2.0 * TICK - $realtime);
            pll_rx_clock = half % 2 == 0;
            half = half + 1;
        end
    end

    initial begin : rx_marker
        longint half;
        half = 0;
        #1;
        forever begin
            #(skew_rx + ORIGIN - SAMPLE + 2.0 * TICK + half * 12.0 * TICK - $realtime);
            marker_rx_clock = half % 2 == 0;
            half = half + 1;
        end
    end

    initial begin : tx_vco
        longint half;
        half = 0;
        #1;
        forever begin
            #(skew_tx + ORIGIN - SAMPLE + half * 2.0 * TICK - $realtime);
            pll_tx_clock = half % 2 == 0;
            half = half + 1;
        end
    end

    initial begin : tx_marker
        longint half;
        half = 0;
        #1;
        forever begin
            #(skew_tx + ORIGIN - SAMPLE + 2.0 * TICK + half * 12.0 * TICK - $realtime);
            marker_tx_clock = half % 2 == 0;
            half = half + 1;
        end
    end

    real osc_start = 3000.0;

    initial begin : oscillator
        #1;
        #(osc_start);
        forever begin
            clk_osc = 1'b1;
            #20000.0;
            clk_osc = 1'b0;
            #20000.0;
        end
    end

    // Clocking and reset plan: edge clocks, dividers, marker flops, sequencer

    wire eclk_rx;
    wire sclk_rx;
    wire eclk_tx;
    wire clk_core;
    wire gear_reset;
    wire eclk_stop;
    wire marker_rx;
    wire marker_tx;

    edge_clock edge_rx (.pll_clock(pll_rx_clock), .eclk_stop(eclk_stop), .gear_reset(gear_reset), .eclk(eclk_rx),
                        .sclk(sclk_rx));
    edge_clock edge_tx (.pll_clock(pll_tx_clock), .eclk_stop(eclk_stop), .gear_reset(gear_reset), .eclk(eclk_tx),
                        .sclk(clk_core));

    FD1S3AX #(.GSR("DISABLED")) capture_rx (.CK(sclk_rx), .D(marker_rx_clock), .Q(marker_rx));
    FD1S3AX #(.GSR("DISABLED")) capture_tx (.CK(clk_core), .D(marker_tx_clock), .Q(marker_tx));

    // divider phase reports, one high marker sample in three reads 1
    reg [2:0] rx_history = 3'd0;
    reg [2:0] tx_history = 3'd0;
    reg       rx_phase_report = 1'b0;
    reg       tx_phase_report = 1'b0;
    reg       phase_override = 1'b0;

    always @(posedge sclk_rx) begin
        rx_history <= {rx_history[1:0], marker_rx};
        rx_phase_report <= (rx_history == 3'b001) || (rx_history == 3'b010) || (rx_history == 3'b100);
    end

    always @(posedge clk_core) begin
        tx_history <= {tx_history[1:0], marker_tx};
        tx_phase_report <= (tx_history == 3'b001) || (tx_history == 3'b010) || (tx_history == 3'b100);
    end

    reg  [4:0] reset_toggle = 5'd0;
    wire       rx_reset;
    wire       core_reset;
    wire [2:0] lock_status;
    wire       sample_ready;
    wire [7:0] restart_count;

    // verilator lint_off PINCONNECTEMPTY
    reset_sequencer sequencer (
        .clk_osc                  (clk_osc),
        .lock_rx_async            (lock_rx),
        .lock_tx_async            (lock_tx),
        .lock_sys_async           (1'b1),
        .rx_phase_async           (rx_phase_report ^ phase_override),
        .tx_phase_async           (tx_phase_report),
        .reset_toggle             (reset_toggle),
        .weight_reset_pending     (),
        .weight_reset_acknowledge (1'b0),
        .rst_osc                  (),
        .sys_reset                (),
        .rgmii_reset              (),
        .rx_reset                 (rx_reset),
        .core_reset               (core_reset),
        .weight_reset             (),
        .gear_reset               (gear_reset),
        .eclk_stop                (eclk_stop),
        .lock_status              (lock_status),
        .rx_phase                 (),
        .tx_phase                 (),
        .sample_ready             (sample_ready),
        .restart_count            (restart_count)
    );
    // verilator lint_on PINCONNECTEMPTY

    wire rst_rx_synced;
    wire rst_core_synced;
    reg  rst_rx_direct = 1'b0;

    reset_sync sync_rx (.clock(sclk_rx), .reset_in(rx_reset), .reset_out(rst_rx_synced));
    reset_sync sync_core (.clock(clk_core), .reset_in(core_reset), .reset_out(rst_core_synced));

    wire rst_rx = rst_rx_synced | rst_rx_direct;
    wire rst_core = rst_core_synced;

    // ADC
    //
    // Sample n leaves the ADC with its MSB at ORIGIN + n * SAMPLE plus the
    // group's arrival, the lane's skew and drift, and up to 40 ps of jitter
    // on each bit. I and Q count so that a sample number can be read back.

    reg [LANES-1:0] adc_pad = {LANES{1'b0}};
    reg             adc_training = 1'b1;
    reg [LANES-1:0] stuck_lanes = {LANES{1'b0}};

    function automatic [11:0] sample_i(input longint n, input integer chain);
        sample_i = n + 512 * chain;
    endfunction

    function automatic [11:0] sample_q(input longint n, input integer chain);
        sample_q = 3 * n + 1000 + 97 * chain;
    endfunction

    genvar lane_index;

    generate
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin : adc
            longint bit_count = 0;
            reg     training = 1'b1;
            reg [11:0] value = 12'd0;
            real    next_time;
            longint n;
            integer slot_bit;

            initial begin
                #1;
                forever begin
                    n = bit_count / 12;
                    slot_bit = bit_count % 12;
                    if (slot_bit == 0) begin
                        next_time = lane_time(lane_index) + bit_count * BIT - 100.0;
                        if (next_time > $realtime)
                            #(next_time - $realtime);
                        training = adc_training;
                        if (lane_index >= 16)
                            value = 12'b111111000000;
                        else if (training && !train_data_lanes)
                            value = 12'd0;
                        else if (training)
                            value = train_pattern;
                        else if (lane_index % 2 == 0)
                            value = sample_i(n - (lane_index / 2 == late_chain), lane_index / 2);
                        else
                            value = sample_q(n - (lane_index / 2 == late_chain), lane_index / 2);
                    end
                    // Unchanged bits cost no event.
                    if ((stuck_lanes[lane_index] ? 1'b0 : value[11 - slot_bit]) != adc_pad[lane_index]) begin
                        next_time = lane_time(lane_index) + bit_count * BIT + uniform(-40, 40);
                        if (next_time > $realtime)
                            #(next_time - $realtime);
                        adc_pad[lane_index] = stuck_lanes[lane_index] ? 1'b0 : value[11 - slot_bit];
                    end
                    bit_count = bit_count + 1;
                end
            end
        end
    endgenerate

    // Lanes, as the top level builds them

    wire [71:0] rx_nibble;
    wire [17:0] rx_delay_load_n;
    wire [17:0] rx_delay_move;
    wire [17:0] rx_delay_direction;

    generate
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin : lane
            // verilator lint_off PINCONNECTEMPTY
            lvds_rx_lane io (
                .pad_p           (adc_pad[lane_index]),
                .pad_n           (~adc_pad[lane_index]),
                .eclk            (eclk_rx),
                .sclk            (sclk_rx),
                .gear_reset      (gear_reset),
                .bitslip         (1'b0),
                .delay_load_n    (rx_delay_load_n[lane_index]),
                .delay_move      (rx_delay_move[lane_index]),
                .delay_direction (rx_delay_direction[lane_index]),
                .delay_limit     (),
                .nibble          (rx_nibble[4 * lane_index +: 4])
            );
            // verilator lint_on PINCONNECTEMPTY
        end
    endgenerate

    // Frame timing stand-in
    //
    // Phase 0 is the cycle in which the captured tx marker is high after a
    // low one, and sample numbers follow absolute time, so a latency measured
    // against them is the ADC-to-FFT latency. Slots are slot_length samples
    // with the pilot window at 160 to 2,207.

    reg        timing_valid = 1'b0;
    reg [1:0]  sample_phase = 2'd0;
    reg [13:0] slot_sample = 14'd0;
    reg        jump = 1'b0;
    reg        capture_window = 1'b0;
    reg        stand_in_follows_reset = 1'b1;
    integer    anchor_delay = 0;
    longint    slot_origin = 0;
    longint    absolute = 0;
    reg        jump_request = 1'b0;
    integer    jump_shift = 0;
    reg        marker_seen = 1'b0;
    integer    phase_count = 0;
    integer    position = 0;
    longint    window_starts [0:7];
    integer    window_start_count = 0;

    always @(posedge clk_core) begin
        if (rst_core && stand_in_follows_reset) begin
            timing_valid <= 1'b0;
            capture_window <= 1'b0;
            jump <= 1'b0;
            anchor_delay <= uniform(0, 5);
            marker_seen <= 1'b0;
        end else begin
            // The cycle that starts now is phase 1 when the ended one showed
            // the marker rise.
            if (marker_tx && !marker_seen)
                phase_count = 1;
            else
                phase_count = (sample_phase + 1) % 3;
            marker_seen <= marker_tx;
            if (!timing_valid && marker_tx && !marker_seen) begin
                if (anchor_delay == 0)
                    timing_valid <= 1'b1;
                else
                    anchor_delay <= anchor_delay - 1;
            end
            sample_phase <= phase_count[1:0];
            if (phase_count == 0) begin
                absolute = $rtoi($floor(($realtime - skew_tx - ORIGIN) / SAMPLE));
                if (jump_request) begin
                    slot_origin = slot_origin + jump_shift;
                    jump_request = 1'b0;
                    jump <= 1'b1;
                end else begin
                    jump <= 1'b0;
                end
                position = ((absolute - slot_origin) % slot_length + slot_length) % slot_length;
                slot_sample <= position[13:0];
                capture_window <= position >= PILOT_CP && position < PILOT_CP + WINDOW;
                if (position == PILOT_CP) begin
                    window_starts[window_start_count % 8] = absolute;
                    window_start_count = window_start_count + 1;
                end
            end
        end
    end

    // Unit under test

    reg  [3:0] word_cut0 = 4'd6;
    reg  [3:0] word_cut1 = 4'd6;
    reg  [6:0] eye_min = 7'd24;
    reg        train_data_lanes = 1'b1;
    reg        rx_phase_chosen = 1'b1;
    reg        table_valid = 1'b0;
    reg  [7:0] table_samples = 8'd0;
    reg  [3:0] fft_in_ready = 4'hf;

    wire         phase_error;
    wire         marker_fault;
    wire         marker_slip;
    wire [3:0]   fft_in_valid;
    wire [3:0]   fft_in_start;
    wire [3:0]   fft_in_chain;
    wire [71:0]  fft_in_re;
    wire [71:0]  fft_in_im;
    wire         rx_ready;
    wire         released;
    wire         distance_mute;
    wire [31:0]  status_rx;
    wire [31:0]  status_rx_distance;
    wire [575:0] status_lanes;
    wire         distance_event;
    wire         lane_alarm_event;
    wire         word_margin_event;
    wire [15:0]  drop_count;

    lvds_rx #(
        .DWELL_WORDS   (DWELL_WORDS),
        .SETTLE_CYCLES (SETTLE_CYCLES)
    ) dut (
        .sclk_rx            (sclk_rx),
        .rst_rx             (rst_rx),
        .rx_nibble          (rx_nibble),
        .marker_rx          (marker_rx),
        .rx_delay_load_n    (rx_delay_load_n),
        .rx_delay_move      (rx_delay_move),
        .rx_delay_direction (rx_delay_direction),
        .rx_phase_chosen    (rx_phase_chosen),
        .word_cut0          (word_cut0),
        .word_cut1          (word_cut1),
        .eye_min            (eye_min),
        .train_pattern      (train_pattern),
        .train_data_lanes   (train_data_lanes),
        .phase_error        (phase_error),
        .marker_fault       (marker_fault),
        .marker_slip        (marker_slip),
        .clk_core           (clk_core),
        .rst_core           (rst_core),
        .timing_valid       (timing_valid),
        .sample_phase       (sample_phase),
        .slot_sample        (slot_sample),
        .jump               (jump),
        .capture_window     (capture_window),
        .table_valid        (table_valid),
        .table_samples      (table_samples),
        .fft_in_valid       (fft_in_valid),
        .fft_in_ready       (fft_in_ready),
        .fft_in_start       (fft_in_start),
        .fft_in_chain       (fft_in_chain),
        .fft_in_re          (fft_in_re),
        .fft_in_im          (fft_in_im),
        .rx_ready           (rx_ready),
        .released           (released),
        .distance_mute      (distance_mute),
        .status_rx          (status_rx),
        .status_rx_distance (status_rx_distance),
        .status_lanes       (status_lanes),
        .distance_event     (distance_event),
        .lane_alarm_event   (lane_alarm_event),
        .word_margin_event  (word_margin_event),
        .drop_count         (drop_count)
    );

    // FFT input monitor
    //
    // Each window is matched to the latest stand-in window start before its
    // in_start. A complete window gives each chain's latency in samples.

    integer window_count [0:CHAINS-1];
    integer window_latency [0:CHAINS-1];
    reg     window_broken [0:CHAINS-1];
    longint window_first = 0;
    reg     window_open = 1'b0;
    reg     checking = 1'b1;
    reg     window_stalled = 1'b0;
    reg     window_muted = 1'b0;
    integer windows_complete = 0;
    integer windows_partial = 0;
    integer latency_seen = -1;
    integer latency_group = -1;
    reg     latency_flagged = 1'b0;
    integer value_errors = 0;
    integer refused = 0;
    integer refused_cycles = 0;
    integer core;
    integer chain;
    integer offset;
    integer latency;
    reg [17:0] re_word;
    reg [17:0] im_word;
    longint decoded_n;

    task automatic close_window;
        integer index;
        reg     complete;
        complete = 1'b1;
        for (index = 0; index < CHAINS; index = index + 1)
            if (window_count[index] != WINDOW || window_broken[index])
                complete = 1'b0;
        if (complete && !window_stalled) begin
            windows_complete = windows_complete + 1;
            latency_seen = window_latency[0];
            latency_group = window_latency[4];
            latency_flagged = window_muted;
            for (index = 1; index < CHAINS; index = index + 1)
                if (window_latency[index] != window_latency[index < 4 ? 0 : 4])
                    mismatch($sformatf("chain %0d latency %0d samples, chain %0d of its group %0d", index,
                                       window_latency[index], index < 4 ? 0 : 4, window_latency[index < 4 ? 0 : 4]));
        end else begin
            windows_partial = windows_partial + 1;
        end
        window_open = 1'b0;
    endtask

    always @(posedge clk_core) begin
        if ((fft_in_valid & ~fft_in_ready) != 4'd0)
            refused_cycles = refused_cycles + 1;
        for (core = 0; core < 4; core = core + 1) begin
            if (fft_in_valid[core] && !fft_in_ready[core]) begin
                refused = refused + 1;
                window_stalled = 1'b1;
            end
            if (fft_in_valid[core] && fft_in_ready[core]) begin
                chain = 2 * core + fft_in_chain[core];
                if (fft_in_start[core]) begin
                    if (core == 0 && window_open)
                        close_window();
                    if (fft_in_chain[core] != 1'b0)
                        mismatch($sformatf("in_start on chain %0d", chain));
                    if (core == 0) begin
                        window_open = 1'b1;
                        window_stalled = 1'b0;
                        window_muted = 1'b0;
                        window_first = window_starts[(window_start_count - 1) % 8];
                        for (integer index = 0; index < CHAINS; index = index + 1) begin
                            window_count[index] = 0;
                            window_broken[index] = 1'b0;
                        end
                    end
                end
                re_word = fft_in_re[18 * core +: 18];
                im_word = fft_in_im[18 * core +: 18];
                if (re_word[17:11] != {7{re_word[11]}} || im_word[17:11] != {7{im_word[11]}})
                    mismatch($sformatf("chain %0d sample not sign-extended: %h %h", chain, re_word, im_word));
                if (window_open && checking && !window_stalled) begin
                    offset = window_count[chain];
                    decoded_n = (re_word[11:0] - 512 * chain) & 12'hfff;
                    if (sample_q(decoded_n, chain) != im_word[11:0]) begin
                        value_errors = value_errors + 1;
                        window_broken[chain] = 1'b1;
                        if (value_errors <= 5)
                            mismatch($sformatf("chain %0d offset %0d: I %h and Q %h are not one ADC sample", chain,
                                               offset, re_word[11:0], im_word[11:0]));
                    end
                    latency = ((window_first + offset - decoded_n) % 4096 + 4096) % 4096;
                    if (offset == 0)
                        window_latency[chain] = latency;
                    else if (latency != window_latency[chain]) begin
                        window_broken[chain] = 1'b1;
                        value_errors = value_errors + 1;
                        if (value_errors <= 5)
                            mismatch($sformatf("chain %0d offset %0d: latency %0d, %0d at the window start", chain,
                                               offset, latency, window_latency[chain]));
                    end
                    window_count[chain] = window_count[chain] + 1;
                    if (window_count[chain] == WINDOW && chain == CHAINS - 1)
                        close_window();
                end
            end
            if (fft_in_valid[core] && !fft_in_ready[core])
                window_stalled = 1'b1;
        end
        if (distance_mute)
            window_muted = 1'b1;
    end

    // Reset and ready rules, checked every clk_core cycle

    integer rx_reset_cycles = 0;
    integer ready_low_cycles = 0;
    integer released_low_cycles = 0;
    reg     core_reset_seen = 1'b1;
    integer output_violations = 0;

    always @(posedge clk_core) begin
        rx_reset_cycles = rst_rx ? rx_reset_cycles + 1 : 0;
        if (rx_reset_cycles > 4 && rx_ready) begin
            output_violations = output_violations + 1;
            if (output_violations <= 5)
                mismatch("rx_ready high while rst_rx is held");
        end
        ready_low_cycles = rx_ready ? 0 : ready_low_cycles + 1;
        if (ready_low_cycles > 4 && released) begin
            output_violations = output_violations + 1;
            if (output_violations <= 5)
                mismatch("released high while rx_ready has been low for four cycles");
        end
        released_low_cycles = released ? 0 : released_low_cycles + 1;
        if (released_low_cycles > 3 && fft_in_valid != 4'd0) begin
            output_violations = output_violations + 1;
            if (output_violations <= 5)
                mismatch("fft_in_valid while the read side is not released");
        end
        if (core_reset_seen && (fft_in_valid != 4'd0 || released)) begin
            output_violations = output_violations + 1;
            if (output_violations <= 5)
                mismatch("fft_in_valid or released during rst_core");
        end
        core_reset_seen = rst_core;
        checks = checks + 1;
    end

    // The ADC sends the training pattern from each rst_rx until rx_ready.
    always @(posedge clk_core)
        if (rst_rx)
            adc_training <= 1'b1;
        else if (rx_ready)
            adc_training <= 1'b0;

    integer distance_events = 0;

    // every change of the measured distance while the read side is released
    reg  [15:0] distance_last = 16'd0;
    reg         released_last = 1'b0;
    integer     distance_changes = 0;

    always @(posedge clk_core) begin
        if (released && status_rx_distance[16] && (!released_last || status_rx_distance[15:8] != distance_last[15:8])) begin
            if (released_last && distance_last[15:8] != status_rx_distance[15:8]) begin
                distance_changes = distance_changes + 1;
                $display("note at %0.3f us: SAMPLES %0d after %0d (CYCLES %0d after %0d)", $realtime / 1.0e6,
                         status_rx_distance[15:8], distance_last[15:8], status_rx_distance[7:0], distance_last[7:0]);
            end
        end
        if (released && status_rx_distance[16])
            distance_last = status_rx_distance[15:0];
        released_last = released && status_rx_distance[16];
    end
    integer rx_resets = 0;

    always @(posedge rst_rx)
        rx_resets = rx_resets + 1;

    integer lane_alarm_events = 0;
    integer word_margin_events = 0;

    always @(posedge clk_core) begin
        if (distance_event)
            distance_events = distance_events + 1;
        if (lane_alarm_event)
            lane_alarm_events = lane_alarm_events + 1;
        if (word_margin_event)
            word_margin_events = word_margin_events + 1;
    end

    // Status fields

    function automatic integer lane_field(input integer lane, input integer low, input integer width);
        lane_field = (status_lanes[32 * lane +: 32] >> low) & ((1 << width) - 1);
    endfunction

    function automatic integer word_end(input integer group);
        word_end = (status_rx >> (8 + 4 * group)) & 15;
    endfunction

    // the frame clock edge m that WORD_END = (3 - WORD_CUT - m) mod 12 implies
    function automatic integer frame_clock_edge(input integer group);
        integer cut;
        cut = group == 0 ? word_cut0 : word_cut1;
        frame_clock_edge = ((3 - cut - word_end(group)) % 12 + 12) % 12;
    endfunction

    function automatic integer distance_samples;
        distance_samples = (status_rx_distance >> 8) & 8'hff;
    endfunction

    // Each lane's parked sampling point against its own bit edges, in ps
    function automatic real lane_margin(input integer lane);
        real position;
        position = skew_rx + ORIGIN - SAMPLE - TAP * lane_field(lane, 0, 7) - lane_time(lane);
        position = position - BIT * $floor(position / BIT);
        lane_margin = position < BIT / 2.0 ? position : BIT - position;
    endfunction

    // Longest run of taps whose sampling point stays 40 ps (the jitter)
    // clear of the lane's bit edges, over the 128-tap sweep. Under Verilator
    // 5.046 the DELAYF model's delayed assignment takes its value at the end
    // of the delay (Verilator bug 6731 upstream), so a data lane also loses its
    // one-bit pulses near a delay of one bit, and pulse_loss adds that band.
    function automatic integer expected_eye(input integer lane, input integer pulse_loss);
        real    position;
        integer tap;
        integer run;
        run = 0;
        expected_eye = 0;
        for (tap = 0; tap < 128; tap = tap + 1) begin
            position = skew_rx + ORIGIN - SAMPLE - TAP * tap - lane_time(lane);
            position = position - BIT * $floor(position / BIT);
            if (position > 40.0 && position < BIT - 40.0
                    && !(pulse_loss && lane < 16 && TAP * tap > BIT - 80.0 && TAP * tap < BIT + 80.0))
                run = run + 1;
            else
                run = 0;
            if (run > expected_eye)
                expected_eye = run;
        end
    endfunction

    function automatic eye_matches(input integer lane);
        integer width;
        width = lane_field(lane, 8, 7);
        eye_matches = (width >= expected_eye(lane, 0) - 3 && width <= expected_eye(lane, 0) + 4)
                      || (width >= expected_eye(lane, 1) - 3 && width <= expected_eye(lane, 1) + 4);
    endfunction

    integer samples_first = -1;
    integer changes_checked = 0;
    integer latency_first = -1;
    integer latency_group_first = -1;
    integer slips_seen = 0;
    integer flagged_slips = 0;

    task automatic check_training(input string label);
        integer lane;
        real    margin;
        real    worst;
        integer narrowest;
        worst = BIT;
        narrowest = 128;
        checks = checks + 1;
        if (!status_rx[0] || status_rx[1] || phase_error || marker_fault || marker_slip)
            mismatch($sformatf("%s: ALIGNED %b LANE_ALARM %b phase_error %b marker_fault %b marker_slip %b", label,
                               status_rx[0], status_rx[1], phase_error, marker_fault, marker_slip));
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            margin = lane_margin(lane);
            if (margin < worst)
                worst = margin;
            if (lane_field(lane, 8, 7) < narrowest)
                narrowest = lane_field(lane, 8, 7);
            if (lane_field(lane, 24, 1) != 1 || lane_field(lane, 25, 1) != 0)
                mismatch($sformatf("%s: lane %0d TRAINED %0d ALARM %0d", label, lane, lane_field(lane, 24, 1),
                                   lane_field(lane, 25, 1)));
            if ((lane >= 16 || !copy_lanes) && !eye_matches(lane))
                mismatch($sformatf("%s: lane %0d EYE_WIDTH %0d, the board gives %0d taps (%0d with pulse loss)", label,
                                   lane, lane_field(lane, 8, 7), expected_eye(lane, 0), expected_eye(lane, 1)));
            if (margin < 600.0 && !(copy_lanes && lane < 16))
                mismatch($sformatf("%s: lane %0d parked at tap %0d, %0.0f ps from a bit edge", label, lane,
                                   lane_field(lane, 0, 7), margin));
        end
        $display("%s: narrowest eye %0d taps, worst parked margin %0.0f ps, WORD_END %0d %0d, restarts %0d", label,
                 narrowest, worst, word_end(0), word_end(1), restart_count);
    endtask

    task automatic check_round(input string label);
        integer samples;
        integer cycles_field;
        samples = distance_samples();
        cycles_field = status_rx_distance & 8'hff;
        checks = checks + 1;
        if (!status_rx_distance[16])
            mismatch($sformatf("%s: RX_DISTANCE not VALID after the release", label));
        if (samples != (cycles_field + 1) / 3)
            mismatch($sformatf("%s: SAMPLES %0d with CYCLES %0d", label, samples, cycles_field));
        if (samples_first < 0)
            samples_first = samples;
        if (latency_first < 0) begin
            latency_first = latency_seen;
            latency_group_first = latency_group;
        end
        if (latency_seen != latency_first || latency_group != latency_group_first) begin
            slips_seen = slips_seen + 1;
            if (latency_flagged && distance_mute)
                flagged_slips = flagged_slips + 1;
            else
                mismatch($sformatf("%s: latency %0d and %0d samples, %0d and %0d before, and the distance check did not flag it",
                                   label, latency_seen, latency_group, latency_first, latency_group_first));
        end
        if (samples != samples_first && !distance_mute)
            mismatch($sformatf("%s: SAMPLES %0d, %0d before, without distance_mute", label, samples, samples_first));
        if (distance_changes != changes_checked)
            mismatch($sformatf("%s: SAMPLES changed %0d times between measurements since the last check, so CHANGED is %b and data slots are muted, while the latency stayed %0d",
                               label, distance_changes - changes_checked, status_rx_distance[17], latency_seen));
        else if (distance_mute && !status_rx_distance[17] && samples == table_samples)
            mismatch($sformatf("%s: distance_mute without CHANGED and with SAMPLES equal to the table's", label));
        changes_checked = distance_changes;
        $display("%s: latency %0d samples on chains 0 to 3 and %0d on 4 to 7, CYCLES %0d SAMPLES %0d VALID %b CHANGED %b, distance_mute %b",
                 label, latency_seen, latency_group, cycles_field, samples, status_rx_distance[16], status_rx_distance[17],
                 distance_mute);
    endtask

    // Stimulus

    task automatic wait_ns(input integer ns);
        #(ns * 1000.0);
    endtask

    task automatic wait_window(input string label);
        integer target;
        integer guard;
        target = windows_complete + 1;
        guard = 0;
        while (windows_complete < target && guard < 40000) begin
            wait_ns(1000);
            guard = guard + 1;
        end
        if (windows_complete < target)
            mismatch($sformatf("%s: no complete window within 40 ms", label));
    endtask

    task automatic wait_ready(input string label);
        integer guard;
        guard = 0;
        while (!(rx_ready && released) && guard < 40000) begin
            wait_ns(1000);
            guard = guard + 1;
        end
        if (!(rx_ready && released))
            mismatch($sformatf("%s: rx_ready %b released %b after 40 ms", label, rx_ready, released));
    endtask

    task automatic recover(input string label);
        wait_ready(label);
        wait_window(label);
    endtask

    task automatic first_lock;
        wait_ns(uniform(5000, 25000));
        lock_rx = 1'b1;
        lock_tx = 1'b1;
    endtask

    task automatic pll_loss(input integer which);
        if (which != 1)
            lock_rx = 1'b0;
        if (which != 0)
            lock_tx = 1'b0;
        wait_ns(uniform(1000, 20000));
        wait_ns(uniform(5000, 25000));
        lock_rx = 1'b1;
        lock_tx = 1'b1;
    endtask

    task automatic soft_reset(input integer index);
        reset_toggle[index] = ~reset_toggle[index];
        wait_ns(2000);
    endtask

    // rst_rx driven directly and released in a chosen sclk_rx cycle of the
    // marker period, counted from the cycle in which the marker is high
    task automatic direct_rx_reset(input integer release_phase);
        integer count;
        @(posedge sclk_rx);
        rst_rx_direct <= 1'b1;
        repeat (uniform(20, 200)) @(posedge sclk_rx);
        while (!marker_rx)
            @(posedge sclk_rx);
        for (count = 0; count < release_phase; count = count + 1)
            @(posedge sclk_rx);
        rst_rx_direct <= 1'b0;
    endtask

    task automatic drift_lanes;
        integer lane;
        for (lane = 0; lane < LANES; lane = lane + 1)
            lane_drift[lane] = uniform(-150, 150);
    endtask

    // Bring-up: train once with the default cut, read each group's WORD_END,
    // and pick the WORD_CUT that puts it nearest 6, as a board would be set.
    task automatic bring_up;
        integer group;
        integer edge_bits;
        integer best;
        integer candidate;
        integer end_bits;
        // The first start only finds the frame clock edges, so its data
        // lanes copy their frame clock's setting to save time.
        first_lock();
        train_data_lanes = 1'b0;
        checking = 1'b0;
        wait_ready("first start");
        checking = 1'b1;
        train_data_lanes = !copy_lanes;
        for (group = 0; group < 2; group = group + 1) begin
            edge_bits = frame_clock_edge(group);
            best = 6;
            for (candidate = 3; candidate <= 9; candidate = candidate + 1) begin
                end_bits = ((3 - candidate - edge_bits) % 12 + 12) % 12;
                if (end_bits >= 3 && end_bits <= 9
                        && (end_bits - 6) * (end_bits - 6) < (((3 - best - edge_bits) % 12 + 12) % 12 - 6) ** 2)
                    best = candidate;
            end
            if (group == 0)
                word_cut0 = best;
            else
                word_cut1 = best;
        end
        $display("bring-up: frame clock edges give WORD_CUT %0d and %0d", word_cut0, word_cut1);
        edge_bits = rx_resets;
        soft_reset(2);
        wait_ns(1000);
        if (rx_resets == edge_bits)
            mismatch("the soft reset did not reach rst_rx");
        recover("bring-up");
        check_training("bring-up");
        checks = checks + 1;
        if (word_end(0) < 3 || word_end(0) > 9 || word_end(1) < 3 || word_end(1) > 9 || status_rx[17:16] != 2'b00)
            mismatch($sformatf("board WORD_CUT leaves WORD_END %0d and %0d, MARGIN_LOW %b", word_end(0), word_end(1),
                               status_rx[17:16]));
        table_valid = 1'b1;
        table_samples = distance_samples();
        check_round("bring-up");
    endtask

    // Cases

    integer kinds [0:5];

    task automatic case_resets;
        integer round;
        integer kind;
        string  label;
        for (kind = 0; kind < 6; kind = kind + 1)
            kinds[kind] = 0;
        bring_up();
        for (round = 0; round < rounds; round = round + 1) begin
            kind = uniform(0, 5);
            kinds[kind] = kinds[kind] + 1;
            drift_lanes();

            // a random point of the slot, inside the window more often than not
            wait_ns(uniform(0, slot_length * 32));
            stand_in_follows_reset = uniform(0, 1);
            case (kind)
                0: begin
                    label = $sformatf("round %0d, PLL_RX and PLL_TX lock loss", round);
                    pll_loss(2);
                end
                1: begin
                    label = $sformatf("round %0d, PLL_RX lock loss", round);
                    pll_loss(0);
                end
                2: begin
                    label = $sformatf("round %0d, rst_rx alone", round);
                    soft_reset(2);
                end
                3: begin
                    label = $sformatf("round %0d, rst_core alone", round);
                    soft_reset(3);
                end
                4: begin
                    label = $sformatf("round %0d, rst_rx released in marker phase %0d", round, round % 3);
                    direct_rx_reset(round % 3);
                end
                default: begin
                    label = $sformatf("round %0d, slot timing jump", round);
                    jump_shift = uniform(1, slot_length - 1);
                    jump_request = 1'b1;
                end
            endcase
            recover(label);
            if (kind <= 2 || kind == 4)
                check_training(label);
            check_round(label);
        end
        $display("resets: %0d rounds (both PLLs %0d, PLL_RX %0d, rst_rx %0d, rst_core %0d, marker phase %0d, jump %0d), %0d complete windows, %0d partial, %0d latency changes flagged",
                 rounds, kinds[0], kinds[1], kinds[2], kinds[3], kinds[4], kinds[5], windows_complete, windows_partial,
                 flagged_slips);
    endtask

    task automatic case_release_phase;
        integer round;
        bring_up();
        for (round = 0; round < 6; round = round + 1) begin
            direct_rx_reset(round % 3);
            recover($sformatf("release in marker phase %0d", round % 3));
            check_round($sformatf("release in marker phase %0d", round % 3));
        end
    endtask

    task automatic case_distance;
        integer events_before;
        integer windows_before;
        bring_up();

        // one sample off the stored distance mutes data, and the FFT input keeps going
        events_before = distance_events;
        table_samples = table_samples + 1;
        wait_ns(2000);
        checks = checks + 1;
        if (!distance_mute || distance_events == events_before)
            mismatch($sformatf("table distance one off: distance_mute %b, %0d DISTANCE_MISMATCH events", distance_mute,
                               distance_events - events_before));
        windows_before = windows_complete;
        wait_window("muted window");
        if (windows_complete != windows_before + 1)
            mismatch("no complete window while distance_mute holds");
        table_samples = table_samples - 1;
        wait_ns(2000);
        if (distance_mute)
            mismatch("distance_mute stays with the stored distance back");
        table_valid = 1'b0;
        table_samples = table_samples + 2;
        wait_ns(2000);
        if (distance_mute)
            mismatch("distance_mute without a calibration table");
        $display("distance: a table distance one off raised distance_mute and %0d events, windows went on",
                 distance_events - events_before);
    endtask

    task automatic case_drops;
        integer drops_before;
        integer refused_before;
        bring_up();

        // refused FFT slots are counted, first on one core, then on two at once
        for (integer stall = 0; stall < 2; stall = stall + 1) begin
            drops_before = drop_count;
            refused_before = refused;
            wait (capture_window);
            wait_ns(uniform(1000, 30000));
            @(posedge clk_core);
            fft_in_ready <= stall == 0 ? 4'b1101 : 4'b0101;
            repeat (uniform(3, 40)) @(posedge clk_core);
            fft_in_ready <= 4'hf;
            wait_ns(2000);
            checks = checks + 1;
            if (drop_count - drops_before != refused - refused_before || refused == refused_before)
                mismatch($sformatf("drop_count rose by %0d for %0d refused slots on %0d cores", drop_count - drops_before,
                                   refused - refused_before, stall + 1));
            $display("drops: %0d refused slots on %0d cores counted as %0d", refused - refused_before, stall + 1,
                     drop_count - drops_before);
            wait_window("after the stall");
        end
    endtask

    task automatic case_word_end;
        integer group;
        integer edge_bits;
        integer cut;
        integer events_before;
        bring_up();

        // a cut that leaves WORD_END at 2 raises MARGIN_LOW
        group = -1;
        for (integer index = 0; index < 2 && group < 0; index = index + 1) begin
            edge_bits = frame_clock_edge(index);
            cut = ((1 - edge_bits) % 12 + 12) % 12;
            if (cut >= 3 && cut <= 9)
                group = index;
        end
        if (group < 0) begin
            // shift group 1 by three bits, a different board, and train again
            arrival[1] = arrival[1] + 3 * BIT;
            if (arrival[1] >= SAMPLE)
                arrival[1] = arrival[1] - SAMPLE;
            soft_reset(2);
            recover("group 1 moved");
            edge_bits = frame_clock_edge(1);
            cut = ((1 - edge_bits) % 12 + 12) % 12;
            group = 1;
        end
        if (group == 0)
            word_cut0 = cut;
        else
            word_cut1 = cut;
        events_before = word_margin_events;
        soft_reset(2);
        recover("WORD_END 2");
        if (word_margin_events == events_before)
            mismatch("no WORD_MARGIN event for a WORD_END of 2");

        // another cut is another board latency, so the reference starts again
        latency_first = -1;
        latency_group_first = -1;
        samples_first = -1;
        table_samples = distance_samples();
        check_round("WORD_END 2");
        checks = checks + 1;
        if (word_end(group) != 2 || !status_rx[16 + group])
            mismatch($sformatf("WORD_CUT %0d on group %0d: WORD_END %0d MARGIN_LOW %b", cut, group, word_end(group),
                               status_rx[17:16]));
        $display("word_end: WORD_CUT %0d on group %0d gives WORD_END %0d, MARGIN_LOW %b", cut, group, word_end(group),
                 status_rx[17:16]);

        // the divider comes up in the other phase and the sequencer's check
        // is defeated: nothing may be delivered, in particular not sample n - 1
        phase_override = 1'b1;
        pll_loss(0);
        wait_ns(3000000);
        checks = checks + 1;
        if (!phase_error || rx_ready || released)
            mismatch($sformatf("divider in the other phase: phase_error %b rx_ready %b released %b", phase_error,
                               rx_ready, released));
        $display("word_end: divider in the other phase gives phase_error %b rx_ready %b released %b", phase_error,
                 rx_ready, released);
        phase_override = 1'b0;
        pll_loss(0);
        recover("divider back in the chosen phase");
        check_round("divider back in the chosen phase");
    endtask

    task automatic case_lanes;
        integer events_before;
        bring_up();

        // a data lane one bit late and one a bit early against the frame clock
        lane_skew[3] = lane_skew[3] + BIT;
        lane_skew[10] = lane_skew[10] - BIT + 300.0;
        soft_reset(2);
        recover("lanes a bit off");
        check_training("lanes a bit off");
        check_round("lanes a bit off");

        // EYE_MIN above every eye raises LANE_ALARM at once
        events_before = lane_alarm_events;
        eye_min = 7'd127;
        wait_ns(3000);
        checks = checks + 1;
        if (!status_rx[1] || lane_field(0, 25, 1) != 1 || lane_alarm_events == events_before)
            mismatch($sformatf("EYE_MIN 127: LANE_ALARM %b, lane 0 ALARM %0d, %0d events", status_rx[1],
                               lane_field(0, 25, 1), lane_alarm_events - events_before));
        eye_min = 7'd24;
        wait_ns(3000);
        if (status_rx[1])
            mismatch("LANE_ALARM stays with EYE_MIN back at 24");

        // A stuck lane is a lane fault. Its chain's samples are wrong by
        // construction, so values are no longer compared.
        stuck_lanes[5] = 1'b1;
        checking = 1'b0;
        soft_reset(2);
        wait_ns(3000000);
        checks = checks + 1;
        if (status_rx[0] || lane_field(5, 24, 1) != 0)
            mismatch($sformatf("stuck lane 5: ALIGNED %b TRAINED %0d", status_rx[0], lane_field(5, 24, 1)));
        $display("lanes: stuck lane 5 gives ALIGNED %b, TRAINED %0d, EYE_WIDTH %0d, with rx_ready %b and released %b",
                 status_rx[0], lane_field(5, 24, 1), lane_field(5, 8, 7), rx_ready, released);
    endtask

    // WORD_END against WORD_CUT, and the sample each cut delivers
    task automatic case_word_cut;
        integer cut;
        integer first_end [0:1];
        integer group;
        string  label;
        first_lock();
        for (cut = 3; cut <= 9; cut = cut + 1) begin
            word_cut0 = cut;
            word_cut1 = cut;
            label = $sformatf("WORD_CUT %0d", cut);
            if (cut > 3)
                soft_reset(2);
            recover(label);
            for (group = 0; group < 2; group = group + 1) begin
                if (cut == 3)
                    first_end[group] = word_end(group);
                checks = checks + 1;
                if (word_end(group) != ((first_end[group] - (cut - 3)) % 12 + 12) % 12)
                    mismatch($sformatf("%s: group %0d WORD_END %0d, with WORD_CUT 3 it was %0d", label, group,
                                       word_end(group), first_end[group]));
                if (status_rx[16 + group] != (word_end(group) < 3 || word_end(group) > 9))
                    mismatch($sformatf("%s: group %0d MARGIN_LOW %b with WORD_END %0d", label, group,
                                       status_rx[16 + group], word_end(group)));
            end
            $display("%s: WORD_END %0d %0d, MARGIN_LOW %b, latency %0d and %0d samples", label, word_end(0),
                     word_end(1), status_rx[17:16], latency_seen, latency_group);
        end
    endtask

    task automatic case_phase_error;
        rx_phase_chosen = 1'b0;
        first_lock();
        wait_ns(2000000);
        checks = checks + 1;
        if (!phase_error || rx_ready || released || fft_in_valid != 4'd0)
            mismatch($sformatf("rx_phase_chosen 0: phase_error %b rx_ready %b released %b", phase_error, rx_ready,
                               released));
        $display("phase_error %b, rx_ready %b, released %b", phase_error, rx_ready, released);
    endtask

    // Ready while a lane fault holds

    integer faulted_ready_cycles = 0;

    always @(posedge clk_core)
        if (stuck_lanes != {LANES{1'b0}} && (rx_ready || released))
            faulted_ready_cycles = faulted_ready_cycles + 1;

    // The frame clock of chains 0 to 3 is stuck low from power-up. Training
    // must end with the fault reported and nothing released, and only a
    // training without the fault may raise rx_ready.
    task automatic case_frame_clock_fault;
        integer guard;
        stuck_lanes[16] = 1'b1;
        checking = 1'b0;
        first_lock();

        // the other frame clock shows when training has ended
        guard = 0;
        while (lane_field(17, 24, 1) != 1 && guard < 40000) begin
            wait_ns(1000);
            guard = guard + 1;
        end
        checks = checks + 1;
        if (lane_field(17, 24, 1) != 1)
            mismatch("stuck frame clock: lane 17 not TRAINED after 40 ms");
        $display("frame clock fault: training ended at %0.3f us, rx_ready %b released %b", $realtime / 1.0e6,
                 rx_ready, released);

        wait_ns(3000000);
        checks = checks + 1;
        if (faulted_ready_cycles != 0)
            mismatch($sformatf("stuck frame clock: rx_ready or released high for %0d clk_core cycles",
                               faulted_ready_cycles));
        if (status_rx[0] || lane_field(16, 24, 1) != 0 || lane_field(17, 24, 1) != 1)
            mismatch($sformatf("stuck frame clock: ALIGNED %b, lane 16 TRAINED %0d, lane 17 TRAINED %0d",
                               status_rx[0], lane_field(16, 24, 1), lane_field(17, 24, 1)));
        $display("frame clock fault: %0d clk_core cycles with rx_ready or released, RX_STATUS %h, LANE_STATUS 16 %h",
                 faulted_ready_cycles, status_rx, status_lanes[32 * 16 +: 32]);

        // fault cleared, train again
        stuck_lanes[16] = 1'b0;
        checking = 1'b1;
        soft_reset(2);
        recover("frame clock fault cleared");
        check_training("frame clock fault cleared");
        checks = checks + 1;
        if (!rx_ready || !released)
            mismatch($sformatf("frame clock fault cleared: rx_ready %b released %b", rx_ready, released));
    endtask

    // Main

    initial begin : main
        integer lane;
        integer skew_setting;
        real    group_skew;
        if (!$value$plusargs("case=%s", case_name)) begin
            $display("FAIL tb_lvds_rx: missing +case");
            $finish;
        end
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("rounds=%d", rounds));
        void'($value$plusargs("slot=%d", slot_length));
        void'($value$plusargs("max_shown=%d", max_shown));
        void'($value$plusargs("copy_lanes=%d", copy_lanes));
        void'($value$plusargs("late_chain=%d", late_chain));

        rng = seed;

        // this board
        skew_rx = uniform(0, 2000);
        skew_tx = skew_rx + uniform(-2000, 2000);
        if ($value$plusargs("skew_ps=%d", skew_setting))
            skew_tx = skew_rx - skew_setting;
        arrival[0] = uniform(0, 32551);
        arrival[1] = uniform(0, 32551);
        group_skew = copy_lanes ? 300.0 : 1300.0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            lane_skew[lane] = uniform(0, $rtoi(group_skew));
            lane_drift[lane] = 0.0;
        end
        train_data_lanes = !copy_lanes;
        osc_start = 1000.0 + uniform(0, 38000);
        $display("tb_lvds_rx case %s seed %0d: reference skew %0.0f ps (rx marker minus tx marker), arrivals %0.0f and %0.0f ps, slot %0d samples",
                 case_name, seed, skew_rx - skew_tx, arrival[0], arrival[1], slot_length);

        if (case_name == "resets")
            case_resets();
        else if (case_name == "release_phase")
            case_release_phase();
        else if (case_name == "distance")
            case_distance();
        else if (case_name == "drops")
            case_drops();
        else if (case_name == "word_end")
            case_word_end();
        else if (case_name == "lanes")
            case_lanes();
        else if (case_name == "word_cut")
            case_word_cut();
        else if (case_name == "phase_error")
            case_phase_error();
        else if (case_name == "frame_clock_fault")
            case_frame_clock_fault();
        else
            mismatch($sformatf("unknown case %s", case_name));

        if (errors == 0 && checks > 0)
            $display("PASS tb_lvds_rx case=%s seed=%0d checks=%0d errors=0 windows=%0d latency=%0d", case_name, seed,
                     checks, windows_complete, latency_first);
        else
            $display("FAIL tb_lvds_rx case=%s seed=%0d checks=%0d errors=%0d windows=%0d latency=%0d", case_name, seed,
                     checks, errors, windows_complete, latency_first);
        $finish;
    end

endmodule
