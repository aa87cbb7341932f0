// Device top level: pins, I/O cells, clocks, resets and the baseband core

module barrage_top #(
    parameter LOCK_SETTLE_CYCLES = 1024,
    parameter [0:0] RX_PHASE_CHOSEN = 1'b1,
    parameter [0:0] TX_PHASE_CHOSEN = 1'b1
) (
    // reference and oscillator
    input  wire        ref_rx_clk,
    input  wire        ref_tx_clk,
    input  wire        osc_clk,

    // RGMII and PHY management
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_reset_n,

    // beam bus, T/R and enables
    output wire        beam_sclk,
    output wire        beam_cs_n,
    output wire        beam_load,
    output wire [7:0]  beam_data,
    output wire [7:0]  tr_tx,
    output wire [7:0]  pa_en,
    output wire [1:0]  dac_tx_en,

    // ADC lanes
    input  wire [15:0] adc_lane_p,
    input  wire [15:0] adc_lane_n,
    input  wire [1:0]  adc_fclk_p,
    input  wire [1:0]  adc_fclk_n,

    // DAC lanes
    output wire [15:0] dac_lane_p,
    output wire [15:0] dac_lane_n,
    output wire [1:0]  dac_fclk_p,
    output wire [1:0]  dac_fclk_n,

    // host
    input  wire        host_sclk,
    input  wire        host_cs_n,
    input  wire        host_mosi,
    output wire        host_miso,
    input  wire        pps_in,
    output wire        host_irq_n
);

    localparam LANES = 18;

    // clocks
    wire clk_osc = osc_clk;
    wire eclk_rx;
    wire sclk_rx;
    wire eclk_tx;
    wire clk_core;
    wire clk_weight;
    wire clk_sys;
    wire marker_rx;
    wire marker_tx;
    wire rx_phase_report;
    wire tx_phase_report;
    wire lock_rx;
    wire lock_tx;
    wire lock_sys;
    wire eclk_stop;
    wire gear_reset;

    barrage_clocks clocks (
        .ref_rx_clk (ref_rx_clk),
        .ref_tx_clk (ref_tx_clk),
        .clk_osc    (clk_osc),
        .eclk_stop  (eclk_stop),
        .gear_reset (gear_reset),
        .eclk_rx    (eclk_rx),
        .sclk_rx    (sclk_rx),
        .eclk_tx    (eclk_tx),
        .clk_core   (clk_core),
        .clk_weight (clk_weight),
        .clk_sys    (clk_sys),
        .marker_rx  (marker_rx),
        .marker_tx  (marker_tx),
        .rx_phase   (rx_phase_report),
        .tx_phase   (tx_phase_report),
        .lock_rx    (lock_rx),
        .lock_tx    (lock_tx),
        .lock_sys   (lock_sys)
    );

    // reset sequence
    wire       rst_osc;
    wire       sys_reset;
    wire       rgmii_reset;
    wire       rx_reset;
    wire       core_reset;
    wire       weight_reset;
    wire [2:0] lock_status;
    wire       rx_phase;
    wire       tx_phase;
    wire       sample_ready;
    wire [7:0] restart_count;
    wire [4:0] reset_toggle;
    wire       weight_reset_pending;
    wire       weight_reset_acknowledge;

    reset_sequencer #(
        .LOCK_SETTLE_CYCLES (LOCK_SETTLE_CYCLES),
        .RX_PHASE_CHOSEN    (RX_PHASE_CHOSEN),
        .TX_PHASE_CHOSEN    (TX_PHASE_CHOSEN)
    ) sequencer (
        .clk_osc                  (clk_osc),
        .lock_rx_async            (lock_rx),
        .lock_tx_async            (lock_tx),
        .lock_sys_async           (lock_sys),
        .rx_phase_async           (rx_phase_report),
        .tx_phase_async           (tx_phase_report),
        .reset_toggle             (reset_toggle),
        .weight_reset_pending     (weight_reset_pending),
        .weight_reset_acknowledge (weight_reset_acknowledge),
        .rst_osc                  (rst_osc),
        .sys_reset                (sys_reset),
        .rgmii_reset              (rgmii_reset),
        .rx_reset                 (rx_reset),
        .core_reset               (core_reset),
        .weight_reset             (weight_reset),
        .gear_reset               (gear_reset),
        .eclk_stop                (eclk_stop),
        .lock_status              (lock_status),
        .rx_phase                 (rx_phase),
        .tx_phase                 (tx_phase),
        .sample_ready             (sample_ready),
        .restart_count            (restart_count)
    );

    wire rst_sys;
    wire rst_rgmii;
    wire rst_rx;
    wire rst_core;
    wire rst_weight;

    reset_sync sync_rst_sys    (.clock(clk_sys),    .reset_in(sys_reset),    .reset_out(rst_sys));
    reset_sync sync_rst_rgmii  (.clock(rgmii_rxc),  .reset_in(rgmii_reset),  .reset_out(rst_rgmii));
    reset_sync sync_rst_rx     (.clock(sclk_rx),    .reset_in(rx_reset),     .reset_out(rst_rx));
    reset_sync sync_rst_core   (.clock(clk_core),   .reset_in(core_reset),   .reset_out(rst_core));

    // The gates at the DAC, PA, T/R and beam pins take a synchronizer of their
    // own, so their loads at the die edge do not pull the core's reset away
    // from the core. It asserts with rst_core and releases on clk_core.
    wire rst_pins;
    reset_sync sync_rst_pins   (.clock(clk_core),   .reset_in(core_reset),   .reset_out(rst_pins));
    reset_sync sync_rst_weight (.clock(clk_weight), .reset_in(weight_reset), .reset_out(rst_weight));

    // ADC lanes. Lanes 16 and 17 are the frame clocks, here and on the DAC side.
    wire [LANES-1:0]   rx_pad_p = {adc_fclk_p, adc_lane_p};
    wire [LANES-1:0]   rx_pad_n = {adc_fclk_n, adc_lane_n};
    wire [4*LANES-1:0] rx_nibble;
    wire [LANES-1:0]   rx_bitslip;
    wire [LANES-1:0]   rx_delay_load_n;
    wire [LANES-1:0]   rx_delay_move;
    wire [LANES-1:0]   rx_delay_direction;
    wire [LANES-1:0]   rx_delay_limit;

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : receive
            lvds_rx_lane cells (
                .pad_p           (rx_pad_p[lane]),
                .pad_n           (rx_pad_n[lane]),
                .eclk            (eclk_rx),
                .sclk            (sclk_rx),
                .gear_reset      (gear_reset),
                .bitslip         (rx_bitslip[lane]),
                .delay_load_n    (rx_delay_load_n[lane]),
                .delay_move      (rx_delay_move[lane]),
                .delay_direction (rx_delay_direction[lane]),
                .delay_limit     (rx_delay_limit[lane]),
                .nibble          (rx_nibble[4*lane +: 4])
            );
        end
    endgenerate

    // DAC lanes
    // The nibbles are ANDed with rst_pins ahead of the ODDRX2F inputs. A lock
    // loss can stop clk_core in the edge that asserts the core reset, so the
    // synchronous clear in lvds_tx never acts, and without the gate the cells
    // would replay the last live nibble when the edge clock restarts.
    wire [4*LANES-1:0] core_tx_nibble;
    wire [4*LANES-1:0] tx_nibble = core_tx_nibble & {4*LANES{!rst_pins}};
    wire [LANES-1:0]   tx_pad_p;
    wire [LANES-1:0]   tx_pad_n;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : transmit
            lvds_tx_lane cells (
                .nibble     (tx_nibble[4*lane +: 4]),
                .eclk       (eclk_tx),
                .sclk       (clk_core),
                .gear_reset (gear_reset),
                .pad_p      (tx_pad_p[lane]),
                .pad_n      (tx_pad_n[lane])
            );
        end
    endgenerate

    assign dac_lane_p = tx_pad_p[15:0];
    assign dac_lane_n = tx_pad_n[15:0];
    assign dac_fclk_p = tx_pad_p[17:16];
    assign dac_fclk_n = tx_pad_n[17:16];

    // RGMII
    wire [7:0] rgmii_rx_data;
    wire [1:0] rgmii_rx_control;
    wire [7:0] rgmii_tx_data;
    wire [1:0] rgmii_tx_control;

    rgmii_io rgmii (
        .rgmii_rxc    (rgmii_rxc),
        .rst_rgmii    (rst_rgmii),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .rx_data      (rgmii_rx_data),
        .rx_control   (rgmii_rx_control),
        .clk_sys      (clk_sys),
        .rst_sys      (rst_sys),
        .tx_data      (rgmii_tx_data),
        .tx_control   (rgmii_tx_control),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd)
    );

    // MDIO
    wire phy_mdio_in;
    wire phy_mdio_out;
    wire phy_mdio_enable;

    BB mdio_buffer (
        .I (phy_mdio_out),
        .T (~phy_mdio_enable),
        .O (phy_mdio_in),
        .B (phy_mdio)
    );

    // transmit enables and beam bus
    // The clk_osc permit is ANDed in last, so the supervisor can silence the
    // DACs and PAs while clk_core is stopped. rst_pins is asserted at once,
    // and it forces the T/R lines and the beam bus idle when a lost reference
    // stops clk_core, where the unit's synchronous reset cannot act.
    wire [7:0] core_pa_en;
    wire [1:0] core_dac_tx_en;
    wire [7:0] core_tr_tx;
    wire       core_beam_sclk;
    wire       core_beam_cs_n;
    wire       core_beam_load;
    wire [7:0] core_beam_data;
    wire       transmit_permit;

    assign pa_en     = core_pa_en & {8{transmit_permit && !rst_pins}};
    assign dac_tx_en = core_dac_tx_en & {2{transmit_permit && !rst_pins}};
    assign tr_tx     = core_tr_tx & {8{!rst_pins}};
    assign beam_sclk = core_beam_sclk && !rst_pins;
    assign beam_cs_n = core_beam_cs_n || rst_pins;
    assign beam_load = core_beam_load && !rst_pins;
    assign beam_data = core_beam_data & {8{!rst_pins}};

    // core
    barrage_core core (
        .clk_core                 (clk_core),
        .rst_core                 (rst_core),
        .sclk_rx                  (sclk_rx),
        .rst_rx                   (rst_rx),
        .clk_weight               (clk_weight),
        .rst_weight               (rst_weight),
        .clk_sys                  (clk_sys),
        .rst_sys                  (rst_sys),
        .rgmii_rxc                (rgmii_rxc),
        .rst_rgmii                (rst_rgmii),
        .clk_osc                  (clk_osc),
        .rst_osc                  (rst_osc),

        .marker_rx                (marker_rx),
        .marker_tx                (marker_tx),
        .lock_status              (lock_status),
        .rx_phase                 (rx_phase),
        .tx_phase                 (tx_phase),
        .rx_phase_chosen          (RX_PHASE_CHOSEN),
        .tx_phase_chosen          (TX_PHASE_CHOSEN),
        .sample_ready             (sample_ready),
        .restart_count            (restart_count),
        .reset_toggle             (reset_toggle),
        .weight_reset_pending     (weight_reset_pending),
        .weight_reset_acknowledge (weight_reset_acknowledge),

        .rx_nibble                (rx_nibble),
        .rx_bitslip               (rx_bitslip),
        .rx_delay_load_n          (rx_delay_load_n),
        .rx_delay_move            (rx_delay_move),
        .rx_delay_direction       (rx_delay_direction),
        .rx_delay_limit           (rx_delay_limit),
        .tx_nibble                (core_tx_nibble),

        .rgmii_rx_data            (rgmii_rx_data),
        .rgmii_rx_control         (rgmii_rx_control),
        .rgmii_tx_data            (rgmii_tx_data),
        .rgmii_tx_control         (rgmii_tx_control),
        .phy_mdc                  (phy_mdc),
        .phy_mdio_in              (phy_mdio_in),
        .phy_mdio_out             (phy_mdio_out),
        .phy_mdio_enable          (phy_mdio_enable),
        .phy_reset_n              (phy_reset_n),

        .host_sclk                (host_sclk),
        .host_cs_n                (host_cs_n),
        .host_mosi                (host_mosi),
        .host_miso                (host_miso),
        .host_irq_n               (host_irq_n),
        .pps_in                   (pps_in),

        .beam_sclk                (core_beam_sclk),
        .beam_cs_n                (core_beam_cs_n),
        .beam_load                (core_beam_load),
        .beam_data                (core_beam_data),
        .tr_tx                    (core_tr_tx),
        .pa_en                    (core_pa_en),
        .dac_tx_en                (core_dac_tx_en),
        .transmit_permit          (transmit_permit)
    );

endmodule
