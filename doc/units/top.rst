Top level
=========

``barrage_top`` holds every pin and its I/O cell, the clock tree, the reset
sequencer with one reset synchronizer per domain, and the baseband core
``barrage_core``. Everything that touches a pin or a clock primitive lives
here, so the units in the core see only plain clocks, resets and nibbles. The
real core is ``rtl/top/barrage_core.v``. A stub with the same ports, which
holds every output at its safe level, is kept in
``tests/cases/io_ring/barrage_core_stub.v`` for the I/O-ring smoke test.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Module
     - File
     - Contents
   * - ``barrage_top``
     - ``rtl/top/barrage_top.v``
     - pins, MDIO buffer, enable gate, instances below
   * - ``barrage_clocks``
     - ``rtl/clocking/barrage_clocks.v``
     - PLL_RX, PLL_TX, PLL_SYS, both edge clocks, marker capture and divider
       phase reports
   * - ``edge_clock``
     - ``rtl/clocking/edge_clock.v``
     - ECLKBRIDGECS, ECLKSYNCB and CLKDIVF of one side
   * - ``reset_sequencer``
     - ``rtl/clocking/reset_sequencer.v``
     - start-up, divider phase check, soft resets, clk_weight handshake
   * - ``reset_sync``, ``sync_bit``
     - ``rtl/common/``
     - three-flop reset synchronizer, two-flop synchronizer
   * - ``lvds_rx_lane``
     - ``rtl/io/lvds_rx_lane.v``
     - ILVDS, DELAYF and IDDRX2F of one receive lane
   * - ``lvds_tx_lane``
     - ``rtl/io/lvds_tx_lane.v``
     - ODDRX2F and OLVDS of one transmit lane
   * - ``rgmii_io``
     - ``rtl/io/rgmii_io.v``
     - IDDRX1F on the five receive pins, ODDRX1F on the six transmit pins

The clocks, the start-up order and the resets follow "Clock and reset plan",
and the pins follow "Pin and bank plan".

I/O cells
---------

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 24

   * - Pins
     - Cells
     - Clocks
     - Core side
   * - ADC lanes and frame clocks
     - ILVDS, DELAYF (user mode, tap 0 at load), IDDRX2F
     - eclk_rx, sclk_rx
     - 4 bits per sclk_rx cycle
   * - DAC lanes and frame clocks
     - LUT gate with ``rst_core`` ahead of ODDRX2F, OLVDS
     - eclk_tx, clk_core
     - 4 bits per clk_core cycle, zero while clk_core is in reset
   * - RGMII receive
     - IDDRX1F
     - rgmii_rxc
     - rising and falling nibble
   * - RGMII transmit
     - ODDRX1F, and one more with data 1 then 0 for ``rgmii_txc``
     - clk_sys
     - rising and falling nibble
   * - ``phy_mdio``
     - BB
     - none
     - data in, data out, drive enable
   * - ``pa_en``, ``dac_tx_en``
     - LUT gate with ``transmit_permit`` and ``rst_core``
     - none
     - clk_core enables, a clk_osc permit and the clk_core reset
   * - ``tr_tx``, ``beam_sclk``, ``beam_cs_n``, ``beam_load``, ``beam_data``
     - LUT gate with ``rst_core``
     - none
     - the clk_core outputs and the clk_core reset, which is asserted at once
       and so holds the reset levels while a lost reference stops clk_core
   * - all others
     - plain input or output buffer
     - none
     - the port itself

A lane carries 368.64 Mb/s, two bits per edge clock cycle, so the 1:4 gearing
gives four bits per 92.16 MHz cycle and a 12-bit sample spans exactly three
cycles. Lanes are numbered 0 to 17 on both sides: lane ``2c`` is chain ``c``
I, lane ``2c + 1`` chain ``c`` Q, and lanes 16 and 17 are the frame clocks of
chains 0 to 3 and 4 to 7. In ``rx_nibble`` and ``tx_nibble`` lane ``r`` takes
bits ``4r`` to ``4r + 3``, and bit ``4r`` is the earliest on the wire. For
example, the frame clock pattern 111111000000 is sent as the nibbles 1111,
0011 and 0000.

``rgmii_txc`` leaves edge aligned with its data, so the PHY must be strapped
for its internal transmit delay. The gearing of both LVDS sides is reset by
``gear_reset`` from the sequencer, not by a domain reset, so a reset of
clk_core alone does not touch the cells. While clk_core is in reset every
transmit lane, frame clocks included, gets zero nibbles from the gate at the
top level. The gate sits on the clk_core side of the ODDRX2F, so the cells
see it on their own SCLK. We need it because a lock loss can stop clk_core in
the same clk_osc cycle that asserts rst_core. The synchronous clear of
``tx_nibble`` in ``lvds_tx`` then never acts, and without the gate each
ODDRX2F would send the last live nibble (frame clock 1111 or 0011 and the last
DAC words) on the first edges of the restarted edge clock.

Core interface
--------------

Directions are seen from the core. Every signal belongs to the clock in the
Clock column, except the host and PPS pins, which the core samples with its
own synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 26 7 6 13 48

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk_core``, ``rst_core``
     - 1, 1
     - in
     - clk_core
     - 92.16 MHz from CLKDIVF of eclk_tx, and its reset
   * - ``sclk_rx``, ``rst_rx``
     - 1, 1
     - in
     - sclk_rx
     - 92.16 MHz from CLKDIVF of eclk_rx, and its reset
   * - ``clk_weight``, ``rst_weight``
     - 1, 1
     - in
     - clk_weight
     - 61.44 MHz from PLL_TX CLKOS, and its reset
   * - ``clk_sys``, ``rst_sys``
     - 1, 1
     - in
     - clk_sys
     - 125 MHz from PLL_SYS, and its reset
   * - ``rgmii_rxc``, ``rst_rgmii``
     - 1, 1
     - in
     - rgmii_rxc
     - PHY receive clock, and its reset
   * - ``clk_osc``, ``rst_osc``
     - 1, 1
     - in
     - clk_osc
     - 25 MHz oscillator, and its reset
   * - ``marker_rx``
     - 1
     - in
     - sclk_rx
     - PLL_RX marker as sampled by its fixed capture flop
   * - ``marker_tx``
     - 1
     - in
     - clk_core
     - PLL_TX marker as sampled by its fixed capture flop
   * - ``lock_status``
     - 3
     - in
     - clk_osc
     - synchronized lock of PLL_SYS, PLL_TX, PLL_RX (bits 2 to 0)
   * - ``rx_phase``, ``tx_phase``
     - 1, 1
     - in
     - clk_osc
     - divider phase seen in the marker samples, 1 for one high sample in
       three
   * - ``rx_phase_chosen``, ``tx_phase_chosen``
     - 1, 1
     - in
     - constant
     - the phase the sequencer accepts
   * - ``sample_ready``
     - 1
     - in
     - clk_osc
     - sample clock start-up complete
   * - ``restart_count``
     - 8
     - in
     - clk_osc
     - divider restarts since configuration, saturating at 255
   * - ``reset_toggle``
     - 5
     - out
     - clk_sys
     - one toggle per soft reset of sys, rgmii, rx, core, weight (bits 0
       to 4)
   * - ``weight_reset_pending``
     - 1
     - in
     - clk_osc
     - a clk_weight reset waits for clk_core to close the bank
   * - ``weight_reset_acknowledge``
     - 1
     - out
     - clk_core
     - the bank is closed, held until pending falls
   * - ``rx_nibble``
     - 72
     - in
     - sclk_rx
     - four bits per receive lane
   * - ``rx_bitslip``
     - 18
     - out
     - sclk_rx
     - IDDRX2F ALIGNWD per lane, one slip per rising edge
   * - ``rx_delay_load_n``, ``rx_delay_move``, ``rx_delay_direction``
     - 18 each
     - out
     - sclk_rx
     - DELAYF controls per lane. Low LOADN reloads tap 0, a rising MOVE
       steps one tap, DIRECTION 0 adds delay
   * - ``rx_delay_limit``
     - 18
     - in
     - sclk_rx
     - DELAYF CFLAG per lane, the end of the range in the chosen direction
   * - ``tx_nibble``
     - 72
     - out
     - clk_core
     - four bits per transmit lane
   * - ``rgmii_rx_data``, ``rgmii_rx_control``
     - 8, 2
     - in
     - rgmii_rxc
     - received nibble and control, rising edge in the low half
   * - ``rgmii_tx_data``, ``rgmii_tx_control``
     - 8, 2
     - out
     - clk_sys
     - transmit nibble and control, rising edge in the low half
   * - ``phy_mdc``, ``phy_mdio_out``, ``phy_mdio_enable``
     - 1 each
     - out
     - clk_sys
     - MDIO clock, data and drive enable
   * - ``phy_mdio_in``
     - 1
     - in
     - none
     - MDIO pin level
   * - ``phy_reset_n``, ``host_miso``, ``host_irq_n``
     - 1 each
     - out
     - clk_sys
     - driven straight to their pins
   * - ``host_sclk``, ``host_cs_n``, ``host_mosi``, ``pps_in``
     - 1 each
     - in
     - none
     - pin levels
   * - ``beam_sclk``, ``beam_cs_n``, ``beam_load``, ``beam_data``, ``tr_tx``
     - 1, 1, 1, 8, 8
     - out
     - clk_core
     - driven straight to their pins
   * - ``pa_en``, ``dac_tx_en``
     - 8, 2
     - out
     - clk_core
     - enables before the gate
   * - ``transmit_permit``
     - 1
     - out
     - clk_osc
     - supervisor permit, ANDed into ``pa_en`` and ``dac_tx_en``

Registers that drive a pin must power up at their safe level, because their
clock may start tens of microseconds after configuration and a synchronous
reset does nothing until it runs. In the stub this applies to the MISO gate.
The enable gate covers ``pa_en`` and ``dac_tx_en`` as long as
``transmit_permit`` powers up low.

Reset sequencer
---------------

The sequencer runs the start-up of "Clock and reset plan". The figures that
verification needs are its parameters.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Parameter
     - Value
     - Meaning
   * - ``POWER_ON_CYCLES``
     - 16
     - clk_osc cycles from configuration to the release of rst_osc
   * - ``LOCK_SETTLE_CYCLES``
     - 1,024
     - cycles a lock must hold before a sequence starts (41 us), also a
       ``barrage_top`` parameter
   * - ``STEP_CYCLES``
     - 8
     - cycles per step, per domain release and per soft reset (320 ns)
   * - ``RX_PHASE_CHOSEN``, ``TX_PHASE_CHOSEN``
     - 1, 1
     - divider phase accepted on each side, also ``barrage_top`` parameters

A sample start-up stops both edge clocks, releases the CLKDIVF and gearing
resets, restarts the edge clocks and after one step compares both phase
reports with the chosen values. On a mismatch it counts a restart and goes
back to the stop. Each phase report is a flop in its divided clock that is set
when exactly one of the last three marker samples is high, so it needs no
reset and reaches clk_osc through ``sync_bit``. We chose phase 1 on both sides
because nothing yet favours either, and the choice should be revisited once
the marker margin is known from a timing model with the clock tree.

Soft resets arrive as toggles from clk_sys. Each toggle holds its domain in
reset for 8 clk_osc cycles. A clk_sys reset clears the toggle registers, so the
sequencer ignores toggles while clk_sys is in reset and for 15 cycles after,
and a request that falls in that window is lost. A clk_weight reset first
raises ``weight_reset_pending``. The reset is applied only once the
synchronized ``weight_reset_acknowledge`` is high, or at once if clk_core is
itself in reset. Pending falls when the weight reset is released, and a new
request is taken only after the acknowledge has fallen again. A weight
request that arrives before then is dropped.

Stub core
---------

The stub drives every output at the level that "Ports and registers" gives
for a reset core: enables, T/R and beam lines idle, ``phy_reset_n`` and
``host_miso`` low, ``host_irq_n`` high, and zero on the DAC data lanes. It
sends the 111111000000 frame clock on both DAC groups, anchored to
``marker_tx`` the way the sample strobe will be. To keep synthesis from
removing the receive cells it folds the ADC nibbles, DELAYF flags, RGMII
data, PPS, MDIO and the clock status into four status bits, and a small SPI
responder returns them while ``host_cs_n`` is low.

Simulation models
-----------------

``sim/ecp5/`` holds models of every primitive the top level uses, written for
the project. They are only as faithful as the notes below, and none was
compared with silicon.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Model
     - Behaviour
   * - EHXPLLL
     - Locks a random 5 to 25 us after the reference has run four cycles,
       and starts its VCO at a random point of the reference period, so two
       PLLs have no fixed phase relation. Outputs keep their exact VCO-tick
       relation, with a phase of (CPHASE - DIV + 1) ticks. LOCK drops when
       the reference stops for 2.5 periods, the outputs run on, and relock
       picks a new phase. Supports FEEDBK_PATH CLKOP and FPHASE 0 only.
   * - CLKDIVF
     - Divide by 2 only. After RST falls it starts on the first or second
       edge at random. A rising ALIGNWD holds the output for one input cycle.
   * - ECLKSYNCB
     - Gates the clock with STOP retimed on two falling edges, so no runt
       pulse leaves it.
   * - ECLKBRIDGECS
     - A multiplexer on SEL.
   * - IDDRX2F
     - Q0 is the earliest of the four bits received in the two edge clock
       cycles before the SCLK rising edge, so the word boundary follows the
       divider phase. A rising ALIGNWD moves the boundary one bit earlier,
       which is our assumption about the silicon.
   * - ODDRX2F
     - D0 leaves first, starting at the edge clock edge where SCLK next
       rises.
   * - IDDRX1F, ODDRX1F
     - Rising-edge bit in Q0 or D0, falling-edge bit in Q1 or D1.
   * - DELAYF
     - Transport delay of 25 ps per tap (a model figure), 128 taps, CFLAG at
       the end of the range.
   * - ILVDS, OLVDS, BB, FD1S3AX
     - Buffers and a plain flop. ILVDS reads X when both legs agree.

The random choices follow ``+seed=N``, mixed with each instance's path, and
the lock window can be changed with ``+pll_lock_min_ns`` and
``+pll_lock_max_ns``. With ``SIM_SYNC_JITTER`` defined, ``sync_bit`` and
``reset_sync`` add one cycle at random to each change, as a metastable first
stage may.

Smoke test
----------

``tests/unit/top/tb_top_smoke.v`` runs the top level with the stub and the
models in Icarus, and ``tests/test_top_smoke.py`` runs it for seeds 1, 2 and
3, for seed 4 with both chosen phases at 0, and once with a broken frame
clock pattern that must fail. The testbench goes through four sample
start-ups (power-up, then a 3 us stop of the transmit reference, of the
receive reference and of both) and then a soft reset of every domain. It
fails if any of these is seen:

* an enable, T/R, beam or PHY pin off its safe level, or ``host_miso`` not
  low, checked on every clk_osc edge from time zero,
* any movement on a DAC data lane,
* a release out of the order osc, gearing under stopped edge clocks, rx,
  core, weight, or osc, sys, rgmii, or a release in the wrong divider phase,
* clk_sys reset by a reference loss,
* a frame clock that is not 111111000000 on both groups, or whose rising edge
  moves against the PLL_TX marker between any two of the five measurements,
* a soft reset that hits another domain or does not hit its own exactly
  once, or a clk_weight reset before the delayed acknowledge.

On 2026-12-21 (``python3 -m pytest tests/test_top_smoke.py``, working tree on
commit 9c374cc) all runs passed. The frame clock rose 6.00 VCO ticks after the
marker in every measurement with phase 1 and 2.00 ticks with phase 0, and the
sequencer needed 6, 10 and 4 divider restarts over the four start-ups of
seeds 1 to 3 and 21 for seed 4. The same testbench failed, as it should, on
copies of the RTL with a wrong frame pattern, with the gearing released while
the edge clocks ran, with ``pa_en`` and the permit forced high, with the
phase check removed and with the weight handshake removed.

Open points
-----------

* The marker capture margin cannot be checked with nextpnr. It treats the
  CLKDIVF output as a new clock and gives the primary network no delay, so
  the clock insertion through ECLKBRIDGECS, ECLKSYNCB, CLKDIVF and the
  primary network is missing, and the 1.0 ns slack of "Clock and reset plan"
  is unproven.
* CLKOS2_CPHASE 25 stands for two ticks after CLKOP on the assumption that
  CPHASE equals DIV - 1 for zero phase. The PLL model uses the same
  assumption, so the simulation does not test it.
* The PLL loop attributes (ICP_CURRENT 12, LPF_RESISTOR 8) are the values
  open-source ECP5 PLL calculators use for every setting. They were not
  derived for a 30.72 MHz PFD.
* RGMII receive has no input delay, and rgmii_rxc reaches the IDDRX1F through
  the primary network. Its timing budget is not done.
* nextpnr reports no hold analysis for this design, so hold is unchecked.
