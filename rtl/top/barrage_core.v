// Baseband core: the units between the I/O ring and the pins' clock domains
//
// Receive chains cross into clk_core and share the four FFT cores with the
// downlink IFFT. The pilot estimator writes the calibrated channel, the
// weight engine runs on clk_weight behind the handover, and the precoder and
// mapper feed the IFFT into the transmit stores. Frame timing drives the
// windows, T/R, beams and mutes, and the fronthaul holds the register block.

module barrage_core (
    input  wire        clk_core,
    input  wire        rst_core,
    input  wire        sclk_rx,
    input  wire        rst_rx,
    input  wire        clk_weight,
    input  wire        rst_weight,
    input  wire        clk_sys,
    input  wire        rst_sys,
    input  wire        rgmii_rxc,
    input  wire        rst_rgmii,
    input  wire        clk_osc,
    input  wire        rst_osc,

    input  wire        marker_rx,
    input  wire        marker_tx,
    input  wire [2:0]  lock_status,
    input  wire        rx_phase,
    input  wire        tx_phase,
    input  wire        rx_phase_chosen,
    input  wire        tx_phase_chosen,
    input  wire        sample_ready,
    input  wire [7:0]  restart_count,
    output wire [4:0]  reset_toggle,
    input  wire        weight_reset_pending,
    output wire        weight_reset_acknowledge,

    input  wire [71:0] rx_nibble,
    output wire [17:0] rx_bitslip,
    output wire [17:0] rx_delay_load_n,
    output wire [17:0] rx_delay_move,
    output wire [17:0] rx_delay_direction,
    input  wire [17:0] rx_delay_limit,
    output wire [71:0] tx_nibble,

    input  wire [7:0]  rgmii_rx_data,
    input  wire [1:0]  rgmii_rx_control,
    output wire [7:0]  rgmii_tx_data,
    output wire [1:0]  rgmii_tx_control,
    output wire        phy_mdc,
    input  wire        phy_mdio_in,
    output wire        phy_mdio_out,
    output wire        phy_mdio_enable,
    output wire        phy_reset_n,

    input  wire        host_sclk,
    input  wire        host_cs_n,
    input  wire        host_mosi,
    output wire        host_miso,
    output wire        host_irq_n,
    input  wire        pps_in,

    output wire        beam_sclk,
    output wire        beam_cs_n,
    output wire        beam_load,
    output wire [7:0]  beam_data,
    output wire [7:0]  tr_tx,
    output wire [7:0]  pa_en,
    output wire [1:0]  dac_tx_en,
    output wire        transmit_permit
);

    // The words are cut in the fabric, so the IDDRX2F slip is never used.
    // The DELAYF end flags are not read because training sweeps a fixed range.
    assign rx_bitslip = 18'd0;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] delay_limit_ignored = rx_delay_limit;
    /* verilator lint_on UNUSEDSIGNAL */

    // frame timing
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
    wire [31:0] status_pps;
    wire        pps_loss_event;
    wire        fh_loss_event;
    wire        heartbeat_ok;
    wire        supervisor_mute;

    // registers, from the fronthaul's register block
    wire        config_missing;
    wire        mute_forced;
    wire [3:0]  active_mask;
    wire [7:0]  modulation;
    wire [15:0] beta;
    wire [15:0] pivot_floor;
    wire [10:0] fft_mask;
    wire [10:0] ifft_mask;
    wire [1:0]  data_set;
    wire [1:0]  broadcast_set;
    wire [1:0]  calibration_set;
    wire [39:0] beam_length;
    wire [31:0] tx_scale;
    wire [7:0]  pn_chain_mask;
    wire [8:0]  pn_amplitude;
    wire [2:0]  ref_chain;
    wire [8:0]  cal_amplitude;
    wire [31:0] coupling_threshold;
    wire [3:0]  pps_window;
    wire [18:0] pps_offset;
    wire        calibration_request;
    wire [3:0]  word_cut0;
    wire [3:0]  word_cut1;
    wire [6:0]  eye_min;

    // Fronthaul frames
    wire        fh_frame_valid;

    // Each unit takes its own registered copy of rst_core (reset_copies), so
    // no clk_core path crosses the die on one reset net. Every copy is one
    // cycle behind rst_core and all of them change in the same cycle.
    localparam RESET_COPIES = 17;
    wire [RESET_COPIES-1:0] rst_copy;

    reset_copies #(.COPIES(RESET_COPIES)) core_resets (
        .clock     (clk_core),
        .reset_in  (rst_core),
        .reset_out (rst_copy)
    );

    wire rst_local = rst_copy[0];
    wire rst_receive = rst_copy[1];
    wire rst_share = rst_copy[2];
    // copies 3 to 6 reset FFT cores 0 to 3
    wire rst_estimator = rst_copy[7];
    wire rst_handover = rst_copy[8];
    wire rst_slot_weights = rst_copy[9];
    wire rst_precode = rst_copy[10];
    wire rst_user_buffers = rst_copy[11];
    wire rst_mapper = rst_copy[12];
    wire rst_transmit = rst_copy[13];
    wire rst_timing = rst_copy[14];
    wire rst_status = rst_copy[15];
    wire rst_fronthaul = rst_copy[16];

    // mutes
    wire datapath_mute = config_missing || mute_forced || timing_mute;
    wire slot_mute;
    wire datapath_ready;

    // slot points, as the fronthaul derives them
    wire slot_start = sample_strobe && slot_sample == 14'd0;
    reg  deadline_point;

    // calibration_start is a single cycle, and the register block loads
    // REF_CHAIN and THRESHOLD at its end. The window opens one cycle later so
    // that the estimator takes the new values. The cut is delayed alike, so it
    // always follows its own window's opening.
    reg  window_open;
    reg  window_cut;

    always @(posedge clk_core) begin
        deadline_point <= !rst_local && sample_strobe && slot_sample == 14'd14720;
        window_open <= !rst_local && calibration_start;
        window_cut <= !rst_local && calibration_cut;
    end

    // receive side
    wire [3:0]  rx_fft_valid;
    wire [3:0]  rx_fft_ready;
    wire [3:0]  rx_fft_start;
    wire [3:0]  rx_fft_chain;
    wire [71:0] rx_fft_re;
    wire [71:0] rx_fft_im;
    wire        rx_ready;
    wire        distance_mute;
    wire [31:0] status_rx;
    wire [31:0] status_rx_distance;
    wire [575:0] status_lanes;
    wire        distance_event;
    wire        lane_alarm_event;
    wire        word_margin_event;
    wire        table_valid;
    wire [7:0]  table_distance;

    // Phase and marker reports of both sides and the drop count have no
    // register yet.
    /* verilator lint_off UNUSEDSIGNAL */
    wire        rx_phase_error;
    wire        rx_marker_fault;
    wire        rx_marker_slip;
    wire        rx_released;
    wire [15:0] rx_drop_count;
    wire        tx_phase_error;
    wire        tx_marker_fault;
    wire        tx_marker_slip;
    wire        beam_busy;
    wire [2:0]  supervisor_step;
    /* verilator lint_on UNUSEDSIGNAL */

    lvds_rx receive (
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
        .train_pattern      (12'b1111_1100_0000),
        .train_data_lanes   (1'b0),
        .phase_error        (rx_phase_error),
        .marker_fault       (rx_marker_fault),
        .marker_slip        (rx_marker_slip),
        .clk_core           (clk_core),
        .rst_core           (rst_receive),
        .timing_valid       (timing_valid),
        .sample_phase       (sample_phase),
        .slot_sample        (slot_sample),
        .jump               (jump),
        .capture_window     (capture_window),
        .table_valid        (table_valid),
        .table_samples      (table_distance),
        .fft_in_valid       (rx_fft_valid),
        .fft_in_ready       (rx_fft_ready),
        .fft_in_start       (rx_fft_start),
        .fft_in_chain       (rx_fft_chain),
        .fft_in_re          (rx_fft_re),
        .fft_in_im          (rx_fft_im),
        .rx_ready           (rx_ready),
        .released           (rx_released),
        .distance_mute      (distance_mute),
        .status_rx          (status_rx),
        .status_rx_distance (status_rx_distance),
        .status_lanes       (status_lanes),
        .distance_event     (distance_event),
        .lane_alarm_event   (lane_alarm_event),
        .word_margin_event  (word_margin_event),
        .drop_count         (rx_drop_count)
    );

    // FFT cores, shared between the receive symbols and the downlink
    wire        tx_ifft_valid;
    wire        tx_ifft_ready;
    wire        tx_ifft_start;
    wire        tx_ifft_chain;
    wire [71:0] tx_ifft_re;
    wire [71:0] tx_ifft_im;

    wire [3:0]  core_in_valid;
    wire [3:0]  core_in_start;
    wire [3:0]  core_in_chain;
    wire [71:0] core_in_re;
    wire [71:0] core_in_im;
    wire [3:0]  core_inverse;
    wire [43:0] core_scale;
    wire [3:0]  core_out_valid;
    wire [3:0]  core_out_start;
    wire [3:0]  core_out_chain;
    wire [43:0] core_out_bin;
    wire [71:0] core_out_re;
    wire [71:0] core_out_im;
    wire [3:0]  frame_chain;
    wire [43:0] frame_bin;
    wire [71:0] frame_re;
    wire [71:0] frame_im;
    wire [19:0] saturated_forward;
    wire [19:0] saturated_inverse;

    // Framing errors of the shared cores show only in simulation for now. The
    // cores take a slot in every cycle out of reset, which fft_share assumes,
    // so their ready outputs are not read.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]  core_frame_error;
    wire [3:0]  core_in_ready;
    wire        fft_collision;
    wire        fft_context_error;
    wire        estimator_stream_error;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [3:0]  estimate_valid;
    wire [3:0]  estimate_start;
    wire        estimate_burst;
    wire [2:0]  estimate_transmitter;
    wire [3:0]  estimate_mask;
    wire [3:0]  store_valid;
    wire [3:0]  store_start;

    // fft_share takes a slot in every cycle out of reset. Each source takes
    // its ready from its own reset copy, which has the value of the share's.
    assign rx_fft_ready = {4{!rst_receive}};
    assign tx_ifft_ready = !rst_precode;

    fft_share share (
        .clk_core            (clk_core),
        .rst_core            (rst_share),
        .rx_valid            (rx_fft_valid),
        .rx_start            (rx_fft_start),
        .rx_chain            (rx_fft_chain),
        .rx_re               (rx_fft_re),
        .rx_im               (rx_fft_im),
        .rx_burst            (symbol_use == 3'd5),
        .rx_transmitter      (cal_chain),
        .rx_mask             (active_mask),
        .fft_mask            (fft_mask),
        .tx_valid            (tx_ifft_valid),
        .tx_start            (tx_ifft_start),
        .tx_chain            (tx_ifft_chain),
        .tx_re               (tx_ifft_re),
        .tx_im               (tx_ifft_im),
        .ifft_mask           (ifft_mask),
        .core_valid          (core_in_valid),
        .core_start          (core_in_start),
        .core_chain          (core_in_chain),
        .core_re             (core_in_re),
        .core_im             (core_in_im),
        .core_inverse        (core_inverse),
        .core_scale          (core_scale),
        .out_valid           (core_out_valid),
        .out_start           (core_out_start),
        .out_chain           (core_out_chain),
        .out_bin             (core_out_bin),
        .out_re              (core_out_re),
        .out_im              (core_out_im),
        .forward_valid       (estimate_valid),
        .forward_start       (estimate_start),
        .forward_burst       (estimate_burst),
        .forward_transmitter (estimate_transmitter),
        .forward_mask        (estimate_mask),
        .inverse_valid       (store_valid),
        .inverse_start       (store_start),
        .frame_chain         (frame_chain),
        .frame_bin           (frame_bin),
        .frame_re            (frame_re),
        .frame_im            (frame_im),
        .collision           (fft_collision),
        .context_error       (fft_context_error)
    );

    genvar index;

    generate
        for (index = 0; index < 4; index = index + 1) begin : fft
            fft_core transform (
                .clk               (clk_core),
                .rst               (rst_copy[3 + index]),
                .in_valid          (core_in_valid[index]),
                .in_ready          (core_in_ready[index]),
                .in_start          (core_in_start[index]),
                .in_chain          (core_in_chain[index]),
                .in_re             (core_in_re[18 * index +: 18]),
                .in_im             (core_in_im[18 * index +: 18]),
                .inverse           (core_inverse[index]),
                .scale_mask        (core_scale[11 * index +: 11]),
                .out_valid         (core_out_valid[index]),
                .out_start         (core_out_start[index]),
                .out_chain         (core_out_chain[index]),
                .out_bin           (core_out_bin[11 * index +: 11]),
                .out_re            (core_out_re[18 * index +: 18]),
                .out_im            (core_out_im[18 * index +: 18]),
                .saturated_forward (saturated_forward[5 * index +: 5]),
                .saturated_inverse (saturated_inverse[5 * index +: 5]),
                .frame_error       (core_frame_error[index])
            );
        end
    endgenerate

    // pilot estimation and calibration
    wire [143:0] estimate_data;

    generate
        for (index = 0; index < 4; index = index + 1) begin : estimate_words
            assign estimate_data[36 * index +: 36] = {frame_re[18 * index +: 18], frame_im[18 * index +: 18]};
        end
    endgenerate

    wire [7:0]   hc_write_enable;
    wire [8:0]   hc_write_address;
    wire [287:0] hc_write_data;
    wire         hc_exponent_write;
    wire [6:0]   hc_exponent_group;
    wire [7:0]   hc_exponent;
    wire         hc_done;
    wire         table_request;
    wire         table_ready;
    wire [2:0]   table_chain;
    wire [6:0]   table_group;
    wire         table_imaginary;
    wire         table_acknowledge;
    wire [17:0]  table_read_data;
    wire [7:0]   table_count;
    wire         calibration_busy;
    wire         calibration_ok;
    wire         calibration_failed;
    wire [7:0]   weak_chains;
    wire         calibration_done_event;
    wire         calibration_failed_event;

    // The register map keeps the table read only, so the host write and
    // commit ports of the estimator stay idle.
    /* verilator lint_off UNUSEDSIGNAL */
    wire         estimate_ready;
    /* verilator lint_on UNUSEDSIGNAL */

    pilot_est estimator (
        .clk_core                 (clk_core),
        .rst_core                 (rst_estimator),
        .fft_valid                (estimate_valid),
        .fft_start                (estimate_start),
        .fft_chain                (frame_chain),
        .fft_bin                  (frame_bin),
        .fft_data                 (estimate_data),
        .fft_ready                (estimate_ready),
        .frame_burst              (estimate_burst),
        .frame_transmitter        (estimate_transmitter),
        .active_mask              (estimate_mask),
        .window_open              (window_open),
        .window_cut               (window_cut),
        .ref_chain                (ref_chain),
        .threshold                (coupling_threshold),
        .frame_boundary           (frame_start),
        .rx_distance              (status_rx_distance[15:8]),
        .hc_write_enable          (hc_write_enable),
        .hc_write_address         (hc_write_address),
        .hc_write_data            (hc_write_data),
        .hc_exponent_write        (hc_exponent_write),
        .hc_exponent_group        (hc_exponent_group),
        .hc_exponent              (hc_exponent),
        .hc_done                  (hc_done),
        .table_ready              (table_ready),
        .table_request            (table_request),
        .table_write              (1'b0),
        .table_address            ({table_group, table_chain, table_imaginary}),
        .table_write_data         (18'd0),
        .table_commit             (1'b0),
        .table_read_data          (table_read_data),
        .table_acknowledge        (table_acknowledge),
        .table_valid              (table_valid),
        .table_distance           (table_distance),
        .table_count              (table_count),
        .calibration_busy         (calibration_busy),
        .calibration_ok           (calibration_ok),
        .calibration_failed       (calibration_failed),
        .weak_chains              (weak_chains),
        .calibration_done_event   (calibration_done_event),
        .calibration_failed_event (calibration_failed_event),
        .stream_error             (estimator_stream_error)
    );

    // weight engine behind the handover
    wire        hc_read_enable;
    wire [11:0] hc_read_address;
    wire [35:0] hc_read_data;

    hc_bank channel_store (
        .clk_core       (clk_core),
        .write_enable   (hc_write_enable),
        .write_address  (hc_write_address),
        .write_data     (hc_write_data),
        .exponent_write (hc_exponent_write),
        .exponent_group (hc_exponent_group),
        .exponent       (hc_exponent),
        .clk_weight     (clk_weight),
        .read_enable    (hc_read_enable),
        .read_address   (hc_read_address),
        .read_data      (hc_read_data)
    );

    wire        pass_request;
    wire        pass_bank;
    wire        pass_pending;
    wire        bank_valid;
    wire [5:0]  lane_count0;
    wire [5:0]  lane_count1;
    wire        weight_reset_pending_core;
    wire        engine_start;
    wire        engine_bank;
    wire [3:0]  engine_mask;
    wire [15:0] engine_beta;
    wire [15:0] engine_floor;
    wire        engine_busy;
    wire [1:0]  group_done_toggle;
    wire        store_write_enable;

    // The precoder decides readiness from the lane counts itself.
    /* verilator lint_off UNUSEDSIGNAL */
    wire        handover_ready;
    wire        handover_read_bank;
    wire        handover_pass_done;
    /* verilator lint_on UNUSEDSIGNAL */

    weight_handover handover (
        .clk_core                 (clk_core),
        .rst_core                 (rst_handover),
        .pass_request             (pass_request),
        .pass_bank                (pass_bank),
        .pass_mask                (active_mask),
        .pass_beta                (beta),
        .pass_floor               (pivot_floor),
        .pass_generation          (pilot_generation),
        .pass_pending             (pass_pending),
        .ready_position           (7'd0),
        .current_generation       (beam_generation),
        .ready                    (handover_ready),
        .read_bank                (handover_read_bank),
        .bank_valid               (bank_valid),
        .lane_count0              (lane_count0),
        .lane_count1              (lane_count1),
        .pass_done                (handover_pass_done),
        .weight_reset_pending     (weight_reset_pending_core),
        .weight_reset_ack         (weight_reset_acknowledge),
        .clk_weight               (clk_weight),
        .rst_weight               (rst_weight),
        .engine_start             (engine_start),
        .engine_bank              (engine_bank),
        .engine_mask              (engine_mask),
        .engine_beta              (engine_beta),
        .engine_floor             (engine_floor),
        .engine_busy              (engine_busy),
        .group_done_toggle        (group_done_toggle),
        .write_enable             (store_write_enable)
    );

    wire        engine_w_we;
    wire [12:0] engine_w_addr;
    wire [35:0] engine_w_data;
    wire        engine_x_we;
    wire [7:0]  engine_x_addr;
    wire [15:0] engine_x_data;
    wire [15:0] engine_pass_cycles;
    wire [27:0] engine_floored;
    wire [15:0] engine_saturated;

    // Groups that had no active user are visible in the status words only.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [6:0]  engine_empty;
    /* verilator lint_on UNUSEDSIGNAL */

    weight_engine engine (
        .clk_weight        (clk_weight),
        .rst_weight        (rst_weight),
        .start             (engine_start),
        .bank              (engine_bank),
        .active_mask       (engine_mask),
        .beta              (engine_beta),
        .floor             (engine_floor),
        .hc_rd_en          (hc_read_enable),
        .hc_rd_addr        (hc_read_address),
        .hc_rd_data        (hc_read_data),
        .w_we              (engine_w_we),
        .w_addr            (engine_w_addr),
        .w_data            (engine_w_data),
        .x_we              (engine_x_we),
        .x_addr            (engine_x_addr),
        .x_data            (engine_x_data),
        .group_done_toggle (group_done_toggle),
        .busy              (engine_busy),
        .pass_cycles       (engine_pass_cycles),
        .floored_count     (engine_floored),
        .saturated_count   (engine_saturated),
        .empty_count       (engine_empty)
    );

    wire store_w_we = engine_w_we && store_write_enable;
    wire store_x_we = engine_x_we && store_write_enable;

    wire         weight_read;
    wire         weight_bank;
    wire [8:0]   weight_address;
    wire [287:0] weight_data;
    wire [15:0]  weight_status;

    // The status word also carries the floored, empty and saturation flags,
    // which the precoder does not use.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0]  weight_status_word = weight_status;
    /* verilator lint_on UNUSEDSIGNAL */

    weight_store weights (
        .clk_weight (clk_weight),
        .w_we       (store_w_we),
        .w_addr     (engine_w_addr),
        .w_data     (engine_w_data),
        .x_we       (store_x_we),
        .x_addr     (engine_x_addr),
        .x_data     (engine_x_data),
        .clk_core   (clk_core),
        .rd_en      (weight_read),
        .rd_addr    ({weight_bank, weight_address}),
        .rd_data    (weight_data),
        .x_rd_en    (weight_read),
        .x_rd_addr  ({weight_bank, weight_address[8:2]}),
        .x_rd_data  (weight_status)
    );

    // slot ownership of the weights
    wire [1:0]  deadline;
    wire        late_mute;
    wire        pass_begin;
    wire        pass_busy;
    wire        precoder_bank_valid;
    wire [6:0]  zeroed_groups;
    wire        stale_event;
    wire        slot_muted_event;
    wire        last_slot_muted;
    wire [7:0]  scale_zeroed;
    wire [15:0] engine_cycles;
    wire [15:0] engine_cycles_max;
    wire [7:0]  floored_groups;
    wire [31:0] floored_users;
    wire [7:0]  engine_saturated_increment;
    wire [31:0] floored_user_increment;
    wire [7:0]  floored_group_increment;

    weight_glue slot_weights (
        .clk_core                  (clk_core),
        .rst_core                  (rst_slot_weights),
        .timing_valid              (timing_valid),
        .slot_start                (slot_start),
        .pilot_start               (pilot_start),
        .slot                      (slot),
        .symbol                    (symbol),
        .calibration_active        (calibration_active),
        .pilot_generation          (pilot_generation),
        .beam_generation           (beam_generation),
        .symbol4_deadline          (deadline[0]),
        .late_mute                 (late_mute),
        .datapath_mute             (datapath_mute),
        .rx_ready                  (rx_ready),
        .distance_mute             (distance_mute),
        .table_valid               (table_valid),
        .hc_done                   (hc_done),
        .pass_pending              (pass_pending),
        .bank_valid                (bank_valid),
        .lane_count0               (lane_count0),
        .lane_count1               (lane_count1),
        .precoder_busy             (pass_busy),
        .zeroed_groups             (zeroed_groups),
        .pass_request              (pass_request),
        .pass_bank                 (pass_bank),
        .precoder_bank_valid       (precoder_bank_valid),
        .weight_reset_pending      (weight_reset_pending),
        .weight_reset_pending_core (weight_reset_pending_core),
        .slot_mute                 (slot_mute),
        .stale_event               (stale_event),
        .slot_muted_event          (slot_muted_event),
        .last_slot_muted           (last_slot_muted),
        .datapath_ready            (datapath_ready),
        .scale_zeroed              (scale_zeroed),
        .clk_weight                (clk_weight),
        .rst_weight                (rst_weight),
        .engine_start              (engine_start),
        .engine_busy               (engine_busy),
        .engine_pass_cycles        (engine_pass_cycles),
        .engine_floored            (engine_floored),
        .engine_saturated          (engine_saturated),
        .status_write              (store_x_we),
        .status_floored            (engine_x_data[13:10]),
        .engine_cycles             (engine_cycles),
        .engine_cycles_max         (engine_cycles_max),
        .floored_groups            (floored_groups),
        .floored_users             (floored_users),
        .saturated_increment       (engine_saturated_increment),
        .floored_user_increment    (floored_user_increment),
        .floored_group_increment   (floored_group_increment)
    );

    // precoder and mapper
    wire         symbol_valid;
    wire         symbol_ready;
    wire [127:0] symbol_data;
    wire         group_zeroed;
    wire [2:0]   precoder_saturations;

    // Overruns cannot happen while the glue starts a pass only on an idle precoder.
    /* verilator lint_off UNUSEDSIGNAL */
    wire         pass_overrun;
    /* verilator lint_on UNUSEDSIGNAL */

    precoder precode (
        .clk_core       (clk_core),
        .rst_core       (rst_precode),
        .pass_start     (pass_request),
        .pass_bank      (pass_bank),
        .pass_abort     (deadline[1]),
        .tx_scale       (tx_scale[8 * data_set +: 8]),
        .pass_begin     (pass_begin),
        .pass_busy      (pass_busy),
        .pass_overrun   (pass_overrun),
        .bank_valid     (precoder_bank_valid),
        .lane_groups0   (lane_count0),
        .lane_groups1   (lane_count1),
        .weight_read    (weight_read),
        .weight_bank    (weight_bank),
        .weight_address (weight_address),
        .weight_data    (weight_data),
        .exponent_data  (weight_status[9:0]),
        .symbol_valid   (symbol_valid),
        .symbol_ready   (symbol_ready),
        .symbol_data    (symbol_data),
        .ifft_ready     (tx_ifft_ready),
        .ifft_valid     (tx_ifft_valid),
        .ifft_start     (tx_ifft_start),
        .ifft_chain     (tx_ifft_chain),
        .ifft_re        (tx_ifft_re),
        .ifft_im        (tx_ifft_im),
        .group_zeroed   (group_zeroed),
        .zeroed_groups  (zeroed_groups),
        .saturations    (precoder_saturations)
    );

    wire        payload_valid;
    wire        payload_ready;
    wire [1:0]  payload_user;
    wire        payload_slot;
    wire        payload_symbol;
    wire [10:0] payload_address;
    wire [7:0]  payload_data;
    wire        fill_valid;
    wire        fill_ready;
    wire [1:0]  fill_user;
    wire        fill_slot;
    wire        fill_symbol;
    wire [1:0]  fill_modulation;
    wire        users_valid;
    wire [3:0]  users_missing;
    wire [3:0]  users_mismatched;
    wire        word_write;
    wire [1:0]  word_user;
    wire        word_slot;
    wire        word_symbol;
    wire [8:0]  word_address;
    wire [31:0] word_data;
    wire [3:0]  users_ready;
    wire        users_slot;

    user_glue user_buffers (
        .clk_core           (clk_core),
        .rst_core           (rst_user_buffers),
        .timing_valid       (timing_valid),
        .slot_start         (slot_start),
        .deadline_point     (deadline_point),
        .slot               (slot),
        .calibration_active (calibration_active),
        .active_mask        (active_mask),
        .modulation         (modulation),
        .byte_valid         (payload_valid),
        .byte_ready         (payload_ready),
        .byte_user          (payload_user),
        .byte_slot          (payload_slot),
        .byte_symbol        (payload_symbol),
        .byte_address       (payload_address),
        .byte_data          (payload_data),
        .fill_valid         (fill_valid),
        .fill_ready         (fill_ready),
        .fill_user          (fill_user),
        .fill_slot          (fill_slot),
        .fill_symbol        (fill_symbol),
        .fill_modulation    (fill_modulation),
        .users_valid        (users_valid),
        .users_missing      (users_missing),
        .users_mismatched   (users_mismatched),
        .word_write         (word_write),
        .word_user          (word_user),
        .word_slot          (word_slot),
        .word_symbol        (word_symbol),
        .word_address       (word_address),
        .word_data          (word_data),
        .users_ready        (users_ready),
        .users_slot         (users_slot)
    );

    // The fronthaul hands the payload over in clk_core, so the mapper's
    // buffer write port runs on clk_core too.
    user_map mapper (
        .rgmii_rxc     (clk_core),
        .rst_rgmii     (rst_mapper),
        .write_enable  (word_write),
        .write_user    (word_user),
        .write_slot    (word_slot),
        .write_symbol  (word_symbol),
        .write_address (word_address),
        .write_data    (word_data),
        .clk_core      (clk_core),
        .rst_core      (rst_mapper),
        .users_valid   (users_valid),
        .users_ready   (users_ready),
        .users_slot    (users_slot),
        .modulation    (modulation),
        .pass_begin    (pass_begin),
        .symbol_valid  (symbol_valid),
        .symbol_ready  (symbol_ready),
        .symbol_data   (symbol_data)
    );

    // transmit side
    wire [3:0] dac_clipped;

    // Store completion is only watched by the testbench.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0] store_complete;
    /* verilator lint_on UNUSEDSIGNAL */

    lvds_tx transmit (
        .clk_core       (clk_core),
        .rst_core       (rst_transmit),
        .timing_valid   (timing_valid),
        .sample_phase   (sample_phase),
        .jump           (jump),
        .slot           (slot),
        .symbol         (symbol),
        .symbol_sample  (symbol_sample),
        .symbol_use     (symbol_use),
        .symbol_tx_mask (symbol_tx_mask),
        .cal_chain      (cal_chain),
        .mute           (datapath_mute),
        .slot_mute      (slot_mute),
        .pn_amplitude   (pn_amplitude),
        .pn_chain_mask  (pn_chain_mask),
        .cal_amplitude  (cal_amplitude),
        .pass_begin     (pass_begin),
        .ifft_valid     (store_valid),
        .ifft_start     (store_start),
        .ifft_chain     (frame_chain),
        .ifft_bin       (frame_bin),
        .ifft_re        (frame_re),
        .ifft_im        (frame_im),
        .store_complete (store_complete),
        .deadline       (deadline),
        .late_mute      (late_mute),
        .dac_clipped    (dac_clipped),
        .tx_nibble      (tx_nibble)
    );

    // frame timing, T/R, beams and the supervisor
    wire        beam_valid;
    wire        beam_ready;
    wire        beam_write;
    wire [1:0]  beam_set;
    wire [2:0]  beam_subarray;
    wire [3:0]  beam_word;
    wire [31:0] beam_write_data;
    wire        beam_read_valid;
    wire [31:0] beam_read_data;

    timing timing (
        .clk_core            (clk_core),
        .rst_core            (rst_timing),
        .marker_tx           (marker_tx),
        .tx_phase_chosen     (tx_phase_chosen),
        .pps_in              (pps_in),
        .pps_offset          (pps_offset),
        .pps_window          (pps_window),
        .calibration_request (calibration_request),
        .fh_frame_valid      (fh_frame_valid),
        .mute                (config_missing || mute_forced),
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
        .phase_error         (tx_phase_error),
        .marker_fault        (tx_marker_fault),
        .marker_slip         (tx_marker_slip),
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

    // status, counters and interrupts
    wire [31:0]  status_mute;
    wire [31:0]  status_calibration;
    wire [31:0]  status_cal_distance;
    wire [111:0] counter_increment;
    wire [11:0]  irq_event;

    core_status status (
        .clk_core                 (clk_core),
        .rst_core                 (rst_status),
        .config_missing           (config_missing),
        .mute_forced              (mute_forced),
        .pps_mute                 (pps_mute),
        .fronthaul_mute           (fronthaul_mute),
        .distance_mute            (distance_mute),
        .table_valid              (table_valid),
        .datapath_ready           (datapath_ready),
        .rx_ready                 (rx_ready),
        .last_slot_muted          (last_slot_muted),
        .dac_tx_en                (dac_tx_en),
        .calibration_busy         (calibration_busy),
        .calibration_ok           (calibration_ok),
        .calibration_failed       (calibration_failed),
        .calibration_frame        (calibration_frame),
        .weak_chains              (weak_chains),
        .table_count              (table_count),
        .table_distance           (table_distance),
        .late_mute                (late_mute),
        .stale_event              (stale_event),
        .saturated_forward        (saturated_forward),
        .saturated_inverse        (saturated_inverse),
        .dac_clipped              (dac_clipped),
        .engine_saturated         (engine_saturated_increment),
        .precoder_saturated       (precoder_saturations),
        .floored_user_increment   (floored_user_increment),
        .floored_group_increment  (floored_group_increment),
        .group_zeroed             (group_zeroed),
        .fh_loss_event            (fh_loss_event),
        .pps_loss_event           (pps_loss_event),
        .calibration_done_event   (calibration_done_event),
        .calibration_failed_event (calibration_failed_event),
        .distance_event           (distance_event),
        .lane_alarm_event         (lane_alarm_event),
        .word_margin_event        (word_margin_event),
        .slot_muted_event         (slot_muted_event),
        .status_mute              (status_mute),
        .status_calibration       (status_calibration),
        .status_cal_distance      (status_cal_distance),
        .counter_increment        (counter_increment),
        .irq_event                (irq_event)
    );

    // fronthaul, register block and host interfaces
    // The frame slot is not used, the watchdog takes any valid frame.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0]  fh_frame_valid_slot;
    wire        shadow_update;
    /* verilator lint_on UNUSEDSIGNAL */

    fronthaul fronthaul (
        .clk_sys              (clk_sys),
        .rst_sys              (rst_sys),
        .clk_core             (clk_core),
        .rst_core             (rst_fronthaul),
        .sclk_rx              (sclk_rx),
        .rst_rx               (rst_rx),
        .clk_osc              (clk_osc),
        .rst_osc              (rst_osc),
        .rgmii_rxc            (rgmii_rxc),
        .rst_rgmii            (rst_rgmii),
        .host_sclk            (host_sclk),
        .host_cs_n            (host_cs_n),
        .host_mosi            (host_mosi),
        .host_miso            (host_miso),
        .host_irq_n           (host_irq_n),
        .phy_mdc              (phy_mdc),
        .phy_mdio_in          (phy_mdio_in),
        .phy_mdio_out         (phy_mdio_out),
        .phy_mdio_enable      (phy_mdio_enable),
        .phy_reset_n          (phy_reset_n),
        .reset_toggle         (reset_toggle),
        .rgmii_tx_data        (rgmii_tx_data),
        .rgmii_tx_control     (rgmii_tx_control),
        .lock_status          (lock_status),
        .heartbeat_ok         (heartbeat_ok),
        .rx_phase             (rx_phase),
        .tx_phase             (tx_phase),
        .sample_ready         (sample_ready),
        .restart_count        (restart_count),
        .rx_phase_chosen      (rx_phase_chosen),
        .tx_phase_chosen      (tx_phase_chosen),
        .supervisor_mute      (supervisor_mute),
        .word_cut0            (word_cut0),
        .word_cut1            (word_cut1),
        .eye_min              (eye_min),
        .timing_valid         (timing_valid),
        .sample_strobe        (sample_strobe),
        .slot_sample          (slot_sample),
        .frame                (frame),
        .slot                 (slot),
        .calibration_frame    (calibration_frame),
        .calibration_start    (calibration_start),
        .calibration_active   (calibration_active),
        .config_missing       (config_missing),
        .mute_forced          (mute_forced),
        .shadow_update        (shadow_update),
        .active_mask          (active_mask),
        .modulation           (modulation),
        .beta                 (beta),
        .pivot_floor          (pivot_floor),
        .fft_mask             (fft_mask),
        .ifft_mask            (ifft_mask),
        .data_set             (data_set),
        .broadcast_set        (broadcast_set),
        .calibration_set      (calibration_set),
        .beam_length          (beam_length),
        .tx_scale             (tx_scale),
        .pn_chain_mask        (pn_chain_mask),
        .pn_amplitude         (pn_amplitude),
        .ref_chain            (ref_chain),
        .cal_amplitude        (cal_amplitude),
        .coupling_threshold   (coupling_threshold),
        .pps_window           (pps_window),
        .pps_offset           (pps_offset),
        .calibration_request  (calibration_request),
        .beam_valid           (beam_valid),
        .beam_ready           (beam_ready),
        .beam_write           (beam_write),
        .beam_set             (beam_set),
        .beam_subarray        (beam_subarray),
        .beam_word            (beam_word),
        .beam_write_data      (beam_write_data),
        .beam_read_valid      (beam_read_valid),
        .beam_read_data       (beam_read_data),
        .table_valid          (table_request),
        .table_ready          (table_ready),
        .table_chain          (table_chain),
        .table_group          (table_group),
        .table_imaginary      (table_imaginary),
        .table_read_valid     (table_acknowledge),
        .table_read_data      (table_read_data),
        .status_mute          (status_mute),
        .status_rx            (status_rx),
        .status_rx_distance   (status_rx_distance),
        .status_calibration   (status_calibration),
        .status_cal_distance  (status_cal_distance),
        .status_pps           (status_pps),
        .status_engine        ({scale_zeroed, floored_groups, engine_cycles}),
        .status_engine_max    ({16'd0, engine_cycles_max}),
        .status_floored_users (floored_users),
        .status_lanes         (status_lanes),
        .frames_seen          (frames_seen),
        .counter_increment    (counter_increment),
        .irq_event            (irq_event),
        .frame_valid          (fh_frame_valid),
        .frame_valid_slot     (fh_frame_valid_slot),
        .write_valid          (payload_valid),
        .write_ready          (payload_ready),
        .write_user           (payload_user),
        .write_slot           (payload_slot),
        .write_symbol         (payload_symbol),
        .write_address        (payload_address),
        .write_data           (payload_data),
        .fill_valid           (fill_valid),
        .fill_ready           (fill_ready),
        .fill_user            (fill_user),
        .fill_slot            (fill_slot),
        .fill_symbol          (fill_symbol),
        .fill_modulation      (fill_modulation),
        .users_valid          (users_valid),
        .users_missing        (users_missing),
        .users_mismatched     (users_mismatched),
        .rgmii_rx_data        (rgmii_rx_data),
        .rgmii_rx_control     (rgmii_rx_control)
    );

endmodule
