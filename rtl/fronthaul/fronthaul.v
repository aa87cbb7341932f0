// Fronthaul unit: register block, RGMII receive and parser, status frames

module fronthaul (
    input  wire          clk_sys,
    input  wire          rst_sys,
    input  wire          clk_core,
    input  wire          rst_core,
    input  wire          sclk_rx,
    input  wire          rst_rx,
    input  wire          clk_osc,
    input  wire          rst_osc,
    input  wire          rgmii_rxc,
    input  wire          rst_rgmii,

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
    output wire [7:0]    rgmii_tx_data,
    output wire [1:0]    rgmii_tx_control,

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
    input  wire          timing_valid,
    input  wire          sample_strobe,
    input  wire [13:0]   slot_sample,
    input  wire [7:0]    frame,
    input  wire [4:0]    slot,
    input  wire          calibration_frame,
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
    input  wire [111:0]  counter_increment,
    input  wire [11:0]   irq_event,

    // clk_core fronthaul
    output wire          frame_valid,
    output wire [4:0]    frame_valid_slot,

    // clk_core user map
    output wire          write_valid,
    input  wire          write_ready,
    output wire [1:0]    write_user,
    output wire          write_slot,
    output wire          write_symbol,
    output wire [10:0]   write_address,
    output wire [7:0]    write_data,
    output wire          fill_valid,
    input  wire          fill_ready,
    output wire [1:0]    fill_user,
    output wire          fill_slot,
    output wire          fill_symbol,
    output wire [1:0]    fill_modulation,
    input  wire          users_valid,
    input  wire [3:0]    users_missing,
    input  wire [3:0]    users_mismatched,

    // rgmii_rxc
    input  wire [7:0]    rgmii_rx_data,
    input  wire [1:0]    rgmii_rx_control
);

    // slot positions
    localparam [13:0] SHADOW_SAMPLE   = 14'd13168;
    localparam [13:0] DEADLINE_SAMPLE = 14'd14720;

    reg slot_start;
    reg shadow_point;
    reg deadline_point;

    always @(posedge clk_core)
        if (rst_core) begin
            slot_start <= 1'b0;
            shadow_point <= 1'b0;
            deadline_point <= 1'b0;
        end else begin
            slot_start <= sample_strobe && timing_valid && slot_sample == 14'd0;
            shadow_point <= sample_strobe && timing_valid && slot_sample == SHADOW_SAMPLE;
            deadline_point <= sample_strobe && timing_valid && slot_sample == DEADLINE_SAMPLE;
        end

    // register block
    wire [111:0] mac_fields;
    wire         status_enable;
    wire [2:0]   mute_low_bits;
    wire         status_frame_sent;
    wire [7:0]   buffer_state;
    wire [18:0]  frame_increment;
    // The status frame takes only the defined bits of these words.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0]  mute_word;
    wire [31:0]  calibration_word;
    wire [31:0]  link_word;
    /* verilator lint_on UNUSEDSIGNAL */

    registers registers (
        .clk_sys              (clk_sys),
        .rst_sys              (rst_sys),
        .clk_core             (clk_core),
        .rst_core             (rst_core),
        .sclk_rx              (sclk_rx),
        .rst_rx               (rst_rx),
        .clk_osc              (clk_osc),
        .rst_osc              (rst_osc),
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
        .mac_fields     (mac_fields),
        .status_enable        (status_enable),
        .mute_low_bits        (mute_low_bits),
        .status_frame_sent    (status_frame_sent),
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
        .shadow_point         (shadow_point),
        .frame                (frame),
        .slot                 (slot),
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
        .table_valid          (table_valid),
        .table_ready          (table_ready),
        .table_chain          (table_chain),
        .table_group          (table_group),
        .table_imaginary      (table_imaginary),
        .table_read_valid     (table_read_valid),
        .table_read_data      (table_read_data),
        .status_mute          (status_mute),
        .status_rx            (status_rx),
        .status_rx_distance   (status_rx_distance),
        .status_calibration   (status_calibration),
        .status_cal_distance  (status_cal_distance),
        .status_pps           (status_pps),
        .status_engine        (status_engine),
        .status_engine_max    (status_engine_max),
        .status_floored_users (status_floored_users),
        .status_lanes         (status_lanes),
        .frames_seen          (frames_seen),
        .buffer_state         (buffer_state),
        .counter_increment    (counter_increment),
        .frame_increment  (frame_increment),
        .irq_event            (irq_event),
        .mute_word            (mute_word),
        .calibration_word     (calibration_word),
        .link_word       (link_word)
    );

    // RGMII receive
    wire       byte_valid;
    wire [7:0] byte_data;
    wire       frame_end;
    wire       frame_good;

    rgmii_receive receive (
        .rgmii_rxc  (rgmii_rxc),
        .rst_rgmii  (rst_rgmii),
        .rx_data    (rgmii_rx_data),
        .rx_control (rgmii_rx_control),
        .byte_valid (byte_valid),
        .byte_data  (byte_data),
        .frame_end  (frame_end),
        .frame_good (frame_good)
    );

    // Our address and EtherType are resent to rgmii_rxc whenever the last
    // copy is taken, and the copy survives rst_rgmii.
    wire [63:0] parser_fields;

    // handshake outputs that no logic here needs
    /* verilator lint_off UNUSEDSIGNAL */
    wire        parser_fields_valid;
    wire        parser_fields_busy;
    wire        parser_fields_done;
    wire        result_done;
    wire        content_busy;
    wire        content_done;
    /* verilator lint_on UNUSEDSIGNAL */

    cdc_bundle #(.WIDTH(64), .INIT({16'h88B5, 48'h0200_0000_0001})) cross_parser_fields (
        .source_clock      (clk_sys),
        .source_reset      (rst_sys),
        .send              (1'b1),
        .source_data       ({mac_fields[111:96], mac_fields[47:0]}),
        .source_busy       (parser_fields_busy),
        .source_done       (parser_fields_done),
        .destination_clock (rgmii_rxc),
        .destination_reset (1'b0),
        .destination_ready (1'b1),
        .destination_data  (parser_fields),
        .destination_valid (parser_fields_valid)
    );

    // parser, payload FIFO and the crossings of targets and results
    wire        target_request;
    wire [36:0] target_word;
    wire        target_acknowledge;
    wire        result_send;
    wire [40:0] result_data;
    wire        result_busy;
    wire        result_valid;
    wire [40:0] result_core;
    wire [31:0] last_sequence;
    wire        fifo_write;
    wire [35:0] fifo_entry;
    wire [10:0] fifo_free;
    wire        fifo_valid;
    wire [35:0] fifo_read_entry;
    wire        fifo_take;

    frame_parser parser (
        .rgmii_rxc          (rgmii_rxc),
        .rst_rgmii          (rst_rgmii),
        .byte_valid         (byte_valid),
        .byte_data          (byte_data),
        .frame_end          (frame_end),
        .frame_good         (frame_good),
        .own_mac            (parser_fields[47:0]),
        .ethertype          (parser_fields[63:48]),
        .target_request     (target_request),
        .target_word        (target_word),
        .target_acknowledge (target_acknowledge),
        .result_send        (result_send),
        .result_data        (result_data),
        .result_busy        (result_busy),
        .fifo_write         (fifo_write),
        .fifo_entry         (fifo_entry),
        .fifo_free          (fifo_free)
    );

    // The FIFO reader stops while clk_core is in reset and the pointers
    // carry on across either reset.
    payload_fifo fifo (
        .write_clock (rgmii_rxc),
        .write       (fifo_write),
        .write_entry (fifo_entry),
        .free        (fifo_free),
        .read_clock  (clk_core),
        .read_enable (!rst_core),
        .read_valid  (fifo_valid),
        .read_entry  (fifo_read_entry),
        .take        (fifo_take)
    );

    // The result crossing has no source reset, like the parser's queue, so
    // a frame that has ended reaches clk_core even if rst_rgmii follows.
    cdc_bundle #(.WIDTH(41), .DESTINATION_REGISTER(0)) cross_result (
        .source_clock      (rgmii_rxc),
        .source_reset      (1'b0),
        .send              (result_send),
        .source_data       (result_data),
        .source_busy       (result_busy),
        .source_done       (result_done),
        .destination_clock (clk_core),
        .destination_reset (rst_core),
        .destination_ready (1'b1),
        .destination_data  (result_core),
        .destination_valid (result_valid)
    );

    fronthaul_core core (
        .clk_core            (clk_core),
        .rst_core            (rst_core),
        .timing_valid        (timing_valid),
        .deadline_point      (deadline_point),
        .slot_start          (slot_start),
        .frame               (frame),
        .slot                (slot),
        .calibration_frame   (calibration_frame),
        .target_request      (target_request),
        .target_word         (target_word),
        .target_acknowledge  (target_acknowledge),
        .fifo_valid          (fifo_valid),
        .fifo_entry          (fifo_read_entry),
        .fifo_take           (fifo_take),
        .result_valid        (result_valid),
        .result_data         (result_core),
        .write_valid         (write_valid),
        .write_ready         (write_ready),
        .write_user          (write_user),
        .write_slot          (write_slot),
        .write_symbol        (write_symbol),
        .write_address       (write_address),
        .write_data          (write_data),
        .fill_valid          (fill_valid),
        .fill_ready          (fill_ready),
        .fill_user           (fill_user),
        .fill_slot           (fill_slot),
        .fill_symbol         (fill_symbol),
        .fill_modulation     (fill_modulation),
        .users_valid         (users_valid),
        .users_missing       (users_missing),
        .users_mismatched    (users_mismatched),
        .frame_valid         (frame_valid),
        .frame_valid_slot    (frame_valid_slot),
        .last_sequence       (last_sequence),
        .buffer_state        (buffer_state),
        .frame_increment (frame_increment)
    );

    // status frames, content taken at each slot start
    // Only the bits that the register map defines cross.
    wire        content_valid;
    wire [82:0] content;

    cdc_bundle #(.WIDTH(83)) cross_status_frame (
        .source_clock      (clk_core),
        .source_reset      (rst_core),
        .send              (slot_start),
        .source_data       ({last_sequence, link_word[15:8], link_word[0], calibration_word[23:8],
                             calibration_word[4:0], mute_word[16], mute_word[9:3], slot, frame}),
        .source_busy       (content_busy),
        .source_done       (content_done),
        .destination_clock (clk_sys),
        .destination_reset (rst_sys),
        .destination_ready (1'b1),
        .destination_data  (content),
        .destination_valid (content_valid)
    );

    status_transmit transmit (
        .clk_sys          (clk_sys),
        .rst_sys          (rst_sys),
        .content_valid    (content_valid),
        .content          (content),
        .mute_low_bits    (mute_low_bits),
        .status_enable    (status_enable),
        .mac_fields (mac_fields),
        .tx_data          (rgmii_tx_data),
        .tx_control       (rgmii_tx_control),
        .frame_sent       (status_frame_sent)
    );

endmodule
