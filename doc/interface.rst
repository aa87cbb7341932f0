Ports and registers
===================

This is what the image shows at its pins and on its register bus. A testbench
written from this document alone should be able to drive all ports, check
all outputs, and predict the outcome wherever two requests meet. Slot and
symbol positions refer to the slot table in "Design description", section
"Slot and frame". Pin numbers are in "Pin and bank plan".

Top-level ports
---------------

The top level is ``barrage_top`` in ``rtl/top/barrage_top.v``. Banks 0 and 1
run at 2.5 V, bank 4 at 3.3 V. The 125 pins include 36 LVDS pairs. Bank 0
holds the PLL_RX reference, the oscillator, the T/R lines and the beam bus.
Bank 1 holds the PLL_TX reference, RGMII, MDIO, the PHY reset and the PA and
DAC enables.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 14 8 14 28

   * - Port
     - Width
     - Dir
     - Standard
     - Bank
     - Domain
     - Function
   * - ref_rx_clk
     - 1
     - in
     - LVCMOS25
     - 0
     - clock
     - 30.72 MHz reference copy for PLL_RX (ULC_GPLL1T_IN)
   * - ref_tx_clk
     - 1
     - in
     - LVCMOS25
     - 1
     - clock
     - 30.72 MHz reference copy for PLL_TX (URC_GPLL1T_IN)
   * - osc_clk
     - 1
     - in
     - LVCMOS25
     - 0
     - clock
     - 25 MHz oscillator on PCLKT0_0, source of clk_osc and PLL_SYS
   * - rgmii_rxc
     - 1
     - in
     - LVCMOS25
     - 1
     - clock
     - RGMII receive clock on PCLKT1_0
   * - rgmii_rx_ctl, rgmii_rxd[3:0]
     - 5
     - in
     - LVCMOS25
     - 1
     - rgmii_rxc
     - RGMII receive, both edges
   * - rgmii_txc
     - 1
     - out
     - LVCMOS25
     - 1
     - clk_sys
     - RGMII transmit clock, 125 MHz
   * - rgmii_tx_ctl, rgmii_txd[3:0]
     - 5
     - out
     - LVCMOS25
     - 1
     - clk_sys
     - RGMII transmit, both edges
   * - phy_mdc
     - 1
     - out
     - LVCMOS25
     - 1
     - clk_sys
     - MDIO clock, 1.95 MHz
   * - phy_mdio
     - 1
     - inout
     - LVCMOS25
     - 1
     - clk_sys
     - MDIO data
   * - phy_reset_n
     - 1
     - out
     - LVCMOS25
     - 1
     - clk_sys
     - PHY reset, low while clk_sys is in reset or FH_CONTROL.PHY_RESET is 1
   * - beam_sclk, beam_cs_n, beam_load
     - 3
     - out
     - LVCMOS25
     - 0
     - clk_core
     - beam bus clock, chip select and load strobe
   * - beam_data[7:0]
     - 8
     - out
     - LVCMOS25
     - 0
     - clk_core
     - one data line per subarray
   * - tr_tx[7:0]
     - 8
     - out
     - LVCMOS25
     - 0
     - clk_core
     - T/R state per subarray, 1 is transmit
   * - pa_en[7:0]
     - 8
     - out
     - LVCMOS25
     - 1
     - clk_core, gated by clk_osc
     - PA enable per subarray
   * - dac_tx_en[1:0]
     - 2
     - out
     - LVCMOS25
     - 1
     - clk_core, gated by clk_osc
     - transmit enable of DAC group 0 (chains 0 to 3) and 1 (chains 4 to 7)
   * - adc_lane_p/n[15:0]
     - 16 pairs
     - in
     - LVDS, 100 ohm
     - 6, 7
     - eclk_rx
     - lane 2c is chain c I, lane 2c + 1 is chain c Q
   * - adc_fclk_p/n[1:0]
     - 2 pairs
     - in
     - LVDS, 100 ohm
     - 6, 7
     - eclk_rx
     - frame clock of chains 0 to 3 and of chains 4 to 7
   * - dac_lane_p/n[15:0]
     - 16 pairs
     - out
     - LVDS, true, A/B pairs
     - 2, 3
     - eclk_tx
     - lane 2c is chain c I, lane 2c + 1 is chain c Q
   * - dac_fclk_p/n[1:0]
     - 2 pairs
     - out
     - LVDS, true, A/B pairs
     - 2, 3
     - eclk_tx
     - frame clock of chains 0 to 3 and of chains 4 to 7
   * - host_sclk, host_cs_n, host_mosi
     - 3
     - in
     - LVCMOS33
     - 4
     - async, sampled in clk_sys
     - host SPI
   * - host_miso
     - 1
     - out
     - LVCMOS33
     - 4
     - clk_sys
     - host SPI, low outside the read data phase
   * - pps_in
     - 1
     - in
     - LVCMOS33
     - 4
     - async, sampled in clk_core
     - pulse per second, rising edge
   * - host_irq_n
     - 1
     - out
     - LVCMOS33
     - 4
     - clk_sys
     - interrupt, low while any enabled interrupt status bit is set

Outputs after configuration and during the resets:

* While clk_core is in reset, ``tr_tx``, ``pa_en``, ``dac_tx_en``,
  ``beam_sclk``, ``beam_load`` and ``beam_data`` are low, ``beam_cs_n`` is
  high, and the DAC lanes and frame clocks are held low.
* ``pa_en`` and ``dac_tx_en`` also pass through an AND gate driven from
  clk_osc, so the supervisor can drop them while clk_core is stopped.
* The clk_core reset is asserted at once and gates ``tr_tx``, the enables
  and the beam bus at the pins, so they take these levels even when a lost
  reference has stopped clk_core.
* While clk_sys is in reset, ``host_miso`` is low, ``host_irq_n`` is high,
  ``rgmii_tx_ctl`` is low and ``phy_reset_n`` is low.

Sample lanes
------------

ADC and DAC lanes use the same format. Each chain has two pairs, I on the
even lane and Q on the odd lane. A sample is 12 bits of two's complement, sent
MSB first. At 30.72 MS/s that is 368.64 Mb/s, two bits per cycle of the
184.32 MHz edge clock, and one sample takes 32.55 ns.

Each group of four chains has a forwarded frame clock at 30.72 MHz. It is
sent as the 12-bit pattern 111111000000 through the same gearing as the data,
so its rising edge marks the MSB of each word.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bit slot
     - Content
   * - 0
     - data bit 11 (MSB), frame clock rises to 1
   * - 1 to 5
     - data bits 10 to 6, frame clock 1
   * - 6
     - data bit 5, frame clock falls to 0
   * - 7 to 11
     - data bits 4 to 0, frame clock 0

On the receive side each group takes its bit slip from its frame clock, so
the ADC needs no lane-by-lane trimming. The receive unit can also train each
data lane's DELAYF on a periodic pattern from the ADC, but no register
selects such a pattern, so the image as built trains only the two frame
clock lanes and gives each data lane the tap and edge of its group's frame
clock. LANE_STATUS of a data lane shows those copied values. The skew
between a data lane and its group's frame clock at the pins must therefore
stay within the board limit given under "Timing at the pins".

Muted DAC chains send zero words while the frame clock keeps running. The
DACs are enabled in groups of four by ``dac_tx_en``.

Host SPI
--------

The host is the SPI master in mode 0 (clock idles low, data sampled on the
rising edge and changed on the falling edge). The image samples
``host_sclk``, ``host_cs_n`` and ``host_mosi`` with clk_sys, so
``host_sclk`` must not exceed 10 MHz, ``host_cs_n`` must fall at least 50 ns
before the first rising edge, and it must stay high for at least 100 ns
between transfers. All fields are MSB first.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Transfer
     - Bits
     - Content
   * - Write
     - 56
     - command 0x00, 16-bit byte address, 32-bit data
   * - Read
     - 64
     - command 0x80, 16-bit byte address, 8 dummy bits, then 32 data bits on
       ``host_miso``

In a read, ``host_miso`` presents data bit 31 after the falling edge that
follows the 32nd rising edge, and one further bit after each following
falling edge, so the host samples the data on rising edges 33 to 64. The
8 dummy bits (800 ns at 10 MHz) cover the lookup, including a window read
through clk_core. A read word that is not ready by then is sent as zero and
counts in ACCESS_ERRORS. A read ignores every clock after the 64th, keeps
``host_miso`` low until ``host_cs_n`` rises, and counts nothing.

A write takes effect when ``host_cs_n`` rises after at least 56 bits. Extra
bits are ignored. A transfer that ends early, or whose command byte is neither
0x00 nor 0x80, has no effect and increments ACCESS_ERRORS. Reads have no side
effects. The two low address bits are ignored, unmapped addresses read as
zero, and writes to them are dropped.

While clk_sys is in reset the slave ignores the bus. A transfer whose
``host_cs_n`` falls in the first clk_sys cycle after the reset ends is
accepted, and a transfer already under way when the reset ends is ignored
until ``host_cs_n`` rises.

Register map
------------

Registers are 32 bits at byte addresses that are multiples of four. The
register bank sits in clk_sys. Fields used in other domains reach them as
described in "Clock and reset plan", and the Effect column says when a write
takes hold.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Effect
     - Meaning
   * - immediate
     - within 1 us of the end of the transfer
   * - shadow
     - copied at sample 13,168 of each slot (start of the symbol-6 guard) and
       in force for the next slot from its beam load and pilot on
   * - frame
     - at the next frame boundary
   * - window
     - at the frame boundary that starts the next calibration window
   * - realign
     - at the next receive alignment, after a clk_sys, sclk_rx or sample
       clock reset
   * - acquisition
     - at the next PPS acquisition
   * - status
     - read only, mirrored into clk_sys at least every 256 clk_core cycles

Access codes are RO (read only), RW, W1S (write 1 to start, reads 1 until
done, writing 0 has no effect) and W1C (write 1 to clear). A refused write
leaves the whole register unchanged, increments REFUSED_WRITES and sets the
WRITE_REFUSED interrupt bit.

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 15 17 7 10 7 12 24

   * - Address
     - Register
     - Field
     - Bits
     - Reset
     - Access
     - Domain
     - Effect
   * - 0x0000
     - ID
     - ID
     - 31:0
     - 0x424D494D
     - RO
     - clk_sys
     - constant
   * - 0x0004
     - VERSION
     - MAJOR, MINOR
     - 31:16, 15:0
     - 1, 0
     - RO
     - clk_sys
     - constant
   * - 0x0008
     - CONTROL
     - CONFIG_VALID
     - 0
     - 0
     - RW
     - clk_core
     - immediate, all transmission is muted while 0
   * -
     -
     - MUTE_FORCE
     - 1
     - 0
     - RW
     - clk_core
     - immediate
   * -
     -
     - SHADOW_HOLD
     - 2
     - 0
     - RW
     - clk_core
     - shadow copies are skipped while 1
   * -
     -
     - CAL_REQUEST
     - 4
     - 0
     - W1S
     - clk_core
     - frame, pending and read as 1 until a calibration window starts,
       which waits for a frame boundary where the window is not blocked
       ("Design description", section "Calibration")
   * -
     -
     - RESET_SYS, RESET_RGMII, RESET_RX, RESET_CORE, RESET_WEIGHT
     - 8 to 12
     - 0
     - W1S
     - clk_osc
     - immediate, RESET_SYS after ``host_cs_n`` rises
   * - 0x000C
     - USERS
     - ACTIVE_MASK
     - 3:0
     - 0
     - RW
     - clk_core, clk_weight
     - shadow
   * -
     -
     - MODULATION0 to MODULATION3
     - 9:8 to 15:14
     - 0
     - RW
     - clk_core
     - shadow. 0 QPSK, 1 16-QAM, 2 64-QAM, 3 held for 256-QAM and refused
   * - 0x0010
     - BETA
     - BETA
     - 15:0
     - 0
     - RW
     - clk_weight
     - shadow
   * - 0x0014
     - PIVOT_FLOOR
     - FLOOR
     - 15:0
     - 0
     - RW
     - clk_weight
     - shadow
   * - 0x0018
     - FFT_SCALE
     - FFT_MASK
     - 10:0
     - 0x600
     - RW
     - clk_core
     - shadow, pilot and calibration bursts
   * -
     -
     - IFFT_MASK
     - 26:16
     - 0x155
     - RW
     - clk_core
     - shadow, downlink symbols
   * - 0x001C
     - BEAM_SELECT
     - DATA_SET
     - 1:0
     - 0
     - RW
     - clk_core
     - shadow
   * -
     -
     - BROADCAST_SET
     - 5:4
     - 1
     - RW
     - clk_core
     - shadow
   * -
     -
     - CALIBRATION_SET
     - 9:8
     - 2
     - RW
     - clk_core
     - shadow
   * - 0x0020 + 4s
     - BEAM_SET0 to BEAM_SET3
     - LENGTH
     - 9:0
     - 512
     - RW
     - clk_core
     - next load of the set. 0 and values above 512 are refused.
   * -
     -
     - TX_SCALE
     - 23:16
     - 0
     - RW
     - clk_core
     - shadow, signed
   * - 0x0030
     - PN_CONTROL
     - PN_CHAIN_MASK
     - 7:0
     - 0xFF
     - RW
     - clk_core
     - frame
   * -
     -
     - PN_AMPLITUDE
     - 24:16
     - 256
     - RW
     - clk_core
     - frame, 256 is unity
   * - 0x0034
     - CALIBRATION
     - REF_CHAIN
     - 2:0
     - 0
     - RW
     - clk_core
     - window
   * -
     -
     - CAL_AMPLITUDE
     - 24:16
     - 256
     - RW
     - clk_core
     - window, 256 is unity
   * - 0x0038
     - COUPLING_THRESHOLD
     - THRESHOLD
     - 31:0
     - 0
     - RW
     - clk_core
     - window
   * - 0x003C
     - PPS_CONTROL
     - WINDOW
     - 3:0
     - 3
     - RW
     - clk_core
     - immediate, samples either side of the expected edge, 0 refused
   * - 0x0040
     - PPS_OFFSET
     - OFFSET
     - 18:0
     - 0
     - RW
     - clk_core
     - acquisition, samples from the PPS edge to frame start, 307,200 and
       above refused
   * - 0x0044
     - RX_CONTROL
     - WORD_CUT0, WORD_CUT1
     - 3:0, 11:8
     - 6, 6
     - RW
     - sclk_rx
     - realign, values outside 3 to 9 refused
   * -
     -
     - EYE_MIN
     - 22:16
     - 24
     - RW
     - sclk_rx
     - immediate, DELAYF taps
   * - 0x0048
     - FH_CONTROL
     - STATUS_ENABLE
     - 0
     - 1
     - RW
     - clk_sys
     - immediate
   * -
     -
     - PHY_RESET
     - 1
     - 0
     - RW
     - clk_sys
     - immediate
   * - 0x004C
     - FH_MAC_HIGH
     - MAC 47:32
     - 15:0
     - 0x0200
     - RW
     - rgmii_rxc, clk_sys
     - immediate
   * - 0x0050
     - FH_MAC_LOW
     - MAC 31:0
     - 31:0
     - 0x00000001
     - RW
     - rgmii_rxc, clk_sys
     - immediate
   * - 0x0054
     - FH_PEER_HIGH
     - MAC 47:32
     - 15:0
     - 0xFFFF
     - RW
     - clk_sys
     - immediate
   * - 0x0058
     - FH_PEER_LOW
     - MAC 31:0
     - 31:0
     - 0xFFFFFFFF
     - RW
     - clk_sys
     - immediate
   * - 0x005C
     - FH_ETHERTYPE
     - ETHERTYPE
     - 15:0
     - 0x88B5
     - RW
     - rgmii_rxc, clk_sys
     - immediate
   * - 0x0060
     - MDIO_COMMAND
     - WRITE_DATA
     - 15:0
     - 0
     - RW
     - clk_sys
     - with BUSY
   * -
     -
     - REGISTER, PHY
     - 20:16, 25:21
     - 0, 0
     - RW
     - clk_sys
     - with BUSY
   * -
     -
     - READ
     - 30
     - 0
     - RW
     - clk_sys
     - with BUSY
   * -
     -
     - BUSY
     - 31
     - 0
     - W1S
     - clk_sys
     - starts a clause 22 access, writes while busy are refused
   * - 0x0064
     - MDIO_DATA
     - READ_DATA, VALID
     - 15:0, 16
     - 0, 0
     - RO
     - clk_sys
     - after BUSY clears

Notes on the configuration fields:

* CONFIG_VALID is the host's statement that the registers have been
  written. It is 0 after configuration and after any clk_sys reset, so the
  image stays silent until the host has reprogrammed it.
* PHY_RESET holds ``phy_reset_n`` low. The reset that clk_sys alone gives
  the PHY lasts only from configuration to 41 us after PLL_SYS locks, so a
  PHY that needs a longer pulse is held with this bit.
* MUTE_FORCE can only silence. There is no field that unmutes against a mute
  cause.
* BETA and FLOOR are unsigned fractions of the group's G scale with 16
  fraction bits. A Cholesky pivot strictly below the floor drops that user in
  that group, and a pivot equal to the floor is kept. The floor is compared
  with the pivot of the user's unshifted column, so it is the same fraction
  of the group scale for every user, and a terminal whose column holds only
  pilot noise is dropped like any other weak user. A FLOOR of 0 acts as 1,
  so a pivot under one LSB of G is always dropped and no pivot at or below
  zero is ever used. The exact arithmetic is in "Weight engine".
* PIVOT_FLOOR keeps its reset value of 0 (acting as 1), so the host must
  write it. "Weight engine" recommends 128, the lowest power of two that
  drops a terminal that has lost power in every group when the pilots
  arrive 30 dB above the noise. A lower floor keeps weak users longer but
  leaves such a terminal in some groups, which then go out as zeros for
  every user; a higher one floors weak users more often. The SIR bar of
  "Model verification" is measured at 512.
* FFT_MASK and IFFT_MASK bit s halves the output of butterfly stage s. The
  FFT_MASK reset value (0x600) is the pilot operating point of "FFT and IFFT
  cores". The IFFT_MASK reset value (0x155, five scaled stages) assumed
  precoded bins 18 dB below full scale, but the precoder's bins sit about
  33 dB down, so at 0x155 the DAC words are about 33 dB below full scale.
  The recommended setting is IFFT_MASK = 0x003, with TX_SCALE one to three
  above the median e_w of the slot, which brings the DAC to about -15 to
  -24 dBFS without IFFT saturation in the runs of "Mapper and precoder". The
  RTL and the model keep 0x155 as the reset value, so the host must write
  the mask. Whether the reset value should change is open.
* TX_SCALE is the signed exponent to which the precoder aligns the weights
  of each group. With e_w the group's 10-bit exponent, a group whose largest
  weight rail, shifted left by e_w − TX_SCALE, would not fit 18 bits is sent
  as zeros and counted in SCALE_ZEROED_GROUPS. The host sets TX_SCALE from
  the path loss of the set's users.
* RESET_SYS to RESET_WEIGHT each request one soft reset of their domain and
  read 1 for 1 us after the write.
* There is no setting that runs without PPS. Until the first PPS edge has
  set the frame timing, and whenever an edge is missed, the datapath is
  muted.
* A beam set is in use while BEAM_SELECT or its shadow copy names it. Writes
  to BEAM_SETs or to the beam memory of a set in use are refused, so the host
  writes an idle set and then selects it.
* WORD_CUT is a board constant found at bring-up. It is the bit delay that
  puts the end of the group's words between 3 and 9 bits before the write
  edge of the receive crossing, and RX_STATUS shows the result.

Status and counters
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 15 22 10 8 12 25

   * - Address
     - Register
     - Field
     - Bits
     - Reset
     - Domain
     - Meaning
   * - 0x0100
     - CLOCK_STATUS
     - PLL_RX_LOCK, PLL_TX_LOCK, PLL_SYS_LOCK
     - 0, 1, 2
     - 0
     - clk_osc
     - synchronized lock outputs
   * -
     -
     - HEARTBEAT_OK
     - 3
     - 0
     - clk_osc
     - clk_core heartbeat inside its band
   * -
     -
     - RX_PHASE, TX_PHASE
     - 4, 5
     - 0
     - clk_osc
     - divider phase seen in the marker samples
   * -
     -
     - RX_PHASE_CHOSEN, TX_PHASE_CHOSEN
     - 20, 21
     - build
     - clk_osc
     - phase the sequencer accepts, a build constant
   * -
     -
     - SAMPLE_READY
     - 6
     - 0
     - clk_osc
     - sample clock release sequence complete
   * -
     -
     - RESTARTS
     - 15:8
     - 0
     - clk_osc
     - divider restarts since configuration, saturating
   * - 0x0104
     - MUTE_STATUS
     - SUPERVISOR, NOT_CONFIGURED, FORCED, PPS, FRONTHAUL, DISTANCE,
       NO_TABLE, RESYNC, RX_NOT_READY, LAST_SLOT_MUTED
     - 0 to 9
     - see text
     - clk_core, clk_osc
     - present mute causes, one bit each
   * -
     -
     - DAC_ENABLED
     - 16
     - 0
     - clk_core
     - state of ``dac_tx_en``
   * - 0x0108
     - RX_STATUS
     - ALIGNED, LANE_ALARM
     - 0, 1
     - 0
     - sclk_rx
     - all 18 lanes trained and slipped, any lane eye under EYE_MIN
   * -
     -
     - WORD_END0, WORD_END1
     - 11:8, 15:12
     - 0
     - sclk_rx
     - bits from word end to write edge after the cut
   * -
     -
     - MARGIN_LOW0, MARGIN_LOW1
     - 16, 17
     - 0
     - sclk_rx
     - WORD_END outside 3 to 9
   * - 0x010C
     - RX_DISTANCE
     - CYCLES, SAMPLES
     - 7:0, 15:8
     - 0
     - clk_core
     - write-to-read distance of the receive crossing
   * -
     -
     - VALID, CHANGED
     - 16, 17
     - 0
     - clk_core
     - measured since the last release, a later measurement differed
   * - 0x0110
     - CAL_STATUS
     - BUSY, LAST_OK, LAST_FAILED, TABLE_VALID, CAL_FRAME
     - 0 to 4
     - 0
     - clk_core
     - calibration state. BUSY is set from the start of a window until its
       verdict (LAST_OK or LAST_FAILED, with CAL_DONE or CAL_FAILED) or its
       cut. A cut window gives no verdict and no interrupt, and LAST_OK,
       LAST_FAILED and WEAK_CHAINS keep the last verdict's values. CAL_FRAME
       is set during a calibration frame.
   * -
     -
     - WEAK_CHAINS
     - 15:8
     - 0
     - clk_core
     - chains flagged in the last attempt
   * -
     -
     - TABLE_COUNT
     - 23:16
     - 0
     - clk_core
     - table swaps since configuration, wrapping
   * - 0x0114
     - CAL_DISTANCE
     - CYCLES, SAMPLES
     - 7:0, 15:8
     - 0
     - clk_core
     - distance stored with the active table. CYCLES reads 0, because the
       estimator stores the distance in samples only.
   * - 0x0118
     - PPS_STATUS
     - STATE
     - 1:0
     - 0
     - clk_core
     - 0 searching, 1 locked, 2 lost
   * -
     -
     - LAST_ERROR
     - 15:8
     - 0
     - clk_core
     - signed samples from the expected position to the last edge
   * - 0x011C
     - FRAME_STATUS
     - FRAME, SLOT
     - 7:0, 12:8
     - 0
     - clk_core
     - present frame number modulo 256 and slot
   * - 0x0120
     - FH_STATUS
     - FRAMES_SEEN
     - 0
     - 0
     - clk_core
     - a valid frame in the last 300 us
   * -
     -
     - BUFFER_STATE
     - 15:8
     - 0
     - clk_core
     - bit 2k + s, user k's symbol 4 + s received for the next slot
   * - 0x0124
     - ENGINE_STATUS
     - CYCLES
     - 15:0
     - 0
     - clk_core
     - clk_weight cycles of the last complete pass
   * -
     -
     - FLOORED_GROUPS, SCALE_ZEROED
     - 23:16, 31:24
     - 0
     - clk_core
     - groups with a floored user in the last pass, groups zeroed by
       TX_SCALE in the last slot
   * - 0x0128
     - ENGINE_CYCLES_MAX
     - CYCLES
     - 15:0
     - 0
     - clk_core
     - largest pass since clk_core reset
   * - 0x012C
     - FLOORED_USERS
     - USER0 to USER3
     - 8k+7:8k
     - 0
     - clk_core
     - groups in which user k was floored in the last pass

The mute bits show every cause present. Once clk_core runs after
configuration, SUPERVISOR, NOT_CONFIGURED, PPS, FRONTHAUL, NO_TABLE, RESYNC
and RX_NOT_READY read 1 (0x1DB). Until the first status copy from clk_core
reaches clk_sys, bits 3 to 9 read as NO_TABLE and RESYNC alone.
LAST_SLOT_MUTED is set when the last slot's downlink went out as zeros for
stale or late weights. RX_NOT_READY is set from a receive reset until a
training ends with RX_STATUS.ALIGNED, and a lane fault keeps it set, together
with SUPERVISOR, until a later training ends without one.

The counters are 32 bits, count up, wrap, and are cleared only by the reset of
the domain named. The host takes differences.

.. list-table::
   :header-rows: 1
   :widths: 10 28 14 48

   * - Address
     - Counter
     - Domain
     - Counts
   * - 0x0140
     - LATE_MUTES
     - clk_core
     - downlink symbols sent as zeros because their store was not complete
   * - 0x0144
     - STALE_MUTES
     - clk_core
     - data slots whose weights are not ready at symbol 4's deadline,
       because no pass started for the pilot, the bank is invalid or the
       beam generation differs. A slot counts also before the first
       calibration table, but not while CONFIG_VALID is 0, MUTE_FORCE is 1,
       or PPS or the fronthaul mutes the datapath.
   * - 0x0148
     - SAT_FFT
     - clk_core
     - saturating operations in forward transforms. A butterfly counts once
       if any of its four output rails saturates, and a twiddle product once
       if either rail does. Each core reports up to 16 a cycle on a 5-bit
       port, and the four cores are summed.
   * - 0x014C
     - SAT_IFFT
     - clk_core
     - saturating operations in inverse transforms, counted as for SAT_FFT,
       plus the rails clipped by the 12-bit DAC rounding
   * - 0x0150
     - SAT_ENGINE
     - clk_core
     - rails clipped by the weight engine, passed on once per pass
   * - 0x0154
     - SAT_PRECODER
     - clk_core
     - saturated precoder outputs
   * - 0x0158 to 0x0164
     - FLOORED_USER0 to FLOORED_USER3
     - clk_core
     - groups in which the user was floored
   * - 0x0168
     - FLOORED_GROUPS
     - clk_core
     - groups with at least one floored user
   * - 0x016C
     - SCALE_ZEROED_GROUPS
     - clk_core
     - groups zeroed by TX_SCALE
   * - 0x0170
     - FH_ACCEPTED
     - clk_core
     - data frames accepted
   * - 0x0174 to 0x0184
     - FH_DROP_CRC, FH_DROP_FORMAT, FH_DROP_LATE, FH_DROP_UNSCHEDULED,
       FH_DROP_DUPLICATE
     - clk_core
     - frames dropped, by cause (see "Fronthaul")
   * - 0x0188
     - FH_MISSING
     - clk_core
     - users sent as zeros in a data slot, because their two symbols had not
       both arrived or carried another modulation code than the shadowed
       one, one count per user and slot
   * - 0x018C
     - FH_SEQUENCE_GAPS
     - clk_core
     - sequence gaps. For each frame with a good FCS and format the step is
       n − (m + 1), with n its sequence number and m the last one received.
       A step of 0 counts nothing, 1 to 255 counts the step, and any other
       step (a larger jump, a repeated number or a step back) counts one.
       The first frame after a clk_core reset counts nothing.
   * - 0x0190
     - FH_LOSS_EVENTS
     - clk_core
     - fronthaul watchdog expiries
   * - 0x0194
     - PPS_LOSS_EVENTS
     - clk_core
     - PPS losses
   * - 0x0198
     - ACCESS_ERRORS
     - clk_sys
     - short or malformed SPI transfers, window accesses refused because
       clk_core was in reset
   * - 0x019C
     - REFUSED_WRITES
     - clk_sys
     - refused register writes
   * - 0x01A0
     - STATUS_FRAMES_SENT
     - clk_sys
     - status frames sent to the distributed unit

Lanes, interrupts and windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 18 20 10 34

   * - Address
     - Register
     - Field
     - Bits
     - Meaning
   * - 0x0200 + 4i
     - LANE_STATUS, i = 0 to 17
     - TAP
     - 6:0
     - DELAYF setting chosen by training. Lanes 0 to 15 are adc_lane, 16 and
       17 are adc_fclk.
   * -
     -
     - EYE_WIDTH
     - 14:8
     - eye opening in taps
   * -
     -
     - SLIP
     - 19:16
     - bit slip of the lane's group
   * -
     -
     - TRAINED, ALARM
     - 24, 25
     - training done, EYE_WIDTH under EYE_MIN
   * - 0x0300
     - IRQ_STATUS
     - 0 MUTE_ON, 1 MUTE_OFF, 2 CAL_DONE, 3 CAL_FAILED, 4 DISTANCE_MISMATCH,
       5 LANE_ALARM, 6 WORD_MARGIN, 7 PPS_LOST, 8 FH_LOST, 9 PLL_UNLOCK,
       10 WRITE_REFUSED, 11 SLOT_MUTED
     - 11:0
     - W1C, reset 0, set when its condition rises
   * - 0x0304
     - IRQ_ENABLE
     - same bits
     - 11:0
     - RW, reset 0
   * - 0x1000 to 0x17FC
     - beam memory
     - word w of subarray a in set s at 0x1000 + 4 (128 s + 16 a + w)
     - 31:0
     - RW through clk_core. Bit 31 of word 0 goes out first, and bits past
       LENGTH are not sent.
   * - 0x2000 to 0x38FC
     - calibration table
     - chain m, group g at 0x2000 + 8 (8 g + m), real then imaginary
     - 17:0
     - RO through clk_core, Q4.14 sign-extended to 32 bits, active bank

An interrupt bit is set when its condition rises, so a clear while the
condition still holds (LANE_ALARM, WORD_MARGIN, DISTANCE_MISMATCH) stays
clear. PLL_UNLOCK is also set by a PLL_SYS lock loss, and then reads 1 once
clk_sys runs again.

A window access while clk_core is in reset is refused. Writes are dropped,
reads return zero, and ACCESS_ERRORS counts it. A write that is under way
when clk_core enters reset has exactly one of two outcomes: it lands and
counts nothing, or it is dropped and ACCESS_ERRORS counts it once.

The calibration table window is read only. The estimator has a table write
and commit port of its own, which would let a host load a table before the
first calibration, but the register map does not offer it and the core ties
both inputs low. A table therefore only comes from a calibration window.

Fronthaul
---------

User bits come from the distributed unit over gigabit RGMII in a framing that
we own at both ends. Frames are Ethernet II with the destination set to our
MAC (FH_MAC), the EtherType in FH_ETHERTYPE (0x88B5, one of the IEEE local
experimental values) and a standard FCS. The payload starts with a 12-byte
header, big-endian.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Offset
     - Bytes
     - Field
   * - 0
     - 1
     - version in bits 7:4 (1), frame type in bits 3:0 (0 user data,
       1 keep-alive, 2 status)
   * - 1
     - 1
     - frame number modulo 256
   * - 2
     - 1
     - slot number, 0 to 19
   * - 3
     - 1
     - user in bits 1:0, downlink symbol in bit 4 (0 for symbol 4, 1 for
       symbol 5), other bits zero
   * - 4
     - 1
     - modulation code as in USERS.MODULATION
   * - 5
     - 1
     - zero
   * - 6
     - 2
     - payload length in bytes after the header
   * - 8
     - 4
     - sequence number, incremented for each frame sent

A data frame carries one downlink symbol of one user for one slot, which is
1,200 q / 8 bytes: 300 for QPSK, 600 for 16-QAM and 900 for 64-QAM. The bit
packing is given in "Design description", section "Data formats". One 64-QAM
symbol fits a standard 1,500-byte payload, which is why we send a frame per
symbol rather than per slot. A keep-alive has length 0, zero in bytes 1 to 5,
and is padded to the Ethernet minimum. Those bytes are not checked.

Frame and slot numbers are the image's. The status frame sent at the start of
each slot gives the frame and slot that have just begun, and the distributed
unit numbers its data from them.

Sending rules
~~~~~~~~~~~~~

* For each active user in a slot with downlink data, the distributed unit
  sends the frames of both symbols between the deadline of the previous slot
  and the deadline of the slot itself.
* The deadline of slot n is sample 14,720 of slot n − 1, which is 640 samples
  (20.83 us) before slot n starts. That leaves room for the longest frame to
  finish before the mapper reads the buffer.
* A data or keep-alive frame goes out at least every 125 us, in all
  subframes, including subframe 0 and the calibration window.

Four 64-QAM users need 4 users x 2 symbols x 1,200 subcarriers x 6 bits
every 0.5 ms, which is 115.2 Mb/s of user bits, under the 116 Mb/s that the
requirements allow. On the wire each symbol frame is
8 + 14 + 12 + 900 + 4 + 12 = 950 bytes with preamble and gap, so eight per
slot come to 121.6 Mb/s. A keep-alive is 84 bytes on the wire, which is
5.4 Mb/s at one every 125 us.

Receive rules
~~~~~~~~~~~~~

A frame is judged when its header has arrived, against the acceptance target
that clk_core sends to the parser at each deadline. The parser takes a new
target only between frames. The checks run in this order, and the first that
applies decides.

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - Condition
     - Outcome
     - Counter
   * - destination is not FH_MAC, or EtherType differs
     - ignored
     - none
   * - version is not 1, type is not 0 or 1, a reserved bit or byte 5 is not
       zero, slot above 19, modulation code above 2, a data length other
       than 300, 600 or 900 bytes for its code, or a keep-alive whose length
       is not 0
     - dropped
     - FH_DROP_FORMAT
   * - a keep-alive that passed the check above
     - restarts the watchdog if its FCS is good. With an FCS error it
       restarts nothing.
     - none, or FH_DROP_CRC for an FCS error
   * - frame and slot are those whose deadline has just passed
     - dropped
     - FH_DROP_LATE
   * - frame and slot are not the acceptance target, or the target slot has
       no downlink data (PN subframe, calibration window)
     - dropped
     - FH_DROP_UNSCHEDULED
   * - same slot, user and symbol already received with a good FCS
     - dropped before its payload is written
     - FH_DROP_DUPLICATE
   * - the payload FIFO has no room for the payload and two records
     - dropped
     - FH_DROP_LATE
   * - otherwise
     - accepted, payload passed on
     - see below

An accepted frame then ends in one of three ways. With a good FCS and
exactly its length of payload it fills its region and counts in FH_ACCEPTED.
With an FCS error it fills nothing and counts in FH_DROP_CRC, so a later good
copy is still accepted. With a payload of another length it fills nothing and
counts in FH_DROP_FORMAT. A frame that ends before its header is complete
counts in FH_DROP_FORMAT. A frame dropped as late, unscheduled or duplicate
counts there whatever its FCS.

A frame that passes the format check and ends with a good FCS restarts the
300 us fronthaul watchdog, even when it is dropped as late, unscheduled or
duplicate. Sequence numbers only feed FH_SEQUENCE_GAPS. Frames are never
reordered or dropped for them.

The payload of an accepted frame reaches the user buffer through clk_core.
The parser puts its bytes, with a start and an end record, into a 1,024-entry
FIFO that clk_core reads in order. Slot n owns buffer half n mod 2 from the
deadline that makes it the target until its pilot. clk_core writes a frame's
bytes only into the half that its slot still owns and only into a region
(user and symbol) not yet filled, and marks the region filled when the
frame's good end arrives. At the pilot the half is released, and a frame
still open in it fills nothing. For example, a good frame for slot 5 whose
end leaves the FIFO after slot 5's pilot is counted in FH_ACCEPTED by the
parser, but slot 5 sends that user as zeros.

The worst case that the sending rules allow is eight 64-QAM frames sent back
to back and ending at the deadline. clk_core drains the FIFO at one byte a
cycle (92.16 MB/s) against 125 MB/s arriving, so each frame leaves about 50
entries behind. The eighth header finds 350 entries in use and needs 227
more, 577 of the 1,024, and the backlog is gone 17.4 us after the deadline,
before the pilot at 20.83 us. 256-QAM frames (1,200 payload bytes) would
drain 24.2 us after the deadline, past the pilot, so the later 256-QAM mode
needs a wider write path or an earlier deadline.

At the pilot of slot n, a user whose two symbols are not both in the buffer,
or whose frames carry a modulation code different from its shadowed
MODULATION field, sends zeros in that slot and is counted once in
FH_MISSING. The other users go out. A modulation mismatch also counts in
FH_DROP_FORMAT, but only when both of the user's symbols arrived.

Status frames
~~~~~~~~~~~~~

At the start of each slot, when STATUS_ENABLE is 1, the image sends one frame
of type 2 from FH_MAC to FH_PEER. Its header is 0x12, the frame and slot that
have begun, three zero bytes, length 16 and a sequence number, which is the
number of status frames sent since the last clk_sys reset (STATUS_FRAMES_SENT
before the frame). The payload is four 32-bit words, big-endian:
MUTE_STATUS, CAL_STATUS, FH_STATUS, and the last sequence number received
from the distributed unit. The frame is padded with zeros to the Ethernet
minimum. A calibration frame shows
CAL_FRAME from its slot 0, so the distributed unit learns before it would send
data for slot 2.

Beam bus
--------

The beam bus has one clock, one chip select and one load strobe for all eight
subarrays, and one data line per subarray. ``beam_sclk`` runs at 15.36 MHz
(two samples a period) only while ``beam_cs_n`` is low, and idles low. Data
changes on the falling edge and the beamformers sample on the rising edge.
Subarray a receives the LENGTH bits of its region of the loaded set on
``beam_data[a]``, bit 31 of word 0 first. All subarrays shift at once.

The sequence starts at offset 64 of a symbol-6 guard and its timing is
tabulated in "Design description", section "Beams and T/R". At the largest
LENGTH of 512 bits the shift takes 1,024 samples (33.33 us) of the
2,192-sample guard (71.35 us). The same section derives that limit, and a
longer length is refused when written.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - A register write and its shadow copy
     - The copy takes the values the bank held in the clk_sys cycle in which
       the copy request arrived. A write ending within 100 ns before that
       may land in this slot or the next, and either order is allowed.
       Fields that must change together are written with SHADOW_HOLD set,
       which skips the copies until it is cleared.
   * - A host beam write and the sequencer's beam load
     - They cannot meet. The sequencer loads only sets in use, and writes to
       a set in use are refused.
   * - A calibration request during calibration
     - CAL_REQUEST reads 1 until the calibration frame starts. A request
       written while one is pending or a window runs is merged into it and
       queues nothing. A request that reaches clk_core within its crossing
       time of a frame boundary starts its window in that frame or the
       next, and either is allowed.
   * - Two frames for the same slot, user and symbol
     - The first with a good FCS wins. Later ones are dropped as duplicates
       without writing the buffer. A frame with a bad FCS does not fill the
       slot, so a later good copy is accepted.
   * - A frame header and the deadline
     - The new target reaches the parser up to 100 ns after the deadline. A
       frame that has begun before then is judged against the old target,
       and a later one against the new. Either is safe, because an accepted
       frame still ends more than 12 us before its slot starts.
   * - A host read of a counter while it increments
     - The read returns a value the counter held within the last 256
       clk_core cycles, never a mix of two values. The host cannot clear
       counters, so there is no clear-against-increment race.
   * - A W1C write and a new event on the same interrupt bit
     - The event wins and the bit stays set.
   * - A soft reset during a weight pass
     - For RESET_WEIGHT, clk_core marks the bank invalid and gates the
       engine's write enable before the reset is applied. That slot's
       downlink goes out as zeros and counts in STALE_MUTES, and the next
       slot runs normally. After RESET_CORE the slot is lost and the output
       stays silent until the recovery of a core reset ends. After RESET_RX
       a pass already started finishes on its captured pilot, and slots
       whose pilot overlaps the realignment are muted. After RESET_RGMII the
       frame in progress is dropped and complete buffers are kept. After
       RESET_SYS the registers return to their reset values, and the
       datapath mutes within 8 clk_core cycles of the reset reaching
       clk_core.
   * - A soft reset request and a clk_sys reset
     - The sequencer ignores the soft reset toggles while clk_sys is in
       reset and for 15 clk_osc cycles (600 ns) after it ends, because the
       reset clears the toggle registers. A RESET_* write that reaches
       clk_osc in that time is lost and must be repeated. One write that
       sets RESET_SYS together with other RESET_* bits resets every domain
       that it names.
   * - Two RESET_WEIGHT requests
     - A RESET_WEIGHT that arrives while the previous one is still pending,
       applied, or waiting for clk_core to drop its acknowledge is dropped.
       The domain is reset once.
   * - An engine start request and a clk_weight reset
     - The engine does not acknowledge while in reset. clk_core keeps the
       request up, and if the pass cannot complete before symbol 4 the slot
       is muted.
   * - A calibration table read and a table swap
     - Each read returns the bank that is active at that moment. The host
       reads TABLE_COUNT before and after a full read to detect a swap.
   * - An MDIO command while one is busy
     - The write is refused.

Timing at the pins
------------------

Each external interface has a budget. Figures marked (assumed) come from the
parts on the board and must be confirmed against their data sheets. Routed
figures come from nextpnr and are not measured yet.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Interface
     - Budget
   * - ADC lanes
     - One bit is 2.713 ns. Eye training places the frame clock's sampling
       point in the middle of its eye at run time, and the static budget of
       that lane is the eye width against EYE_MIN. A data lane takes its
       frame clock's tap and edge, so it is sampled off its own eye centre
       by its skew to the frame clock. The ADC data valid window is at
       least 1.2 ns (assumed), and the IDDRX2F capture needs 0.32 ns of
       setup and 0.32 ns of hold inside it (assumed). The sampling point
       may therefore sit (1.2 − 0.32 − 0.32) / 2 = 0.28 ns either side of
       the centre, and parking on the lower of two middle taps can cost
       half a 25 ps tap. The board must keep each data lane within 0.27 ns
       of its group's frame clock at the pins.
   * - DAC lanes
     - Data and frame clock leave through ODDRX2F on one edge clock per side.
       The pair-to-pair skew at the pins comes from the routed report (not
       yet measured) plus the board (0.3 ns, assumed), against a DAC setup
       and hold window of 1.0 ns (assumed) in the 2.713 ns bit.
   * - Reference copies
     - ``ref_rx_clk`` and ``ref_tx_clk`` reach their PLL inputs within 2 ns
       of each other (assumed). The receive crossing relies on this to keep
       its synchronizer decisions a clk_core cycle away from the markers.
   * - RGMII receive
     - The PHY delays ``rgmii_rxc`` by about 2 ns internally (assumed, PHY in
       RGMII-ID mode). The setup and hold margin of the capture comes from
       the routed report (not yet measured).
   * - RGMII transmit
     - ``rgmii_txc`` leaves through the same kind of DDR output as the data,
       and the PHY adds the 2 ns clock delay (assumed).
   * - Host SPI
     - Sampled by clk_sys at 12.5 samples per bit at 10 MHz. ``host_miso``
       changes within about 32 ns of the falling edge (three clk_sys cycles
       and the output delay, estimate), against a 50 ns half period.
   * - Beam bus
     - Data changes 32.6 ns before the rising edge that samples it. Skew
       across the 11 outputs is under 2 ns (estimate, I/O registers), against
       a beamformer setup and hold of 10 ns (assumed).
   * - MDIO
     - ``phy_mdc`` is clk_sys / 64 = 1.95 MHz, under the 2.5 MHz of IEEE
       802.3 clause 22.
   * - PPS
     - Sampled by two flops in clk_core, so the edge is known to one clk_core
       cycle (10.85 ns). The acceptance window is PPS_CONTROL.WINDOW
       samples either side.
   * - T/R, PA and beam load
     - The guard offsets give the T/R switch 976 samples (31.8 us) before the
       PA is enabled, the PA 1,168 samples (38.0 us) before the first
       downlink sample, and the beamformers 1,098 samples (35.7 us) after the
       load. The parts settle within 30 us (assumed).
