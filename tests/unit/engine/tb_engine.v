// Self-checking testbench of weight_engine against model passes
`timescale 1ns/1ps

module tb_engine;

    localparam MAX_PASSES  = 64;
    localparam PASS_WORDS  = 4096;
    localparam GROUPS      = 100;
    localparam LAST_STATUS = 5684;
    localparam BUSY_FALL   = 5686;
    localparam TIMEOUT     = 8000;
    localparam SHOWN       = 10;
    localparam [35:0] MARKER = 36'h8_0002_0000;
    localparam [15:0] NONE = 16'hffff;

    reg clk = 1'b1;
    always #8.138 clk = ~clk;

    reg         rst_weight = 1'b1;
    reg         start = 1'b0;
    reg         bank = 1'b0;
    reg  [3:0]  active_mask = 4'd0;
    reg  [15:0] beta = 16'd0;
    reg  [15:0] floor = 16'd0;
    wire        hc_rd_en;
    wire [11:0] hc_rd_addr;
    reg  [35:0] hc_rd_data = 36'd0;
    wire        w_we;
    wire [12:0] w_addr;
    wire [35:0] w_data;
    wire        x_we;
    wire [7:0]  x_addr;
    wire [15:0] x_data;
    wire [1:0]  group_done_toggle;
    wire        busy;
    wire [15:0] pass_cycles;
    wire [27:0] floored_count;
    wire [15:0] saturated_count;
    wire [6:0]  empty_count;

    weight_engine dut (
        .clk_weight(clk), .rst_weight(rst_weight),
        .start(start), .bank(bank), .active_mask(active_mask), .beta(beta), .floor(floor),
        .hc_rd_en(hc_rd_en), .hc_rd_addr(hc_rd_addr), .hc_rd_data(hc_rd_data),
        .w_we(w_we), .w_addr(w_addr), .w_data(w_data),
        .x_we(x_we), .x_addr(x_addr), .x_data(x_data),
        .group_done_toggle(group_done_toggle), .busy(busy), .pass_cycles(pass_cycles),
        .floored_count(floored_count), .saturated_count(saturated_count), .empty_count(empty_count)
    );

    // Vectors
    reg [35:0]  hc_all   [0:MAX_PASSES*PASS_WORDS-1];
    reg [35:0]  w_all    [0:MAX_PASSES*PASS_WORDS-1];
    reg [15:0]  x_all    [0:MAX_PASSES*128-1];
    reg [159:0] script   [0:MAX_PASSES-1];

    // Hc store with a registered read port
    reg [35:0] hc_mem [0:PASS_WORDS-1];

    always @(posedge clk)
        if (hc_rd_en)
            hc_rd_data <= hc_mem[hc_rd_addr];

    // Weight store image and per-pass write counts
    reg [35:0] w_mem [0:8191];
    reg [15:0] x_mem [0:255];
    integer    w_count [0:8191];
    integer    x_count [0:255];
    reg        group_closed [0:GROUPS-1];

    reg [8*512-1:0] directory;
    reg [8*600-1:0] path;
    integer passes;

    integer errors = 0;
    integer data_errors = 0;
    integer schedule_errors = 0;
    integer toggle_errors = 0;
    integer reset_errors = 0;
    integer count_errors = 0;
    integer checked_passes = 0;

    integer pass, t, lane, offset, group, word, address, slot_word;
    reg [31:0] noise;
    integer reset_at, reset_cycles, stray_at;
    reg     after_reset;
    reg     done;
    integer completions [0:1];
    integer last_status_cycle, busy_fall_cycle;
    reg     checked;
    reg [159:0] line;
    reg         pass_bank;
    reg [1:0]   toggles_before;
    reg         in_reset;

    // Lane L's n-th group in the IFFT order
    function integer lane_group;
        input integer lane_index;
        input integer position;
        integer p;
        begin
            p = 2 * position + lane_index;
            lane_group = (p < 50) ? 50 + p : p - 50;
        end
    endfunction

    reg [8*200-1:0] message;

    function [12:0] w_address;
        input       bank_bit;
        input [6:0] group_index;
        input [4:0] word_index;
        begin
            w_address = {bank_bit, group_index, word_index};
        end
    endfunction

    task complain;
        input integer kind;
        input [8*200-1:0] text;
        begin
            case (kind)
                0: data_errors = data_errors + 1;
                1: schedule_errors = schedule_errors + 1;
                2: toggle_errors = toggle_errors + 1;
                3: reset_errors = reset_errors + 1;
                default: count_errors = count_errors + 1;
            endcase
            errors = errors + 1;
            if (errors <= 4 * SHOWN)
                $display("pass %0d cycle %0d: %0s", pass, t, text);
        end
    endtask

    // Expected port activity in cycle t of a pass
    reg        want_read, want_write, want_status;
    reg [11:0] want_read_addr;
    reg [12:0] want_write_addr;
    reg [7:0]  want_status_addr;
    reg [1:0]  want_toggle;

    task schedule;
        begin
            want_read = 1'b0;
            want_write = 1'b0;
            want_status = 1'b0;
            want_toggle = 2'b00;
            want_read_addr = 12'd0;
            want_write_addr = 13'd0;
            want_status_addr = 8'd0;
            for (lane = 0; lane < 2; lane = lane + 1) begin
                offset = t - 3 - lane;
                if (offset >= 0 && offset / 100 < 50) begin
                    group = lane_group(lane, offset / 100);
                    if (offset % 100 < 64 && offset % 2 == 0) begin
                        want_read = 1'b1;
                        slot_word = (offset % 100) / 2;
                        want_read_addr = {group[6:0], slot_word[4:0]};
                    end else if (offset % 100 == 64) begin
                        want_read = 1'b1;
                        want_read_addr = 12'd3200 + group[11:0];
                    end
                end
                offset = t - 719 - lane;
                if (offset >= 0 && offset / 100 < 50) begin
                    group = lane_group(lane, offset / 100);
                    if (offset % 100 < 64 && offset % 2 == 0) begin
                        want_write = 1'b1;
                        slot_word = (offset % 100) / 2;
                        want_write_addr = w_address(pass_bank, group[6:0], slot_word[4:0]);
                    end else if (offset % 100 == 64) begin
                        want_status = 1'b1;
                        want_status_addr = {pass_bank, group[6:0]};
                    end else if (offset % 100 == 65) begin
                        want_toggle[lane] = 1'b1;
                    end
                end
            end
        end
    endtask

    // One cycle of a pass: outputs sampled mid-cycle, inputs changed just after the edge
    task watch;
        begin
            @(negedge clk);
            schedule;

            if (^{hc_rd_en, w_we, x_we, group_done_toggle, busy} === 1'bx)
                complain(1, "unknown control output");

            // schedule
            if (!in_reset) begin
                if (hc_rd_en !== want_read || (want_read && hc_rd_addr !== want_read_addr)) begin
                    $sformat(message, "Hc read %b at %0d, expected %b at %0d", hc_rd_en, hc_rd_addr, want_read, want_read_addr);
                    complain(1, message);
                end
                if (w_we !== want_write || (want_write && w_addr !== want_write_addr)) begin
                    $sformat(message, "W write %b at %h (%0d, %0d), expected %b at %h", w_we, w_addr,
                             $signed(w_data[35:18]), $signed(w_data[17:0]), want_write, want_write_addr);
                    complain(1, message);
                end
                if (x_we !== want_status || (want_status && x_addr !== want_status_addr)) begin
                    $sformat(message, "status write %b at %h, expected %b at %h", x_we, x_addr, want_status, want_status_addr);
                    complain(1, message);
                end
                if ((group_done_toggle ^ toggles_before) !== want_toggle) begin
                    $sformat(message, "toggles changed by %b, expected %b", group_done_toggle ^ toggles_before, want_toggle);
                    complain(1, message);
                end
                if (t >= 1 && busy !== (t < BUSY_FALL))
                    complain(1, "busy off schedule");
            end else if (t > reset_at && (busy !== 1'b0 || hc_rd_en !== 1'b0)) begin
                complain(3, "engine active while rst_weight is high");
            end

            // writes land at the end of this cycle
            if (in_reset && (w_we !== 1'b0 || x_we !== 1'b0)) begin
                $sformat(message, "write in a cycle with rst_weight high: W %b at %h, status %b at %h", w_we, w_addr, x_we, x_addr);
                complain(3, message);
            end
            if (w_we === 1'b1) begin
                if (w_addr[12] !== pass_bank)
                    complain(0, "W write to the other bank");
                if (w_addr[11:5] < GROUPS && group_closed[w_addr[11:5]])
                    complain(2, "W write after the group's toggle");
                w_mem[w_addr] = w_data;
                w_count[w_addr] = w_count[w_addr] + 1;
            end
            if (x_we === 1'b1) begin
                if (x_addr[7] !== pass_bank)
                    complain(0, "status write to the other bank");
                if (x_addr[6:0] < GROUPS && group_closed[x_addr[6:0]])
                    complain(2, "status write after the group's toggle");
                x_mem[x_addr] = x_data;
                x_count[x_addr] = x_count[x_addr] + 1;
                last_status_cycle = t;
            end

            // a toggle closes the lane's next group, whose words must all be in
            for (lane = 0; lane < 2; lane = lane + 1) begin
                if (!in_reset && group_done_toggle[lane] !== toggles_before[lane]) begin
                    if (completions[lane] >= 50) begin
                        complain(2, "toggle after the lane's 50th group");
                    end else begin
                        group = lane_group(lane, completions[lane]);
                        for (word = 0; word < 32; word = word + 1)
                            if (w_count[w_address(pass_bank, group[6:0], word[4:0])] == 0)
                                complain(2, "toggle before all W words of its group");
                        if (x_count[{pass_bank, group[6:0]}] == 0)
                            complain(2, "toggle before the status word of its group");
                        group_closed[group] = 1'b1;
                    end
                    completions[lane] = completions[lane] + 1;
                end
            end
            if (!in_reset && t >= 1 && busy === 1'b0 && busy_fall_cycle < 0)
                busy_fall_cycle = t;
            if (!in_reset)
                toggles_before = group_done_toggle;

            @(posedge clk);
            #1;
        end
    endtask

    task begin_pass;
        begin
            for (address = 0; address < PASS_WORDS; address = address + 1)
                hc_mem[address] = hc_all[pass * PASS_WORDS + address];
            for (address = 0; address < 8192; address = address + 1) begin
                w_mem[address] = MARKER;
                w_count[address] = 0;
            end
            for (address = 0; address < 256; address = address + 1) begin
                x_mem[address] = 16'hdead;
                x_count[address] = 0;
            end
            for (group = 0; group < GROUPS; group = group + 1)
                group_closed[group] = 1'b0;
            completions[0] = 0;
            completions[1] = 0;
            last_status_cycle = -1;
            busy_fall_cycle = -1;
        end
    endtask

    task check_pass;
        begin
            for (group = 0; group < GROUPS; group = group + 1) begin
                for (word = 0; word < 32; word = word + 1) begin
                    address = {19'd0, w_address(pass_bank, group[6:0], word[4:0])};
                    if (w_count[address] != 1 || w_mem[address] !== w_all[pass * PASS_WORDS + 32 * group + word]) begin
                        data_errors = data_errors + 1;
                        errors = errors + 1;
                        if (errors <= 4 * SHOWN)
                            $display("pass %0d group %0d chain %0d user %0d: written %0d times, got (%0d, %0d), expected (%0d, %0d)",
                                     pass, group, word / 4, word % 4, w_count[address],
                                     $signed(w_mem[address][35:18]), $signed(w_mem[address][17:0]),
                                     $signed(w_all[pass * PASS_WORDS + 32 * group + word][35:18]),
                                     $signed(w_all[pass * PASS_WORDS + 32 * group + word][17:0]));
                    end
                end
                address = {24'd0, pass_bank, group[6:0]};
                if (x_count[address] != 1 || x_mem[address] !== x_all[pass * 128 + group]) begin
                    data_errors = data_errors + 1;
                    errors = errors + 1;
                    if (errors <= 4 * SHOWN)
                        $display("pass %0d group %0d status: written %0d times, got %h, expected %h",
                                 pass, group, x_count[address], x_mem[address], x_all[pass * 128 + group]);
                end
            end
            if (completions[0] != 50 || completions[1] != 50)
                complain(2, "lane toggle counts differ from 50");
            if (pass_cycles !== LAST_STATUS)
                complain(4, "pass_cycles differs");
            if (floored_count !== line[104:77] || saturated_count !== line[120:105] || empty_count !== line[127:121])
                complain(4, "pass counts differ");
            $display("pass %0d bank %0d mask %h beta %0d floor %0d: last status at cycle %0d, busy low at %0d, pass_cycles %0d",
                     pass, pass_bank, line[4:1], line[20:5], line[36:21], last_status_cycle, busy_fall_cycle, pass_cycles);
            $display("pass %0d counts: floored %0d %0d %0d %0d, saturated %0d, empty %0d", pass,
                     floored_count[6:0], floored_count[13:7], floored_count[20:14], floored_count[27:21],
                     saturated_count, empty_count);
            checked_passes = checked_passes + 1;

            // the engine's own words, for checks of behaviour beyond the model comparison
            address = {19'd0, w_address(pass_bank, 7'd0, 5'd0)};
            $sformat(path, "%0s/rtl_w_%0d.hex", directory, pass);
            $writememh(path, w_mem, address, address + 32 * GROUPS - 1);
            address = {24'd0, pass_bank, 7'd0};
            $sformat(path, "%0s/rtl_status_%0d.hex", directory, pass);
            $writememh(path, x_mem, address, address + GROUPS - 1);
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", directory) || !$value$plusargs("passes=%d", passes)) begin
            $display("FAIL tb_engine: missing plusargs");
            $finish;
        end
        if (passes > MAX_PASSES) begin
            $display("FAIL tb_engine: %0d passes exceed the testbench memories", passes);
            $finish;
        end
        $sformat(path, "%0s/hc.hex", directory);
        $readmemh(path, hc_all, 0, passes * PASS_WORDS - 1);
        $sformat(path, "%0s/w.hex", directory);
        $readmemh(path, w_all, 0, passes * PASS_WORDS - 1);
        $sformat(path, "%0s/status.hex", directory);
        $readmemh(path, x_all, 0, passes * 128 - 1);
        $sformat(path, "%0s/script.hex", directory);
        $readmemh(path, script, 0, passes - 1);

        // power-on reset
        pass = -1;
        reset_at = -4;
        in_reset = 1'b1;
        for (t = -4; t < 0; t = t + 1)
            watch;
        rst_weight = 1'b0;
        after_reset = 1'b1;

        for (pass = 0; pass < passes; pass = pass + 1) begin
            line = script[pass];
            reset_at = (line[52:37] == NONE) ? -1 : {16'd0, line[52:37]};
            reset_cycles = {24'd0, line[60:53]};
            stray_at = (line[76:61] == NONE) ? -1 : {16'd0, line[76:61]};
            checked = line[128];
            pass_bank = line[0];
            begin_pass;

            // the first cycle after a reset ends carries the start
            if (after_reset) begin
                toggles_before = 2'b00;
                if (busy !== 1'b0 || group_done_toggle !== 2'b00)
                    complain(3, "busy or toggles not cleared by the reset");
            end
            after_reset = 1'b0;

            done = 1'b0;
            for (t = 0; !done; t = t + 1) begin
                in_reset = reset_at >= 0 && t >= reset_at && t < reset_at + reset_cycles;
                rst_weight = in_reset;
                start = t == 0 || t == stray_at || in_reset;
                if (t == 0) begin
                    bank = line[0];
                    active_mask = line[4:1];
                    beta = line[20:5];
                    floor = line[36:21];
                end else begin
                    noise = $random;
                    bank = noise[0];
                    active_mask = noise[4:1];
                    beta = noise[20:5];
                    noise = $random;
                    floor = noise[15:0];
                end
                watch;

                if (in_reset && t == reset_at + reset_cycles - 1) begin
                    done = 1'b1;
                    after_reset = 1'b1;
                end else if (reset_at < 0 && ((t >= BUSY_FALL + 2 && busy === 1'b0) || t >= TIMEOUT)) begin
                    done = 1'b1;
                end
            end
            rst_weight = 1'b0;
            in_reset = 1'b0;
            start = 1'b0;

            if (reset_at < 0) begin
                if (busy !== 1'b0)
                    complain(1, "pass did not end");
                if (checked)
                    check_pass;
            end
        end

        $display("passes checked %0d of %0d, data mismatches %0d, schedule mismatches %0d, toggle errors %0d, reset errors %0d, count errors %0d",
                 checked_passes, passes, data_errors, schedule_errors, toggle_errors, reset_errors, count_errors);
        if (errors == 0)
            $display("PASS tb_engine: %0d passes", passes);
        else
            $display("FAIL tb_engine: %0d failures", errors);
        $finish;
    end

endmodule
