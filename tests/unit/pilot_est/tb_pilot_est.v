// Self-checking testbench of pilot_est, driven cycle by cycle from model vectors
`timescale 1ns/1ps

module tb_pilot_est;

    parameter MAX_LINES  = 1 << 18;
    parameter MAX_PILOTS = 64;

    localparam LINE_BITS    = 384;
    localparam PILOT_WORDS  = 3200;
    localparam SHOWN        = 10;
    localparam ERROR_WINDOW = 32;
    localparam ACK_TIMEOUT  = 8;
    localparam WRITE_ACK    = 2;
    localparam READ_ACK_MIN = 4;
    localparam READ_ACK_MAX = 5;
    localparam EXPONENT_TO_WORD = 6;

    // Stimulus line fields, as laid out by pilot_est_vectors.py
    localparam F_RST          = 0;
    localparam F_VALID        = 1;
    localparam F_START        = 5;
    localparam F_CHAIN        = 9;
    localparam F_BIN          = 13;
    localparam F_DATA         = 57;
    localparam F_BURST        = 201;
    localparam F_TRANSMITTER  = 202;
    localparam F_MASK         = 205;
    localparam F_WINDOW_OPEN  = 209;
    localparam F_REF_CHAIN    = 210;
    localparam F_THRESHOLD    = 213;
    localparam F_BOUNDARY     = 245;
    localparam F_DISTANCE     = 246;
    localparam F_REQUEST      = 254;
    localparam F_WRITE        = 255;
    localparam F_ADDRESS      = 256;
    localparam F_WRITE_DATA   = 267;
    localparam F_COMMIT       = 285;
    localparam F_REPEAT       = 286;
    localparam F_PILOT_MARK   = 306;
    localparam F_TAG          = 307;
    localparam F_ACCESS       = 315;
    localparam F_READ_CHECK   = 317;
    localparam F_READ_DATA    = 318;
    localparam F_CHECK_STATUS = 336;
    localparam F_VALID_BIT    = 337;
    localparam F_COUNT        = 338;
    localparam F_STORED       = 346;
    localparam F_CHECK_WINDOW = 354;
    localparam F_OK_EVENTS    = 355;
    localparam F_FAIL_EVENTS  = 357;
    localparam F_CHECK_BUSY   = 359;
    localparam F_BUSY         = 360;
    localparam F_CHECK_RESULT = 361;
    localparam F_OK           = 362;
    localparam F_FAILED       = 363;
    localparam F_CHECK_WEAK   = 364;
    localparam F_WEAK         = 365;
    localparam F_ERROR_CAUSE  = 373;
    localparam F_WINDOW_CUT   = 374;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    // Unit inputs
    reg          rst_core = 1'b1;
    reg  [3:0]   fft_valid = 4'd0;
    reg  [3:0]   fft_start = 4'd0;
    reg  [3:0]   fft_chain = 4'd0;
    reg  [43:0]  fft_bin = 44'd0;
    reg  [143:0] fft_data = 144'd0;
    reg          frame_burst = 1'b0;
    reg  [2:0]   frame_transmitter = 3'd0;
    reg  [3:0]   active_mask = 4'd0;
    reg          window_open = 1'b0;
    reg          window_cut = 1'b0;
    reg  [2:0]   ref_chain = 3'd0;
    reg  [31:0]  threshold = 32'd0;
    reg          frame_boundary = 1'b0;
    reg  [7:0]   rx_distance = 8'd0;
    reg          table_request = 1'b0;
    reg          table_write = 1'b0;
    reg  [10:0]  table_address = 11'd0;
    reg  [17:0]  table_write_data = 18'd0;
    reg          table_commit = 1'b0;

    // Unit outputs
    wire         fft_ready;
    wire [7:0]   hc_write_enable;
    wire [8:0]   hc_write_address;
    wire [287:0] hc_write_data;
    wire         hc_exponent_write;
    wire [6:0]   hc_exponent_group;
    wire [7:0]   hc_exponent;
    wire         hc_done;
    wire         table_ready;
    wire [17:0]  table_read_data;
    wire         table_acknowledge;
    wire         table_valid;
    wire [7:0]   table_distance;
    wire [7:0]   table_count;
    wire         calibration_busy;
    wire         calibration_ok;
    wire         calibration_failed;
    wire [7:0]   weak_chains;
    wire         calibration_done_event;
    wire         calibration_failed_event;
    wire         stream_error;

    pilot_est dut (
        .clk_core(clk), .rst_core(rst_core),
        .fft_valid(fft_valid), .fft_start(fft_start), .fft_chain(fft_chain), .fft_bin(fft_bin),
        .fft_data(fft_data), .fft_ready(fft_ready),
        .frame_burst(frame_burst), .frame_transmitter(frame_transmitter), .active_mask(active_mask),
        .window_open(window_open), .window_cut(window_cut), .ref_chain(ref_chain), .threshold(threshold),
        .frame_boundary(frame_boundary), .rx_distance(rx_distance),
        .hc_write_enable(hc_write_enable), .hc_write_address(hc_write_address), .hc_write_data(hc_write_data),
        .hc_exponent_write(hc_exponent_write), .hc_exponent_group(hc_exponent_group),
        .hc_exponent(hc_exponent), .hc_done(hc_done),
        .table_ready(table_ready), .table_request(table_request), .table_write(table_write),
        .table_address(table_address), .table_write_data(table_write_data), .table_commit(table_commit),
        .table_read_data(table_read_data), .table_acknowledge(table_acknowledge),
        .table_valid(table_valid), .table_distance(table_distance), .table_count(table_count),
        .calibration_busy(calibration_busy), .calibration_ok(calibration_ok),
        .calibration_failed(calibration_failed), .weak_chains(weak_chains),
        .calibration_done_event(calibration_done_event), .calibration_failed_event(calibration_failed_event),
        .stream_error(stream_error)
    );

    // Vectors
    reg [LINE_BITS-1:0] stimulus [0:MAX_LINES-1];
    reg [35:0]          hc_expected [0:MAX_PILOTS*PILOT_WORDS-1];
    reg [7:0]           exponent_expected [0:MAX_PILOTS*100-1];
    reg [1:0]           pilot_flags [0:MAX_PILOTS-1];
    reg [6:0]           order [0:99];

    reg [8*512-1:0] stimulus_file;
    reg [8*512-1:0] hc_file;
    reg [8*512-1:0] exponent_file;
    reg [8*512-1:0] pilot_file;
    reg [8*512-1:0] order_file;
    integer lines;
    integer pilot_count;

    // Pilot in progress
    reg         word_written [0:PILOT_WORDS-1];
    reg         exponent_written [0:99];
    reg         pilot_open = 1'b0;
    reg         check_values = 1'b0;
    reg         done_wanted = 1'b0;
    reg         done_expected = 1'b0;
    reg         done_seen = 1'b0;
    integer     tag = 0;
    integer     words = 0;
    integer     exponents = 0;
    integer     position = 0;
    integer     done_due = -1;
    integer     first_exponent_cycle = -1;
    integer     first_word_cycle = -1;
    integer     last_word_cycle = -1;

    // Word writes due after each exponent write, by cycle modulo 64
    reg         slot_due [0:63];
    reg [7:0]   slot_enable [0:63];
    reg [8:0]   slot_address [0:63];

    // Table access in flight
    reg         access_pending = 1'b0;
    reg [1:0]   access_kind = 2'd0;
    reg         access_check = 1'b0;
    reg [17:0]  access_data = 18'd0;
    integer     access_cycle = 0;
    integer     write_acks [0:ACK_TIMEOUT];
    integer     read_acks [0:ACK_TIMEOUT];

    // Calibration events and stream errors
    integer     ok_seen = 0;
    integer     failed_seen = 0;
    reg         last_done_event = 1'b0;
    reg         last_failed_event = 1'b0;
    reg         error_open = 1'b0;
    reg         error_flagged = 1'b0;
    integer     error_deadline = 0;
    reg         reset_seen = 1'b0;
    reg         last_hc_done = 1'b0;
    reg         lingering = 1'b0;

    // Tallies
    integer data_errors = 0;
    integer order_errors = 0;
    integer timing_errors = 0;
    integer duplicate_writes = 0;
    integer stray_writes = 0;
    integer pair_errors = 0;
    integer done_errors = 0;
    integer done_fall_errors = 0;
    integer missing_done = 0;
    integer ready_errors = 0;
    integer reset_errors = 0;
    integer ack_errors = 0;
    integer unexpected_acks = 0;
    integer missing_acks = 0;
    integer read_errors = 0;
    integer status_errors = 0;
    integer event_errors = 0;
    integer level_errors = 0;
    integer stream_errors_unexpected = 0;
    integer stream_errors_missing = 0;
    integer unknown_errors = 0;
    integer bench_errors = 0;
    integer pilots_done = 0;
    integer words_checked = 0;
    integer exponents_checked = 0;
    integer reads_checked = 0;
    integer acks_seen = 0;
    integer stream_error_pulses = 0;
    integer failures;

    integer cycle;
    integer output_cycle;
    integer line_index;
    integer repeat_count;
    integer step;
    integer i;
    integer m;
    integer index;
    integer slot;
    integer distance;
    reg [LINE_BITS-1:0] line;
    reg [35:0]  got;
    reg [35:0]  want;
    reg [6:0]   group;

    task drive;
        input [LINE_BITS-1:0] word;
        begin
            rst_core          = word[F_RST];
            fft_valid         = word[F_VALID +: 4];
            fft_start         = word[F_START +: 4];
            fft_chain         = word[F_CHAIN +: 4];
            fft_bin           = word[F_BIN +: 44];
            fft_data          = word[F_DATA +: 144];
            frame_burst       = word[F_BURST];
            frame_transmitter = word[F_TRANSMITTER +: 3];
            active_mask       = word[F_MASK +: 4];
            window_open       = word[F_WINDOW_OPEN];
            window_cut        = word[F_WINDOW_CUT];
            ref_chain         = word[F_REF_CHAIN +: 3];
            threshold         = word[F_THRESHOLD +: 32];
            frame_boundary    = word[F_BOUNDARY];
            rx_distance       = word[F_DISTANCE +: 8];
            table_request     = word[F_REQUEST];
            table_write       = word[F_WRITE];
            table_address     = word[F_ADDRESS +: 11];
            table_write_data  = word[F_WRITE_DATA +: 18];
            table_commit      = word[F_COMMIT];
        end
    endtask

    task clear_schedule;
        begin
            for (i = 0; i < 64; i = i + 1)
                slot_due[i] = 1'b0;
        end
    endtask

    task close_pilot;
        begin
            if (pilot_open && done_wanted && !done_seen) begin
                missing_done = missing_done + 1;
                $display("pilot %0d: no hc_done (%0d words, %0d exponents written)", tag, words, exponents);
            end
            pilot_open = 1'b0;
        end
    endtask

    task open_pilot;
        begin
            close_pilot;
            tag = {24'd0, line[F_TAG +: 8]};
            if (tag >= pilot_count) begin
                bench_errors = bench_errors + 1;
                $display("cycle %0d: pilot tag %0d has no expectations", cycle, tag);
            end
            pilot_open = 1'b1;
            check_values = pilot_flags[tag][1];
            done_wanted = pilot_flags[tag][0];
            done_expected = 1'b0;
            done_seen = 1'b0;
            done_due = -1;
            words = 0;
            exponents = 0;
            position = 0;
            first_exponent_cycle = -1;
            first_word_cycle = -1;
            last_word_cycle = -1;
            for (i = 0; i < PILOT_WORDS; i = i + 1)
                word_written[i] = 1'b0;
            for (i = 0; i < 100; i = i + 1)
                exponent_written[i] = 1'b0;
        end
    endtask

    // Exponent writes
    task check_exponent;
        begin
            group = hc_exponent_group;
            if (!pilot_open || group > 7'd99) begin
                stray_writes = stray_writes + 1;
                if (stray_writes <= SHOWN)
                    $display("cycle %0d: exponent write of group %0d outside a pilot", cycle, group);
            end else begin
                if (exponent_written[group]) begin
                    duplicate_writes = duplicate_writes + 1;
                    if (duplicate_writes <= SHOWN)
                        $display("pilot %0d: exponent of group %0d written twice", tag, group);
                end else begin
                    exponents = exponents + 1;
                end
                exponent_written[group] = 1'b1;
                if (first_exponent_cycle < 0)
                    first_exponent_cycle = output_cycle;

                if (check_values) begin
                    exponents_checked = exponents_checked + 1;
                    if (position > 99 || order[position] != group) begin
                        order_errors = order_errors + 1;
                        if (order_errors <= SHOWN)
                            $display("pilot %0d: group %0d written in place %0d, expected group %0d",
                                     tag, group, position, position > 99 ? 0 : order[position]);
                    end
                    if (hc_exponent !== exponent_expected[tag * 100 + {25'd0, group}]) begin
                        data_errors = data_errors + 1;
                        if (data_errors <= SHOWN)
                            $display("pilot %0d group %0d: e_h %0d, expected %0d", tag, group,
                                     $signed(hc_exponent), $signed(exponent_expected[tag * 100 + {25'd0, group}]));
                    end
                end
                position = position + 1;

                // the group's eight writes follow on every second cycle
                for (i = 0; i < 8; i = i + 1) begin
                    slot = (cycle + EXPONENT_TO_WORD + 2 * i) % 64;
                    if (slot_due[slot]) begin
                        timing_errors = timing_errors + 1;
                        if (timing_errors <= SHOWN)
                            $display("pilot %0d: group %0d overlaps the writes of the group before", tag, group);
                    end
                    slot_due[slot] = 1'b1;
                    slot_enable[slot] = i[0] ? 8'hAA : 8'h55;
                    slot_address[slot] = {group, i[2:1]};
                end
            end
        end
    endtask

    // Word writes
    task check_words;
        begin
            slot = cycle % 64;
            if (hc_write_enable != 8'd0) begin
                if (!slot_due[slot] || slot_enable[slot] != hc_write_enable
                    || slot_address[slot] != hc_write_address) begin
                    timing_errors = timing_errors + 1;
                    if (timing_errors <= SHOWN)
                        $display("cycle %0d: write enable %h address %0d, expected %s %h address %0d", cycle,
                                 hc_write_enable, hc_write_address, slot_due[slot] ? "enable" : "no write, not",
                                 slot_enable[slot], slot_address[slot]);
                end
                if (!pilot_open || hc_write_address[8:2] > 7'd99) begin
                    stray_writes = stray_writes + 1;
                    if (stray_writes <= SHOWN)
                        $display("cycle %0d: Hc write to address %0d outside a pilot", cycle, hc_write_address);
                end else begin
                    for (m = 0; m < 8; m = m + 1) begin
                        if (hc_write_enable[m]) begin
                            index = hc_write_address * 8 + m;
                            if (word_written[index]) begin
                                duplicate_writes = duplicate_writes + 1;
                                if (duplicate_writes <= SHOWN)
                                    $display("pilot %0d: group %0d chain %0d user %0d written twice", tag,
                                             hc_write_address[8:2], m, hc_write_address[1:0]);
                            end else begin
                                words = words + 1;
                            end
                            word_written[index] = 1'b1;
                            got = hc_write_data[36 * m +: 36];
                            want = hc_expected[tag * PILOT_WORDS + index];
                            if (check_values) begin
                                words_checked = words_checked + 1;
                                if (got !== want) begin
                                    data_errors = data_errors + 1;
                                    if (data_errors <= SHOWN)
                                        $display("pilot %0d group %0d chain %0d user %0d: got (%0d, %0d), expected (%0d, %0d)",
                                                 tag, hc_write_address[8:2], m, hc_write_address[1:0],
                                                 $signed(got[35:18]), $signed(got[17:0]),
                                                 $signed(want[35:18]), $signed(want[17:0]));
                                end
                            end
                            if (hc_write_data[36 * (m ^ 1) +: 36] !== got) begin
                                pair_errors = pair_errors + 1;
                                if (pair_errors <= SHOWN)
                                    $display("cycle %0d: chains %0d and %0d carry different words", cycle, m, m ^ 1);
                            end
                        end
                    end
                    if (first_word_cycle < 0)
                        first_word_cycle = output_cycle;
                    last_word_cycle = output_cycle;
                    if (words == PILOT_WORDS && exponents == 100 && done_due < 0)
                        done_due = cycle + 1;
                end
            end else if (slot_due[slot]) begin
                timing_errors = timing_errors + 1;
                if (timing_errors <= SHOWN)
                    $display("cycle %0d: no write, expected enable %h address %0d", cycle, slot_enable[slot],
                             slot_address[slot]);
            end
            slot_due[slot] = 1'b0;
        end
    endtask

    // Table window
    task check_access;
        begin
            if (line[F_REQUEST] && line[F_ACCESS +: 2] != 2'd0) begin
                if (access_pending) begin
                    bench_errors = bench_errors + 1;
                    $display("cycle %0d: request while one is in flight", cycle);
                end
                access_pending = 1'b1;
                access_kind = line[F_ACCESS +: 2];
                access_cycle = cycle;
                access_check = line[F_READ_CHECK];
                access_data = line[F_READ_DATA +: 18];
            end
            if (table_acknowledge === 1'b1) begin
                acks_seen = acks_seen + 1;
                if (!access_pending) begin
                    unexpected_acks = unexpected_acks + 1;
                    if (unexpected_acks <= SHOWN)
                        $display("cycle %0d: table_acknowledge without a request", cycle);
                end else begin
                    distance = cycle + 1 - access_cycle;
                    if (access_kind == 2'd1) begin
                        write_acks[distance] = write_acks[distance] + 1;
                        if (distance != WRITE_ACK) begin
                            ack_errors = ack_errors + 1;
                            if (ack_errors <= SHOWN)
                                $display("cycle %0d: write acknowledged %0d cycles after its request", cycle, distance);
                        end
                    end else begin
                        read_acks[distance] = read_acks[distance] + 1;
                        if (distance < READ_ACK_MIN || distance > READ_ACK_MAX) begin
                            ack_errors = ack_errors + 1;
                            if (ack_errors <= SHOWN)
                                $display("cycle %0d: read acknowledged %0d cycles after its request", cycle, distance);
                        end
                        if (access_check) begin
                            reads_checked = reads_checked + 1;
                            if (table_read_data !== access_data) begin
                                read_errors = read_errors + 1;
                                if (read_errors <= SHOWN)
                                    $display("cycle %0d: table read %0d, expected %0d", cycle,
                                             $signed(table_read_data), $signed(access_data));
                            end
                        end
                    end
                    access_pending = 1'b0;
                end
            end else if (access_pending && cycle + 1 - access_cycle >= ACK_TIMEOUT) begin
                missing_acks = missing_acks + 1;
                if (missing_acks <= SHOWN)
                    $display("cycle %0d: no acknowledge for the request of cycle %0d", cycle, access_cycle);
                access_pending = 1'b0;
            end
        end
    endtask

    // Calibration results and table status
    task check_calibration;
        begin
            if (calibration_done_event === 1'b1) begin
                ok_seen = ok_seen + 1;
                $display("calibration ok at cycle %0d", output_cycle);
            end
            if (calibration_failed_event === 1'b1) begin
                failed_seen = failed_seen + 1;
                $display("calibration failed at cycle %0d, weak chains %h", output_cycle, weak_chains);
            end
            if ((calibration_done_event && calibration_failed_event) || (calibration_done_event && last_done_event)
                || (calibration_failed_event && last_failed_event)) begin
                event_errors = event_errors + 1;
                $display("cycle %0d: result events are not single one-cycle pulses", cycle);
            end
            last_done_event = calibration_done_event;
            last_failed_event = calibration_failed_event;

            if (line[F_CHECK_WINDOW]) begin
                if (ok_seen != {30'd0, line[F_OK_EVENTS +: 2]} || failed_seen != {30'd0, line[F_FAIL_EVENTS +: 2]}) begin
                    event_errors = event_errors + 1;
                    $display("cycle %0d: %0d good and %0d failed windows, expected %0d and %0d", cycle,
                             ok_seen, failed_seen, line[F_OK_EVENTS +: 2], line[F_FAIL_EVENTS +: 2]);
                end
                ok_seen = 0;
                failed_seen = 0;
            end
            if (line[F_CHECK_BUSY] && calibration_busy !== line[F_BUSY]) begin
                level_errors = level_errors + 1;
                $display("cycle %0d: calibration_busy %b, expected %b", cycle, calibration_busy, line[F_BUSY]);
            end
            if (line[F_CHECK_RESULT] && {calibration_ok, calibration_failed} !== {line[F_OK], line[F_FAILED]}) begin
                level_errors = level_errors + 1;
                $display("cycle %0d: calibration_ok %b failed %b, expected %b %b", cycle, calibration_ok,
                         calibration_failed, line[F_OK], line[F_FAILED]);
            end
            if (line[F_CHECK_WEAK] && weak_chains !== line[F_WEAK +: 8]) begin
                level_errors = level_errors + 1;
                $display("cycle %0d: weak_chains %h, expected %h", cycle, weak_chains, line[F_WEAK +: 8]);
            end
            if (line[F_CHECK_STATUS] && {table_valid, table_count, table_distance}
                                        !== {line[F_VALID_BIT], line[F_COUNT +: 8], line[F_STORED +: 8]}) begin
                status_errors = status_errors + 1;
                $display("cycle %0d: table_valid %b count %0d distance %0d, expected %b %0d %0d", cycle,
                         table_valid, table_count, table_distance, line[F_VALID_BIT], line[F_COUNT +: 8],
                         line[F_STORED +: 8]);
            end
        end
    endtask

    task check_stream_error;
        begin
            if (line[F_ERROR_CAUSE]) begin
                if (error_open && !error_flagged)
                    stream_errors_missing = stream_errors_missing + 1;
                error_open = 1'b1;
                error_flagged = 1'b0;
                error_deadline = cycle + ERROR_WINDOW;
            end
            if (stream_error === 1'b1) begin
                stream_error_pulses = stream_error_pulses + 1;
                $display("stream_error at cycle %0d", output_cycle);
                if (error_open)
                    error_flagged = 1'b1;
                else
                    stream_errors_unexpected = stream_errors_unexpected + 1;
            end
            if (error_open && cycle >= error_deadline) begin
                if (!error_flagged) begin
                    stream_errors_missing = stream_errors_missing + 1;
                    $display("cycle %0d: no stream_error for the broken output of cycle %0d", cycle,
                             error_deadline - ERROR_WINDOW);
                end
                error_open = 1'b0;
            end
        end
    endtask

    // Outputs after the edge that took `line`
    task check_outputs;
        begin
            if (reset_seen && ^{fft_ready, table_ready, hc_write_enable, hc_exponent_write, hc_done,
                                table_acknowledge, table_valid, table_count, calibration_busy, calibration_ok,
                                calibration_failed, calibration_done_event, calibration_failed_event,
                                stream_error} === 1'bx) begin
                unknown_errors = unknown_errors + 1;
                if (unknown_errors <= SHOWN)
                    $display("cycle %0d: unknown control output", cycle);
            end

            if (line[F_RST]) begin
                if (hc_write_enable !== 8'd0 || hc_exponent_write !== 1'b0 || hc_done !== 1'b0
                    || table_acknowledge !== 1'b0 || calibration_done_event !== 1'b0
                    || calibration_failed_event !== 1'b0 || stream_error !== 1'b0 || calibration_busy !== 1'b0) begin
                    reset_errors = reset_errors + 1;
                    if (reset_errors <= SHOWN)
                        $display("cycle %0d: output active during rst_core (enable %h, exponent %b, done %b, ack %b, busy %b)",
                                 cycle, hc_write_enable, hc_exponent_write, hc_done, table_acknowledge,
                                 calibration_busy);
                end
                if (pilot_open && !done_seen)
                    $display("pilot %0d: cut by rst_core at cycle %0d after %0d words", tag, output_cycle, words);
                pilot_open = 1'b0;
                done_expected = 1'b0;
                lingering = 1'b0;
                clear_schedule;
                access_pending = 1'b0;
                error_open = 1'b0;
                reset_seen = 1'b1;
            end else begin
                if (line[F_PILOT_MARK]) begin
                    open_pilot;
                    lingering = last_hc_done;
                    $display("pilot %0d starts at cycle %0d", tag, cycle);
                end
                if (hc_exponent_write === 1'b1)
                    check_exponent;
                check_words;

                // hc_done rises in the cycle after the last write
                if (pilot_open && done_wanted && done_due == cycle)
                    done_expected = 1'b1;
                if (lingering && hc_done !== 1'b1)
                    lingering = 1'b0;
                if (lingering && !done_expected) begin
                    done_fall_errors = done_fall_errors + 1;
                    if (done_fall_errors <= SHOWN)
                        $display("cycle %0d: hc_done still high after pilot %0d started", output_cycle, tag);
                end else if (hc_done !== done_expected) begin
                    done_errors = done_errors + 1;
                    if (done_errors <= SHOWN)
                        $display("cycle %0d: hc_done %b, expected %b (pilot %0d, %0d words, %0d exponents)",
                                 output_cycle, hc_done, done_expected, tag, words, exponents);
                end
                if (pilot_open && hc_done === 1'b1 && last_hc_done !== 1'b1 && !done_seen) begin
                    done_seen = 1'b1;
                    pilots_done = pilots_done + 1;
                    $display("pilot %0d: first exponent at cycle %0d, first word at cycle %0d, last word at cycle %0d, done at cycle %0d",
                             tag, first_exponent_cycle, first_word_cycle, last_word_cycle, output_cycle);
                end
                if (last_hc_done === 1'b1 && hc_done === 1'b0)
                    $display("hc_done falls at cycle %0d", output_cycle);
            end
            last_hc_done = hc_done;
            check_access;
            check_calibration;
            check_stream_error;
        end
    endtask

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("hc=%s", hc_file)
            || !$value$plusargs("exponents=%s", exponent_file) || !$value$plusargs("pilots=%s", pilot_file)
            || !$value$plusargs("order=%s", order_file) || !$value$plusargs("lines=%d", lines)
            || !$value$plusargs("pilot_count=%d", pilot_count)) begin
            $display("FAIL tb_pilot_est: missing plusargs");
            $finish;
        end
        if (lines > MAX_LINES || pilot_count > MAX_PILOTS) begin
            $display("FAIL tb_pilot_est: %0d lines or %0d pilots exceed the testbench memories", lines, pilot_count);
            $finish;
        end
        $readmemh(stimulus_file, stimulus, 0, lines - 1);
        $readmemh(order_file, order);
        if (pilot_count > 0) begin
            $readmemh(hc_file, hc_expected, 0, pilot_count * PILOT_WORDS - 1);
            $readmemh(exponent_file, exponent_expected, 0, pilot_count * 100 - 1);
            $readmemh(pilot_file, pilot_flags, 0, pilot_count - 1);
        end
        clear_schedule;
        for (i = 0; i <= ACK_TIMEOUT; i = i + 1) begin
            write_acks[i] = 0;
            read_acks[i] = 0;
        end

        cycle = 0;
        for (line_index = 0; line_index < lines; line_index = line_index + 1) begin
            line = stimulus[line_index];
            repeat_count = {12'd0, line[F_REPEAT +: 20]};
            if (repeat_count == 0)
                repeat_count = 1;
            for (step = 0; step < repeat_count; step = step + 1) begin
                drive(line);

                // ready follows rst_core in the same cycle
                #1;
                if (fft_ready !== !line[F_RST] || table_ready !== !line[F_RST]) begin
                    ready_errors = ready_errors + 1;
                    if (ready_errors <= SHOWN)
                        $display("cycle %0d: fft_ready %b table_ready %b with rst_core %b", cycle, fft_ready,
                                 table_ready, line[F_RST]);
                end

                @(posedge clk);
                @(negedge clk);
                output_cycle = cycle + 1;
                check_outputs;
                cycle = cycle + 1;
            end
        end
        close_pilot;
        if (access_pending) begin
            missing_acks = missing_acks + 1;
            $display("no acknowledge for the request of cycle %0d", access_cycle);
        end

        for (i = 0; i <= ACK_TIMEOUT; i = i + 1) begin
            if (write_acks[i] > 0)
                $display("write acknowledged after %0d cycles: %0d", i, write_acks[i]);
            if (read_acks[i] > 0)
                $display("read acknowledged after %0d cycles: %0d", i, read_acks[i]);
        end
        failures = data_errors + order_errors + timing_errors + duplicate_writes + stray_writes + pair_errors
                   + done_errors + done_fall_errors + missing_done + ready_errors + reset_errors + ack_errors
                   + unexpected_acks + missing_acks + read_errors + status_errors + event_errors + level_errors
                   + stream_errors_unexpected + stream_errors_missing + unknown_errors + bench_errors;
        $display("checked: pilots %0d, done %0d, words %0d, exponents %0d, reads %0d, acknowledges %0d, stream_error pulses %0d",
                 pilot_count, pilots_done, words_checked, exponents_checked, reads_checked, acks_seen,
                 stream_error_pulses);
        $display("counts: data %0d order %0d write_timing %0d duplicate %0d stray %0d pair %0d done %0d done_fall %0d missing_done %0d ready %0d reset %0d unknown %0d ack_timing %0d ack_unexpected %0d ack_missing %0d read %0d status %0d events %0d levels %0d stream_unexpected %0d stream_missing %0d stimulus %0d",
                 data_errors, order_errors, timing_errors, duplicate_writes, stray_writes, pair_errors, done_errors,
                 done_fall_errors, missing_done, ready_errors, reset_errors, unknown_errors, ack_errors,
                 unexpected_acks, missing_acks, read_errors, status_errors, event_errors, level_errors,
                 stream_errors_unexpected, stream_errors_missing, bench_errors);
        if (failures == 0)
            $display("PASS tb_pilot_est: %0d cycles, %0d pilots, %0d Hc words", cycle, pilot_count, words_checked);
        else
            $display("FAIL tb_pilot_est: %0d failures in %0d cycles", failures, cycle);
        $finish;
    end

endmodule
