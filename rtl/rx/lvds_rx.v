// Receive side of the eight ADC chains
//
// Lanes arrive as IDDRX2F nibbles on sclk_rx. Training sets every DELAYF and
// finds each lane's word edge, the words are cut at a slip derived from it
// and the group's WORD_CUT, and all chains cross into clk_core together
// through one buffer with a fixed write-to-read distance. The pilot and
// calibration symbols then go to the FFT cores with the cyclic prefix
// removed.

module lvds_rx #(
    parameter DWELL_WORDS   = 1024,
    parameter SETTLE_CYCLES = 32,
    parameter READ_DELAY    = 6,
    parameter READ_PHASE    = 1,
    parameter LAUNCH_PHASE  = 2,
    parameter OUT_WIDTH     = 18
) (
    input  wire                   sclk_rx,
    input  wire                   rst_rx,
    input  wire [71:0]            rx_nibble,
    input  wire                   marker_rx,
    output wire [17:0]            rx_delay_load_n,
    output wire [17:0]            rx_delay_move,
    output wire [17:0]            rx_delay_direction,

    input  wire                   rx_phase_chosen,
    input  wire [3:0]             word_cut0,
    input  wire [3:0]             word_cut1,
    input  wire [6:0]             eye_min,
    input  wire [11:0]            train_pattern,
    input  wire                   train_data_lanes,

    output wire                   phase_error,
    output wire                   marker_fault,
    output wire                   marker_slip,

    input  wire                   clk_core,
    input  wire                   rst_core,
    input  wire                   timing_valid,
    input  wire [1:0]             sample_phase,
    input  wire [13:0]            slot_sample,
    input  wire                   jump,
    input  wire                   capture_window,
    input  wire                   table_valid,
    input  wire [7:0]             table_samples,

    output wire [3:0]             fft_in_valid,
    input  wire [3:0]             fft_in_ready,
    output wire [3:0]             fft_in_start,
    output wire [3:0]             fft_in_chain,
    output wire [4*OUT_WIDTH-1:0] fft_in_re,
    output wire [4*OUT_WIDTH-1:0] fft_in_im,

    output wire                   rx_ready,
    output wire                   released,
    output wire                   distance_mute,
    output wire [31:0]            status_rx,
    output wire [31:0]            status_rx_distance,
    output wire [575:0]           status_lanes,
    output reg                    distance_event,
    output reg                    lane_alarm_event,
    output reg                    word_margin_event,
    output wire [15:0]            drop_count
);

    wire [1:0]   wphase;
    wire         trained;
    wire [79:0]  lane_slip;
    wire [125:0] lane_tap;
    wire [143:0] lane_width;
    wire [71:0]  lane_edge;
    wire [17:0]  lane_fault;
    wire [3:0]   word_end0;
    wire [3:0]   word_end1;

    rx_training #(
        .DWELL_WORDS   (DWELL_WORDS),
        .SETTLE_CYCLES (SETTLE_CYCLES)
    ) training (
        .clk              (sclk_rx),
        .rst              (rst_rx),
        .lane_data        (rx_nibble),
        .marker           (marker_rx),
        .phase_chosen     (rx_phase_chosen),
        .train_pattern    (train_pattern),
        .train_data_lanes (train_data_lanes),
        .word_cut0        (word_cut0),
        .word_cut1        (word_cut1),
        .wphase           (wphase),
        .phase_error      (phase_error),
        .marker_fault     (marker_fault),
        .marker_slip      (marker_slip),
        .delay_loadn      (rx_delay_load_n),
        .delay_move       (rx_delay_move),
        .delay_direction  (rx_delay_direction),
        .trained          (trained),
        .lane_slip        (lane_slip),
        .lane_tap         (lane_tap),
        .lane_width       (lane_width),
        .lane_edge        (lane_edge),
        .lane_fault       (lane_fault),
        .word_end0        (word_end0),
        .word_end1        (word_end1)
    );

    // Word cut of the sixteen data lanes
    wire [191:0] words;

    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : cut
            rx_word_align align (
                .clk    (sclk_rx),
                .nibble (rx_nibble[lane * 4 +: 4]),
                .phase  (wphase),
                .slip   (lane_slip[lane * 5 +: 5]),
                .word   (words[lane * 12 +: 12])
            );
        end
    endgenerate

    // Chain c is {I, Q} from lanes 2c and 2c + 1
    wire [191:0] chain_words;

    genvar chain;
    generate
        for (chain = 0; chain < 8; chain = chain + 1) begin : pack
            assign chain_words[chain * 24 +: 24] = {words[chain * 24 +: 12], words[chain * 24 + 12 +: 12]};
        end
    endgenerate

    // A phase error stops training before trained rises, so a lane fault is
    // the only failed outcome that still needs holding off the crossing.
    wire training_good = trained && lane_fault == 18'd0;

    // Crossing
    wire [191:0] samples;
    wire         read_strobe;
    wire [7:0]   cycles;
    wire [7:0]   distance_samples;
    wire         distance_valid;
    wire         distance_changed;

    rx_crossing #(
        .READ_DELAY   (READ_DELAY),
        .READ_PHASE   (READ_PHASE),
        .LAUNCH_PHASE (LAUNCH_PHASE)
    ) crossing (
        .sclk_rx       (sclk_rx),
        .rst_rx        (rst_rx),
        .wphase        (wphase),
        .write_enable  (training_good),
        .write_data    (chain_words),
        .clk_core      (clk_core),
        .rst_core      (rst_core),
        .timing_valid  (timing_valid),
        .sample_phase  (sample_phase),
        .slot_sample   (slot_sample),
        .jump          (jump),
        .table_valid   (table_valid),
        .table_samples (table_samples),
        .read_data     (samples),
        .read_strobe   (read_strobe),
        .rx_ready      (rx_ready),
        .released      (released),
        .cycles        (cycles),
        .samples       (distance_samples),
        .valid         (distance_valid),
        .changed       (distance_changed),
        .distance_mute (distance_mute)
    );

    assign status_rx_distance = {14'd0, distance_changed, distance_valid, distance_samples, cycles};

    rx_capture #(
        .OUT_WIDTH (OUT_WIDTH)
    ) capture (
        .clk            (clk_core),
        .rst            (rst_core),
        .read_strobe    (read_strobe),
        .capture_window (capture_window),
        .released       (released),
        .samples        (samples),
        .fft_in_valid   (fft_in_valid),
        .fft_in_ready   (fft_in_ready),
        .fft_in_start   (fft_in_start),
        .fft_in_chain   (fft_in_chain),
        .fft_in_re      (fft_in_re),
        .fft_in_im      (fft_in_im),
        .drop_count     (drop_count)
    );

    // Lane and word status in sclk_rx
    wire [17:0]  lane_alarm;
    wire [575:0] lane_words;

    generate
        for (lane = 0; lane < 18; lane = lane + 1) begin : status
            wire [7:0] width = lane_width[lane * 8 +: 8];
            wire [6:0] width_field = width[7] ? 7'd127 : width[6:0];

            assign lane_alarm[lane] = trained && width < {1'b0, eye_min};
            assign lane_words[lane * 32 +: 32] = {6'd0, lane_alarm[lane], trained && !lane_fault[lane], 4'd0,
                                                  lane_edge[lane * 4 +: 4], 1'b0, width_field, 1'b0,
                                                  lane_tap[lane * 7 +: 7]};
        end
    endgenerate

    wire margin_low0 = trained && (word_end0 < 4'd3 || word_end0 > 4'd9);
    wire margin_low1 = trained && (word_end1 < 4'd3 || word_end1 > 4'd9);
    wire aligned = training_good && !phase_error;

    wire [31:0] rx_word = {14'd0, margin_low1, margin_low0, word_end1, word_end0, 6'd0, |lane_alarm, aligned};

    // The status changes only at training and with EYE_MIN, so a repeated
    // bundle of held words carries it to clk_core whole.
    wire [607:0]  status_core;

    // The bundle resends as soon as a copy is taken, so its handshake outputs have no use here.
    /* verilator lint_off UNUSEDSIGNAL */
    wire          status_busy;
    wire          status_done;
    wire          status_valid;
    /* verilator lint_on UNUSEDSIGNAL */

    cdc_bundle #(.WIDTH(608)) status_crossing (
        .source_clock      (sclk_rx),
        .source_reset      (rst_rx),
        .send              (1'b1),
        .source_data       ({rx_word, lane_words}),
        .source_busy       (status_busy),
        .source_done       (status_done),
        .destination_clock (clk_core),
        .destination_reset (rst_core),
        .destination_ready (1'b1),
        .destination_data  (status_core),
        .destination_valid (status_valid)
    );

    assign status_rx = status_core[607:576];
    assign status_lanes = status_core[575:0];

    // Interrupt events on rising status
    reg mute_last;
    reg alarm_last;
    reg margin_last;

    always @(posedge clk_core) begin
        if (rst_core) begin
            mute_last <= 1'b0;
            alarm_last <= 1'b0;
            margin_last <= 1'b0;
            distance_event <= 1'b0;
            lane_alarm_event <= 1'b0;
            word_margin_event <= 1'b0;
        end else begin
            mute_last <= distance_mute;
            alarm_last <= status_rx[1];
            margin_last <= status_rx[16] || status_rx[17];
            distance_event <= distance_mute && !mute_last;
            lane_alarm_event <= status_rx[1] && !alarm_last;
            word_margin_event <= (status_rx[16] || status_rx[17]) && !margin_last;
        end
    end

endmodule
