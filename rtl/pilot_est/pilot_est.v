// Pilot estimation and reciprocity calibration.
//
// The four FFT cores stream the pilot's bins in bit-reversed order. Each core's
// accumulator folds the LS estimate of every pilot tone into a sum per chain,
// group and user, so a group is complete when its last tone leaves the FFT.
// Complete groups are taken in the order they complete, with their peak
// setting the first shift, the lanes multiplying by the active calibration
// bank and finding the block exponent, and the normalized 8x4 block going to
// the Hc store. In a
// calibration window the same accumulators sum the coupling bursts against the
// PN chips, and the solver fills the idle bank, which is swapped in at a frame
// boundary.

module pilot_est (
    input  wire               clk_core,
    input  wire               rst_core,

    // FFT cores, in lockstep
    input  wire [3:0]         fft_valid,
    input  wire [3:0]         fft_start,
    input  wire [3:0]         fft_chain,
    input  wire [43:0]        fft_bin,
    input  wire [143:0]       fft_data,
    output wire               fft_ready,

    // Frame context, sampled with fft_start of core 0
    input  wire               frame_burst,
    input  wire [2:0]         frame_transmitter,
    input  wire [3:0]         active_mask,

    // Calibration window
    input  wire               window_open,
    input  wire               window_cut,
    input  wire [2:0]         ref_chain,
    input  wire [31:0]        threshold,
    input  wire               frame_boundary,
    input  wire [7:0]         rx_distance,

    // Hc store
    output reg  [7:0]         hc_write_enable,
    output reg  [8:0]         hc_write_address,
    output wire [287:0]       hc_write_data,
    output reg                hc_exponent_write,
    output reg  [6:0]         hc_exponent_group,
    output reg  [7:0]         hc_exponent,
    output reg                hc_done,

    // Calibration table window
    output wire               table_ready,
    input  wire               table_request,
    input  wire               table_write,
    input  wire [10:0]        table_address,
    input  wire [17:0]        table_write_data,
    input  wire               table_commit,
    output reg  [17:0]        table_read_data,
    output reg                table_acknowledge,

    // Status
    output reg                table_valid,
    output reg  [7:0]         table_distance,
    output reg  [7:0]         table_count,
    output reg                calibration_busy,
    output reg                calibration_ok,
    output reg                calibration_failed,
    output reg  [7:0]         weak_chains,
    output reg                calibration_done_event,
    output reg                calibration_failed_event,
    output reg                stream_error
);

    assign fft_ready = !rst_core;
    assign table_ready = !rst_core;

    // Input registers and lockstep check
    reg         in_valid, in_start, in_chain, in_mismatch;
    reg [10:0]  in_bin;
    reg         in_burst;
    reg [2:0]   in_transmitter;
    reg [3:0]   in_mask;

    reg mismatch;
    integer core;

    always @* begin
        mismatch = 1'b0;
        for (core = 1; core < 4; core = core + 1)
            if (fft_valid[core] != fft_valid[0]
                    || (fft_valid[0] && (fft_start[core] != fft_start[0] || fft_chain[core] != fft_chain[0]
                                         || fft_bin[11 * core +: 11] != fft_bin[10:0])))
                mismatch = 1'b1;
    end

    // A start flag on any output but chain 0 of bin 0 is not a frame start, so
    // stray outputs after a reset cannot open a frame.
    wire start_taken = fft_valid[0] && fft_start[0] && !fft_chain[0] && fft_bin[10:0] == 11'd0;
    wire pilot_arrives = !rst_core && start_taken && !frame_burst;

    // Sample store. Every output is written as it arrives and read back by
    // pointer when its ROM word is ready, which replaces a 144-bit shift
    // register through the re-pair and ROM stages. A pair is read at most five
    // writes after its chain 0, so sixteen entries never wrap onto it.
    (* ram_style = "block", no_rw_check *)
    reg [143:0] sample_memory [0:15];
    reg [143:0] sample_out;
    reg [3:0]   sample_pointer, in_pointer;

    always @(posedge clk_core) begin
        if (fft_valid[0])
            sample_memory[sample_pointer] <= fft_data;
        if (rst_core)
            sample_pointer <= 4'd0;
        else if (fft_valid[0])
            sample_pointer <= sample_pointer + 4'd1;
        in_pointer <= sample_pointer;
    end

    always @(posedge clk_core) begin
        in_bin <= fft_bin[10:0];
        in_chain <= fft_chain[0];
        in_burst <= frame_burst;
        in_transmitter <= frame_transmitter;
        in_mask <= active_mask;
        if (rst_core) begin
            in_valid <= 1'b0;
            in_start <= 1'b0;
            in_mismatch <= 1'b0;
        end else begin
            in_valid <= fft_valid[0];
            in_start <= start_taken;
            in_mismatch <= mismatch;
        end
    end

    // Calibration window state, used from the re-pair stage on
    reg        window_active;
    wire       window_taking = window_active && !window_cut;
    reg [2:0]  window_ref;
    reg [31:0] window_threshold;
    reg [7:0]  bursts_done;
    reg [7:0]  window_distance;

    // Calibration solve
    wire        solve_reading;
    wire [8:0]  solve_read_address;
    wire [3:0]  solve_read_clear;
    wire        solve_write;
    wire [2:0]  solve_chain;
    wire [6:0]  solve_group;
    wire [35:0] solve_value;
    wire        solve_done;
    wire [7:0]  solve_flags;

    // Re-pair. A chain-0 arrival waits for its chain-1 partner and the two go on
    // in consecutive cycles, so a gap in the stream never splits a pair. Only
    // their sample store pointers travel.
    reg         held_valid, held_start, held_burst;
    reg [10:0]  held_bin;
    reg [3:0]   held_pointer, second_pointer;
    reg [2:0]   held_transmitter;
    reg [3:0]   held_mask;
    reg         second_pending, pair_error;

    reg         pr_valid, pr_start, pr_chain, pr_burst;
    reg [10:0]  pr_bin;
    reg [3:0]   pr_pointer;
    reg [2:0]   pr_transmitter;
    reg [3:0]   pr_mask;

    wire pair_closes = in_valid && in_chain && held_valid;

    always @(posedge clk_core) begin
        if (in_valid && !in_chain) begin
            held_pointer <= in_pointer;
            held_start <= in_start;
            held_bin <= in_bin;
            held_burst <= in_burst;
            held_transmitter <= in_transmitter;
            held_mask <= in_mask;
        end

        if (pair_closes) begin
            second_pointer <= in_pointer;
            pr_pointer <= held_pointer;
            pr_start <= held_start;
            pr_chain <= 1'b0;
            pr_bin <= held_bin;
            pr_burst <= held_burst;
            pr_transmitter <= held_transmitter;
            pr_mask <= held_mask;
        end else begin
            pr_pointer <= second_pointer;
            pr_start <= 1'b0;
            pr_chain <= 1'b1;
        end

        if (rst_core) begin
            held_valid <= 1'b0;
            second_pending <= 1'b0;
            pr_valid <= 1'b0;
            pair_error <= 1'b0;
        end else begin
            if (in_valid)
                held_valid <= !in_chain;
            second_pending <= pair_closes;
            pr_valid <= pair_closes || second_pending;
            pair_error <= in_valid && (in_chain ? !held_valid : held_valid);
        end
    end

    // Bin ROM. Bit 17 marks a used bin, which is decoded from the bin number a
    // stage earlier (rom_used), so the ROM's own copy is left unread.
    // verilator lint_off UNUSEDSIGNAL
    wire [17:0] bin_word;
    // verilator lint_on UNUSEDSIGNAL

    pilot_est_ram #(.WIDTH(18), .ADDRESS_BITS(11), .INIT_FILE("rtl/pilot_est/pilot_est_bins.hex")) bin_rom (
        .clk(clk_core),
        .write_enable(1'b0),
        .write_address(11'd0),
        .write_data(18'd0),
        .read_address(pr_bin),
        .read_data(bin_word)
    );

    wire [6:0] bin_group = bin_word[16:10];
    wire [1:0] bin_user = bin_word[9:8];
    wire       bin_sign_i = bin_word[7];
    wire       bin_sign_q = bin_word[6];
    wire       bin_pn = bin_word[5];
    wire       bin_tone_first = bin_word[4];
    wire       bin_tone_last = bin_word[3];
    wire       bin_peak_first = bin_word[2];
    wire       bin_group_first = bin_word[1];
    wire       bin_group_last = bin_word[0];

    reg         rom_valid, rom_start, rom_chain, rom_burst;
    reg [3:0]   rom_pointer;
    reg [2:0]   rom_transmitter;
    reg [3:0]   rom_mask;
    reg         s1_valid, s1_chain;

    // A pilot's first output at the ROM stage, a register because it clears
    // most of the unit
    reg         pilot_begins;

    always @(posedge clk_core) begin
        rom_chain <= pr_chain;
        rom_pointer <= pr_pointer;
        sample_out <= sample_memory[rom_pointer];
        rom_start <= pr_start;
        rom_burst <= pr_burst;
        rom_transmitter <= pr_transmitter;
        rom_mask <= pr_mask;
        s1_chain <= rom_chain;
        if (rst_core) begin
            rom_valid <= 1'b0;
            s1_valid <= 1'b0;
            pilot_begins <= 1'b0;
        end else begin
            rom_valid <= pr_valid;
            s1_valid <= rom_valid;
            pilot_begins <= pr_valid && pr_start && !pr_burst;
        end
    end

    // Frame state, taken from the first bin of each frame
    reg        frame_active, frame_pilot, frame_accept, frame_bad;
    reg [2:0]  frame_transmitter_held;
    reg [3:0]  frame_mask;
    reg [11:0] frame_count;

    // Pilot taken at the input but not yet at the frame state. The old pilot's
    // hc_done must stay low meanwhile, although its write count still reads 100.
    reg pilot_waiting;

    always @(posedge clk_core)
        if (rst_core)
            pilot_waiting <= 1'b0;
        else if (pilot_arrives)
            pilot_waiting <= 1'b1;
        else if (pilot_begins)
            pilot_waiting <= 1'b0;

    wire frame_ends = s1_valid && frame_active && frame_count == 12'd4095;

    always @(posedge clk_core) begin
        if (rst_core) begin
            frame_active <= 1'b0;
            frame_pilot <= 1'b0;
            frame_accept <= 1'b0;
            frame_bad <= 1'b0;
            frame_transmitter_held <= 3'd0;
            frame_mask <= 4'd0;
            frame_count <= 12'd0;
        end else if (rom_valid && rom_start) begin
            frame_active <= 1'b1;
            frame_pilot <= !rom_burst;
            frame_accept <= !rom_burst || (window_taking && !bursts_done[rom_transmitter]);
            frame_bad <= 1'b0;
            frame_transmitter_held <= rom_transmitter;
            frame_mask <= rom_mask;
            frame_count <= 12'd0;
        end else begin
            if (s1_valid && frame_active)
                frame_count <= frame_count + 12'd1;
            if (frame_ends)
                frame_active <= 1'b0;
            if (window_cut && !frame_pilot)
                frame_accept <= 1'b0;
            if (in_mismatch || pair_error)
                frame_bad <= 1'b1;
        end
    end

    always @(posedge clk_core)
        if (rst_core)
            stream_error <= 1'b0;
        else
            stream_error <= in_mismatch || pair_error;

    // Accumulator control. A burst from chain m other than the reference is
    // summed in the reference chain's half, in the reference core for the first
    // four such chains and in its partner core for the other three. The partner
    // takes the reference chain's sample instead of its own for those bursts.

    // Per-frame burst constants, set with the frame state
    wire [2:0] rom_slot = (rom_transmitter < window_ref) ? rom_transmitter : rom_transmitter - 3'd1;
    wire [3:0] start_cores = !rom_burst || rom_transmitter == window_ref ? 4'b1111
                           : 4'b0001 << (rom_slot[2] ? window_ref[2:1] ^ 2'd1 : window_ref[2:1]);
    reg        burst_from_ref, burst_borrow;
    reg  [3:0] burst_cores;
    reg  [8:0] burst_base;

    always @(posedge clk_core)
        if (rom_valid && rom_start) begin
            burst_from_ref <= rom_transmitter == window_ref;
            burst_borrow <= rom_burst && rom_transmitter != window_ref && rom_slot[2];
            burst_cores <= start_cores;
            case (rom_slot[1:0])
                2'd0:    burst_base <= 9'd100;
                2'd1:    burst_base <= 9'd200;
                2'd2:    burst_base <= 9'd300;
                default: burst_base <= 9'd400;
            endcase
        end

    // Arrivals, taken one stage early from the next frame state so that the sum
    // memories' address select and the port arbitration start at a register.
    // The used bins are 1 to 600 and 1448 to 2047, as the ROM marks them.
    reg       rom_used, s1_arrive, port_busy;
    reg [3:0] core_read;

    wire rom_starts = rom_valid && rom_start;
    wire active_next = rom_starts || frame_active && !frame_ends;
    wire accept_next = rom_starts ? !rom_burst || (window_taking && !bursts_done[rom_transmitter]) : frame_accept;
    wire [3:0] cores_next = rom_starts ? start_cores : burst_cores;
    wire arrive_next = !rst_core && rom_valid && active_next && accept_next && rom_used;

    always @(posedge clk_core) begin
        rom_used <= pr_bin != 11'd0 && (pr_bin <= 11'd600 || pr_bin >= 11'd1448);
        s1_arrive <= arrive_next;
        port_busy <= arrive_next && !rom_chain;
        core_read <= {4{arrive_next && !rom_chain}} & cores_next;
    end

    reg       arrive_update, arrive_init;
    reg [8:0] arrive_address;

    always @* begin
        if (frame_pilot) begin
            arrive_update = 1'b1;
            arrive_address = {bin_group, bin_user};
            arrive_init = bin_tone_first;
        end else if (burst_from_ref) begin
            arrive_update = 1'b1;
            arrive_address = {2'd0, bin_group};
            arrive_init = bin_group_first;
        end else begin
            arrive_update = s1_chain == window_ref[0];
            arrive_address = burst_base + {2'd0, bin_group};
            arrive_init = bin_group_first;
        end
    end

    // Samples, a cycle behind the ROM word. A burst that borrows takes the
    // partner core's sample.
    reg [143:0] sample_data;
    integer     sample_core;

    always @(posedge clk_core)
        for (sample_core = 0; sample_core < 4; sample_core = sample_core + 1)
            sample_data[36 * sample_core +: 36] <= burst_borrow ? sample_out[36 * (sample_core ^ 1) +: 36]
                                                                : sample_out[36 * sample_core +: 36];

    // The sum memories' read port belongs to the accumulators in chain-0 cycles,
    // when port_busy is set
    reg  [8:0]  sum_read_address;
    reg  [6:0]  peak_read_address;
    wire [87:0] sum_data [0:3];
    wire [4:0]  peak_data [0:3];

    // The cores' peak accesses come in the same cycles and to the same group,
    // because only a pilot writes peaks and every core takes all of its bins,
    // so core 0's addresses and enables serve the shared memory.
    // verilator lint_off UNUSEDSIGNAL
    wire [3:0]  peak_read, peak_write;
    wire [6:0]  peak_read_group [0:3];
    wire [6:0]  peak_write_group [0:3];
    // verilator lint_on UNUSEDSIGNAL
    wire [19:0] peak_write_lengths;

    // Group peaks of the four cores, one word a group. A block RAM is used because
    // the four LUT RAMs it replaces cost more logic cells, and it needs no bypass
    // because the last tones of one group are at least 384 pairs apart.
    (* ram_style = "block", no_rw_check *)
    reg [19:0] peak_memory [0:127];
    reg [19:0] peak_memory_out, peak_memory_data;

    always @(posedge clk_core) begin
        if (peak_write[0])
            peak_memory[peak_write_group[0]] <= peak_write_lengths;
        peak_memory_out <= peak_memory[peak_read[0] ? peak_read_group[0] : peak_read_address];
        peak_memory_data <= peak_memory_out;
    end

    genvar index;

    generate
        for (index = 0; index < 4; index = index + 1) begin : cores
            pilot_est_accumulate accumulate (
                .clk(clk_core),
                .rst(rst_core),
                .arrive_read(core_read[index]),
                .arrive_update(arrive_update),
                .arrive_address(arrive_address),
                .arrive_init(arrive_init),
                .arrive_pilot(frame_pilot),
                .arrive_differ(bin_sign_i ^ bin_sign_q),
                .arrive_negate(frame_pilot ? bin_sign_i : bin_pn),
                .arrive_zero(frame_pilot && !frame_mask[bin_user]),
                .arrive_final(bin_tone_last),
                .arrive_peak_first(bin_peak_first),
                .sample_re(sample_data[36 * index + 18 +: 18]),
                .sample_im(sample_data[36 * index +: 18]),
                .read_address(sum_read_address),
                .read_clear(solve_read_clear[index]),
                .read_data(sum_data[index]),
                .peak_read(peak_read[index]),
                .peak_read_group(peak_read_group[index]),
                .peak_data(peak_data[index]),
                .peak_write(peak_write[index]),
                .peak_write_group(peak_write_group[index]),
                .peak_write_length(peak_write_lengths[5 * index +: 5])
            );

            assign peak_data[index] = peak_memory_data[5 * index +: 5];
        end
    endgenerate

    // Completion of pilot groups and of bursts, once the last write has landed
    reg [7:0] completion_delay;
    reg [7:0] burst_end_delay;

    always @(posedge clk_core)
        if (rst_core) begin
            completion_delay <= 8'd0;
            burst_end_delay <= 8'd0;
        end else begin
            completion_delay <= {completion_delay[6:0],
                                 s1_arrive && frame_pilot && s1_chain && bin_group_last};
            burst_end_delay <= {burst_end_delay[6:0], frame_ends && !frame_pilot && frame_accept};
        end

    wire group_completes = completion_delay[7];
    wire burst_ends = burst_end_delay[7];

    // Groups complete in a fixed order, the bit-reversed order of their last bins
    reg [6:0] order [0:127];

    initial $readmemh("rtl/pilot_est/pilot_est_order.hex", order);

    // Calibration table, one memory a core at {bank, parity, group}
    // verilator lint_off PROCASSINIT
    // The bank select, valid bit, distance and swap count belong to the table,
    // which survives a clk_core reset, so they take their values only from the
    // configuration.
    reg active_bank = 1'b0;
    // verilator lint_on PROCASSINIT

    initial begin
        table_valid = 1'b0;
        table_distance = 8'd0;
        table_count = 8'd0;
    end

    reg  [8:0]  table_read_address;
    reg  [1:0]  table_write_enable;
    reg  [8:0]  table_write_address;
    reg  [35:0] table_write_value;
    reg  [3:0]  table_write_core;
    wire [35:0] table_data [0:3];

    generate
        for (index = 0; index < 4; index = index + 1) begin : tables
            (* no_rw_check *)
            reg [35:0] memory [0:511];
            reg [35:0] memory_out, read_data;

            always @(posedge clk_core) begin
                if (table_write_core[index] && table_write_enable[1])
                    memory[table_write_address][35:18] <= table_write_value[35:18];
                if (table_write_core[index] && table_write_enable[0])
                    memory[table_write_address][17:0] <= table_write_value[17:0];
                memory_out <= memory[table_read_address];
                read_data <= memory_out;
            end

            assign table_data[index] = read_data;
        end
    endgenerate

    // Group pipeline, each group in the slot of its launch index's parity
    reg  [6:0] completed_count, launched_count, ready_count, worded_count, retired_count;
    reg  [1:0] slots_in_use;
    wire       step_group_end;

    reg [6:0]        slot_group [0:1];
    reg signed [5:0] slot_shift [0:1];

    // Group header, the first shift from the four cores' peaks
    reg  [6:0] header_group;
    reg        header_pending, header_wait, header_return, header_pairs, header_ready;
    reg  [4:0] peak_low, peak_high;

    // The launch conditions are a cycle old, which is safe because a launch keeps
    // the header busy for five cycles.
    reg        launch_waiting, launch_room;
    reg  [6:0] launch_group;

    wire header_go = !header_pending && !header_wait && !header_return && !header_pairs && !header_ready
                     && frame_pilot && launch_waiting && launch_room;
    wire header_issue = header_pending && !peak_read[0];
    wire [4:0] peak_max = (peak_high > peak_low) ? peak_high : peak_low;

    always @* begin
        peak_read_address = header_group;
    end

    always @(posedge clk_core) begin
        launch_group <= order[launched_count];
        if (header_go) begin
            header_group <= launch_group;
            slot_group[launched_count[0]] <= launch_group;
        end
        if (header_return) begin
            peak_low <= (peak_data[1] > peak_data[0]) ? peak_data[1] : peak_data[0];
            peak_high <= (peak_data[3] > peak_data[2]) ? peak_data[3] : peak_data[2];
        end
        if (header_pairs)
            slot_shift[ready_count[0]] <= $signed({1'b0, peak_max}) - 6'sd17;

        if (rst_core || pilot_begins) begin
            launch_waiting <= 1'b0;
            launch_room <= 1'b0;
            header_pending <= 1'b0;
            header_wait <= 1'b0;
            header_return <= 1'b0;
            header_pairs <= 1'b0;
            header_ready <= 1'b0;
            completed_count <= 7'd0;
            launched_count <= 7'd0;
            ready_count <= 7'd0;
            slots_in_use <= 2'd0;
        end else begin
            launch_waiting <= launched_count != completed_count && !header_go;
            launch_room <= slots_in_use != 2'd2 && !header_go;
            header_wait <= header_issue;
            header_return <= header_wait;
            header_pairs <= header_return;
            header_ready <= header_pairs;
            if (group_completes)
                completed_count <= completed_count + 7'd1;
            if (header_go) begin
                header_pending <= 1'b1;
                launched_count <= launched_count + 7'd1;
            end else if (header_issue)
                header_pending <= 1'b0;
            if (header_pairs)
                ready_count <= ready_count + 7'd1;
            slots_in_use <= slots_in_use + {1'b0, header_go} - {1'b0, step_group_end};
        end
    end

    // Words of users 0 to 3 of the next ready group, read in free port cycles into
    // next_word. A word's first two steps take half 0 straight from next_word,
    // which no read can overwrite before the third step, so only half 1 is copied
    // when the word begins.
    reg  [1:0]   word_user;
    reg          word_wait, word_wait_last, word_return, word_return_last;
    reg [351:0]  next_word;
    reg [175:0]  current_high;
    reg          next_valid, next_last, current_last;
    reg  [1:0]   step;
    reg          step_active, step_first, group_open;
    reg  [5:0]   rails_in_flight;
    reg          rail_room;
    wire         step_last = step == 2'd3;
    reg          words_waiting;
    wire         word_move = next_valid && rail_room && (!step_active || step_last);
    wire         word_done = step_active && step_last;
    assign       step_group_end = word_done && current_last;
    wire         word_issue = !solve_reading && words_waiting && !port_busy && !word_wait
                              && !word_return && (!next_valid || word_move);

    always @* begin
        sum_read_address = solve_reading ? solve_read_address : {slot_group[worded_count[0]], word_user};
    end

    always @(posedge clk_core) begin
        if (word_return) begin
            next_word <= {sum_data[3], sum_data[2], sum_data[1], sum_data[0]};
            next_last <= word_return_last;
        end
        if (word_move) begin
            current_high <= {next_word[351:308], next_word[263:220], next_word[175:132], next_word[87:44]};
            current_last <= next_last;
        end
        if (rst_core || pilot_begins) begin
            words_waiting <= 1'b0;
            word_user <= 2'd0;
            word_wait <= 1'b0;
            word_wait_last <= 1'b0;
            word_return <= 1'b0;
            word_return_last <= 1'b0;
            next_valid <= 1'b0;
            worded_count <= 7'd0;
            retired_count <= 7'd0;
            step <= 2'd0;
            step_active <= 1'b0;
            step_first <= 1'b0;
            group_open <= 1'b0;
        end else begin
            words_waiting <= worded_count != ready_count;
            word_wait <= word_issue;
            word_wait_last <= word_issue && word_user == 2'd3;
            word_return <= word_wait;
            word_return_last <= word_wait_last;
            if (word_issue) begin
                word_user <= word_user + 2'd1;
                if (word_user == 2'd3)
                    worded_count <= worded_count + 7'd1;
            end
            if (word_return)
                next_valid <= 1'b1;
            else if (word_move)
                next_valid <= 1'b0;
            if (step_group_end)
                retired_count <= retired_count + 7'd1;

            if (word_move) begin
                step <= 2'd0;
                step_active <= 1'b1;
                step_first <= !group_open;
                group_open <= !next_last;
            end else if (step_active) begin
                if (step_last)
                    step_active <= 1'b0;
                else
                    step <= step + 2'd1;
            end
        end
    end

    // Lanes. A word gives each core two products, chain 0 then chain 1, each
    // over a phase-0 and a phase-1 cycle. The coefficient is read from the table
    // three cycles after the phase-0 cycle and reaches the lane with the
    // imaginary rail.
    wire             lane_slot = retired_count[0];
    wire signed [5:0] lane_shift_signed = slot_shift[lane_slot];
    wire [1:0]       lane_shift = lane_shift_signed > 6'sd0 ? lane_shift_signed[1:0] : 2'd0;
    reg  [2:0]       coefficient_pending, coefficient_half;
    reg  [6:0]       coefficient_group [0:2];
    wire             coefficient_read = coefficient_pending[2];

    always @(posedge clk_core) begin
        coefficient_half <= {coefficient_half[1:0], step[1]};
        coefficient_group[0] <= slot_group[lane_slot];
        coefficient_group[1] <= coefficient_group[0];
        coefficient_group[2] <= coefficient_group[1];
        if (rst_core)
            coefficient_pending <= 3'b000;
        else
            coefficient_pending <= {coefficient_pending[1:0], step_active && !step[0]};
    end
    wire             operand_first = step_active && step_first && step == 2'd0;

    reg  [8:0]  rail_delay;
    reg  [4:0]  rail_write_pointer, rail_read_pointer;
    reg  [5:0]  out_length;
    wire [35:0] lane_magnitude [0:3];
    wire [17:0] lane_hc [0:3];

    generate
        for (index = 0; index < 4; index = index + 1) begin : lanes
            reg [21:0] rail;

            always @*
                case (step)
                    2'd0:    rail = next_word[88 * index + 22 +: 22];
                    2'd1:    rail = next_word[88 * index +: 22];
                    2'd2:    rail = current_high[44 * index + 22 +: 22];
                    default: rail = current_high[44 * index +: 22];
                endcase

            pilot_est_lane lane (
                .clk(clk_core),
                .rst(rst_core),
                .operand_valid(step_active),
                .operand_phase(step[0]),
                .operand_rail(rail),
                .operand_shift(lane_shift),
                .operand_coefficient(table_data[index]),
                .magnitude(lane_magnitude[index]),
                .fifo_write(rail_delay[8]),
                .fifo_write_address(rail_write_pointer),
                .fifo_read_address(rail_read_pointer),
                .length(out_length),
                .hc(lane_hc[index])
            );
        end
    endgenerate

    // Group bit length, ten cycles after the last operand, when its last rail
    // has reached the OR and the next group's first rail has not
    reg  [11:0] group_end_delay;
    reg  [8:0]  first_delay;
    reg  [35:0] spread;
    reg  [5:0]  length_held;

    wire [35:0] magnitude_all = lane_magnitude[0] | lane_magnitude[1] | lane_magnitude[2] | lane_magnitude[3];

    always @(posedge clk_core) begin
        first_delay <= {first_delay[7:0], operand_first};
        if (rail_delay[8])
            spread <= first_delay[8] ? magnitude_all : spread | magnitude_all;
    end

    function [5:0] length_of;
        input [35:0] value;
        integer i;
        begin
            length_of = 6'd0;
            for (i = 0; i < 36; i = i + 1)
                if (value[i])
                    length_of = i[5:0] + 6'd1;
        end
    endfunction

    // Groups whose length is known, two deep
    reg  [6:0]       done_group [0:1];
    reg  [5:0]       done_length [0:1];
    reg signed [5:0] done_shift [0:1];
    reg              done_write_pointer, done_read_pointer;
    reg  [1:0]       done_count;
    reg  [6:0]       end_group, held_group;
    reg signed [5:0] end_shift, held_shift;
    wire             done_pop;

    always @(posedge clk_core) begin
        if (step_group_end) begin
            end_group <= slot_group[lane_slot];
            end_shift <= slot_shift[lane_slot];
        end
        if (group_end_delay[9])
            length_held <= length_of(spread);
        if (group_end_delay[10]) begin
            held_group <= end_group;
            held_shift <= end_shift;
        end
        if (group_end_delay[11]) begin
            done_group[done_write_pointer] <= held_group;
            done_length[done_write_pointer] <= length_held;
            done_shift[done_write_pointer] <= held_shift;
        end
        if (rst_core || pilot_begins) begin
            group_end_delay <= 12'd0;
            rail_delay <= 9'd0;
            done_write_pointer <= 1'b0;
            done_read_pointer <= 1'b0;
            done_count <= 2'd0;
            rail_write_pointer <= 5'd0;
        end else begin
            group_end_delay <= {group_end_delay[10:0], step_group_end};
            rail_delay <= {rail_delay[7:0], step_active};
            if (group_end_delay[11])
                done_write_pointer <= !done_write_pointer;
            if (done_pop)
                done_read_pointer <= !done_read_pointer;
            done_count <= done_count + {1'b0, group_end_delay[11]} - {1'b0, done_pop};
            if (rail_delay[8])
                rail_write_pointer <= rail_write_pointer + 5'd1;
        end
    end

    // Final normalization and Hc writes, one rail of every lane a cycle. A rail
    // read in cycle r enters the normalizer's first register at the end of r and
    // leaves it in r + 4.
    reg  [3:0]   out_rail;
    reg          out_active;
    reg  [6:0]   out_group;
    reg  [3:0]   out_delay_valid, out_delay_odd, out_delay_last;
    reg  [1:0]   out_user [0:3];
    reg          out_half [0:3];
    reg  [6:0]   out_write_group [0:3];
    reg  [6:0]   groups_written;
    reg  [71:0]  out_re, out_im;

    wire out_last = out_active && out_rail == 4'd15;


    wire out_start = done_count != 2'd0 && (!out_active || out_last);


    assign done_pop = out_start;

    integer stage;

    always @(posedge clk_core) begin
        if (out_start) begin
            out_length <= done_length[done_read_pointer];
            out_group <= done_group[done_read_pointer];
        end
        for (stage = 3; stage > 0; stage = stage - 1) begin
            out_user[stage] <= out_user[stage - 1];
            out_half[stage] <= out_half[stage - 1];
            out_write_group[stage] <= out_write_group[stage - 1];
        end
        out_user[0] <= out_rail[3:2];
        out_half[0] <= out_rail[1];
        out_write_group[0] <= out_group;

        if (rst_core || pilot_begins) begin
            out_active <= 1'b0;
            out_rail <= 4'd0;
            rail_read_pointer <= 5'd0;
            out_delay_valid <= 4'd0;
            out_delay_odd <= 4'd0;
            out_delay_last <= 4'd0;
            groups_written <= 7'd0;
            rails_in_flight <= 6'd0;
            hc_exponent_write <= 1'b0;
            hc_write_enable <= 8'd0;
            hc_done <= 1'b0;
        end else begin
            if (out_start) begin
                out_active <= 1'b1;
                out_rail <= 4'd0;
            end else if (out_active) begin
                out_rail <= out_rail + 4'd1;
                if (out_last)
                    out_active <= 1'b0;
            end
            if (out_active)
                rail_read_pointer <= rail_read_pointer + 5'd1;
            rails_in_flight <= rails_in_flight + (word_move ? 6'd4 : 6'd0) - {5'd0, out_active};
            out_delay_valid <= {out_delay_valid[2:0], out_active};
            out_delay_odd <= {out_delay_odd[2:0], out_rail[0]};
            out_delay_last <= {out_delay_last[2:0], out_last};

            hc_exponent_write <= out_start;
            hc_write_enable <= 8'd0;
            if (out_delay_valid[3] && out_delay_odd[3])
                hc_write_enable <= out_half[3] ? 8'b1010_1010 : 8'b0101_0101;
            if (out_delay_last[3])
                groups_written <= groups_written + 7'd1;
            if (groups_written == 7'd100 && !frame_bad && !pilot_waiting)
                hc_done <= 1'b1;
            if (pilot_arrives)
                hc_done <= 1'b0;
        end
    end

    // Rail FIFO guard. A word's rails reach the lane FIFOs nine cycles after it
    // starts, and the FIFOs hold 32 of each lane's rails. A word may start when
    // the rails in flight and its own four, less the reads that are certain in
    // the next eight cycles, fit. A running final stage reads the rest of its
    // group, and a group length due within three cycles restarts it within
    // five, which is worth four more reads. The credit is two cycles old when
    // the check is used, so it counts two reads fewer, and the check leaves out
    // a word started in the cycle before, which is harmless because no word can
    // start in the next one.
    wire       push_soon = |group_end_delay[11:9];
    wire [3:0] group_reads = !out_active ? 4'd0 : (out_rail < 4'd8) ? 4'd8 : 4'd0 - out_rail;
    wire [4:0] reads_ahead = {1'b0, group_reads} + (push_soon ? 5'd4 : 5'd0);
    reg  [3:0] read_credit;

    always @(posedge clk_core)
        if (rst_core || pilot_begins) begin
            read_credit <= 4'd0;
            rail_room <= 1'b0;
        end else begin
            read_credit <= (done_count != 2'd0) ? (out_active ? 4'd8 : 4'd7)
                         : (reads_ahead > 5'd8) ? 4'd8 : reads_ahead[3:0];
            rail_room <= rails_in_flight <= 6'd26 + {2'b00, read_credit} + {5'd0, out_active};
        end

    // e_h, with the model's exponent of an all-zero product block
    wire signed [5:0] pop_shift = done_shift[done_read_pointer];
    wire [5:0]        pop_length = done_length[done_read_pointer];
    wire signed [7:0] pop_shift_wide = {{2{pop_shift[5]}}, pop_shift};
    wire signed [7:0] pop_length_wide = {2'b00, pop_length};
    wire signed [7:0] exponent = (pop_length == 6'd0) ? pop_shift_wide - 8'sd31
                               : (pop_shift > 6'sd0 ? pop_shift_wide : 8'sd0) + pop_length_wide - 8'sd31;

    always @(posedge clk_core)
        if (out_start) begin
            hc_exponent_group <= done_group[done_read_pointer];
            hc_exponent <= exponent;
        end

    // Complex words. The real rail is taken a cycle before its imaginary partner
    // and is next replaced in the cycle of the write, so the port reads it
    // directly.
    integer lane_out;

    always @(posedge clk_core) begin
        for (lane_out = 0; lane_out < 4; lane_out = lane_out + 1)
            if (out_delay_valid[3] && !out_delay_odd[3])
                out_re[18 * lane_out +: 18] <= lane_hc[lane_out];
        if (out_delay_valid[3] && out_delay_odd[3]) begin
            hc_write_address <= {out_write_group[3], out_user[3]};
            out_im <= {lane_hc[3], lane_hc[2], lane_hc[1], lane_hc[0]};
        end
    end

    generate
        for (index = 0; index < 4; index = index + 1) begin : chains
            assign hc_write_data[72 * index +: 36] = {out_re[18 * index +: 18], out_im[18 * index +: 18]};
            assign hc_write_data[72 * index + 36 +: 36] = {out_re[18 * index +: 18], out_im[18 * index +: 18]};
        end
    endgenerate

    // Host window, writes to the idle bank and reads from the active one
    reg        host_pending, host_is_write, host_read_wait, host_read_return;
    reg [10:0] host_address;
    reg [17:0] host_data;

    wire host_read_issue = host_pending && !host_is_write && !coefficient_read && !host_read_wait
                           && !host_read_return;
    wire host_write_issue = host_pending && host_is_write && !solve_write;

    always @* begin
        if (coefficient_read)
            table_read_address = {active_bank, coefficient_half[2], coefficient_group[2]};
        else
            table_read_address = {active_bank, host_address[1], host_address[10:4]};
    end

    always @(posedge clk_core) begin
        if (table_request && !host_pending) begin
            host_is_write <= table_write;
            host_address <= table_address;
            host_data <= table_write_data;
        end
        if (host_read_return)
            table_read_data <= host_address[0] ? table_data[host_address[3:2]][17:0]
                                               : table_data[host_address[3:2]][35:18];
        if (rst_core) begin
            host_pending <= 1'b0;
            host_read_wait <= 1'b0;
            host_read_return <= 1'b0;
            table_acknowledge <= 1'b0;
        end else begin
            host_read_wait <= host_read_issue;
            host_read_return <= host_read_wait;
            table_acknowledge <= host_read_return || host_write_issue;
            if (table_request && !host_pending)
                host_pending <= 1'b1;
            else if (host_read_return || host_write_issue)
                host_pending <= 1'b0;
        end
    end

    always @* begin
        table_write_core = 4'd0;
        table_write_enable = 2'b00;
        table_write_address = 9'd0;
        table_write_value = 36'd0;
        if (solve_write) begin
            table_write_core = 4'b0001 << solve_chain[2:1];
            table_write_enable = 2'b11;
            table_write_address = {!active_bank, solve_chain[0], solve_group};
            table_write_value = solve_value;
        end else if (host_write_issue) begin
            table_write_core = 4'b0001 << host_address[3:2];
            table_write_enable = host_address[0] ? 2'b01 : 2'b10;
            table_write_address = {!active_bank, host_address[1], host_address[10:4]};
            table_write_value = {host_data, host_data};
        end
    end

    // Solver
    reg solve_start, solve_running;

    pilot_est_solve solve (
        .clk(clk_core),
        .rst(rst_core),
        .start(solve_start),
        .abort(pilot_begins || window_open || window_cut),
        .ref_chain(window_ref),
        .threshold(window_threshold),
        .reading(solve_reading),
        .read_address(solve_read_address),
        .read_data({sum_data[3], sum_data[2], sum_data[1], sum_data[0]}),
        .read_clear(solve_read_clear),
        .write(solve_write),
        .write_chain(solve_chain),
        .write_group(solve_group),
        .write_value(solve_value),
        .done(solve_done),
        .flags(solve_flags)
    );

    // Window, result and table swap
    reg       swap_pending;
    reg [7:0] swap_distance;

    wire post_busy = pilot_arrives || pilot_waiting || frame_active && frame_pilot
                     || retired_count != completed_count || out_active || done_count != 2'd0;
    wire swap_now = !rst_core && frame_boundary && swap_pending && !post_busy;

    always @(posedge clk_core)
        if (swap_now) begin
            active_bank <= !active_bank;
            table_valid <= 1'b1;
            table_distance <= swap_distance;
            table_count <= table_count + 8'd1;
        end

    always @(posedge clk_core) begin
        if (window_open) begin
            window_ref <= ref_chain;
            window_threshold <= threshold;
            window_distance <= rx_distance;
        end
        if (table_commit)
            swap_distance <= rx_distance;
        else if (solve_done && solve_flags == 8'd0 && !window_open && !window_cut)
            swap_distance <= window_distance;

        if (rst_core) begin
            window_active <= 1'b0;
            bursts_done <= 8'd0;
            solve_start <= 1'b0;
            solve_running <= 1'b0;
            swap_pending <= 1'b0;
            calibration_busy <= 1'b0;
            calibration_ok <= 1'b0;
            calibration_failed <= 1'b0;
            calibration_done_event <= 1'b0;
            calibration_failed_event <= 1'b0;
            weak_chains <= 8'd0;
        end else begin
            solve_start <= window_active && bursts_done == 8'hff;
            calibration_done_event <= 1'b0;
            calibration_failed_event <= 1'b0;
            if (burst_ends && window_active)
                bursts_done[frame_transmitter_held] <= 1'b1;
            if (window_active && bursts_done == 8'hff) begin
                window_active <= 1'b0;
                solve_running <= 1'b1;
            end
            if (solve_running && (solve_done || pilot_begins) && !window_open && !window_cut) begin
                solve_running <= 1'b0;
                calibration_busy <= 1'b0;
                calibration_ok <= solve_done && solve_flags == 8'd0;
                calibration_failed <= !(solve_done && solve_flags == 8'd0);
                calibration_done_event <= solve_done && solve_flags == 8'd0;
                calibration_failed_event <= !(solve_done && solve_flags == 8'd0);
                weak_chains <= solve_done ? solve_flags : 8'd0;
                if (solve_done && solve_flags == 8'd0)
                    swap_pending <= 1'b1;
            end
            if (table_commit)
                swap_pending <= 1'b1;
            else if (swap_now)
                swap_pending <= 1'b0;

            // A new window starts afresh whatever the last one left, and a cut
            // ends the window with no result.
            if (window_open || window_cut) begin
                window_active <= window_open && !window_cut;
                bursts_done <= 8'd0;
                solve_start <= 1'b0;
                solve_running <= 1'b0;
                calibration_busy <= window_open && !window_cut;
            end
        end
    end

endmodule
