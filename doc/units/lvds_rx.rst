Receive lanes (lvds_rx)
=======================

``lvds_rx`` takes the 16 ADC data lanes and the two ADC frame clock lanes from
their IDDRX2F cells, trains every lane's DELAYF, cuts 12-bit words, and
carries all eight chains into clk_core through one small buffer. On the
clk_core side it hands the pilot symbol and the calibration bursts, without
their cyclic prefix, to the four FFT cores.

Everything before the buffer runs on sclk_rx. The I/O cells belong to the top
level (``lvds_rx_lane`` in ``rtl/io``), so the unit sees four bits per lane per
sclk_rx cycle, bit 0 the earliest, and drives the DELAYF controls. It does not
use the IDDRX2F ALIGNWD input, because the word cut is done in the fabric.

Training
--------

After rst_rx we watch the sampled PLL_RX marker. With the divider in phase 1
one sample in three is high, in phase 0 two are. The reset sequencer has
already restarted CLKDIVF until both sides show the chosen phase, so a
mismatch here means that check failed. We then raise ``phase_error`` and stop,
because a word cut taken in the wrong phase would land on another sample.
With the right phase, the period is anchored with phase 0 in the first cycle
in which the sampled marker is high. Bits 0 to 3 of the period are the nibble
of that cycle, bits 4 to 7 the next and bits 8 to 11 the one after. A marker
rise in any other phase later sets ``marker_slip``.

The lanes are then trained one at a time, the two frame clocks first and then
lanes 0 to 15. For each lane we load tap 0 (LOADN low for four cycles) and step
up through all 128 taps with one MOVE pulse each (four cycles high, four low,
DIRECTION always 0). At each tap we wait ``SETTLE_CYCLES`` and read
``DWELL_WORDS`` + 1 words of the lane, cut at the marker period. The pattern
repeats every 12 bits, so at a tap well inside the eye every word is the same,
and near an edge the jitter makes them differ. The eye is the longest run of
clean taps, its width is reported, and the lane is parked in its middle, the
lower of the two middle taps for an even width. At 25 ps a tap the 128 taps
cover 3.2 ns, more than one 2.713 ns bit, so every lane shows at least one
edge. A run of zero taps or of all 128 is a lane fault.

The crossing is written only after a training without a lane fault, and
``rx_ready`` follows the same condition. A lane fault therefore keeps
``rx_ready`` low, and with it RX_NOT_READY and the supervisor's receive step,
until a later training (after RESET_RX or a lock loss) ends without one. A
phase error needs no term of its own, because it stops training before
``trained`` rises. For example, a frame clock held at 0 gives that lane an
eye of 128 taps, RX_STATUS.ALIGNED stays 0, and the DACs stay silent.

At the parked tap we read four more words, which must be equal, and look for
the pattern among the 12 rotations of what we read. Rotating the pattern right
by ``n`` bits gives what a lane reads whose words start at bit ``n`` of the
period, so ``n`` is the lane's edge. Exactly one rotation must match. The frame
clocks are searched for 111111000000. The data lanes need the ADC to send a
periodic training pattern (``train_pattern``) for as long as training runs.
Without one, ``train_data_lanes`` low makes each data lane copy the tap, eye
width and edge of its group's frame clock, which only works while the lane
skew within a group stays well inside half a bit.

With the default parameters a swept lane takes about 399,000 sclk_rx cycles
(128 taps of 33 settle cycles, 1,025 words and 8 move cycles), 4.3 ms, and all
18 lanes about 78 ms. With copied data lanes training takes about 9 ms.

Word cut
--------

The write edge of the crossing is the phase-0 cycle, and the latest word a
write can take ends 10 bits before the first bit of that cycle. Each group's
words are delayed by its ``WORD_CUT`` bits (a board constant, 3 to 9), and the
write takes the word whose delayed end lies 0 to 11 bits before that point.
That distance is ``WORD_END``. For a group whose frame clock edge is ``m``,

.. code-block:: text

   WORD_END = (3 - WORD_CUT - m) mod 12
   slip     = 23 - WORD_CUT - WORD_END + d

where ``d`` is the lane's own edge minus ``m``, wrapped to -6 to 5 (0 for the
frame clock and for copied lanes). The slip picks the word's first bit within
the last two sample periods, 0 to 23, and a lane whose slip falls outside that
range is a lane fault. ``WORD_END`` between 3 and 9 keeps the cut at least
three bits from a wrap, which covers the two-bit step between divider phases
and a one-bit change of the training result. Outside that range
``MARGIN_LOW`` is set.

For example, a frame clock edge of 1 with ``WORD_CUT`` 8 gives ``WORD_END`` 6
and slip 9. If a later training finds edge 2, ``WORD_END`` becomes 5 and the
slip 10, the same sample one bit later in the stream.

Each lane's word is then cut by ``rx_word_align``: a fine shift of 0 to 3 bits
on every nibble and a capture of the 12-bit shift register in phase
``slip div 4 mod 3``, from the period before for ``slip`` under 12. Chain
``c`` is written as ``{I, Q}`` from lanes ``2c`` and ``2c + 1``. The frame
clock lanes are trained but not cut.

Crossing into clk_core
----------------------

All eight chains share a 16-entry LUT RAM of 192-bit words. The write counter
in sclk_rx and the read counter in clk_core both count samples modulo 16, and
no pointer crosses. The sequence is:

1. After a release of rst_core, after ``rx_ready`` rises, and after a ``jump``
   of the frame timing, clk_core launches a slot pulse as a toggle in strobe
   phase ``LAUNCH_PHASE`` of slot sample 0.
2. The write counter is zeroed in the first write cycle (rx phase 0) after the
   synchronized pulse, and then runs freely. A slot is 15,360 samples, a
   multiple of 16, so it stays aligned to the slot.
3. The read address is ``slot_sample - READ_DELAY`` modulo 16, read in strobe
   phase ``READ_PHASE``. The crossing is released at slot sample
   ``READ_DELAY`` of the slot in which the pulse was launched, when entry 0 is
   first read.
4. Each time the write counter passes 0 it toggles a line back. The
   synchronized toggle is registered once more, and clk_core counts the
   cycles from that register's change to its next read of entry 0 as
   ``CYCLES``, with ``SAMPLES = (CYCLES + 1) div 3``.

The measurement repeats every 16 samples. ``VALID`` is set by the first one
after a release, and ``CHANGED`` by any later one whose ``SAMPLES`` differs.
``distance_mute`` is high while the crossing is released and measured and
either ``CHANGED`` is set or a calibration table exists and ``SAMPLES``
differs from the table's. It applies to data slots only, so calibration
bursts still go out and a new calibration can store the new distance.

With ``READ_DELAY`` 6 entry 0 is written early in sample 1 or 2 of the slot
and read about four samples later. In the unit testbench ``CYCLES`` is 8 to
10 for any marker skew within 10 ns, which is ``SAMPLES`` 3 throughout (see
below).

Why the distance cannot change by a sample between resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latency of every chain runs from the ADC pins to the write (fixed by the
rx marker, the divider phase and ``WORD_CUT``) and from the write to the read
(fixed by which write cycle the slot pulse zeroes). The sequencer forces the
chosen divider phase on both sides and both strobes are anchored to their
markers, so after every reset the sclk_rx and clk_core edges stand in the same
relation to each other. That relation is set by the skew ``s`` of the rx
marker against the tx marker, which comes from the two reference copies and
the PLLs and is fixed on a board.

The only step that can choose between two neighbouring samples is the capture
of the slot pulse. The write cycle is every third sclk_rx cycle, and the
synchronizer may take one extra cycle. The zero lands on the same write cycle
with or without that cycle unless the first flop's nominal capture edge is the
one just before a write cycle. Launched in phase 2 of sample 0, the pulse
arrives near the sclk_rx edge that starts a write cycle when the markers are
aligned, so the nearest bad capture edge is about one sclk_rx cycle
(10.85 ns) away on either side.

``CYCLES`` measures the write-to-read distance itself, so a real latency
change moves it by three cycles and always changes ``SAMPLES``. What can go
wrong is a spurious change. The echo is launched by a sclk_rx edge and
captured by a clk_core edge, and at zero skew without routing delay those
edges coincide, so the capture can fall on either. With the spare
synchronizer cycle on top, ``CYCLES`` takes three neighbouring values for a
board near zero skew. The extra register after the echo's synchronizer puts
them at 8, 9 and 10, all of which give ``SAMPLES`` 3, and the next boundary
of ``SAMPLES`` is a whole clk_core cycle away on either side. Without that
register they were 9, 10 and 11. A board with the rx marker ahead of the tx
marker then alternated between ``SAMPLES`` 3 and 4 from one measurement to
the next, set ``CHANGED`` and kept its data slots muted for good.

We swept the skew ``s`` (rx marker minus tx marker) with the unit
testbench's ``resets`` case, ten rounds a point with a mix of both PLLs
losing lock, PLL_RX alone, rst_rx alone, rst_core alone, rst_rx released in
a chosen marker phase and a slot timing jump, copied data lanes and the
random extra synchronizer cycle on every bit. The seeds were 60 to 90, and
the runs were made on 2026-12-21 on the working tree over commit 5014aee,
with the crossing as committed there and with the extra register.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Skew ``s`` (ns)
     - Without the register
     - With the register
   * - -12, -11
     - latency slips between resets, and the distance check flags it
     - latency slips and ``SAMPLES`` alternates, data slots muted
   * - -10 to -0.1
     - ``CYCLES`` 10 or 11, ``SAMPLES`` alternates, data slots muted
     - ``CYCLES`` 9 or 10, pass
   * - 0 to 10
     - ``CYCLES`` 9 or 10, pass
     - ``CYCLES`` 8 or 9, pass
   * - 11, 12
     - latency slips between resets, and the distance check flags it
     - latency slips and ``SAMPLES`` alternates, data slots muted

Between -10 and 10 ns the latency of every chain stayed on the same sample
over all rounds. The points tried were every 1 ns, and also -1.5, -0.5,
-0.1, 0.1, 0.5 and 1.5 ns. The board's reference copies are specified within
2 ns of each other. The testbench has no routing delay. Out of context the
routed paths from clk_core to sclk_rx stayed under 1.1 ns and those from
sclk_rx to clk_core under 1.9 ns, so the window moves by about that much on a
real die and still covers the board. In the earlier development testbench
the latency slipped from -8 to 2 ns with ``LAUNCH_PHASE`` 0 and from 4 to
12 ns with 1, which is why phase 2 is used.

CP removal
----------

``capture_window`` from the timing unit is high for the 2,048 samples that
follow the prefix of the pilot symbol and of each calibration burst, in the
slot timing of the read side. That is from sample 160 in symbol 0 (the pilot,
and a burst that falls on symbol 0 of its slot) and from sample 144 in the
other symbols. The window and the words are taken together at the read. In the next cycle the even chain of each FFT
core goes out, and in the cycle after that the odd chain, so each core sees
two slots in every three cycles with ``in_chain`` 0 then 1. ``in_start``
comes with the first slot of each symbol. The 12-bit samples are
sign-extended to 18 bits without a shift. The flush frame that the FFT needs
after the pilot is not sent from here. ``in_ready`` should never be low during
a window. Every refused slot is counted in ``drop_count``, one per core, so
two cores refusing in the same cycle add two.

Because the read runs a fixed number of samples behind the ADC, the FFT window
starts that many samples inside the cyclic prefix. The terminals' timing
advance absorbs it like any other fixed delay, and it is the same after every
reset. In the development testbench it was 10 samples from the ADC bit stream
to the FFT input.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 6 10 50

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``sclk_rx``, ``rst_rx``
     - 1, 1
     - in
     - sclk_rx
     - clock and synchronous reset
   * - ``rx_nibble``
     - 72
     - in
     - sclk_rx
     - lane ``r`` in bits ``4r`` to ``4r + 3``, bit ``4r`` earliest. Lanes 0
       to 15 data, 16 and 17 frame clocks.
   * - ``marker_rx``
     - 1
     - in
     - sclk_rx
     - PLL_RX marker from its capture flop
   * - ``rx_delay_load_n``, ``rx_delay_move``, ``rx_delay_direction``
     - 18 each
     - out
     - sclk_rx
     - DELAYF controls per lane. Direction is always 0.
   * - ``rx_phase_chosen``
     - 1
     - in
     - constant
     - divider phase the sequencer accepts, 1 for one high sample in three
   * - ``word_cut0``, ``word_cut1``
     - 4, 4
     - in
     - sclk_rx
     - ``WORD_CUT`` of chains 0 to 3 and 4 to 7, taken at training
   * - ``eye_min``
     - 7
     - in
     - sclk_rx
     - ``EYE_MIN`` in taps, compared continuously
   * - ``train_pattern``, ``train_data_lanes``
     - 12, 1
     - in
     - sclk_rx
     - pattern the ADC sends on the data lanes during training, and whether
       to train them (no register holds these yet)
   * - ``phase_error``, ``marker_fault``, ``marker_slip``
     - 1 each
     - out
     - sclk_rx
     - wrong divider phase, no steady marker within 4,096 cycles, marker
       rise off phase 0
   * - ``clk_core``, ``rst_core``
     - 1, 1
     - in
     - clk_core
     - clock and synchronous reset
   * - ``timing_valid``, ``sample_phase``, ``slot_sample``, ``jump``,
       ``capture_window``
     - 1, 2, 14, 1, 1
     - in
     - clk_core
     - from the timing unit
   * - ``table_valid``, ``table_samples``
     - 1, 8
     - in
     - clk_core
     - a calibration table exists, and ``CAL_DISTANCE.SAMPLES`` stored with it
   * - ``fft_in_valid``, ``fft_in_start``, ``fft_in_chain``
     - 4 each
     - out
     - clk_core
     - one bit per FFT core
   * - ``fft_in_re``, ``fft_in_im``
     - 72 each
     - out
     - clk_core
     - 18 bits per core, core ``j`` in bits ``18j`` to ``18j + 17``
   * - ``fft_in_ready``
     - 4
     - in
     - clk_core
     - from the FFT cores
   * - ``rx_ready``
     - 1
     - out
     - clk_core
     - training done without a lane fault, synchronized (three cycles at
       most)
   * - ``released``
     - 1
     - out
     - clk_core
     - the read side runs on a zeroed write counter
   * - ``distance_mute``
     - 1
     - out
     - clk_core
     - mute cause for data slots
   * - ``status_rx``, ``status_rx_distance``, ``status_lanes``
     - 32, 32, 576
     - out
     - clk_core
     - RX_STATUS, RX_DISTANCE and the 18 LANE_STATUS words
   * - ``distance_event``, ``lane_alarm_event``, ``word_margin_event``
     - 1 each
     - out
     - clk_core
     - one-cycle pulses for the DISTANCE_MISMATCH, LANE_ALARM and
       WORD_MARGIN interrupt bits
   * - ``drop_count``
     - 16
     - out
     - clk_core
     - refused FFT slots summed over the cores, saturating

.. list-table:: Parameters
   :header-rows: 1
   :widths: 24 12 64

   * - Parameter
     - Default
     - Meaning
   * - ``DWELL_WORDS``
     - 1,024
     - words compared at each tap after the first
   * - ``SETTLE_CYCLES``
     - 32
     - cycles after a tap step or load before words are read
   * - ``READ_DELAY``
     - 6
     - read address is the slot sample minus this
   * - ``READ_PHASE``
     - 1
     - strobe phase of the read
   * - ``LAUNCH_PHASE``
     - 2
     - strobe phase of the slot pulse launch
   * - ``OUT_WIDTH``
     - 18
     - FFT sample width, at least 13

Status
------

The status words have the layout of "Ports and registers". They are built in
sclk_rx and carried to clk_core whole by a repeating request and acknowledge
bundle (``cdc_bundle``), so a read never mixes two trainings.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Word, field
     - Bits
     - Meaning
   * - RX_STATUS ALIGNED
     - 0
     - training done, no lane fault, no phase error
   * - RX_STATUS LANE_ALARM
     - 1
     - some lane's eye width is under ``EYE_MIN``
   * - RX_STATUS WORD_END0, WORD_END1
     - 11:8, 15:12
     - ``WORD_END`` of each group
   * - RX_STATUS MARGIN_LOW0, MARGIN_LOW1
     - 16, 17
     - ``WORD_END`` outside 3 to 9
   * - RX_DISTANCE CYCLES, SAMPLES
     - 7:0, 15:8
     - last distance measurement
   * - RX_DISTANCE VALID, CHANGED
     - 16, 17
     - measured since the release, a later ``SAMPLES`` differed
   * - LANE_STATUS TAP
     - 6:0
     - parked tap
   * - LANE_STATUS EYE_WIDTH
     - 14:8
     - clean run in taps, 127 for a run of 128
   * - LANE_STATUS SLIP
     - 19:16
     - the lane's word edge, 0 to 11
   * - LANE_STATUS TRAINED, ALARM
     - 24, 25
     - trained without fault, eye width under ``EYE_MIN``

The eye width is the clean run inside the 128-tap sweep. A lane whose edge
falls near the middle of the sweep reports the longer of the two partial
runs, at least 61 taps for a 6-tap edge, and is parked at least 30 taps
(0.75 ns) from an edge.

Resets and crossings
--------------------

rst_rx clears training, the word cut and the write side, and drops
``rx_ready``. clk_core then unreleases the read side, and when ``rx_ready``
returns it sends a new slot pulse. The divider is not restarted. rst_core
clears the read side and the capture, and the first slot after the timing
unit runs again carries a new pulse. The FFT outputs are low during rst_core.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Signal
     - Synchronizer
     - Bound
   * - slot pulse, clk_core to sclk_rx
     - toggle, ``sync_bit``
     - one per release, a slot apart at least
   * - write counter wrap, sclk_rx to clk_core
     - toggle, ``sync_bit``
     - one per 48 sclk_rx cycles against four cycles of synchronizer and
       register
   * - sample words, sclk_rx to clk_core
     - 16-entry LUT RAM with fixed distance
     - each entry is read about four samples after its write and rewritten
       twelve samples after the read
   * - training done, sclk_rx to clk_core
     - level, ``sync_bit``
     - at most three cycles late
   * - status words, sclk_rx to clk_core
     - ``cdc_bundle``
     - held data, change only at training and with ``EYE_MIN``

Verification
------------

The unit testbench (``tests/unit/rx/tb_lvds_rx.sv``, run by
``tests/test_unit_rx.py`` in Verilator) puts the unit between the project's
models of the I/O cells, edge clocks, dividers and reset sequencer, an ADC
model with per-lane skew, drift and jitter, and a stand-in for the timing
unit. Each case is one board, given by a seed and a marker skew. Its cases
are:

* ``resets`` (DR-3, DR-14): rounds of PLL lock loss with divider restarts,
  rst_rx alone, rst_core alone, rst_rx released in a chosen marker phase and
  slot timing jumps, each at a random point of the slot. Every chain's
  latency must stay on the same sample, or the distance check must flag it,
  and ``SAMPLES`` must not change without a latency change.
* ``release_phase`` (DR-14): rst_rx released in each sclk_rx cycle of a
  marker period.
* ``distance``: a stored distance one off mutes data and not the capture.
* ``drops``: refused FFT slots, on one core and then on two at once.
* ``word_cut`` and ``word_end`` (DR-11): ``WORD_END`` and ``MARGIN_LOW``.
* ``lanes`` and ``phase_error``: data lanes one bit off their frame clock, a
  stuck lane, and the wrong divider phase.
* ``frame_clock_fault``: the frame clock of chains 0 to 3 held low from
  power-up. ``rx_ready`` and ``released`` must stay low through the training
  and for 3 ms after it, with ALIGNED 0 and lane 16 not TRAINED, and a
  training after the fault clears must release the crossing.
* a run with chain 3 one sample late, which must fail.

Run on 2026-12-21 with ``python3 -m pytest tests/test_unit_rx.py -q`` on the
working tree over commit 213130f, every case passed, among them ``resets``
at -1.0, 0.5, 1.0 and 1.8 ns and ``drops`` (14 refused slots on two cores
counted as 14), and the late chain failed as it should. Of the long
variants, only the ``resets`` case with 100 rounds at 0.2 ns (seed 33) was
run, directly from the testbench binary, together with the same at -1.5 ns
(seed 35). Both passed with no change of latency or ``SAMPLES``. The long
runs with every data lane trained and the testbench's own skew sweep were
not run.

Resources and timing
--------------------

Out of context (``make -j2 ooc UNIT=lvds_rx`` on 2026-12-21, working tree
over commit 5014aee), seed 1 used 2,297 LUT4s, 2,437 registers, 80 16x4 RAMs
and no EBR, against 3,600 LUTs in the plan. sclk_rx reached 146.5 and
141.8 MHz and clk_core 209.6 and 213.2 MHz on seeds 1 and 2, against
122.88 MHz. The unit as committed in 5014aee gave 2,241 LUT4s in the same
run. Of the 56 more, the saturating sum of refused slots accounts for 19
LUT4s and 8 carry cells when ``rx_capture`` is synthesized alone
(``synth_ecp5``).

Open points
-----------

* No register holds ``train_pattern`` or ``train_data_lanes``, and the ADC
  needs some way to send a training pattern while the data lanes train.
* The skew window above has no routing delay in it. The routed delays of the
  slot pulse and the wrap echo must be taken from the placed top level to
  confirm it, and the sign convention of the testbench's skew checked
  against the board.
* The DELAYF is assumed to step on a MOVE pulse in either edge convention and
  to load tap 0 while LOADN is low, as the project's model does.
