Clock and reset plan
====================

All sample clocks come from the board's 30.72 MHz reference, which the board
locks to 10 MHz and PPS. Two copies of the reference feed PLL_RX in the upper
left corner and PLL_TX in the upper right, each with a 737.28 MHz VCO. The
register bus and the fronthaul run from a separate 25 MHz oscillator through
PLL_SYS, and the supervisor runs from that oscillator directly, so it keeps
working when the reference is gone.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 13 12 35 40

   * - Clock
     - Frequency
     - Source
     - Network and use
   * - eclk_rx
     - 184.32 MHz
     - PLL_RX CLKOP, VCO / 4
     - ECLKBRIDGECS1 and ECLKSYNCB onto ECLK1 of banks 6 and 7, IDDRX2F
   * - sclk_rx
     - 92.16 MHz
     - CLKDIVF / 2 of eclk_rx
     - primary clock, receive gearing and alignment
   * - eclk_tx
     - 184.32 MHz
     - PLL_TX CLKOP, VCO / 4
     - ECLKBRIDGECS0 and ECLKSYNCB onto ECLK0 of banks 2 and 3, ODDRX2F
   * - clk_core
     - 92.16 MHz
     - CLKDIVF / 2 of eclk_tx
     - primary clock, datapath and frame timing
   * - clk_weight
     - 61.44 MHz
     - PLL_TX CLKOS, VCO / 12
     - primary clock, weight engine
   * - rx marker
     - 30.72 MHz
     - PLL_RX CLKOS2, VCO / 24, two VCO cycles late
     - data input to one fixed flop in sclk_rx
   * - tx marker
     - 30.72 MHz
     - PLL_TX CLKOS2, VCO / 24, two VCO cycles late
     - data input to one fixed flop in clk_core
   * - clk_sys
     - 125 MHz
     - PLL_SYS CLKOP from ``osc_clk``
     - primary clock, registers, host SPI, RGMII transmit, MDIO
   * - rgmii_rxc
     - 125 MHz
     - PHY receive clock on a PCLK pin
     - primary clock, RGMII receive and parser
   * - clk_osc
     - 25 MHz
     - ``osc_clk`` on a PCLK pin, no PLL
     - primary clock, supervisor and reset sequencer

.. list-table:: PLL settings
   :header-rows: 1
   :widths: 16 28 28 28

   * - Setting
     - PLL_RX
     - PLL_TX
     - PLL_SYS
   * - Input
     - ``ref_rx_clk``, ULC_GPLL1T_IN
     - ``ref_tx_clk``, URC_GPLL1T_IN
     - ``osc_clk`` through the clock network
   * - CLKI_DIV, feedback
     - 1, CLKOP with CLKFB_DIV 6
     - 1, CLKOP with CLKFB_DIV 6
     - 1, CLKOP with CLKFB_DIV 5
   * - VCO
     - 737.28 MHz
     - 737.28 MHz
     - 625 MHz
   * - CLKOP
     - / 4, 184.32 MHz
     - / 4, 184.32 MHz
     - / 5, 125 MHz
   * - CLKOS
     - unused
     - / 12, 61.44 MHz
     - unused
   * - CLKOS2
     - / 24, 30.72 MHz marker
     - / 24, 30.72 MHz marker
     - unused

Both VCOs sit inside the ECP5 range of 400 to 800 MHz. The VCO period is
1.356 ns, so the two-VCO-cycle marker offset is 2.713 ns, which is half an
edge clock period. The RTL sets CLKOS2_CPHASE to 25 and CLKOS2_FPHASE to 0,
on the assumption that CPHASE equals DIV − 1 for zero phase, as CLKOP's
setting of 3 for a divide by 4 does. The project's PLL model uses the same
assumption, so simulation cannot catch an error in it, and the routed check
below cannot be made with nextpnr. The encoding is open until it is measured
on a board.

clk_core, sclk_rx and clk_weight are locked to the reference, but their
phases are only known after lock, so the crossings among them are treated as
asynchronous and listed below. clk_sys, rgmii_rxc and clk_osc are unrelated to
the reference and to each other.

Edge clocks and dividers
------------------------

Each side has one edge clock and one CLKDIVF for all its lanes. The device has
one edge clock bridge a side, ECLKBRIDGECS1 in the left ECLK tile on ECLK1 and
ECLKBRIDGECS0 in the right on ECLK0 (read from the Trellis database tile data
ECLK_L and ECLK_R on 2026-12-21). Bridging the side's two banks through it
means no two lanes on one side can come up an edge clock apart.

A CLKDIVF can start in either of two phases, one edge clock period (two bits)
apart. We read the phase from the markers. The marker is high for three edge
clock periods out of six, and its edges fall half way between two edge clock
edges. The divided clock samples it on alternate edge clock edges, so in one
phase one sample in three is high and in the other two are. For example, with
the marker high from 0.5 to 3.5 edge clock periods, a divider sampling at 0, 2
and 4 sees one high sample, and one sampling at 1, 3 and 5 sees two.

Each side's phase report is a flop in its divided clock that is set when
exactly one of the last three marker samples is high (phase 1). It has no
reset and reaches clk_osc through a two-flop synchronizer. The reset
sequencer restarts the dividers until both reports show the chosen phase,
which is the ``RX_PHASE_CHOSEN`` and ``TX_PHASE_CHOSEN`` parameter of
``barrage_top`` (1 on both sides), and only then releases the domains. Only
the sequencer restarts a divider. ``lvds_rx`` and ``timing`` count the
marker's high samples again after their own reset, and on a mismatch they
raise ``phase_error`` and stop (training stops, or the strobe is never
anchored), so a wrong phase mutes the image rather than moving a sample.

.. list-table:: Sample clock start-up in clk_osc
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - Wait until PLL_RX and PLL_TX both report lock for 1,024 clk_osc cycles
       (41 us).
   * - 2
     - Stop both edge clocks with ECLKSYNCB.STOP, with both CLKDIVF and the
       gearing in reset, for 8 clk_osc cycles.
   * - 3
     - Release the CLKDIVF and gearing resets while the edge clocks are still
       stopped, wait 8 cycles, then restart the edge clocks.
   * - 4
     - After 8 more cycles, compare the synchronized phase reports with the
       chosen phases. If either differs, add one to RESTARTS and go back to
       step 2.
   * - 5
     - Release rst_rx, then rst_core, then rst_weight, 8 clk_osc cycles
       (320 ns) apart, and raise SAMPLE_READY.

Steps 2 to 5 run after configuration and after any loss of either sample
PLL. A loss of lock of either sample PLL returns the sequence to step 1
with all three sample domains in reset. Each attempt finds both sides right
with a probability of one in four, so RESTARTS averages three per start-up.
The top-level smoke test (``python3 -m pytest tests/test_top_smoke.py`` on
commit 9c374cc, "Top level", section "Smoke test") saw 6, 10 and 4 restarts
over four start-ups with seeds 1 to 3.

The marker capture flops are FD1S3AX cells placed by attribute next to their
PLLs, the PLL_RX marker at ``X2/Y5/SLICEA.FF0`` and the PLL_TX marker at
``X124/Y5/SLICEA.FF0``. The 2.713 ns offset holds at the PLL outputs, not at
the flops, so the marker phase setting must be chosen from the routed delays
of the marker and of the clock to the flop (through ECLKSYNCB, CLKDIVF and
the primary network). Sign-off requires at least 1.0 ns of setup slack and
1.0 ns of hold slack at each capture flop in both divider phases. Taken
together the two phases put a sampling edge on each edge clock edge, so at
the flop the marker edge must stay 1.0 ns plus the flop's setup or hold time
away from all of them.

This margin (DR-16) is open, because nextpnr cannot show it. In the I/O ring
run (``runs/2026-12-21-io-ring``) nextpnr reported the marker routes from the
CLKOS2 pins at 0.772 ns (PLL_RX) and 0.842 ns (PLL_TX) on all four seeds, but
it gave the primary clock network 0.000 ns to the capture flops and treated
each CLKDIVF output as a new clock. The insertion delay of the divided clocks
is therefore not modelled, and nextpnr printed no hold analysis at all. The
chosen phases (1 on both sides) are a placeholder until the margin is known
from a timing model with the clock tree or from a board.

Sample strobe
-------------

clk_core carries samples as a one-in-three strobe. After each clk_core reset
the strobe is anchored to the tx marker, with strobe phase 0 in the first
cycle in which the sampled marker is high. Because the divider phase is fixed
before the reset is released, the anchor lands on the same cycle after each
start-up.

A unit whose ports carry samples in clk_core gets the strobe at its boundary.
lvds_rx gets eclk_rx and sclk_rx from its edge clock. lvds_tx gets eclk_tx,
clk_core and the strobe, so the DAC words and frame clocks leave on a fixed
edge. The weight engine's ports carry groups, not samples, so clk_weight needs
no phase.

Receive crossing
----------------

All eight receive chains cross into clk_core through one write counter in
sclk_rx and one read counter in clk_core, both counting samples modulo 16.
Each chain writes its word into a 16-entry dual-clock LUT RAM at the write
counter and clk_core reads all chains at the read counter. Nothing is taken
from a synchronized pointer, so ADC latency is set by the markers, the word
cut and the release positions, and by nothing that can change between resets.

The sequence is:

1. After a release of rst_rx or rst_core, and after a PPS acquisition that
   moves the slot timing, clk_core sends a slot pulse as a toggle. It is
   launched in the strobe phase that puts its two-flop capture in sclk_rx in
   the middle of a sample, so that with or without the synchronizer's extra
   cycle the same rx marker follows it.
2. The write counter is zeroed in the first rx marker cycle after the
   synchronized pulse. It then runs freely. A slot is 15,360 samples, a
   multiple of 16, so the counter stays aligned to the slot.
3. The read counter is released at a fixed slot position that puts it a
   nominal 4 samples behind the write counter.
4. The write side toggles a line each time its counter passes 0, every 48
   sclk_rx cycles. The synchronized toggle is registered once more in
   clk_core, which records the number of cycles from that register's change
   to its read of entry 0 as RX_DISTANCE.CYCLES, and
   SAMPLES = (CYCLES + 1) div 3.

The echo is launched by a sclk_rx edge and captured by a clk_core edge, and
near zero marker skew the capture can fall on either edge, while the
synchronizer can add a cycle on top. CYCLES therefore takes up to three
neighbouring values on one board, and the release position and the extra
register put them at 8, 9 and 10 for markers within 10 ns of each other, all
of which give SAMPLES 3. The measurement repeats every 16 samples. A change of
SAMPLES sets CHANGED and mutes the data slots, and if a calibration table
exists, SAMPLES is compared with the table's CAL_DISTANCE.SAMPLES. A board
whose markers sit far enough apart to bring CYCLES to a sample boundary will
show one sample of difference between resets, which mutes rather than
slipping the latency silently.

As built, ``lvds_rx`` launches the slot pulse in strobe phase 2, reads in
phase 1, and reads entry ``slot_sample − 6`` modulo 16. The receive unit's
testbench swept the rx marker skew against the tx marker from −12 to 12 ns
(``resets`` case, ten rounds a point, seeds 60 to 90, on 2026-12-21 over
commit 5014aee). From −10 to 10 ns the latency of every chain stayed on the
same sample and SAMPLES stayed at 3. At ±11 and ±12 ns the latency slipped
and the distance check muted the data slots. Without the extra register,
every negative skew from −10 to −0.1 ns alternated between SAMPLES 3 and 4
("Receive lanes (lvds_rx)", section "Why the distance cannot change by a
sample between resets"). The reference copies are specified within 2 ns of
each other. The window has not been checked with routed delays.

The word cut decides which sample the write edge takes. Each group's words
are delayed by its WORD_CUT bits so that they end 3 to 9 bits before the write
edge. That margin covers the two-bit difference between divider phases and a
one-bit change of the training result, and RX_STATUS shows what is left.

Weight handover
---------------

clk_core owns the slot, the bank and the validity of the weights.

1. When the last calibrated estimate of a pilot is written, clk_core picks the
   bank that the precoder is not reading and raises a start request with the
   bank, the shadowed mask, beta, floor and the beam generation held stable
   until the engine acknowledges.
2. The engine writes W and the group exponent into that bank. Lane 0 takes the
   even positions of the IFFT order (groups 50, 52 and so on to 98, then 0, 2
   and so on to 48) and lane 1 the odd ones. Each lane toggles its done line
   once per completed group, after the group's last word is written.
3. clk_core counts the toggles of each lane. The group at position p of the
   IFFT order is ready when lane p mod 2 has completed more than p div 2
   groups of the current pass.
4. The precoder reads a group only when it is ready for the current pilot and
   the current beam generation, and the bank is valid.

No multi-bit value crosses outside the held request, and nothing restarts
across the boundary. A lane completes a group every 100 clk_weight cycles
(150 clk_core cycles), against three clk_core cycles of synchronizer, so no
toggle is lost.

A clk_weight reset request passes through clk_core.

1. The reset sequencer raises ``weight_reset_pending``, which reaches
   clk_core through a two-flop synchronizer.
2. The handover marks the bank invalid, stops counting and closes the write
   enable gate, which the top level ANDs with the engine's weight and status
   write enables in clk_weight.
3. The handover acknowledges only after the closed gate has come back from
   clk_weight through a second synchronizer, so the gate is known to be
   closed on the engine's side.
4. The sequencer waits for the synchronized acknowledge, or goes on at once
   if clk_core is itself in reset, and then holds rst_weight for 8 clk_osc
   cycles.
5. It drops the pending level when rst_weight is released, and takes a new
   weight reset request only after the acknowledge has fallen again.

The gate stays closed until clk_core's next start request, and the handover
refuses requests while a reset is pending, so an engine coming out of reset
cannot write into a bank that clk_core has given up. The engine itself also
holds its write enables low while rst_weight is high.

Resets
------

Each domain has a separate active-high reset, rst_core, rst_weight, rst_sys,
rst_rx, rst_rgmii and rst_osc. The sequencer in clk_osc drives them, and each
one reaches its domain through a three-flop reset synchronizer that asserts at
once and releases on the domain's clock. The logic uses it as a synchronous
reset. Asserting at once matters for rgmii_rxc, whose clock the PHY may stop.
Inside the core each clk_core unit takes its own registered copy of rst_core
(``reset_copies``), so the units enter and leave reset together one cycle
after rst_core. The gates at the DAC, PA, T/R and beam pins have a second
synchronizer of the same reset, rst_pins, which asserts at once like
rst_core.

rst_osc is released 16 clk_osc cycles after configuration and holds the
other domains in reset. The sample domains follow the start-up above. clk_sys
and rgmii_rxc follow PLL_SYS independently, 1,024 clk_osc cycles after it
reports lock, in that order and 8 cycles apart, so a reference loss never
resets the register bus. A few flops sit outside all resets and take their
values from configuration: the marker samplers, the clk_core heartbeat, and
the calibration table's valid bit and stored distance, which must survive a
clk_core reset.

A port drops ready while the logic behind it is in reset, and takes a
transfer in the first cycle after the reset ends.

Soft resets come from the CONTROL register as toggles. Each RESET_* bit
written as 1 flips one toggle flop in clk_sys, and the sequencer, which sees
the toggles through two-flop synchronizers, holds that domain in reset for
8 clk_osc cycles. A clk_sys reset clears the toggle flops, so the sequencer
ignores the toggles while clk_sys is in reset and for 15 clk_osc cycles
after it. A request that arrives in that time is lost. A clk_weight request
takes the handshake of "Weight handover" and is dropped if one is already in
progress. A clk_rx or clk_core soft reset restarts no divider.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 11 24 22 22 21

   * - Reset
     - Clears
     - Refused while asserted
     - Recovery
     - First transfer accepted
   * - rst_core
     - frame timing, FFT, estimator except the table, precoder, mapper and
       its buffer flags, lvds_tx, crossing read side, shadow copies, clk_core
       counters
     - user buffer descriptors, engine toggles, snapshot requests, window
       accesses. Outputs as listed in "Ports and registers".
     - strobe anchor, PPS acquisition, slot pulse and distance check, a
       fresh pilot and complete weights, unmute
     - a descriptor, window access or toggle in the first clk_core cycle
       after release
   * - rst_weight
     - engine state and lane pipelines
     - start requests are not acknowledged
     - none, the next pilot starts a normal pass
     - a start request in the first clk_weight cycle after release
   * - rst_rx
     - gearing logic, eye training, bit and word alignment, write counter
     - no crossing writes, rx ready low
     - eye training, word alignment, slot pulse and distance check. The
       divider is not restarted.
     - ADC bits in the first sclk_rx cycle after release, taken by training
   * - rst_sys
     - register bank, SPI slave, MDIO, RGMII transmit (a frame in progress
       is cut short and fails its FCS at the far end)
     - SPI transfers, snapshot requests
     - the host reprograms and sets CONFIG_VALID
     - an SPI transfer whose ``host_cs_n`` falls in the first clk_sys cycle
       after release
   * - rst_rgmii
     - parser, the frame in progress, which is dropped
     - RGMII receive until the end of the present frame
     - none, complete user buffers are kept
     - a frame whose ``rgmii_rx_ctl`` rises in the first rgmii_rxc cycle
       after release
   * - rst_osc
     - supervisor and sequencer, only after configuration
     - the other domains are held in reset
     - the full start-up
     - not applicable

Supervisor
~~~~~~~~~~

The supervisor watches three things in clk_osc. The lock outputs of the three
PLLs pass through two-flop synchronizers, and a low lock drops the enables at
once. A heartbeat line in clk_core toggles every 32 cycles, and the supervisor
counts its edges in windows of 2,500 clk_osc cycles (100 us). It expects
288 edges and accepts 282 to 294. A count outside that band, from a stopped or
drifting clk_core, drops the enables at the end of the window, so detection
takes at most 200 us. A reference that stops shows up as a lock loss or a
heartbeat out of band. The output gate on ``pa_en`` and ``dac_tx_en`` is an
AND, in one LUT before the output buffer, of the clk_core signal and the
supervisor's permit flop in clk_osc, so the supervisor does not need clk_core
to silence the DACs. The permit is low from configuration. After a drop it
returns only when the supervisor has seen, in order, all three PLLs locked,
SAMPLE_READY, a heartbeat window in band, the receive side trained, the strobe
anchored, PPS locked and a slot with complete weights (the steps of "Frame
timing (timing)", section "Supervisor").

Crossings
---------

The table lists all crossings between domains. The routed limit is the
largest data path delay that the crossing allows from the launching flop to
the first capturing flop in the routed design. nextpnr does not time these
paths against a requirement, and no project script yet reads the routed
delays, so the limits are derived from the clock periods and are not checked.

.. list-table::
   :header-rows: 1
   :widths: 5 14 18 18 28 17

   * - No.
     - From, to
     - Signal
     - Synchronizer
     - Bound and why nothing is lost or misread
     - Routed limit
   * - 1
     - clk_core, sclk_rx
     - slot pulse
     - toggle, two flops
     - seen 2 or 3 sclk_rx cycles after launch, and the launch phase makes
       both select the same rx marker. One per release.
     - 10.85 ns
   * - 2
     - sclk_rx, clk_core
     - sample words, 8 chains
     - fixed-distance counters, 16-entry dual-clock LUT RAM
     - each entry is read about 4 samples after it is written, and both
       counters run at the sample rate of one reference, so the distance
       does not drift
     - 32.55 ns
   * - 3
     - sclk_rx, clk_core
     - write counter wrap
     - toggle, two flops
     - one toggle per 48 sclk_rx cycles against a 3-cycle synchronizer.
       Measures the distance to one clk_core cycle.
     - 10.85 ns
   * - 4
     - sclk_rx, clk_core
     - rx ready
     - level, two flops
     - at most 3 clk_core cycles late. A slot counts only if it was high for
       the whole pilot.
     - 10.85 ns
   * - 5
     - sclk_rx, clk_core
     - lane and word status
     - request and acknowledge, held data
     - data held until acknowledged, changes only after training
     - 10.85 ns
   * - 6
     - clk_core, clk_weight
     - pass start, with bank, mask, beta, floor, generation
     - request and acknowledge, held data
     - data held from request to acknowledge, one pass per slot
     - 16.28 ns
   * - 7
     - clk_core, clk_weight
     - calibrated channel Hc
     - dual-clock EBR behind crossing 6
     - written completely before the request, read only after the
       acknowledge, not rewritten until the next pilot about 0.5 ms later
     - 16.28 ns
   * - 8
     - clk_weight, clk_core
     - group done, one line per lane
     - toggle, two flops
     - completions of one lane 150 clk_core cycles apart
     - 10.85 ns
   * - 9
     - clk_weight, clk_core
     - weights W and exponents
     - dual-clock EBR, two banks, behind crossing 8
     - a group is read only after its toggle has been counted, and the bank
       is chosen by clk_core
     - 10.85 ns
   * - 10
     - clk_weight, clk_core
     - pass status
     - request and acknowledge, held data
     - once per pass
     - 10.85 ns
   * - 11
     - clk_core, clk_weight and back
     - write enable gate and its echo
     - level, two flops each way
     - closed before rst_weight asserts, and the reset is acknowledged only
       after the closed gate has come back. Opened with the next start
       request. The engine's first write comes hundreds of cycles after its
       start, well after the gate has crossed.
     - 16.28 ns, 10.85 ns
   * - 12
     - clk_osc, clk_core
     - weight reset pending and its acknowledge
     - level, two flops each way
     - the sequencer waits for the acknowledge before asserting rst_weight
     - 10.85 ns, 40 ns
   * - 13
     - clk_core, clk_sys and back
     - shadowed registers
     - a one-bit request from clk_core at sample 13,168, then the held copy
       back, both by request and acknowledge. clk_sys holds the copy still
       and clk_core takes it in the valid cycle, so neither side keeps a
       second copy.
     - one coherent snapshot per slot, taken only if it returns within 160
       clk_core cycles of the request, else the old copy stays. Writes
       during the crossing land in this snapshot or the next.
     - 8 ns, 10.85 ns
   * - 14
     - clk_sys, clk_core
     - CONFIG_VALID with the clk_sys reset, MUTE_FORCE, CAL_REQUEST
     - level, two flops each. CAL_REQUEST is held until clk_core
       acknowledges, and the acknowledge comes back through two flops.
     - at most 3 clk_core cycles late. A level, not a toggle, for
       CAL_REQUEST, because a clk_sys reset of a toggle flop would look like
       a request.
     - 10.85 ns, 8 ns
   * - 15
     - clk_sys, clk_core and back
     - beam memory and calibration table accesses
     - request and acknowledge, held address and data. Request and answer
       are held still by their senders and taken in the valid cycle, with
       no copy in the crossing.
     - one access per SPI transfer (5.6 us at 10 MHz) against a round trip
       under 200 ns
     - 8 ns
   * - 16
     - clk_core, clk_sys
     - status and counters
     - two-bank status RAM, written in clk_core. A bank is handed over
       complete by request and acknowledge.
     - each word is written in one cycle from one cycle's values, so no
       counter is torn. A new bank at least every 180 clk_core cycles.
     - 8 ns
   * - 17
     - rgmii_rxc, clk_core
     - user payload with its start, end and target-taken records
     - dual-clock FIFO of 1,024 x 36 bits in two EBRs, Gray-coded pointers
       through two flops per bit; the write side holds the synchronized read
       pointer once more before it decodes it
     - one ordered stream, so clk_core sees every record in the parser's
       order. Sized for eight 64-QAM frames ending at a deadline (577
       entries), see "Ports and registers", section "Fronthaul".
     - 10.85 ns, 8 ns
   * - 18
     - rgmii_rxc, clk_core
     - frame result (counter, watchdog restart, slot, sequence number)
     - request and acknowledge, with a one-deep queue. The word is held in
       rgmii_rxc only and clk_core takes it in the valid cycle.
     - frames with a header end at least 46 rgmii_rxc cycles apart against
       a crossing of under 20, so legal traffic never fills the queue
     - 10.85 ns
   * - 19
     - clk_core, rgmii_rxc
     - acceptance target at each deadline
     - request and acknowledge, held data, resent whenever the last was
       taken
     - the parser takes a target only between frames and returns it as a
       FIFO record. While the PHY clock is stopped nothing is received
       anyway.
     - 8 ns
   * - 20
     - clk_core, clk_sys
     - status frame content, once per slot
     - request and acknowledge, held data
     - once per slot
     - 8 ns
   * - 21
     - clk_sys, clk_osc
     - soft reset requests
     - toggle, two flops
     - one request per SPI write
     - 40 ns
   * - 22
     - clk_osc, clk_sys
     - CLOCK_STATUS and the supervisor mute
     - request and acknowledge, resent as soon as the last is taken. The word
       is held in clk_osc only and clk_sys takes it in the valid cycle.
     - a new copy about every 300 ns
     - 8 ns
   * - 23
     - clk_osc, each domain
     - rst_core, rst_weight, rst_sys, rst_rx, rst_rgmii
     - three-flop reset synchronizer
     - asserts at once, releases on the domain clock, held at least 8
       clk_osc cycles
     - not applicable
   * - 24
     - PLLs, clk_osc
     - lock outputs
     - two flops
     - lock must hold 1,024 cycles before any release
     - not applicable
   * - 25
     - clk_core, clk_osc
     - heartbeat
     - toggle, two flops, counted
     - 288 plus or minus 6 edges per 100 us window, toggle period 694 ns
       against 40 ns sampling
     - 40 ns
   * - 26
     - sclk_rx and clk_core, clk_osc
     - divider phase reports
     - level, two flops
     - read after the restart has settled
     - 40 ns
   * - 27
     - clk_osc, pins
     - enable gate on ``pa_en`` and ``dac_tx_en``
     - none, an AND at the output
     - asynchronous by design, the enables only need to fall
     - not applicable
   * - 28
     - PLL markers, sclk_rx and clk_core
     - marker capture
     - none, a timed path from the PLL output
     - setup and hold slack of at least 1.0 ns in both divider phases
     - see "Edge clocks and dividers"
   * - 29
     - pins, clk_core
     - ``pps_in``
     - two flops
     - resolution one clk_core cycle
     - not applicable
   * - 30
     - pins, clk_sys
     - ``host_sclk``, ``host_cs_n``, ``host_mosi``, ``phy_mdio``
     - two flops each
     - at least 12.5 samples per SPI bit at 10 MHz
     - not applicable
   * - 31
     - clk_sys, clk_core
     - PN_CONTROL, CALIBRATION, COUPLING_THRESHOLD, PPS_CONTROL, PPS_OFFSET
     - request and acknowledge, held data, resent as soon as the last is
       taken
     - about 20 clk_core cycles from a write. The fields take effect at a
       frame start, a calibration start or an acquisition, long after.
     - 10.85 ns
   * - 32
     - clk_sys, sclk_rx
     - RX_CONTROL
     - the same
     - about 20 sclk_rx cycles from a write. The cuts are taken at the next
       alignment.
     - 10.85 ns
   * - 33
     - clk_sys, rgmii_rxc
     - FH_MAC, FH_ETHERTYPE
     - the same
     - the copy follows a write within one round trip of the handshake
     - 8 ns
   * - 34
     - clk_core, clk_sys
     - clk_core in reset
     - level, two flops
     - window accesses are refused from 3 clk_sys cycles after the reset
       asserts, and one in flight is withdrawn. The withdrawn request is
       low at clk_core's synchronizer before the reset is released, because
       rst_core lasts at least 8 clk_osc cycles (40 clk_sys cycles) and
       needs three clk_core edges to release.
     - 8 ns
   * - 35
     - clk_weight, clk_core
     - engine busy
     - level, two flops
     - at most 3 clk_core cycles late
     - 10.85 ns
   * - 36
     - clk_core, clk_osc
     - receive trained, strobe anchored, PPS locked, datapath ready
     - level, two flops each
     - read as supervisor steps, so a late cycle only delays the permit
     - 40 ns
   * - 37
     - clk_osc, clk_core
     - supervisor transmit permit
     - level, two flops
     - at most 3 clk_core cycles late. It only blocks or cuts a calibration
       window, and the pin gate has already silenced the DACs.
     - 10.85 ns
   * - 38
     - clk_osc, clk_core
     - rst_pins gate on the DAC nibbles
     - none, an AND ahead of the ODDRX2F inputs, which clk_core samples
     - the release comes from the last flop of the rst_pins synchronizer and
       is a timed clk_core path. The assertion is asynchronous. If it meets a
       running clk_core edge, each bit of that one nibble is the old value
       or zero, and zeros follow. If clk_core has stopped, the inputs are
       low before its first edge after the restart.
     - 10.85 ns
   * - 39
     - clk_core, clk_sys
     - window write landed
     - toggle without reset, two flops
     - one flip per window write, 5.6 us apart. A write cut by a clk_core
       reset is judged 8 clk_sys cycles after the reset is seen, and a flip
       made before the reset is seen within 4, so a write counts in
       ACCESS_ERRORS only if it did not land.
     - 8 ns

A crossing added later goes into this table in the same change.
