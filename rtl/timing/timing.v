// Frame timing, T/R and beam sequencing, and the transmit supervisor
//
// In clk_core the strobe is anchored to the PLL_TX marker, the counters run
// the slot and frame against PPS, and the frame table drives the capture
// windows, the T/R, PA and DAC enables and the beam loads. PPS and fronthaul
// loss mute the datapath within a few samples. On clk_osc the supervisor
// gives the permit that gates the PA and DAC enables at the pins.

module timing #(
    parameter FRAMES_PER_SECOND = 100
) (
    input  wire         clk_core,
    input  wire         rst_core,
    input  wire         marker_tx,
    input  wire         tx_phase_chosen,

    input  wire         pps_in,
    input  wire [18:0]  pps_offset,
    input  wire [3:0]   pps_window,
    input  wire         calibration_request,
    input  wire         fh_frame_valid,
    input  wire         mute,
    input  wire         slot_mute,

    input  wire         beam_valid,
    output wire         beam_ready,
    input  wire         beam_write,
    input  wire [1:0]   beam_set,
    input  wire [2:0]   beam_subarray,
    input  wire [3:0]   beam_word,
    input  wire [31:0]  beam_write_data,
    output wire         beam_read_valid,
    output wire [31:0]  beam_read_data,
    input  wire [1:0]   data_set,
    input  wire [1:0]   broadcast_set,
    input  wire [1:0]   calibration_set,
    input  wire [39:0]  beam_length,

    output wire         timing_valid,
    output wire         sample_strobe,
    output wire [1:0]   sample_phase,
    output wire [13:0]  slot_sample,
    output wire [2:0]   symbol,
    output wire [11:0]  symbol_sample,
    output wire [4:0]   slot,
    output wire [7:0]   frame,
    output wire         frame_start,
    output wire         jump,
    output wire [2:0]   symbol_use,
    output wire [7:0]   symbol_tx_mask,
    output wire [2:0]   cal_chain,
    output wire         capture_window,
    output wire         calibration_frame,
    output wire         calibration_start,
    output wire         calibration_cut,
    output wire         calibration_active,
    output wire         pilot_start,
    output wire         timing_mute,
    output wire         pps_mute,
    output wire         fronthaul_mute,
    output wire         frames_seen,
    output wire [7:0]   beam_generation,
    output wire [7:0]   pilot_generation,

    output wire [7:0]   tr_tx,
    output wire [7:0]   pa_en,
    output wire [1:0]   dac_tx_en,
    output wire         beam_sclk,
    output wire         beam_cs_n,
    output wire         beam_load,
    output wire [7:0]   beam_data,

    output wire [31:0]  status_pps,
    output wire         pps_loss_event,
    output wire         fh_loss_event,
    output wire         phase_error,
    output wire         marker_fault,
    output wire         marker_slip,
    output wire         beam_busy,

    input  wire         clk_osc,
    input  wire         rst_osc,
    input  wire [2:0]   lock_status,
    input  wire         sample_ready,
    input  wire         rx_ready,
    input  wire         datapath_ready,
    output wire         transmit_permit,
    output wire         heartbeat_ok,
    output wire         supervisor_mute,
    output wire [2:0]   supervisor_step
);

    // Strobe
    wire anchored;
    wire heartbeat;

    timing_strobe strobe (
        .clk          (clk_core),
        .rst          (rst_core),
        .marker       (marker_tx),
        .phase_chosen (tx_phase_chosen),
        .sample_phase (sample_phase),
        .anchored     (anchored),
        .phase_error  (phase_error),
        .marker_fault (marker_fault),
        .marker_slip  (marker_slip),
        .heartbeat    (heartbeat)
    );

    // Counters and table
    wire        pps;
    wire        realign;
    wire [15:0] word;
    wire [1:0]  pps_state;
    wire signed [7:0] pps_error;

    sync_bit sync_pps (.clock(clk_core), .d(pps_in), .q(pps));

    // Calibration window blocked
    wire permit;
    wire calibration_blocked = mute || timing_mute || !permit || !rx_ready;

    sync_bit sync_permit (.clock(clk_core), .d(transmit_permit), .q(permit));

    timing_frame #(
        .FRAMES_PER_SECOND (FRAMES_PER_SECOND)
    ) counters (
        .clk                 (clk_core),
        .rst                 (rst_core),
        .sample_phase        (sample_phase),
        .anchored            (anchored),
        .pps                 (pps),
        .pps_offset          (pps_offset),
        .pps_window          (pps_window),
        .calibration_request (calibration_request),
        .calibration_blocked (calibration_blocked),
        .calibration_start   (calibration_start),
        .calibration_cut     (calibration_cut),
        .running             (timing_valid),
        .slot_sample         (slot_sample),
        .symbol              (symbol),
        .symbol_sample       (symbol_sample),
        .slot                (slot),
        .frame               (frame),
        .frame_start         (frame_start),
        .calibration_frame   (calibration_frame),
        .word                (word),
        .capture_window      (capture_window),
        .jump                (jump),
        .realign             (realign),
        .pps_state           (pps_state),
        .pps_error           (pps_error),
        .pps_loss            (pps_loss_event)
    );

    assign sample_strobe = sample_phase == 2'd0 && timing_valid;
    assign symbol_tx_mask = word[7:0];
    assign symbol_use = word[10:8];
    assign cal_chain = word[13:11];
    assign calibration_active = calibration_frame && slot >= 5'd2 && slot <= 5'd5;
    assign pps_mute = pps_state != 2'd1;
    assign status_pps = {16'd0, pps_error, 6'd0, pps_state};

    // Fronthaul watchdog
    timing_fronthaul fronthaul (
        .clk          (clk_core),
        .rst          (rst_core),
        .sample_phase (sample_phase),
        .running      (timing_valid),
        .slot_sample  (slot_sample),
        .frame_valid  (fh_frame_valid),
        .mute         (fronthaul_mute),
        .frames_seen  (frames_seen),
        .loss         (fh_loss_event)
    );

    assign timing_mute = pps_mute || fronthaul_mute || !timing_valid;

    // T/R, PA and beams
    wire       beam_prepare;
    wire       beam_start;
    wire [1:0] beam_kind;

    timing_sequencer sequencer (
        .clk           (clk_core),
        .rst           (rst_core),
        .sample_phase  (sample_phase),
        .running       (timing_valid),
        .jump          (jump),
        .slot_sample   (slot_sample),
        .symbol_sample (symbol_sample),
        .tx_mask       (word[7:0]),
        .use_code      (word[10:8]),
        .beam_code     (word[15:14]),
        .mute          (mute || timing_mute),
        .slot_mute     (slot_mute),
        .tr_tx         (tr_tx),
        .pa_en         (pa_en),
        .dac_tx_en     (dac_tx_en),
        .pilot_start   (pilot_start),
        .beam_prepare  (beam_prepare),
        .beam_start    (beam_start),
        .beam_kind     (beam_kind)
    );

    timing_beam beam (
        .clk              (clk_core),
        .rst              (rst_core),
        .access_valid     (beam_valid),
        .access_ready     (beam_ready),
        .access_write     (beam_write),
        .access_set       (beam_set),
        .access_subarray  (beam_subarray),
        .access_word      (beam_word),
        .access_data      (beam_write_data),
        .read_valid       (beam_read_valid),
        .read_data        (beam_read_data),
        .data_set         (data_set),
        .broadcast_set    (broadcast_set),
        .calibration_set  (calibration_set),
        .beam_length      (beam_length),
        .prepare          (beam_prepare),
        .start            (beam_start),
        .kind             (beam_kind),
        .pilot_start      (pilot_start),
        .abort            (realign),
        .beam_sclk        (beam_sclk),
        .beam_cs_n        (beam_cs_n),
        .beam_load        (beam_load),
        .beam_data        (beam_data),
        .generation       (beam_generation),
        .pilot_generation (pilot_generation),
        .busy             (beam_busy)
    );

    // Supervisor
    timing_supervisor supervisor (
        .clk_osc         (clk_osc),
        .rst_osc         (rst_osc),
        .lock_status     (lock_status),
        .sample_ready    (sample_ready),
        .heartbeat       (heartbeat),
        .rx_ready        (rx_ready),
        .anchored        (anchored),
        .pps_locked      (!pps_mute),
        .datapath_ready  (datapath_ready),
        .transmit_permit (transmit_permit),
        .heartbeat_ok    (heartbeat_ok),
        .step            (supervisor_step)
    );

    assign supervisor_mute = !transmit_permit;

endmodule
