// Status words, counter increments and interrupt events of the clk_core units

module core_status (
    input  wire          clk_core,
    input  wire          rst_core,

    // mute causes
    input  wire          config_missing,
    input  wire          mute_forced,
    input  wire          pps_mute,
    input  wire          fronthaul_mute,
    input  wire          distance_mute,
    input  wire          table_valid,
    input  wire          datapath_ready,
    input  wire          rx_ready,
    input  wire          last_slot_muted,
    input  wire [1:0]    dac_tx_en,

    // calibration
    input  wire          calibration_busy,
    input  wire          calibration_ok,
    input  wire          calibration_failed,
    input  wire          calibration_frame,
    input  wire [7:0]    weak_chains,
    input  wire [7:0]    table_count,
    input  wire [7:0]    table_distance,

    // counted events
    input  wire          late_mute,
    input  wire          stale_event,
    input  wire [19:0]   saturated_forward,
    input  wire [19:0]   saturated_inverse,
    input  wire [3:0]    dac_clipped,
    input  wire [7:0]    engine_saturated,
    input  wire [2:0]    precoder_saturated,
    input  wire [31:0]   floored_user_increment,
    input  wire [7:0]    floored_group_increment,
    input  wire          group_zeroed,
    input  wire          fh_loss_event,
    input  wire          pps_loss_event,

    // interrupt sources
    input  wire          calibration_done_event,
    input  wire          calibration_failed_event,
    input  wire          distance_event,
    input  wire          lane_alarm_event,
    input  wire          word_margin_event,
    input  wire          slot_muted_event,

    output wire [31:0]   status_mute,
    output wire [31:0]   status_calibration,
    output wire [31:0]   status_cal_distance,
    output reg  [111:0]  counter_increment,
    output reg  [11:0]   irq_event
);

    // MUTE_STATUS bits 3 to 9 and 16, bits 0 to 2 are filled in clk_sys
    wire resync = !datapath_ready;
    wire no_table = !table_valid;
    wire rx_not_ready = !rx_ready;
    wire muted = config_missing || mute_forced || pps_mute || fronthaul_mute || distance_mute || no_table
                 || resync || rx_not_ready;

    assign status_mute = {15'd0, |dac_tx_en, 6'd0, last_slot_muted, rx_not_ready, resync, no_table,
                          distance_mute, fronthaul_mute, pps_mute, 3'd0};

    assign status_calibration = {8'd0, table_count, weak_chains, 3'd0, calibration_frame, table_valid,
                                 calibration_failed, calibration_ok, calibration_busy};

    // The estimator keeps the distance in samples only, so CYCLES reads zero.
    assign status_cal_distance = {16'd0, table_distance, 8'd0};

    // At most 4 x 31 butterflies and twiddle products and 8 clipped rails a
    // cycle, so the inverse sum fits the 8-bit increment.
    function [7:0] stage_sum;
        input [19:0] stages;
        stage_sum = {3'd0, stages[4:0]} + {3'd0, stages[9:5]} + {3'd0, stages[14:10]} + {3'd0, stages[19:15]};
    endfunction

    // counters 0 to 11, then 20 and 21 (FH_LOSS_EVENTS, PPS_LOSS_EVENTS)
    reg muted_last;

    always @(posedge clk_core)
        if (rst_core) begin
            counter_increment <= 112'd0;
            irq_event <= 12'd0;
            muted_last <= 1'b0;
        end else begin
            counter_increment <= {{7'd0, pps_loss_event}, {7'd0, fh_loss_event},
                                  {7'd0, group_zeroed}, floored_group_increment, floored_user_increment,
                                  {5'd0, precoder_saturated}, engine_saturated,
                                  stage_sum(saturated_inverse) + {4'd0, dac_clipped}, stage_sum(saturated_forward),
                                  {7'd0, stale_event}, {7'd0, late_mute}};
            muted_last <= muted;
            irq_event <= {slot_muted_event, 2'b00, fh_loss_event, pps_loss_event, word_margin_event,
                          lane_alarm_event, distance_event, calibration_failed_event, calibration_done_event,
                          !muted && muted_last, muted && !muted_last};
        end

endmodule
