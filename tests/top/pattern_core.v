// Test core that sends a counting pattern on every DAC lane
// verilator lint_off DECLFILENAME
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

    // Chain c sends I = n + 16c and Q = 4095 - n - c for sample n. With
    // PATTERN_SWAP the Q lanes of chain 5 and 6 trade places, and with
    // PATTERN_FAULTS group 1's frame clock is one bit short, tr_tx[0] and
    // phy_reset_n are stuck high and beam_data is unknown, to show that the
    // bench's checks see them. The top level forces tr_tx and the beam bus to
    // their reset levels while clk_core is in reset, so only phy_reset_n can
    // show a wrong level in reset.
    assign reset_toggle             = 5'd0;
    assign rx_bitslip               = 18'd0;
    assign rx_delay_load_n          = {18{1'b1}};
    assign rx_delay_move            = 18'd0;
    assign rx_delay_direction       = 18'd0;
    assign rgmii_tx_data            = 8'd0;
    assign rgmii_tx_control         = 2'd0;
    assign phy_mdc                  = 1'b0;
    assign phy_mdio_out             = 1'b0;
    assign phy_mdio_enable          = 1'b0;
`ifdef PATTERN_FAULTS
    assign phy_reset_n              = 1'b1;
`else
    assign phy_reset_n              = 1'b0;
`endif
    assign host_miso                = 1'b0;
    assign host_irq_n               = 1'b1;
    assign beam_sclk                = 1'b0;
    assign beam_cs_n                = 1'b1;
    assign beam_load                = 1'b0;
`ifdef PATTERN_FAULTS
    assign beam_data                = 8'bx;
`else
    assign beam_data                = 8'd0;
`endif
`ifdef PATTERN_FAULTS
    assign tr_tx                    = 8'd1;
`else
    assign tr_tx                    = 8'd0;
`endif
    assign pa_en                    = 8'd0;
    assign dac_tx_en                = 2'd0;
    assign transmit_permit          = 1'b0;
    assign weight_reset_acknowledge = weight_reset_pending;

    reg        marker_last;
    reg        anchored;
    reg [1:0]  next_phase;
    reg [11:0] count;
    reg [71:0] nibbles;

    wire       marker_rise = marker_tx & ~marker_last;
    wire [1:0] phase = marker_rise ? 2'd0 : next_phase;

    function [3:0] nibble_of;
        input [11:0] word;
        input [1:0]  part;
        reg   [3:0]  bits;
        begin
            bits = word >> (8 - 4 * part);
            nibble_of = {bits[0], bits[1], bits[2], bits[3]};
        end
    endfunction

    integer chain;
    reg [11:0] rail;

    always @(posedge clk_core)
        if (rst_core) begin
            marker_last <= 1'b0;
            anchored <= 1'b0;
            next_phase <= 2'd0;
            count <= 12'd0;
            nibbles <= 72'd0;
        end else begin
            marker_last <= marker_tx;
            if (marker_rise)
                anchored <= 1'b1;
            next_phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
            if (phase == 2'd2)
                count <= count + 12'd1;
            if (!(anchored || marker_rise)) begin
                nibbles <= 72'd0;
            end else begin
                for (chain = 0; chain < 8; chain = chain + 1) begin
                    rail = count + 12'd16 * chain[11:0];
                    nibbles[8 * chain +: 4] <= nibble_of(rail, phase);
                    rail = 12'd4095 - count - chain[11:0];
`ifdef PATTERN_SWAP
                    if (chain == 5) rail = 12'd4095 - count - 12'd6;
                    if (chain == 6) rail = 12'd4095 - count - 12'd5;
`endif
                    nibbles[8 * chain + 4 +: 4] <= nibble_of(rail, phase);
                end
                nibbles[64 +: 4] <= nibble_of(12'b111111000000, phase);
`ifdef PATTERN_FAULTS
                nibbles[68 +: 4] <= nibble_of(12'b111110000000, phase);
`else
                nibbles[68 +: 4] <= nibble_of(12'b111111000000, phase);
`endif
            end
        end

    assign tx_nibble = nibbles;

endmodule
