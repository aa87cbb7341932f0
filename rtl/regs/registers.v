// Register block: host SPI, register bank, MDIO and the crossings to clk_core, sclk_rx and clk_osc

module registers (
    input  wire          clk_sys,
    input  wire          rst_sys,
    input  wire          clk_core,
    input  wire          rst_core,
    input  wire          sclk_rx,
    input  wire          rst_rx,
    input  wire          clk_osc,
    input  wire          rst_osc,

    // pins
    input  wire          host_sclk,
    input  wire          host_cs_n,
    input  wire          host_mosi,
    output wire          host_miso,
    output wire          host_irq_n,
    output wire          phy_mdc,
    input  wire          phy_mdio_in,
    output wire          phy_mdio_out,
    output wire          phy_mdio_enable,
    output wire          phy_reset_n,

    // clk_sys
    output wire [4:0]    reset_toggle,
    output wire [111:0]  mac_fields,
    output wire          status_enable,
    output wire [2:0]    mute_low_bits,
    input  wire          status_frame_sent,

    // clk_osc
    input  wire [2:0]    lock_status,
    input  wire          heartbeat_ok,
    input  wire          rx_phase,
    input  wire          tx_phase,
    input  wire          sample_ready,
    input  wire [7:0]    restart_count,
    input  wire          rx_phase_chosen,
    input  wire          tx_phase_chosen,
    input  wire          supervisor_mute,

    // sclk_rx
    output wire [3:0]    word_cut0,
    output wire [3:0]    word_cut1,
    output wire [6:0]    eye_min,

    // clk_core timing
    input  wire          shadow_point,
    input  wire [7:0]    frame,
    input  wire [4:0]    slot,
    input  wire          calibration_start,
    input  wire          calibration_active,

    // clk_core configuration
    output wire          config_missing,
    output wire          mute_forced,
    output wire          shadow_update,
    output wire [3:0]    active_mask,
    output wire [7:0]    modulation,
    output wire [15:0]   beta,
    output wire [15:0]   pivot_floor,
    output wire [10:0]   fft_mask,
    output wire [10:0]   ifft_mask,
    output wire [1:0]    data_set,
    output wire [1:0]    broadcast_set,
    output wire [1:0]    calibration_set,
    output wire [39:0]   beam_length,
    output wire [31:0]   tx_scale,
    output wire [7:0]    pn_chain_mask,
    output wire [8:0]    pn_amplitude,
    output wire [2:0]    ref_chain,
    output wire [8:0]    cal_amplitude,
    output wire [31:0]   coupling_threshold,
    output wire [3:0]    pps_window,
    output wire [18:0]   pps_offset,
    output wire          calibration_request,

    // clk_core windows
    output wire          beam_valid,
    input  wire          beam_ready,
    output wire          beam_write,
    output wire [1:0]    beam_set,
    output wire [2:0]    beam_subarray,
    output wire [3:0]    beam_word,
    output wire [31:0]   beam_write_data,
    input  wire          beam_read_valid,
    input  wire [31:0]   beam_read_data,
    output wire          table_valid,
    input  wire          table_ready,
    output wire [2:0]    table_chain,
    output wire [6:0]    table_group,
    output wire          table_imaginary,
    input  wire          table_read_valid,
    input  wire [17:0]   table_read_data,

    // clk_core status
    input  wire [31:0]   status_mute,
    input  wire [31:0]   status_rx,
    input  wire [31:0]   status_rx_distance,
    input  wire [31:0]   status_calibration,
    input  wire [31:0]   status_cal_distance,
    input  wire [31:0]   status_pps,
    input  wire [31:0]   status_engine,
    input  wire [31:0]   status_engine_max,
    input  wire [31:0]   status_floored_users,
    input  wire [575:0]  status_lanes,
    input  wire          frames_seen,
    input  wire [7:0]    buffer_state,
    input  wire [111:0]  counter_increment,
    input  wire [18:0]   frame_increment,
    input  wire [11:0]   irq_event,
    output wire [31:0]   mute_word,
    output wire [31:0]   calibration_word,
    output wire [31:0]   link_word
);

    // host SPI
    wire        write_valid;
    wire [13:0] write_address;
    wire [31:0] write_data;
    wire        read_valid;
    wire [13:0] read_address;
    wire [13:0] address_next;
    wire        read_done;
    wire [31:0] read_data;
    wire        transfer_error;

    host_spi spi (
        .clk_sys        (clk_sys),
        .rst_sys        (rst_sys),
        .host_sclk      (host_sclk),
        .host_cs_n      (host_cs_n),
        .host_mosi      (host_mosi),
        .host_miso      (host_miso),
        .write_valid    (write_valid),
        .write_address  (write_address),
        .write_data     (write_data),
        .read_valid     (read_valid),
        .read_address   (read_address),
        .address_next   (address_next),
        .read_done      (read_done),
        .read_data      (read_data),
        .transfer_error (transfer_error)
    );

    // bank
    wire          config_missing_sys;
    wire          mute_forced_sys;
    wire          shadow_request_sys;
    wire          shadow_send;
    wire [144:0]  shadow_copy;
    wire [83:0]   immediate_fields;
    wire [14:0]   rx_fields;
    wire          calibration_write;
    wire          calibration_busy;
    wire          mdio_start;
    wire [26:0]   mdio_command;
    wire          mdio_busy;
    wire [15:0]   mdio_read_data;
    wire          mdio_read_valid;
    wire          core_in_reset;
    wire          window_send;
    wire [44:0]   window_request;
    wire          window_busy;
    wire          window_abort;
    wire          window_response_valid;
    wire [31:0]   window_response;
    wire          window_write_toggle;
    wire          window_write_seen;
    wire          snapshot_valid;
    wire          snapshot_bank_sys;
    wire [7:0]    status_address;
    wire [31:0]   status_word;
    wire          clock_valid;
    wire [18:0]   clock_fields;

    register_bank bank (
        .clk_sys               (clk_sys),
        .rst_sys               (rst_sys),
        .write_valid           (write_valid),
        .write_address         (write_address),
        .write_data            (write_data),
        .read_valid            (read_valid),
        .read_address          (read_address),
        .address_next          (address_next),
        .read_done             (read_done),
        .read_data             (read_data),
        .transfer_error        (transfer_error),
        .config_missing        (config_missing_sys),
        .mute_forced           (mute_forced_sys),
        .shadow_request        (shadow_request_sys),
        .shadow_send           (shadow_send),
        .shadow_copy           (shadow_copy),
        .immediate_fields      (immediate_fields),
        .rx_fields             (rx_fields),
        .mac_fields      (mac_fields),
        .status_enable         (status_enable),
        .phy_reset_n           (phy_reset_n),
        .calibration_write     (calibration_write),
        .calibration_busy      (calibration_busy),
        .reset_toggle          (reset_toggle),
        .mdio_start            (mdio_start),
        .mdio_command          (mdio_command),
        .mdio_busy             (mdio_busy),
        .mdio_read_data        (mdio_read_data),
        .mdio_read_valid       (mdio_read_valid),
        .core_in_reset         (core_in_reset),
        .window_send           (window_send),
        .window_request        (window_request),
        .window_busy           (window_busy),
        .window_abort          (window_abort),
        .window_response_valid (window_response_valid),
        .window_response       (window_response),
        .window_write_toggle   (window_write_seen),
        .snapshot_valid        (snapshot_valid),
        .snapshot_bank         (snapshot_bank_sys),
        .status_address        (status_address),
        .status_word           (status_word),
        .clock_valid           (clock_valid),
        .clock_fields          (clock_fields),
        .mute_low_bits         (mute_low_bits),
        .status_frame_sent     (status_frame_sent),
        .host_irq_n            (host_irq_n)
    );

    mdio_master mdio (
        .clk_sys         (clk_sys),
        .rst_sys         (rst_sys),
        .start           (mdio_start),
        .command         (mdio_command),
        .busy            (mdio_busy),
        .read_data       (mdio_read_data),
        .read_valid      (mdio_read_valid),
        .phy_mdc         (phy_mdc),
        .phy_mdio_in     (phy_mdio_in),
        .phy_mdio_out    (phy_mdio_out),
        .phy_mdio_enable (phy_mdio_enable)
    );

    // clk_core side
    wire          shadow_request_core;
    wire          shadow_request_busy;
    wire          shadow_valid;
    wire [144:0]  shadow_data;
    wire          immediate_valid;
    wire [83:0]   immediate_data;
    wire          calibration_seen;
    wire          calibration_acknowledge;
    wire          window_valid;
    wire [44:0]   window_data;
    wire          window_response_send;
    wire [31:0]   window_response_core;
    wire          status_write;
    wire [7:0]    status_write_address;
    wire [31:0]   status_write_data;
    wire          snapshot_send;
    wire          snapshot_bank_core;
    wire          snapshot_busy;

    register_core core (
        .clk_core                (clk_core),
        .rst_core                (rst_core),
        .shadow_point            (shadow_point),
        .frame                   (frame),
        .slot                    (slot),
        .shadow_request          (shadow_request_core),
        .shadow_request_busy     (shadow_request_busy),
        .shadow_valid            (shadow_valid),
        .shadow_data             (shadow_data),
        .immediate_valid         (immediate_valid),
        .immediate_data          (immediate_data),
        .shadow_update           (shadow_update),
        .active_mask             (active_mask),
        .modulation              (modulation),
        .beta                    (beta),
        .pivot_floor             (pivot_floor),
        .fft_mask                (fft_mask),
        .ifft_mask               (ifft_mask),
        .data_set                (data_set),
        .broadcast_set           (broadcast_set),
        .calibration_set         (calibration_set),
        .beam_length             (beam_length),
        .tx_scale                (tx_scale),
        .pn_chain_mask           (pn_chain_mask),
        .pn_amplitude            (pn_amplitude),
        .ref_chain               (ref_chain),
        .cal_amplitude           (cal_amplitude),
        .coupling_threshold      (coupling_threshold),
        .pps_window              (pps_window),
        .pps_offset              (pps_offset),
        .calibration_seen        (calibration_seen),
        .calibration_acknowledge (calibration_acknowledge),
        .calibration_request     (calibration_request),
        .calibration_start       (calibration_start),
        .calibration_active      (calibration_active),
        .window_valid            (window_valid),
        .window_data             (window_data),
        .window_response_send    (window_response_send),
        .window_response         (window_response_core),
        .window_write_toggle     (window_write_toggle),
        .beam_valid              (beam_valid),
        .beam_ready              (beam_ready),
        .beam_write              (beam_write),
        .beam_set                (beam_set),
        .beam_subarray           (beam_subarray),
        .beam_word               (beam_word),
        .beam_write_data         (beam_write_data),
        .beam_read_valid         (beam_read_valid),
        .beam_read_data          (beam_read_data),
        .table_valid             (table_valid),
        .table_ready             (table_ready),
        .table_chain             (table_chain),
        .table_group             (table_group),
        .table_imaginary         (table_imaginary),
        .table_read_valid        (table_read_valid),
        .table_read_data         (table_read_data),
        .status_mute             (status_mute),
        .status_rx               (status_rx),
        .status_rx_distance      (status_rx_distance),
        .status_calibration      (status_calibration),
        .status_cal_distance     (status_cal_distance),
        .status_pps              (status_pps),
        .status_engine           (status_engine),
        .status_engine_max       (status_engine_max),
        .status_floored_users    (status_floored_users),
        .status_lanes            (status_lanes),
        .frames_seen             (frames_seen),
        .buffer_state            (buffer_state),
        .counter_increment       (counter_increment),
        .frame_increment     (frame_increment),
        .irq_event               (irq_event),
        .status_write            (status_write),
        .status_write_address    (status_write_address),
        .status_write_data       (status_write_data),
        .snapshot_send           (snapshot_send),
        .snapshot_bank           (snapshot_bank_core),
        .snapshot_busy           (snapshot_busy),
        .mute_word               (mute_word),
        .calibration_word        (calibration_word),
        .link_word          (link_word)
    );

    status_ram ram (
        .clk_core      (clk_core),
        .write         (status_write),
        .write_address (status_write_address),
        .write_data    (status_write_data),
        .clk_sys       (clk_sys),
        .read_address  (status_address),
        .read_data     (status_word)
    );

    // crossings
    // These outputs of the crossings have no use here: the copies they belong
    // to are sent once per request or resent as soon as they are taken.
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_request_data;
    wire shadow_busy;
    wire immediate_busy;
    wire rx_fields_valid;
    wire rx_busy;
    wire response_busy;
    wire shadow_request_done;
    wire shadow_done;
    wire immediate_done;
    wire rx_done;
    wire window_done;
    wire response_done;
    wire snapshot_done;
    wire clock_done;
    /* verilator lint_on UNUSEDSIGNAL */

    cdc_bundle #(.WIDTH(1)) cross_shadow_request (
        .source_clock      (clk_core),
        .source_reset      (rst_core),
        .send              (shadow_request_core),
        .source_data       (1'b0),
        .source_busy       (shadow_request_busy),
        .source_done       (shadow_request_done),
        .destination_clock (clk_sys),
        .destination_reset (rst_sys),
        .destination_ready (1'b1),
        .destination_data  (unused_request_data),
        .destination_valid (shadow_request_sys)
    );

    cdc_bundle #(.WIDTH(145), .SOURCE_HOLDS(1), .DESTINATION_REGISTER(0)) cross_shadow (
        .source_clock      (clk_sys),
        .source_reset      (rst_sys),
        .send              (shadow_send),
        .source_data       (shadow_copy),
        .source_busy       (shadow_busy),
        .source_done       (shadow_done),
        .destination_clock (clk_core),
        .destination_reset (rst_core),
        .destination_ready (1'b1),
        .destination_data  (shadow_data),
        .destination_valid (shadow_valid)
    );

    // Fields without a slot rule are resent whenever the last copy is taken.
    cdc_bundle #(.WIDTH(84), .INIT({19'd0, 4'd3, 32'd0, 9'd256, 3'd0, 9'd256, 8'hff})) cross_immediate (
        .source_clock      (clk_sys),
        .source_reset      (rst_sys),
        .send              (1'b1),
        .source_data       (immediate_fields),
        .source_busy       (immediate_busy),
        .source_done       (immediate_done),
        .destination_clock (clk_core),
        .destination_reset (rst_core),
        .destination_ready (1'b1),
        .destination_data  (immediate_data),
        .destination_valid (immediate_valid)
    );

    cdc_bundle #(.WIDTH(15), .INIT({7'd24, 4'd6, 4'd6})) cross_rx (
        .source_clock      (clk_sys),
        .source_reset      (rst_sys),
        .send              (1'b1),
        .source_data       (rx_fields),
        .source_busy       (rx_busy),
        .source_done       (rx_done),
        .destination_clock (sclk_rx),
        .destination_reset (rst_rx),
        .destination_ready (1'b1),
        .destination_data  ({eye_min, word_cut1, word_cut0}),
        .destination_valid (rx_fields_valid)
    );

    // A window access is withdrawn when clk_core enters reset, before the
    // reset can end, so an access that clk_sys has refused never lands later.
    cdc_bundle #(.WIDTH(45), .SOURCE_HOLDS(1), .DESTINATION_REGISTER(0)) cross_window (
        .source_clock      (clk_sys),
        .source_reset      (rst_sys || window_abort),
        .send              (window_send),
        .source_data       (window_request),
        .source_busy       (window_busy),
        .source_done       (window_done),
        .destination_clock (clk_core),
        .destination_reset (rst_core),
        .destination_ready (1'b1),
        .destination_data  (window_data),
        .destination_valid (window_valid)
    );

    cdc_bundle #(.WIDTH(32), .SOURCE_HOLDS(1), .DESTINATION_REGISTER(0)) cross_window_response (
        .source_clock      (clk_core),
        .source_reset      (rst_core),
        .send              (window_response_send),
        .source_data       (window_response_core),
        .source_busy       (response_busy),
        .source_done       (response_done),
        .destination_clock (clk_sys),
        .destination_reset (rst_sys),
        .destination_ready (1'b1),
        .destination_data  (window_response),
        .destination_valid (window_response_valid)
    );

    cdc_bundle #(.WIDTH(1)) cross_snapshot (
        .source_clock      (clk_core),
        .source_reset      (1'b0),
        .send              (snapshot_send),
        .source_data       (snapshot_bank_core),
        .source_busy       (snapshot_busy),
        .source_done       (snapshot_done),
        .destination_clock (clk_sys),
        .destination_reset (rst_sys),
        .destination_ready (1'b1),
        .destination_data  (snapshot_bank_sys),
        .destination_valid (snapshot_valid)
    );

    sync_bit sync_core_reset (.clock(clk_sys), .d(rst_core), .q(core_in_reset));
    sync_bit sync_window_write (.clock(clk_sys), .d(window_write_toggle), .q(window_write_seen));

    // clk_osc status, with a sticky lock loss so that a short loss between
    // two copies still raises PLL_UNLOCK
    reg  [2:0] lock_last;
    reg        unlock_seen;
    wire       clock_busy;
    wire       clock_taken = !clock_busy;

    always @(posedge clk_osc)
        if (rst_osc) begin
            lock_last <= 3'd0;
            unlock_seen <= 1'b0;
        end else begin
            lock_last <= lock_status;
            unlock_seen <= (|(lock_last & ~lock_status)) || (unlock_seen && !clock_taken);
        end

    cdc_bundle #(.WIDTH(19), .DESTINATION_REGISTER(0)) cross_clock (
        .source_clock      (clk_osc),
        .source_reset      (rst_osc),
        .send              (1'b1),
        .source_data       ({supervisor_mute, unlock_seen, tx_phase_chosen, rx_phase_chosen, restart_count,
                             sample_ready, tx_phase, rx_phase, heartbeat_ok, lock_status}),
        .source_busy       (clock_busy),
        .source_done       (clock_done),
        .destination_clock (clk_sys),
        .destination_reset (rst_sys),
        .destination_ready (1'b1),
        .destination_data  (clock_fields),
        .destination_valid (clock_valid)
    );

    // calibration request, a level held until clk_core acknowledges
    reg  calibration_level;
    wire calibration_acknowledged;

    assign calibration_busy = calibration_level || calibration_acknowledged;

    always @(posedge clk_sys)
        if (rst_sys)
            calibration_level <= 1'b0;
        else if (calibration_acknowledged)
            calibration_level <= 1'b0;
        else if (calibration_write && !calibration_busy)
            calibration_level <= 1'b1;

    sync_bit sync_calibration (.clock(clk_core), .d(calibration_level), .q(calibration_seen));
    sync_bit sync_calibration_acknowledge (.clock(clk_sys), .d(calibration_acknowledge), .q(calibration_acknowledged));

    // mute request levels
    sync_bit #(.INIT(1'b1)) sync_config_missing (.clock(clk_core), .d(config_missing_sys), .q(config_missing));
    sync_bit sync_mute_forced (.clock(clk_core), .d(mute_forced_sys), .q(mute_forced));

endmodule
