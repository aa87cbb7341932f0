// Self-checking testbench of fft_share, with the FFT cores' outputs driven from the vectors
`timescale 1ns/1ps

module tb_share;

    parameter MAX_CYCLES = 1 << 17;

    localparam STIMULUS_BITS = 534;
    localparam RESULT_BITS   = 422;
    localparam SHOWN         = 8;

    reg clk_core = 1'b0;
    always #5.4255 clk_core = ~clk_core;

    // The first rising edge comes before the first line is applied, so it sees reset.
    reg [STIMULUS_BITS-1:0] drive = 1;

    wire         rst_core       = drive[0];
    wire [3:0]   rx_valid       = drive[4:1];
    wire [3:0]   rx_start       = drive[8:5];
    wire [3:0]   rx_chain       = drive[12:9];
    wire [71:0]  rx_re          = drive[84:13];
    wire [71:0]  rx_im          = drive[156:85];
    wire         rx_burst       = drive[157];
    wire [2:0]   rx_transmitter = drive[160:158];
    wire [3:0]   rx_mask        = drive[164:161];
    wire [10:0]  fft_mask       = drive[175:165];
    wire         tx_valid       = drive[176];
    wire         tx_start       = drive[177];
    wire         tx_chain       = drive[178];
    wire [71:0]  tx_re          = drive[250:179];
    wire [71:0]  tx_im          = drive[322:251];
    wire [10:0]  ifft_mask      = drive[333:323];
    wire [3:0]   out_valid      = drive[337:334];
    wire [3:0]   out_start      = drive[341:338];
    wire [3:0]   out_chain      = drive[345:342];
    wire [43:0]  out_bin        = drive[389:346];
    wire [71:0]  out_re         = drive[461:390];
    wire [71:0]  out_im         = drive[533:462];

    wire [3:0]   core_valid, core_start, core_chain, core_inverse;
    wire [71:0]  core_re, core_im;
    wire [43:0]  core_scale;
    wire [3:0]   forward_valid, forward_start, forward_mask, inverse_valid, inverse_start, frame_chain;
    wire         forward_burst, collision, context_error;
    wire [2:0]   forward_transmitter;
    wire [43:0]  frame_bin;
    wire [71:0]  frame_re, frame_im;

    fft_share dut (
        .clk_core(clk_core), .rst_core(rst_core),
        .rx_valid(rx_valid), .rx_start(rx_start), .rx_chain(rx_chain), .rx_re(rx_re), .rx_im(rx_im),
        .rx_burst(rx_burst), .rx_transmitter(rx_transmitter), .rx_mask(rx_mask), .fft_mask(fft_mask),
        .tx_valid(tx_valid), .tx_start(tx_start), .tx_chain(tx_chain), .tx_re(tx_re), .tx_im(tx_im),
        .ifft_mask(ifft_mask),
        .core_valid(core_valid), .core_start(core_start), .core_chain(core_chain), .core_re(core_re),
        .core_im(core_im), .core_inverse(core_inverse), .core_scale(core_scale),
        .out_valid(out_valid), .out_start(out_start), .out_chain(out_chain), .out_bin(out_bin),
        .out_re(out_re), .out_im(out_im),
        .forward_valid(forward_valid), .forward_start(forward_start), .forward_burst(forward_burst),
        .forward_transmitter(forward_transmitter), .forward_mask(forward_mask),
        .inverse_valid(inverse_valid), .inverse_start(inverse_start),
        .frame_chain(frame_chain), .frame_bin(frame_bin), .frame_re(frame_re), .frame_im(frame_im),
        .collision(collision), .context_error(context_error)
    );

    wire [RESULT_BITS-1:0] result = {
        context_error, collision, frame_im, frame_re, frame_bin, frame_chain, inverse_start, inverse_valid,
        forward_mask, forward_transmitter, forward_burst, forward_start, forward_valid, core_scale, core_inverse,
        core_im, core_re, core_chain, core_start, core_valid
    };

    reg [STIMULUS_BITS-1:0] stimulus [0:MAX_CYCLES-1];
    reg [RESULT_BITS-1:0]   expected [0:MAX_CYCLES-1];
    reg [RESULT_BITS:0]     cares    [0:MAX_CYCLES-1];

    reg [8*512-1:0] stimulus_file, expected_file, care_file, trace_file;
    integer cycles, cycle, trace;

    integer slot_errors = 0, scale_errors = 0, route_errors = 0, context_errors = 0, data_errors = 0;
    integer flush_errors = 0, flag_errors = 0, reset_errors = 0, unknown_errors = 0;
    integer slots_checked = 0, outputs_checked = 0;
    integer failures;
    reg     seen_reset = 1'b0;

    reg [RESULT_BITS-1:0] miss;
    reg [3:0]             control;

    reg [RESULT_BITS-1:0] want;

    task show;
        input [8*8-1:0] group;
        input integer   count;
        input integer   line;
        input integer   low;
        input integer   high;
        begin
            want = expected[line];
            if (count <= SHOWN && low == 0)
                $display(
                    "line %0d %0s: valid %b start %b chain %b inverse %b scale %h re %h, want %b %b %b %b %h %h",
                    line, group, core_valid, core_start, core_chain, core_inverse, core_scale[10:0], core_re[17:0],
                    want[3:0], want[7:4], want[11:8], want[159:156], want[170:160], want[29:12]);
            else if (count <= SHOWN)
                $display("line %0d %0s: got %h, expected %h, differing %h", line, group,
                         (result >> low) & ~({RESULT_BITS{1'b1}} << (high - low + 1)),
                         (want >> low) & ~({RESULT_BITS{1'b1}} << (high - low + 1)),
                         (miss >> low) & ~({RESULT_BITS{1'b1}} << (high - low + 1)));
        end
    endtask

    // Outputs after the edge of line n are compared at the falling edge that applies line n + 1.
    task check;
        input integer line;
        begin
            miss = (result ^ expected[line]) & cares[line][RESULT_BITS-1:0];

            // flush lines and the line after them
            if (cares[line][RESULT_BITS] && miss[203:0] !== 204'd0) begin
                flush_errors = flush_errors + 1;
                show("flush", flush_errors, line, 0, 203);
            end
            if (!cares[line][RESULT_BITS] && miss[155:0] !== 156'd0) begin
                slot_errors = slot_errors + 1;
                show("slot", slot_errors, line, 0, 155);
            end
            if (!cares[line][RESULT_BITS] && miss[203:156] !== 48'd0) begin
                scale_errors = scale_errors + 1;
                show("scale", scale_errors, line, 156, 203);
            end
            if ({miss[227:220], miss[211:204]} !== 16'd0) begin
                route_errors = route_errors + 1;
                show("route", route_errors, line, 204, 227);
            end
            if (miss[219:212] !== 8'd0) begin
                context_errors = context_errors + 1;
                show("context", context_errors, line, 212, 219);
            end
            if (miss[419:228] !== 192'd0) begin
                data_errors = data_errors + 1;
                show("data", data_errors, line, 228, 419);
            end
            if (miss[421:420] !== 2'd0) begin
                flag_errors = flag_errors + 1;
                show("flag", flag_errors, line, 420, 421);
            end

            // reset clears every valid output and both flags
            control = {|core_valid, |forward_valid, |inverse_valid, collision | context_error};
            if (stimulus[line][0] && control !== 4'd0) begin
                reset_errors = reset_errors + 1;
                if (reset_errors <= SHOWN)
                    $display("line %0d reset: valid %b %b %b, flags %b %b", line, core_valid, forward_valid,
                             inverse_valid, collision, context_error);
            end
            if (stimulus[line][0])
                seen_reset = 1'b1;
            if (seen_reset && ^{core_valid, forward_valid, inverse_valid, collision, context_error} === 1'bx) begin
                unknown_errors = unknown_errors + 1;
                if (unknown_errors <= SHOWN)
                    $display("line %0d unknown: valid %b %b %b, flags %b %b", line, core_valid, forward_valid,
                             inverse_valid, collision, context_error);
            end

            if (collision === 1'b1)
                $fwrite(trace, "collision %0d\n", line);
            if (context_error === 1'b1)
                $fwrite(trace, "context_error %0d\n", line);
            if (cares[line][0])
                slots_checked = slots_checked + (core_valid != 4'd0);
            if (cares[line][231:228] != 4'd0)
                outputs_checked = outputs_checked + 1;
        end
    endtask

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
            || !$value$plusargs("care=%s", care_file) || !$value$plusargs("trace=%s", trace_file)
            || !$value$plusargs("cycles=%d", cycles)) begin
            $display("FAIL tb_share: missing plusargs");
            $finish;
        end
        if (cycles > MAX_CYCLES) begin
            $display("FAIL tb_share: the run exceeds the testbench memories");
            $finish;
        end
        $readmemh(stimulus_file, stimulus, 0, cycles - 1);
        $readmemh(expected_file, expected, 0, cycles - 1);
        $readmemh(care_file, cares, 0, cycles - 1);
        trace = $fopen(trace_file, "w");

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk_core);
            if (cycle > 0)
                check(cycle - 1);
            drive = stimulus[cycle];
        end
        @(negedge clk_core);
        check(cycles - 1);
        $fclose(trace);

        failures = slot_errors + scale_errors + flush_errors + route_errors + context_errors + data_errors
                   + flag_errors + reset_errors + unknown_errors;
        $display("counts: slot %0d scale %0d flush %0d route %0d context %0d data %0d flag %0d reset %0d unknown %0d",
                 slot_errors, scale_errors, flush_errors, route_errors, context_errors, data_errors, flag_errors,
                 reset_errors, unknown_errors);
        $display("checked: slots %0d outputs %0d", slots_checked, outputs_checked);
        if (failures == 0)
            $display("PASS tb_share: %0d cycles", cycles);
        else
            $display("FAIL tb_share: %0d errors in %0d cycles", failures, cycles);
        $finish;
    end

endmodule
