// Latency probe around tb_top for the repeated-reset case
`timescale 1ps/1fs

module tb_resets #(
    parameter ADC_DEPTH = 1 << 16,
    parameter READS     = 8
);

    localparam real SAMPLE = 1.0e6 / 30.72;
    localparam real ORIGIN = 20000.0;

    tb_top #(.ADC_DEPTH(ADC_DEPTH)) bench ();

    // Hierarchical probes
    // They read the receive crossing of lvds_rx, which no pin shows: its
    // release and the words that the clk_core side reads from the buffer.
    wire         clk_core = bench.dut.core.clk_core;
    wire         released = bench.dut.core.receive.crossing.released;
    wire         read_strobe = bench.dut.core.receive.crossing.read_strobe;
    wire [191:0] read_data = bench.dut.core.receive.crossing.read_data;
    wire [7:0]   distance_cycles = bench.dut.core.receive.crossing.cycles;
    wire [7:0]   distance_samples = bench.dut.core.receive.crossing.samples;
    wire [1:0]   dac_frame_clock = bench.dac_fclk_p;

    function automatic real now_sample();
        now_sample = ($realtime - ORIGIN) / SAMPLE;
    endfunction

    string  case_dir;
    integer log_file = 0;

    initial begin
        if (!$value$plusargs("case=%s", case_dir))
            case_dir = ".";
        log_file = $fopen({case_dir, "/latency.txt"}, "w");
        if (log_file == 0)
            $display("tb_resets: ERROR cannot write %s/latency.txt", case_dir);
    end

    // Reads after each release
    // read_data is registered on the read strobe, so the word logged at a
    // clk_core edge is the one read at the strobe edge before it.
    integer reads_left = 0;
    integer release_count = 0;
    reg     strobe_before = 1'b0;
    real    strobe_time = 0.0;
    reg     released_before = 1'b0;

    always @(posedge clk_core) begin
        if (log_file != 0) begin
            if (released && !released_before) begin
                release_count = release_count + 1;
                reads_left = READS;
                $fdisplay(log_file, "release %0d %0.4f", release_count, now_sample());
            end
            if (strobe_before && released && reads_left > 0) begin
                $fdisplay(log_file, "read %0d %0.4f %h", release_count, strobe_time, read_data);
                reads_left = reads_left - 1;
                if (reads_left == 0)
                    $fdisplay(log_file, "distance %0d %0d %0d", release_count, distance_cycles, distance_samples);
            end
            if (read_strobe)
                strobe_time = now_sample();
            strobe_before = read_strobe;
            released_before = released;
        end
    end

    // DAC word boundaries after each release
    genvar group;
    generate
        for (group = 0; group < 2; group = group + 1) begin : dac_words
            integer seen = 0;
            always @(posedge dac_frame_clock[group])
                if (log_file != 0 && seen < release_count) begin
                    seen = release_count;
                    $fdisplay(log_file, "dac %0d %0d %0.4f", release_count, group, now_sample());
                end
        end
    endgenerate

    // DAC pins while clk_core is in reset
    // Every change of a pin is checked, because a restarting edge clock can
    // send a stale nibble that is shorter than a clk_osc period. The first
    // 50 ns of each reset are left out, as a soft reset clears the lanes
    // through the clk_core pipeline.
    localparam real RESET_GRACE = 50000.0;

    wire rst_core = bench.probe_rst_core;

    integer reset_file = 0;
    integer core_resets = 0;
    integer dac_level_errors = 0;
    integer resets_off_level = 0;
    integer last_reset_off = 0;
    real    reset_start = 0.0;

    initial begin
        string directory;
        if (!$value$plusargs("case=%s", directory))
            directory = ".";
        reset_file = $fopen({directory, "/core_reset.txt"}, "w");
        if (reset_file == 0)
            $display("tb_resets: ERROR cannot write %s/core_reset.txt", directory);
    end

    task automatic check_dac_levels;
        if (rst_core === 1'b1 && $realtime - reset_start > RESET_GRACE
                && (bench.dac_lane_p !== 16'd0 || bench.dac_lane_n !== 16'hffff
                    || bench.dac_fclk_p !== 2'b00 || bench.dac_fclk_n !== 2'b11)) begin
            dac_level_errors = dac_level_errors + 1;
            if (last_reset_off != core_resets) begin
                last_reset_off = core_resets;
                resets_off_level = resets_off_level + 1;
            end
            if (reset_file != 0 && dac_level_errors <= 20)
                $fdisplay(reset_file, "dac_level %0.4f %b %h", now_sample(), bench.dac_fclk_p, bench.dac_lane_p);
        end
    endtask

    always @(posedge rst_core) begin
        reset_start = $realtime;
        core_resets = core_resets + 1;
    end

    always @(bench.dac_lane_p or bench.dac_lane_n or bench.dac_fclk_p or bench.dac_fclk_n)
        check_dac_levels();

    always @(posedge bench.osc_clk)
        check_dac_levels();

    // Window writes across a reference stop
    // Each line of sweep_plan.txt stops one reference copy after a chosen
    // rising edge, for a number of periods, and times a beam memory write so
    // that host_cs_n rises a given time after that last edge. After the
    // relock the word and ACCESS_ERRORS are read back.
    localparam real    WRITE_LENGTH = 5720000.0;
    localparam integer EDGES_AHEAD = 200;
    localparam [15:0]  ACCESS_ERRORS = 16'h0198;

    real cs_rise = 0.0;

    always @(posedge bench.host_cs_n)
        cs_rise = $realtime;

    task automatic reference_edge(input integer reference);
        if (reference == 2)
            @(posedge bench.ref_tx_clk);
        else
            @(posedge bench.ref_rx_clk);
    endtask

    task automatic reference_switch(input integer reference, input on);
        if (reference == 2)
            bench.tx_reference_on = on;
        else
            bench.rx_reference_on = on;
    endtask

    initial begin : window_sweep
        string     directory;
        string     op;
        integer    plan_file;
        integer    count;
        integer    index;
        integer    reference;
        integer    periods;
        integer    offset_ps;
        integer    guard;
        longint    start_sample;
        reg [31:0] address;
        reg [31:0] old_value;
        reg [31:0] new_value;
        reg [31:0] errors_before;
        reg [31:0] errors_after;
        reg [31:0] readback;
        real       planned_edge;
        real       last_edge;
        real       reset_seen;
        real       write_rise;
        reg        stopped;
        if (!$value$plusargs("case=%s", directory))
            directory = ".";
        plan_file = $fopen({directory, "/sweep_plan.txt"}, "r");
        if (plan_file != 0) begin
            count = $fscanf(plan_file, "%s %d\n", op, start_sample);
            if (count != 2 || op != "start") begin
                $display("tb_resets: ERROR sweep_plan.txt does not begin with its start");
                $fdisplay(reset_file, "sweep_error plan");
            end else begin
                wait (bench.host_done && bench.timeline_final);
                bench.wait_frame_sample(start_sample);
                index = 0;
                while (!$feof(plan_file)) begin
                    count = $fscanf(plan_file, "%s %d %d %d %h %h %h\n", op, reference, periods, offset_ps, address,
                                    old_value, new_value);
                    if (count == 7 && op == "stop") begin
                        errors_before = 32'd0;
                        if (address != 32'd0) begin
                            bench.spi_write(address[15:0], old_value);
                            bench.spi_read(ACCESS_ERRORS, -1, errors_before);
                        end

                        // stop after the chosen edge, and write across it
                        reference_edge(reference);
                        planned_edge = $realtime + EDGES_AHEAD * SAMPLE;
                        reset_seen = -1.0;
                        stopped = 1'b0;
                        fork
                            if (address != 32'd0) begin
                                #(planned_edge + offset_ps - WRITE_LENGTH - $realtime);
                                bench.spi_write(address[15:0], new_value);
                            end
                            begin
                                repeat (EDGES_AHEAD) reference_edge(reference);
                                last_edge = $realtime;
                                reference_switch(reference, 1'b0);
                                stopped = 1'b1;
                                #((periods + 0.5) * SAMPLE);
                                reference_switch(reference, 1'b1);
                            end
                            begin
                                wait (stopped);
                                guard = 0;
                                while (rst_core !== 1'b1 && guard < 400) begin
                                    #(10000.0);
                                    guard = guard + 1;
                                end
                                if (rst_core === 1'b1)
                                    reset_seen = $realtime;
                            end
                        join
                        write_rise = address != 32'd0 ? cs_rise : last_edge;

                        // relock, then read back
                        guard = 0;
                        while (rst_core !== 1'b0 && guard < 1000) begin
                            #(1.0e6);
                            guard = guard + 1;
                        end
                        #(2.0e6);
                        readback = 32'd0;
                        errors_after = 32'd0;
                        if (address != 32'd0) begin
                            bench.spi_read(address[15:0], -1, readback);
                            bench.spi_read(ACCESS_ERRORS, -1, errors_after);
                        end
                        $fdisplay(reset_file, "window %0d %0d %0d %0.1f %0.1f %0d %0d %0d %h %h %h", index, reference,
                                  periods, (write_rise - last_edge) / 1000.0,
                                  reset_seen < 0.0 ? -1.0 : (reset_seen - last_edge) / 1000.0, rst_core === 1'b0,
                                  errors_before, errors_after, old_value, new_value, readback);
                        index = index + 1;
                    end else if (count > 0) begin
                        $fdisplay(reset_file, "sweep_error line %0d", index);
                    end
                end
                $fdisplay(reset_file, "sweep_done %0d", index);
            end
            $fclose(plan_file);
        end
    end

    final begin
        if (log_file != 0)
            $fclose(log_file);
        if (reset_file != 0) begin
            $fdisplay(reset_file, "dac_levels %0d %0d %0d", core_resets, resets_off_level, dac_level_errors);
            $fclose(reset_file);
        end
    end

endmodule
