// Top-level testbench: board, host and distributed unit around barrage_top
`timescale 1ps/1fs

module tb_top #(
    parameter ADC_DEPTH     = 1 << 20,
    parameter PAYLOAD_DEPTH = 1 << 16
);

    localparam real SAMPLE     = 1.0e6 / 30.72;
    localparam real BIT        = SAMPLE / 12.0;
    localparam real ORIGIN     = 20000.0;
    localparam real SPI_HALF   = 50000.0;
    localparam real SPI_LEAD   = 60000.0;
    localparam real SPI_GAP    = 150000.0;
    localparam real PI         = 3.14159265358979;
    localparam      SLOT       = 15360;
    localparam      LANES      = 18;

    // Case files and settings

    string  case_dir;
    string  out_dir;
    integer events = 0;
    integer capture = 0;

    longint idle_length     = 15360;
    longint main_first      = -40000;
    longint main_length     = 0;
    longint pps_offset      = 15360;
    longint pps_margin      = 20000;
    longint pps_width_ns    = 10000;
    longint capture_first   = -30720;
    longint capture_last    = 0;
    longint timeout_us      = 40000;
    longint osc_ppb         = 0;
    longint rxc_ppb         = 0;
    longint skew_rx_ps      = 0;
    longint skew_tx_ps      = 0;
    longint drift_ps        = 0;
    longint drift_period_us = 1000;
    longint keepalive_ns    = 100000;
    longint calibration_frames = 2;
    longint jitter_ps       = 60;
    integer jitter_seed     = 1;
    longint arrival_ps [0:1];
    longint lane_skew_ps [0:LANES-1];

    task automatic read_settings;
        integer fd;
        integer count;
        integer lane;
        string  key;
        longint value;
        begin
            arrival_ps[0] = 0;
            arrival_ps[1] = 0;
            for (lane = 0; lane < LANES; lane = lane + 1)
                lane_skew_ps[lane] = 0;
            fd = $fopen({case_dir, "/settings.txt"}, "r");
            if (fd == 0) begin
                $display("tb_top: ERROR cannot open %s/settings.txt", case_dir);
                $finish;
            end
            while (!$feof(fd)) begin
                count = $fscanf(fd, "%s %d\n", key, value);
                if (count == 2) begin
                    if (key == "idle_length") idle_length = value;
                    else if (key == "main_first") main_first = value;
                    else if (key == "main_length") main_length = value;
                    else if (key == "pps_offset") pps_offset = value;
                    else if (key == "pps_margin") pps_margin = value;
                    else if (key == "pps_width_ns") pps_width_ns = value;
                    else if (key == "capture_first") capture_first = value;
                    else if (key == "capture_last") capture_last = value;
                    else if (key == "timeout_us") timeout_us = value;
                    else if (key == "osc_ppb") osc_ppb = value;
                    else if (key == "rxc_ppb") rxc_ppb = value;
                    else if (key == "skew_rx_ps") skew_rx_ps = value;
                    else if (key == "skew_tx_ps") skew_tx_ps = value;
                    else if (key == "drift_ps") drift_ps = value;
                    else if (key == "drift_period_us") drift_period_us = value;
                    else if (key == "keepalive_ns") keepalive_ns = value;
                    else if (key == "calibration_frames") calibration_frames = value;
                    else if (key == "jitter_ps") jitter_ps = value;
                    else if (key == "jitter_seed") jitter_seed = value;
                    else if (key == "arrival0_ps") arrival_ps[0] = value;
                    else if (key == "arrival1_ps") arrival_ps[1] = value;
                    else if ($sscanf(key, "lane_skew%d", lane) == 1 && lane >= 0 && lane < LANES)
                        lane_skew_ps[lane] = value;
                    else begin
                        $display("tb_top: ERROR unknown setting %s", key);
                        $finish;
                    end
                end
            end
            $fclose(fd);
        end
    endtask

    // Errors found at the pins, by kind

    integer safe_level_errors = 0;
    integer unknown_errors    = 0;
    integer frame_clock_errors [0:1];
    integer leg_errors        = 0;
    integer beam_clock_errors = 0;
    integer script_errors     = 0;

    task automatic note(input string text);
        $fdisplay(events, "note %0.3f %s", now_sample(), text);
    endtask

    task automatic script_error(input string text);
        script_errors = script_errors + 1;
        $fdisplay(events, "error %0.3f %s", now_sample(), text);
        $display("tb_top: %s", text);
    endtask

    // Board time, counted in samples from ORIGIN

    longint pps_sample = -1;
    longint frame_zero = -1;
    reg     timeline_known = 1'b0;
    reg     timeline_final = 1'b0;

    function automatic real now_sample();
        now_sample = ($realtime - ORIGIN) / SAMPLE;
    endfunction

    function automatic real frame_position();
        frame_position = now_sample() - frame_zero;
    endfunction

    task automatic wait_sample(input longint sample);
        real target;
        begin
            target = ORIGIN + sample * SAMPLE;
            if (target > $realtime)
                #(target - $realtime);
        end
    endtask

    // Frame 0 is the calibration frame. Until the image has shown which frame
    // that is, only the times before it are known.
    task automatic wait_frame_sample(input longint sample);
        begin
            wait (timeline_known);
            if (sample >= 0)
                wait (timeline_final);
            wait_sample(frame_zero + sample);
        end
    endtask

    // Reference copies, oscillator and PHY clock

    reg  ref_rx_clk = 1'b0;
    reg  ref_tx_clk = 1'b0;
    reg  rx_reference_on = 1'b1;
    reg  tx_reference_on = 1'b1;
    reg  osc_clk = 1'b0;
    reg  phy_clock = 1'b0;
    wire rgmii_rxc;

    function automatic real drift(input real time_ps);
        drift = drift_ps * $sin(2.0 * PI * time_ps / (drift_period_us * 1.0e6));
    endfunction

    // Each copy's edge h sits on the sample grid plus its skew. A copy that is
    // switched off skips its rising edges, so it stops low without a runt.
    initial begin : rx_reference
        longint edge_count;
        real    edge_time;
        reg     running;
        edge_count = 0;
        running = 1'b1;
        forever begin
            edge_time = ORIGIN - SAMPLE / 4.0 + edge_count * SAMPLE / 2.0 + skew_rx_ps;
            if (edge_time > $realtime)
                #(edge_time - $realtime);
            if (edge_count % 2 == 0) begin
                running = rx_reference_on;
                ref_rx_clk = running;
            end else begin
                ref_rx_clk = 1'b0;
            end
            edge_count = edge_count + 1;
        end
    end

    initial begin : tx_reference
        longint edge_count;
        real    edge_time;
        reg     running;
        edge_count = 0;
        running = 1'b1;
        forever begin
            edge_time = ORIGIN - SAMPLE / 4.0 + edge_count * SAMPLE / 2.0 + skew_tx_ps;
            edge_time = edge_time + drift(edge_time);
            if (edge_time > $realtime)
                #(edge_time - $realtime);
            if (edge_count % 2 == 0) begin
                running = tx_reference_on;
                ref_tx_clk = running;
            end else begin
                ref_tx_clk = 1'b0;
            end
            edge_count = edge_count + 1;
        end
    end

    initial begin : oscillator
        real half;
        #(1.0);
        half = 20000.0 / (1.0 + osc_ppb * 1.0e-9);
        forever #(half) osc_clk = ~osc_clk;
    end

    initial begin : phy_oscillator
        real half;
        #(3333.0);
        half = 4000.0 / (1.0 + rxc_ppb * 1.0e-9);
        forever #(half) phy_clock = ~phy_clock;
    end

    // The PHY runs in RGMII-ID mode, so its clock reaches us 2 ns after the data.
    assign #(2000.0) rgmii_rxc = phy_clock;

    // ADC lanes

    reg [191:0] adc_stream [0:ADC_DEPTH-1];
    reg [LANES-1:0] adc_ideal = {LANES{1'b0}};
    reg [LANES-1:0] adc_pad = {LANES{1'b0}};
    real lane_delay [0:LANES-1];

    function automatic [191:0] adc_word(input longint sample);
        longint index;
        begin
            index = sample - frame_zero - main_first;
            if (timeline_known && index >= 0 && index < main_length)
                adc_word = adc_stream[idle_length + index];
            else
                adc_word = adc_stream[sample % idle_length];
        end
    endfunction

    // Chain c's I rail is bits 24c + 23 to 24c + 12 of a stream word and its Q
    // rail the 12 bits below. Bit slot b carries data bit 11 - b. Each group's
    // bits move by a random jitter, the same on all its lanes. Eye training
    // needs it, because without jitter every DELAYF tap reads a clean word and
    // the eye would span all 128 taps.
    real    adc_base = 0.0;
    real    group_jitter [0:1];

    initial begin : adc_bits
        longint     bit_count;
        longint     sample;
        integer     slot_bit;
        integer     chain;
        reg [191:0] word;
        bit_count = 0;
        word = 192'd0;
        wait (events != 0);
        #(ORIGIN + adc_base - $realtime);
        forever begin
            sample = bit_count / 12;
            slot_bit = bit_count % 12;
            if (slot_bit == 0)
                word = adc_word(sample);
            for (chain = 0; chain < 8; chain = chain + 1) begin
                adc_ideal[2 * chain]     = word[24 * chain + 23 - slot_bit];
                adc_ideal[2 * chain + 1] = word[24 * chain + 11 - slot_bit];
            end
            group_jitter[0] = jitter_ps * (($random(jitter_seed) % 1001) / 1000.0);
            group_jitter[1] = jitter_ps * (($random(jitter_seed) % 1001) / 1000.0);
            adc_ideal[16] = slot_bit < 6;
            adc_ideal[17] = slot_bit < 6;
            bit_count = bit_count + 1;
            #(ORIGIN + adc_base + bit_count * BIT - $realtime);
        end
    end

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : adc_pins
`ifdef VERILATOR
            // Under Verilator 5.046 an intra-assignment delay holds the
            // process, and a change in the meantime is lost, which corrupts a
            // lane that arrives more than a bit late. Each change gets its own
            // thread instead.
            always @(adc_ideal[lane]) begin : delay_line
                automatic reg  level = adc_ideal[lane];
                automatic real delay = lane_delay[lane] + group_jitter[lane < 8 || lane == 16 ? 0 : 1];
                fork
                    #(delay) adc_pad[lane] = level;
                join_none
            end
`else
            always @(adc_ideal[lane])
                adc_pad[lane] <= #(lane_delay[lane] + group_jitter[lane < 8 || lane == 16 ? 0 : 1]) adc_ideal[lane];
`endif
        end
    endgenerate

    // Host and distributed-unit pins

    reg       host_sclk = 1'b0;
    reg       host_cs_n = 1'b1;
    reg       host_mosi = 1'b0;
    reg       pps_in = 1'b0;
    reg       rgmii_rx_ctl = 1'b0;
    reg [3:0] rgmii_rxd = 4'd0;

    // Device

    wire [3:0]  rgmii_txd;
    wire        rgmii_txc;
    wire        rgmii_tx_ctl;
    wire        phy_mdc;
    wire        phy_mdio;
    wire        phy_reset_n;
    wire        beam_sclk;
    wire        beam_cs_n;
    wire        beam_load;
    wire [7:0]  beam_data;
    wire [7:0]  tr_tx;
    wire [7:0]  pa_en;
    wire [1:0]  dac_tx_en;
    wire [15:0] dac_lane_p;
    wire [15:0] dac_lane_n;
    wire [1:0]  dac_fclk_p;
    wire [1:0]  dac_fclk_n;
    wire        host_miso;
    wire        host_irq_n;

    pullup (phy_mdio);

    barrage_top #(
`ifdef TB_LOCK_SETTLE_CYCLES
        .LOCK_SETTLE_CYCLES (`TB_LOCK_SETTLE_CYCLES)
`endif
    ) dut (
        .ref_rx_clk   (ref_rx_clk),
        .ref_tx_clk   (ref_tx_clk),
        .osc_clk      (osc_clk),
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd),
        .phy_mdc      (phy_mdc),
        .phy_mdio     (phy_mdio),
        .phy_reset_n  (phy_reset_n),
        .beam_sclk    (beam_sclk),
        .beam_cs_n    (beam_cs_n),
        .beam_load    (beam_load),
        .beam_data    (beam_data),
        .tr_tx        (tr_tx),
        .pa_en        (pa_en),
        .dac_tx_en    (dac_tx_en),
        .adc_lane_p   (adc_pad[15:0]),
        .adc_lane_n   (~adc_pad[15:0]),
        .adc_fclk_p   (adc_pad[17:16]),
        .adc_fclk_n   (~adc_pad[17:16]),
        .dac_lane_p   (dac_lane_p),
        .dac_lane_n   (dac_lane_n),
        .dac_fclk_p   (dac_fclk_p),
        .dac_fclk_n   (dac_fclk_n),
        .host_sclk    (host_sclk),
        .host_cs_n    (host_cs_n),
        .host_mosi    (host_mosi),
        .host_miso    (host_miso),
        .pps_in       (pps_in),
        .host_irq_n   (host_irq_n)
    );

    // Hierarchical probes
    // These read barrage_top's own lock and reset wires. No pin shows them, and
    // they are used only to report lock and release times and to place an
    // access in the first cycle after a reset ends.
    wire probe_lock_rx    = dut.lock_rx;
    wire probe_lock_tx    = dut.lock_tx;
    wire probe_lock_sys   = dut.lock_sys;
    wire probe_rst_core   = dut.rst_core;
    wire probe_rst_rx     = dut.rst_rx;
    wire probe_rst_weight = dut.rst_weight;
    wire probe_rst_sys    = dut.rst_sys;
    wire probe_rst_rgmii  = dut.rst_rgmii;

    always @(probe_lock_rx or probe_lock_tx or probe_lock_sys)
        if (events != 0)
            $fdisplay(events, "lock %0.3f %b %b %b", now_sample(), probe_lock_rx, probe_lock_tx, probe_lock_sys);

    always @(probe_rst_core or probe_rst_rx or probe_rst_weight or probe_rst_sys or probe_rst_rgmii)
        if (events != 0)
            $fdisplay(events, "reset %0.3f %b %b %b %b %b", now_sample(), probe_rst_core, probe_rst_rx,
                      probe_rst_weight, probe_rst_sys, probe_rst_rgmii);

`ifdef TB_STORE_COMPLETE
    // Store completion of symbols 4 and 5, named by the integration
    wire [1:0] probe_store_complete = `TB_STORE_COMPLETE;

    always @(probe_store_complete)
        if (events != 0)
            $fdisplay(events, "store %0.3f %b", now_sample(), probe_store_complete);
`endif

    // Levels while a domain is in reset, and unknown outputs after it

    reg core_was_reset = 1'b0;

    always @(posedge osc_clk) begin
        if (probe_rst_core === 1'b1 && core_was_reset) begin
            if (tr_tx !== 8'd0 || pa_en !== 8'd0 || dac_tx_en !== 2'd0 || beam_sclk !== 1'b0 ||
                beam_load !== 1'b0 || beam_data !== 8'd0 || beam_cs_n !== 1'b1 ||
                dac_lane_p !== 16'd0 || dac_lane_n !== 16'hffff || dac_fclk_p !== 2'd0 || dac_fclk_n !== 2'b11) begin
                safe_level_errors = safe_level_errors + 1;
                if (safe_level_errors <= 10)
                    $fdisplay(events, "error %0.3f clk_core in reset but an output is off its safe level",
                              now_sample());
            end
        end
        core_was_reset = probe_rst_core === 1'b1;

        if (probe_rst_sys === 1'b1) begin
            if (host_miso !== 1'b0 || host_irq_n !== 1'b1 || rgmii_tx_ctl !== 1'b0 || phy_reset_n !== 1'b0) begin
                safe_level_errors = safe_level_errors + 1;
                if (safe_level_errors <= 10)
                    $fdisplay(events, "error %0.3f clk_sys in reset but an output is off its safe level",
                              now_sample());
            end
        end

        if (probe_rst_core === 1'b0 &&
            ($isunknown(tr_tx) || $isunknown(pa_en) || $isunknown(dac_tx_en) || $isunknown(beam_sclk) ||
             $isunknown(beam_cs_n) || $isunknown(beam_load) || $isunknown(beam_data))) begin
            unknown_errors = unknown_errors + 1;
            if (unknown_errors <= 10)
                $fdisplay(events, "error %0.3f unknown clk_core control output", now_sample());
        end
        if (probe_rst_sys === 1'b0 &&
            ($isunknown(host_miso) || $isunknown(host_irq_n) || $isunknown(phy_reset_n) ||
             $isunknown(phy_mdc) || $isunknown(rgmii_tx_ctl))) begin
            unknown_errors = unknown_errors + 1;
            if (unknown_errors <= 10)
                $fdisplay(events, "error %0.3f unknown clk_sys control output", now_sample());
        end
    end

    // Enables, T/R and the interrupt pin

    always @(tr_tx or pa_en or dac_tx_en or host_irq_n)
        if (events != 0)
            $fdisplay(events, "enable %0.3f %h %h %h %b", now_sample(), tr_tx, pa_en, dac_tx_en, host_irq_n);

    // Beam bus

    reg [511:0] beam_bits [0:7];
    integer     beam_count = 0;
    real        beam_start = 0.0;
    real        beam_last_rise = -1.0;
    real        beam_last_change = 0.0;
    real        beam_period_min = 0.0;
    real        beam_period_max = 0.0;
    real        beam_setup_min = 0.0;
    integer     subarray;

    always @(beam_data)
        beam_last_change = $realtime;

    always @(negedge beam_cs_n) begin
        beam_count = 0;
        beam_start = now_sample();
        beam_last_rise = -1.0;
        beam_period_min = 1.0e12;
        beam_period_max = 0.0;
        beam_setup_min = 1.0e12;
        for (subarray = 0; subarray < 8; subarray = subarray + 1)
            beam_bits[subarray] = 512'd0;
    end

    always @(posedge beam_sclk) begin
        if (beam_cs_n !== 1'b0) begin
            beam_clock_errors = beam_clock_errors + 1;
        end else begin
            for (subarray = 0; subarray < 8; subarray = subarray + 1)
                beam_bits[subarray] = {beam_bits[subarray][510:0], beam_data[subarray]};
            beam_count = beam_count + 1;
            if (beam_last_rise >= 0.0) begin
                if ($realtime - beam_last_rise < beam_period_min) beam_period_min = $realtime - beam_last_rise;
                if ($realtime - beam_last_rise > beam_period_max) beam_period_max = $realtime - beam_last_rise;
            end
            if ($realtime - beam_last_change < beam_setup_min)
                beam_setup_min = $realtime - beam_last_change;
            beam_last_rise = $realtime;
        end
    end

    always @(posedge beam_cs_n)
        if (events != 0) begin
            $fwrite(events, "beam %0.3f %0.3f %0d %0.1f %0.1f %0.1f", beam_start, now_sample(), beam_count,
                    beam_period_min, beam_period_max, beam_setup_min);
            for (subarray = 0; subarray < 8; subarray = subarray + 1)
                $fwrite(events, " %h", beam_bits[subarray]);
            $fwrite(events, "\n");
        end

    always @(beam_load)
        if (events != 0)
            $fdisplay(events, "load %0.3f %b", now_sample(), beam_load);

    // DAC lanes
    // Each group is deserialized from its own pin transitions. Between two
    // transitions every lane held its level, so the bits in between are known
    // without waking the simulator in the middle of each bit. The frame clock
    // changes every six bits, which bounds the gap. A new word starts at the
    // bit where the frame clock rises, which marks the MSB.

    integer frame_clock_words [0:1];

    task automatic flush_zeros(input integer group, inout longint zeros);
        if (zeros > 0) begin
            $fdisplay(capture, "z %0d %0d", group, zeros);
            zeros = 0;
        end
    endtask

    generate
        genvar group;
        for (group = 0; group < 2; group = group + 1) begin : dac_capture
            real        last_event = -1.0;
            real        word_start = 0.0;
            real        last_word_start = -1.0e12;
            reg         held_frame = 1'b0;
            reg         held_frame_n = 1'b1;
            reg [7:0]   held_p = 8'd0;
            reg [7:0]   held_n = 8'hff;
            reg         previous_frame = 1'b0;
            integer     slot_bit = 12;
            reg [11:0]  frame_bits = 12'd0;
            reg [95:0]  word = 96'd0;
            reg         synced = 1'b0;
            longint     zeros = 0;

            initial begin
                frame_clock_words[group] = 0;
                frame_clock_errors[group] = 0;
            end

            task automatic emit_word;
                real position;
                begin
                    frame_clock_words[group] = frame_clock_words[group] + 1;
                    if (frame_bits !== 12'b111111000000) begin
                        frame_clock_errors[group] = frame_clock_errors[group] + 1;
                        if (frame_clock_errors[group] <= 5)
                            $fdisplay(events, "error %0.3f dac_fclk[%0d] carries %b", now_sample(), group,
                                      frame_bits);
                    end
                    if (word_start - last_word_start > SAMPLE + BIT / 2.0 ||
                        word_start - last_word_start < SAMPLE - BIT / 2.0)
                        synced = 1'b0;
                    last_word_start = word_start;
                    if (timeline_known) begin
                        position = (word_start - ORIGIN) / SAMPLE;
                        if (position - frame_zero >= capture_first && position - frame_zero < capture_last) begin
                            if (!synced) begin
                                flush_zeros(group, zeros);
                                $fdisplay(capture, "s %0d %0.4f", group, position);
                                synced = 1'b1;
                            end
                            if (word == 96'd0) begin
                                zeros = zeros + 1;
                            end else begin
                                flush_zeros(group, zeros);
                                $fdisplay(capture, "d %0d %h", group, word);
                            end
                        end else begin
                            flush_zeros(group, zeros);
                            synced = 1'b0;
                        end
                    end
                end
            endtask

            always @(dac_fclk_p[group] or dac_fclk_n[group] or dac_lane_p[8 * group +: 8] or
                     dac_lane_n[8 * group +: 8]) begin : deserialize
                integer bits;
                integer index;
                integer chain;
                if (last_event >= 0.0) begin
                    bits = $rtoi(($realtime - last_event) / BIT + 0.5);
                    if (bits > 48) begin
                        slot_bit = 12;
                        synced = 1'b0;
                        bits = 0;
                    end
                    for (index = 0; index < bits; index = index + 1) begin
                        if (held_frame_n !== ~held_frame || held_n !== ~held_p)
                            leg_errors = leg_errors + 1;
                        if (held_frame === 1'b1 && previous_frame !== 1'b1) begin
                            slot_bit = 0;
                            word_start = last_event + index * BIT;
                        end
                        previous_frame = held_frame;
                        if (slot_bit < 12) begin
                            frame_bits = {frame_bits[10:0], held_frame};
                            for (chain = 0; chain < 4; chain = chain + 1) begin
                                word[24 * chain + 23 - slot_bit] = held_p[2 * chain];
                                word[24 * chain + 11 - slot_bit] = held_p[2 * chain + 1];
                            end
                            slot_bit = slot_bit + 1;
                            if (slot_bit == 12)
                                emit_word;
                        end
                    end
                end
                if ($realtime != last_event) begin
                    last_event = $realtime;
                end
                held_frame = dac_fclk_p[group];
                held_frame_n = dac_fclk_n[group];
                held_p = dac_lane_p[8 * group +: 8];
                held_n = dac_lane_n[8 * group +: 8];
            end
        end
    endgenerate

    // RGMII transmit monitor
    // The image sends rgmii_txc edge aligned. At each clock edge we take the
    // data that was on the pins just before it, which is the nibble launched at
    // the edge before, whatever order the simulator applies the two updates in.

    reg [7:0]  tx_frame [0:2047];
    integer    tx_length = 0;
    reg        tx_active = 1'b0;
    reg        tx_in_data = 1'b0;
    real       tx_start = 0.0;
    reg        rise_control = 1'b0;
    reg [3:0]  rise_data = 4'd0;
    integer    tx_frames = 0;
    integer    status_frames = 0;
    longint    frame_delta = 0;
    reg        frame_delta_known = 1'b0;
    real       calibration_shown = -1.0e12;
    integer    txc_edges = 0;
    reg [4:0]  tx_pins_now = 5'd0;
    reg [4:0]  tx_pins_before = 5'd0;
    real       tx_pins_changed = -1.0;

    function automatic [31:0] crc_byte(input [31:0] crc, input [7:0] data);
        integer index;
        reg [31:0] value;
        begin
            value = crc ^ {24'd0, data};
            for (index = 0; index < 8; index = index + 1)
                value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
            crc_byte = value;
        end
    endfunction

    always @(rgmii_tx_ctl or rgmii_txd) begin
        if ($realtime != tx_pins_changed) begin
            tx_pins_before = tx_pins_now;
            tx_pins_changed = $realtime;
        end
        tx_pins_now = {rgmii_tx_ctl, rgmii_txd};
    end

    always @(rgmii_txc) begin : tx_byte
        reg [4:0] held;
        reg [7:0] data;
        held = tx_pins_changed == $realtime ? tx_pins_before : tx_pins_now;
        if (rgmii_txc === 1'b0) begin
            rise_control = held[4];
            rise_data = held[3:0];
        end else if (rgmii_txc === 1'b1) begin
            txc_edges = txc_edges + 1;
            data = {held[3:0], rise_data};
            if (rise_control === 1'b1) begin
                if (!tx_active) begin
                    tx_active = 1'b1;
                    tx_in_data = 1'b0;
                    tx_length = 0;
                    tx_start = now_sample();
                end
                if (tx_in_data) begin
                    if (tx_length < 2048)
                        tx_frame[tx_length] = data;
                    tx_length = tx_length + 1;
                end else if (data == 8'hD5) begin
                    tx_in_data = 1'b1;
                end
            end else if (tx_active) begin
                tx_active = 1'b0;
                finish_tx_frame;
            end
        end
    end

    task automatic finish_tx_frame;
        reg [31:0] crc;
        integer    index;
        integer    shown;
        longint    slot_index;
        longint    tb_frame;
        longint    tb_slot;
        reg        crc_ok;
        begin
            crc = 32'hFFFFFFFF;
            for (index = 0; index < tx_length - 4 && index < 2048; index = index + 1)
                crc = crc_byte(crc, tx_frame[index]);
            crc = ~crc;
            crc_ok = tx_length >= 64 && tx_length <= 2048 &&
                     crc == {tx_frame[tx_length - 1], tx_frame[tx_length - 2], tx_frame[tx_length - 3],
                             tx_frame[tx_length - 4]};
            tx_frames = tx_frames + 1;
            shown = tx_length < 48 ? tx_length : 48;
            $fwrite(events, "txframe %0.3f %0d %0d ", tx_start, tx_length, crc_ok);
            for (index = 0; index < shown; index = index + 1)
                $fwrite(events, "%h", tx_frame[index]);
            $fwrite(events, "\n");

            // A status frame tells the distributed unit the image's frame number.
            if (crc_ok && timeline_known && {tx_frame[12], tx_frame[13]} == 16'h88B5 && tx_frame[14][3:0] == 4'd2) begin
                status_frames = status_frames + 1;
                slot_index = longint'($floor((tx_start - frame_zero) / SLOT + 0.5));
                tb_frame = slot_index >= 0 ? slot_index / 20 : -((-slot_index + 19) / 20);
                tb_slot = slot_index - 20 * tb_frame;
                frame_delta = (tx_frame[15] - tb_frame) & 255;
                frame_delta_known = 1'b1;
                if (tx_length >= 38 && tx_frame[33][4])
                    calibration_shown = tx_start;
                $fdisplay(events, "status %0.3f %0d %0d %0d %0d", tx_start, tb_frame, tb_slot, tx_frame[15],
                          tx_frame[16]);
            end
        end
    endtask

    // Host SPI master, mode 0

    reg [31:0] control_register = 32'd0;

    reg cut_started = 1'b0;

    task automatic spi_shift(input [63:0] value, input integer length, input integer stop_after,
                             output [31:0] data);
        spi_shift_held(value, length, stop_after, 1'b0, data);
    endtask

    // With hold set, chip select stays low after the last bit until the
    // distributed unit has started the frame that the write must cut.
    task automatic spi_shift_held(input [63:0] value, input integer length, input integer stop_after,
                                  input hold, output [31:0] data);
        integer index;
        integer waited;
        begin
            data = 32'd0;
            host_cs_n = 1'b0;
            host_mosi = value[length - 1];
            #(SPI_LEAD);
            for (index = 0; index < stop_after; index = index + 1) begin
                host_mosi = value[length - 1 - index];
                #(SPI_HALF);
                host_sclk = 1'b1;
                if (index >= 32)
                    data = {data[30:0], host_miso === 1'b1};
                #(SPI_HALF);
                host_sclk = 1'b0;
            end
            waited = 0;
            while (hold && !cut_started && waited < 2000) begin
                #(100000.0);
                waited = waited + 1;
            end
            if (hold) begin
                if (!cut_started)
                    script_error("the frame to cut never started");
                #(1.0e6);
            end
            #(SPI_LEAD);
            host_cs_n = 1'b1;
            host_mosi = 1'b0;
            #(SPI_GAP);
        end
    endtask

    task automatic spi_write(input [15:0] address, input [31:0] value);
        reg [31:0] unused;
        begin
            spi_shift({8'h00, address, value, 8'h00}, 64, 56, unused);
            if (address == 16'h0008)
                control_register = value & 32'h7;
            $fdisplay(events, "write %0.3f %h %h", now_sample(), address, value);
        end
    endtask

    task automatic spi_read(input [15:0] address, input integer tag, output [31:0] value);
        begin
            spi_shift({8'h80, address, 8'h00, 32'd0}, 64, 64, value);
            $fdisplay(events, "read %0.3f %h %h %0d", now_sample(), address, value, tag);
        end
    endtask

    // The word cut is a board constant found at bring-up. We wait until the
    // receive side reports ALIGNED or a word margin alarm, move each group's
    // cut so that its words end six bits before the write edge, and realign
    // with a clk_rx reset.
    task automatic word_cut_bring_up(input integer tries_allowed, input integer tag);
        integer    round;
        integer    tries;
        integer    settled;
        integer    end_bits [0:1];
        integer    cut [0:1];
        integer    group;
        reg [31:0] status;
        reg [31:0] rx_control;
        begin
            for (round = 0; round < 3; round = round + 1) begin
                tries = 0;
                status = 32'd0;
                settled = 0;
                while (status[0] !== 1'b1 && status[17:16] === 2'b00 && tries < tries_allowed && settled < 30) begin
                    spi_read(16'h0108, tag, status);
                    tries = tries + 1;
                    if (status[11:8] != 4'd0 && status[15:12] != 4'd0)
                        settled = settled + 1;
                end
                if (status[0] !== 1'b1 && status[17:16] === 2'b00) begin
                    note("receive side reported neither ALIGNED nor a word margin alarm");
                    round = 3;
                end else if (status[17:16] !== 2'b00) begin
                    spi_read(16'h0044, tag, rx_control);
                    end_bits[0] = status[11:8];
                    end_bits[1] = status[15:12];
                    cut[0] = rx_control[3:0];
                    cut[1] = rx_control[11:8];
                    for (group = 0; group < 2; group = group + 1) begin
                        cut[group] = (cut[group] + end_bits[group] + 6) % 12;
                        if (cut[group] < 3) cut[group] = 3;
                        if (cut[group] > 9) cut[group] = 9;
                    end
                    rx_control[3:0] = cut[0];
                    rx_control[11:8] = cut[1];
                    spi_write(16'h0044, rx_control);
                    spi_write(16'h0008, control_register | 32'h400);
                    #(5.0e6);
                end else begin
                    round = 3;
                end
            end
        end
    endtask

    // Host script: op, time (frame-relative sample, or - for at once) and three numbers

    reg configured = 1'b0;
    reg host_done = 1'b0;

    initial begin : host
        integer    fd;
        integer    count;
        integer    tries;
        string     op;
        string     time_text;
        longint    at_sample;
        reg [31:0] first;
        reg [31:0] second;
        reg [31:0] third;
        reg [31:0] value;
        wait (events != 0);
        fd = $fopen({case_dir, "/host.txt"}, "r");
        if (fd == 0) begin
            script_error("cannot open host.txt");
        end else begin
            while (!$feof(fd)) begin
                count = $fscanf(fd, "%s %s %h %h %h\n", op, time_text, first, second, third);
                if (count == 5) begin
                    if (time_text != "-") begin
                        count = $sscanf(time_text, "%d", at_sample);
                        wait_frame_sample(at_sample);
                    end
                    if (op == "write") begin
                        spi_write(first[15:0], second);
                    end else if (op == "read") begin
                        spi_read(first[15:0], second, value);
                    end else if (op == "poll") begin
                        tries = 0;
                        value = ~third;
                        while ((value & second) !== third && tries < first[31:16]) begin
                            spi_read(first[15:0], -1, value);
                            tries = tries + 1;
                        end
                        $fdisplay(events, "poll %0.3f %h %h %0d", now_sample(), first[15:0], value,
                                  (value & second) === third);
                    end else if (op == "short") begin
                        spi_shift({8'h00, first[15:0], second, 8'h00}, 64, third, value);
                        $fdisplay(events, "short %0.3f %h %0d", now_sample(), first[15:0], third);
                    end else if (op == "command") begin
                        spi_shift({first[7:0], second[15:0], 40'd0}, 64, 56, value);
                        $fdisplay(events, "command %0.3f %h", now_sample(), first[7:0]);
                    end else if (op == "wordcut") begin
                        word_cut_bring_up(first, second);
                    end else if (op == "configured") begin
                        configured = 1'b1;
                    end else if (op == "rgmii_reset") begin
                        spi_shift_held({8'h00, 16'h0008, control_register | 32'h200, 8'h00}, 64, 56, 1'b1, value);
                        $fdisplay(events, "write %0.3f %h %h", now_sample(), 16'h0008, control_register | 32'h200);
                    end else if (op == "wait_us") begin
                        #(first * 1.0e6);
                    end else begin
                        script_error({"unknown host op ", op});
                    end
                end
            end
            $fclose(fd);
        end
        host_done = 1'b1;
    end

    // Distributed unit
    // Before the timeline is set it sends keep-alives on its own. After that it
    // follows its script, numbering frames from the last status frame.

    reg [7:0] payload [0:PAYLOAD_DEPTH-1];
    reg [7:0] frame_bytes [0:2047];
    integer   frame_length;
    reg [31:0] sequence_number = 32'd0;
    integer   du_frames = 0;
    integer   du_late = 0;

    task automatic rgmii_send(input integer abort_on_reset);
        integer index;
        reg [7:0] data;
        reg       aborted;
        begin
            aborted = 1'b0;
            for (index = 0; index < frame_length + 8 && !aborted; index = index + 1) begin
                data = index < 7 ? 8'h55 : index == 7 ? 8'hD5 : frame_bytes[index - 8];
                if (abort_on_reset && index == 8)
                    cut_started = 1'b1;
                @(posedge phy_clock);
                if (abort_on_reset && probe_rst_rgmii === 1'b1) begin
                    aborted = 1'b1;
                end else begin
                    rgmii_rx_ctl = 1'b1;
                    rgmii_rxd = data[3:0];
                    @(negedge phy_clock);
                    rgmii_rxd = data[7:4];
                end
            end
            @(posedge phy_clock);
            rgmii_rx_ctl = 1'b0;
            rgmii_rxd = 4'd0;
            if (aborted)
                $fdisplay(events, "rxabort %0.3f", now_sample());
            if (abort_on_reset)
                cut_started = 1'b0;
            // inter-frame gap of 12 bytes
            repeat (12) @(posedge phy_clock);
        end
    endtask

    task automatic put_byte(input [7:0] data);
        begin
            frame_bytes[frame_length] = data;
            frame_length = frame_length + 1;
        end
    endtask

    task automatic build_frame(input integer kind, input integer tb_frame, input integer slot, input integer user,
                               input integer symbol, input integer modulation, input integer offset,
                               input integer length, input integer flags);
        integer    index;
        reg [31:0] crc;
        reg [31:0] number;
        reg [7:0]  frame_number;
        begin
            frame_length = 0;
            frame_number = (tb_frame + frame_delta) & 255;

            // Ethernet header
            put_byte((flags & 1024) ? 8'h04 : 8'h02); put_byte(8'h00); put_byte(8'h00); put_byte(8'h00);
            put_byte(8'h00); put_byte((flags & 4) ? 8'h99 : 8'h01);
            put_byte(8'h02); put_byte(8'h00); put_byte(8'h00); put_byte(8'h00); put_byte(8'h00); put_byte(8'h02);
            put_byte(8'h88); put_byte((flags & 128) ? 8'hB6 : 8'hB5);

            // Our header
            // A frame flagged to hold its number shares it with the frame after
            // it, and a repeat reuses the number before, so that only a skip
            // leaves a gap in the sequence.
            if (flags & 8)
                sequence_number = sequence_number + 1;
            number = (flags & 512) ? sequence_number - 1 : sequence_number;
            put_byte({((flags & 2) ? 4'd2 : 4'd1), kind[3:0]});
            if (kind == 1) begin
                repeat (5) put_byte(8'h00);
            end else begin
                put_byte(frame_number);
                put_byte(slot[7:0]);
                put_byte({3'd0, symbol[0], 2'd0, user[1:0]});
                put_byte(modulation[7:0]);
                put_byte(8'h00);
            end
            put_byte(length[15:8]);
            put_byte(length[7:0]);
            put_byte(number[31:24]);
            put_byte(number[23:16]);
            put_byte(number[15:8]);
            put_byte(number[7:0]);
            if ((flags & (256 | 512)) == 0)
                sequence_number = sequence_number + 1;

            for (index = 0; index < length; index = index + 1)
                put_byte(payload[offset + index]);
            while (frame_length < 60)
                put_byte(8'h00);

            crc = 32'hFFFFFFFF;
            for (index = 0; index < frame_length; index = index + 1)
                crc = crc_byte(crc, frame_bytes[index]);
            crc = ~crc;
            if (flags & 1)
                crc = crc ^ 32'h00000001;
            put_byte(crc[7:0]);
            put_byte(crc[15:8]);
            put_byte(crc[23:16]);
            put_byte(crc[31:24]);
        end
    endtask

    initial begin : distributed_unit
        integer fd;
        integer count;
        longint at_sample;
        integer kind;
        integer tb_frame;
        integer slot;
        integer user;
        integer symbol;
        integer modulation;
        integer offset;
        integer length;
        integer flags;
        integer waited;
        real    free_at;
        free_at = -1.0e12;
        wait (events != 0);

        // keep-alives until the timeline is set
        while (!timeline_known) begin
            build_frame(1, 0, 0, 0, 0, 0, 0, 0, 0);
            rgmii_send(0);
            du_frames = du_frames + 1;
            #(keepalive_ns * 1000.0);
        end

        fd = $fopen({case_dir, "/unit.txt"}, "r");
        if (fd == 0) begin
            script_error("cannot open unit.txt");
        end else begin
            while (!$feof(fd)) begin
                count = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d\n", at_sample, kind, tb_frame, slot, user, symbol,
                                modulation, offset, length, flags);
                if (count == 10) begin
                    wait (timeline_known);
                    if (at_sample >= 0)
                        wait (timeline_final);

                    // keep-alives while the next frame is far off
                    if (frame_zero + at_sample - now_sample() > 30720) begin
                        while (frame_zero + at_sample - now_sample() > keepalive_ns * 0.03072) begin
                            build_frame(1, 0, 0, 0, 0, 0, 0, 0, 0);
                            rgmii_send(0);
                            du_frames = du_frames + 1;
                            #(keepalive_ns * 1000.0);
                        end
                        free_at = frame_position();
                    end

                    if (frame_position() > at_sample + 64 && frame_position() > free_at + 64) begin
                        du_late = du_late + 1;
                        $fdisplay(events, "error %0.3f distributed unit late for its frame at %0d", now_sample(),
                                  at_sample);
                    end
                    wait_frame_sample(at_sample);
                    if (flags & 16) begin
                        waited = 0;
                        while (probe_rst_rgmii !== 1'b1 && waited < 200) begin
                            #(100000.0);
                            waited = waited + 1;
                        end
                        if (probe_rst_rgmii === 1'b1)
                            @(negedge probe_rst_rgmii);
                        else
                            note("no rgmii_rxc reset to follow");
                    end
                    if (kind != 1 && !frame_delta_known)
                        $fdisplay(events, "note %0.3f no status frame yet, frame number assumed", now_sample());
                    build_frame(kind, tb_frame, slot, user, symbol, modulation, offset, length, flags);
                    $fdisplay(events, "rxframe %0.3f %0d %0d %0d %0d %0d %0d %0d %0d %0d", frame_position(), kind,
                              tb_frame, slot, user, symbol, modulation, length, flags, (tb_frame + frame_delta) & 255);
                    rgmii_send((flags & 32) != 0);
                    du_frames = du_frames + 1;
                    free_at = frame_position();
                end
            end
            $fclose(fd);
        end
    end

    // Timeline, references and the end of the run

    reg finished = 1'b0;

    initial begin : control
        integer fd;
        integer count;
        integer lane_index;
        string  op;
        longint at_sample;
        longint argument;

        if (!$value$plusargs("case=%s", case_dir)) begin
            $display("tb_top: ERROR no +case=DIR");
            $finish;
        end
        if (!$value$plusargs("out=%s", out_dir))
            out_dir = case_dir;
        read_settings;
        adc_base = 1.0e12;
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
            lane_delay[lane_index] = arrival_ps[lane_index < 8 || lane_index == 16 ? 0 : 1] + lane_skew_ps[lane_index];
            if (lane_delay[lane_index] < adc_base)
                adc_base = lane_delay[lane_index];
        end
        adc_base = adc_base - jitter_ps;
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1)
            lane_delay[lane_index] = lane_delay[lane_index] - adc_base;
        group_jitter[0] = 0.0;
        group_jitter[1] = 0.0;
        jitter_seed = jitter_seed ^ 32'h5bd1e995;
        $readmemh({case_dir, "/adc.hex"}, adc_stream, 0, idle_length + main_length - 1);
        $readmemh({case_dir, "/payload.hex"}, payload);
        capture = $fopen({out_dir, "/dac.txt"}, "w");
        events = $fopen({out_dir, "/events.txt"}, "w");
        if (capture == 0 || events == 0) begin
            $display("tb_top: ERROR cannot write to %s", out_dir);
            $finish;
        end
        $fdisplay(events, "origin %0.3f %0.6f", ORIGIN, SAMPLE);

        fd = $fopen({case_dir, "/control.txt"}, "r");
        if (fd == 0) begin
            script_error("cannot open control.txt");
            finish_run(1);
        end
        while (!$feof(fd) && !finished) begin
            count = $fscanf(fd, "%s %d %d\n", op, at_sample, argument);
            if (count == 3) begin
                if (op == "pps") begin
                    // The first PPS edge sets the timeline, so it waits for the host.
                    wait (configured);
                    pps_sample = longint'($floor(now_sample())) + pps_margin;
                    frame_zero = pps_sample + pps_offset;
                    if (frame_zero + main_first <= now_sample() + 100)
                        script_error("stimulus starts before the PPS decision");
                    timeline_known = 1'b1;
                    $fdisplay(events, "timeline %0d %0d", pps_sample, frame_zero);
                    $fdisplay(events, "acquisition %0d", frame_zero);
                    wait_sample(pps_sample);
                    #(SAMPLE / 3.0);
                    pps_in = 1'b1;
                    #(pps_width_ns * 1000.0);
                    pps_in = 1'b0;

                    // The specification leaves open whether the frame that
                    // acquisition starts can be the calibration frame, so we
                    // follow the image's status frames for one frame.
                    wait_sample(frame_zero + 600);
                    if (calibration_shown < frame_zero - 200 && calibration_frames > 1) begin
                        frame_zero = frame_zero + 20 * SLOT;
                        $fdisplay(events, "timeline %0d %0d", pps_sample, frame_zero);
                        note("no CAL_FRAME at the first frame start, the next frame is frame 0");
                    end
                    timeline_final = 1'b1;
                end else if (op == "pulse") begin
                    wait_frame_sample(at_sample);
                    pps_in = 1'b1;
                    #(pps_width_ns * 1000.0);
                    pps_in = 1'b0;
                end else if (op == "reference_off") begin
                    wait_frame_sample(at_sample);
                    if (argument & 1) rx_reference_on = 1'b0;
                    if (argument & 2) tx_reference_on = 1'b0;
                    $fdisplay(events, "reference %0.3f %0d off", now_sample(), argument);
                end else if (op == "reference_on") begin
                    wait_frame_sample(at_sample);
                    rx_reference_on = 1'b1;
                    tx_reference_on = 1'b1;
                    $fdisplay(events, "reference %0.3f on", now_sample());
                end else if (op == "end") begin
                    wait_frame_sample(at_sample);
                    finish_run(0);
                end else begin
                    script_error({"unknown control op ", op});
                end
            end
        end
        if (!finished) begin
            script_error("control script has no end");
            finish_run(1);
        end
    end

    initial begin : time_limit
        #(1.0);
        wait (events != 0);
        #(timeout_us * 1.0e6);
        if (!finished) begin
            script_error("time-out");
            finish_run(1);
        end
    end

    task automatic finish_run(input integer failed);
        if (!finished) begin
            finished = 1'b1;
            $fdisplay(events, "summary safe_level_errors %0d", safe_level_errors);
            $fdisplay(events, "summary unknown_errors %0d", unknown_errors);
            $fdisplay(events, "summary leg_errors %0d", leg_errors);
            $fdisplay(events, "summary frame_clock_words0 %0d", frame_clock_words[0]);
            $fdisplay(events, "summary frame_clock_words1 %0d", frame_clock_words[1]);
            $fdisplay(events, "summary frame_clock_errors0 %0d", frame_clock_errors[0]);
            $fdisplay(events, "summary frame_clock_errors1 %0d", frame_clock_errors[1]);
            $fdisplay(events, "summary beam_clock_errors %0d", beam_clock_errors);
            $fdisplay(events, "summary script_errors %0d", script_errors);
            $fdisplay(events, "summary txc_edges %0d", txc_edges);
            $fdisplay(events, "summary tx_frames %0d", tx_frames);
            $fdisplay(events, "summary status_frames %0d", status_frames);
            $fdisplay(events, "summary du_frames %0d", du_frames);
            $fdisplay(events, "summary du_late %0d", du_late);
            $fdisplay(events, "summary host_done %0d", host_done);
            $fdisplay(events, "summary ended %0d", failed == 0);
            $fdisplay(events, "end %0.3f", now_sample());
            $fclose(events);
            $fclose(capture);
            $display("tb_top: simulation %s at %0.1f us, %0d script errors", failed == 0 ? "ended" : "stopped",
                     $realtime / 1.0e6, script_errors);
            $finish;
        end
    endtask

endmodule
