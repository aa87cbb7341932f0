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

    final
        if (log_file != 0)
            $fclose(log_file);

endmodule
