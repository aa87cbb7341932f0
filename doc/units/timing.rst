Frame timing (timing)
=====================

``timing`` owns the sample strobe, the slot, symbol and frame counters and
their alignment to PPS, the per-slot table of symbol uses, the T/R, PA and
DAC enables, the beam bus and the fronthaul watchdog, all in clk_core. On
clk_osc it holds the supervisor, whose permit gates ``pa_en`` and
``dac_tx_en`` at the pins. The other units take their sense of time from its
outputs.

Sample strobe
-------------

After rst_core we count the high samples of the sampled PLL_TX marker in each
period, as on the receive side, and check them against ``tx_phase_chosen``.
A mismatch sets ``phase_error`` and the strobe is never anchored, so the
whole datapath stays muted. Otherwise strobe phase 0 is the first cycle in
which the sampled marker is high, the phase then counts 0, 1, 2, and a marker
rise in any other phase sets ``marker_slip``. ``sample_strobe`` is phase 0.

The heartbeat toggles every 32 cycles. It has no reset and starts from its
configuration value, so the supervisor sees clk_core running even while the
domain is held in reset.

Slot and frame counters
-----------------------

A sample is three cycles, and every counter and table output changes at the
strobe, the first cycle of a sample. We work out the next sample's counters
in phase 0, look up its table word in phase 1, and load everything at the end
of phase 2. So ``slot_sample``, ``symbol``, ``symbol_sample``, ``slot``,
``frame`` and the decoded table fields always describe the same sample, and
no path carries more than one of these steps.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Output
     - Range and meaning
   * - ``slot_sample``
     - 0 to 15,359
   * - ``symbol``, ``symbol_sample``
     - 0 to 6, and 0 to 2,207 for symbol 0 or 0 to 2,191 for the others
   * - ``slot``, ``frame``
     - 0 to 19, and the frame number modulo 256
   * - ``frame_start``
     - high in the strobe cycle of slot 0 sample 0
   * - ``symbol_use``, ``symbol_tx_mask``, ``cal_chain``
     - the table entry of the current symbol
   * - ``capture_window``
     - the 2,048 samples after the prefix of a pilot or calibration burst
       symbol, which are samples 160 to 2,207 in symbol 0 and 144 to 2,191
       in the others
   * - ``calibration_frame``, ``calibration_active``
     - the present frame is a calibration frame, and its slots 2 to 5
   * - ``calibration_start``
     - high in the strobe cycle that starts a calibration frame
   * - ``calibration_cut``
     - one cycle, when the running calibration window is cut
   * - ``pilot_start``
     - one cycle, after the strobe of sample 0 of a pilot slot
   * - ``jump``
     - high for the first sample after a PPS realignment
   * - ``timing_valid``
     - the strobe is anchored and the counters run

Until the first PPS alignment the counters run from an arbitrary frame start.
A realignment loads slot 0 sample 0 of a normal frame, with the table word of
that symbol, and ``jump`` is high for that first sample so that the consumers
can restart from it. A calibration request waits for the next frame boundary
at which the window is not blocked.

Frame table
-----------

``rtl/timing/timing_frame_table.v`` is ROM contents written by
``tools/gen_frame_table.py`` from ``table_words`` of ``model/frame.py``, 140
words for a normal frame and 140 for a calibration frame. ``python3
tools/gen_frame_table.py --check`` fails when the committed file differs
from the model, and it did fail on a copy with one word changed. Each word
is the model's layout:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 7:0
     - subarrays in transmit. A guard carries the state it switches to.
   * - 10:8
     - use: 0 pilot, 1 uplink data, 2 guard, 3 downlink data, 4 PN,
       5 calibration burst, 6 idle
   * - 13:11
     - transmitting chain of a calibration burst
   * - 15:14
     - beam set loaded in this guard: 0 none, 1 data, 2 broadcast,
       3 calibration

Calibration window
------------------

A calibration request (a level from the register block) or a retry is taken
at a frame boundary, but only if the window is not blocked there. That frame
then uses the calibration table, and ``calibration_start`` tells the register
block to drop the request and the core to open the estimator's window. Until
then the request simply stays pending. We compute the blocked level in
clk_core as

.. code-block:: text

   blocked = mute or timing_mute or not permit or not rx_ready

where ``mute`` carries CONFIG_VALID 0 and MUTE_FORCE, and ``permit`` is the
supervisor's ``transmit_permit`` brought into clk_core through two flops. The
decision is made in phase 0 of the last sample of slot 19, with the other
values of the next sample.

From the frame boundary to the end of slot 5 the window is running. If
``blocked`` is seen in that time, or a PPS realignment happens, the window is
cut. ``calibration_cut`` is high for one cycle, the cycle after the cause
is seen, and only once per window. A cut sets the retry, which takes the
place of the host's request, because the register block dropped that
request at ``calibration_start``. The retry clears when the next window
starts. So a window cut by a RESET_RX in slot 3 runs again at the first
frame boundary after ``rx_ready`` and the permit are back. A realignment
needs PPS searching or lost, which already blocks the window, so in practice
it only adds a second cause to a cut that has happened.

The rest of a cut frame keeps its calibration table words, so its guards,
bursts and beam loads go on as scheduled and its data slots stay muted. The
estimator ignores those bursts because its window has ended.

PPS
---

``pps_in`` passes through a two-flop synchronizer, so an edge is known to one
clk_core cycle and placed in the sample in which it is seen. Samples are
counted from the expected edge, and the window is ``PPS_WINDOW`` samples on
either side.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Behaviour
   * - 0 searching
     - after rst_core. Each edge starts a count of ``PPS_OFFSET`` samples,
       after which the timing jumps to slot 0 sample 0 and the state is
       locked. The frame start is ``PPS_OFFSET`` + 1 samples after the sample
       of the edge.
   * - 1 locked
     - an edge inside the window records ``LAST_ERROR``. An edge outside it is
       ignored. No edge by the end of the window makes the state lost and
       pulses ``pps_loss_event`` for one cycle.
   * - 2 lost
     - an edge inside the window returns to locked without a jump. An edge
       outside it starts the offset count and a jump, as when searching.

``pps_mute`` is high in every state but locked. A missing edge is therefore
found at the end of its window, ``PPS_WINDOW`` + 1 samples after the expected
sample, plus the synchronizer. There is no setting without PPS, so an image
without a PPS input stays muted.

The frame counters decide an edge's effect only at the end of sample phase 2.
The compares that decision needs, the tick against the window, the tick at
the window's end, ``PPS_OFFSET`` at zero and the offset count at zero, are
registered in every cycle, and ``PPS_OFFSET`` and ``PPS_WINDOW`` are held in
the same cycle, so in phase 2 each compare matches the values used with it.
The tick and the count change only at the end of phase 2 or in reset. A new
setting therefore takes effect one cycle later than its arrival.

Fronthaul watchdog
------------------

``fh_frame_valid`` pulses for each frame that passes the parser's format
check with a good FCS. 9,216 samples (300 us) without one set the loss, pulse
``fh_loss_event`` and raise ``fronthaul_mute``. The next valid frame ends the
loss and the mute is lifted at the next slot boundary. The per-slot deadline
for missing user data is not here, because it only zeroes the users
concerned. ``frames_seen`` is high while no loss holds.

The timeout has to sit between two limits. The distributed unit starts a
frame at least every 125 us, which we read as frame start to frame start on
its own clock. With one frame lost, the longest legal gap between two valid
pulses is then

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Term
     - us
   * - two sending periods
     - 250.0
   * - a keep-alive (84 bytes on the wire) followed by a 64-QAM symbol frame
       (950 bytes), since the pulse comes at the end of a frame
     - 6.9
   * - the result crossing, under 20 rgmii_rxc cycles
     - 0.2
   * - counting in whole samples
     - 0.03
   * - a distributed-unit clock 100 ppm slow (assumed)
     - 0.03
   * - total
     - 257.1

which is 7,900 samples. On the other side, the DACs must be silent within one
slot (15,360 samples) of the fronthaul dropping. Counted from the last valid
frame, the enables fall within two cycles of the timeout and the datapath
zeroes within 8 clk_core cycles, so the timeout must stay under 15,359
samples. The 9,216 samples leave 1,316 samples (42.8 us) above the longest
gap and 6,144 (200 us) inside the slot. The earlier 7,680 samples equalled
two sending periods exactly, so a single lost keep-alive could mute.

``timing_mute`` is ``pps_mute`` or ``fronthaul_mute`` or not ``timing_valid``,
for the datapath mute.

T/R, PA and DAC enables
-----------------------

Every edge falls at a fixed sample offset inside a guard. A guard's transmit
mask is the state after it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Offset
     - Event
   * - 16
     - ``pa_en`` falls for subarrays leaving transmit
   * - 48
     - ``tr_tx`` takes the new mask, and ``dac_tx_en`` of a four-chain group
       follows whether any of its subarrays transmits
   * - 56
     - the beam unit reads ahead the first 32 bits of the set to load
   * - 64
     - the beam load starts (see "Beam bus")
   * - 1,024
     - ``pa_en`` rises for subarrays entering transmit

``pa_en`` is never high without the same subarray's ``tr_tx``. A ``mute`` or
``slot_mute`` input, or ``timing_mute``, drops ``pa_en`` and ``dac_tx_en`` in
the next cycle. They come back only at offset 1,024 of a guard that passes
with no mute, so a PA never turns on inside a symbol. ``tr_tx`` keeps
following the table through a mute. The three outputs are registers with
their safe value (0) from configuration.

Beam bus
--------

The beam memory holds four sets of eight 512-bit strings, one per subarray,
as 32-bit words. Word ``w`` of subarray ``a`` in set ``s`` is at
``128 s + 16 a + w``, and it takes two EBRs as Yosys maps it. A guard whose
table word names a beam kind loads the set chosen for it by the shadowed
``data_set``, ``broadcast_set`` or ``calibration_set``, for that set's
shadowed ``LENGTH``. The load counts one generation, and ``pilot_start``
records the generation in ``pilot_generation``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Offset (samples)
     - Bus
   * - 64
     - ``beam_cs_n`` falls, ``beam_sclk`` low, the first bit on every
       ``beam_data`` line
   * - 65 + 2i
     - ``beam_sclk`` rises in the middle of bit ``i``
   * - 66 + 2i
     - ``beam_sclk`` falls and bit ``i + 1`` is driven
   * - 64 + 2L
     - ``beam_cs_n`` rises and ``beam_data`` returns to 0
   * - 66 + 2L to 70 + 2L
     - ``beam_load`` high

Bit ``i`` of subarray ``a`` is bit ``31 - (i mod 32)`` of word ``i div 32``.
The bus pins change two cycles after the strobe of their sample, and all of
them are registers with their idle value from configuration
(``beam_cs_n`` high). With ``L`` at its largest, 512, the strobe ends at offset
1,094. A length of 0 or above 512 is refused by the register block, and here
a 0 skips the load and a larger value is cut to 512.

A PPS realignment can land in the middle of a load, and the guard that the
load started in is then gone. The load is dropped at the clock edge that
loads the new frame start, so the bus is idle from the first cycle of the
jump sample. Chip select rises, the data lines return to 0 and no load
strobe follows, so the beamformers keep the beam that they had. The load has
already counted its generation, which can only mute a slot.

The eight words of the next 32 bits are read ahead while the present ones
shift out, eight reads every 192 cycles. The host window (``beam_valid``,
``beam_ready``) gets the memory port in every cycle that the read-ahead
leaves free. A write completes
in the cycle it is accepted, and a read returns ``beam_read_valid`` with the
word three cycles later. Refusing writes to a set in use is the register
block's job and is not repeated here.

Supervisor
----------

The supervisor runs on clk_osc and its ``transmit_permit`` is ANDed into
``pa_en`` and ``dac_tx_en`` at the top level. The permit is a register that is
low from configuration.

* Any bit of ``lock_status`` low drops the permit in the same cycle.
* The heartbeat's edges are counted in windows of 2,500 clk_osc cycles
  (100 us). 288 are expected and 282 to 294 accepted. A count outside that
  band drops the permit at the end of the window, so a stopped or drifting
  clk_core is found within 200 us. ``heartbeat_ok`` holds the last window's
  result.

After a drop the permit returns only when the steps below have been seen in
order. ``supervisor_step`` shows the step it waits for.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Waits for
   * - 0
     - all three PLLs locked
   * - 1
     - ``sample_ready`` from the reset sequencer (domain resets released in
       order)
   * - 2
     - a heartbeat window in band
   * - 3
     - ``rx_ready`` (eye training and word alignment)
   * - 4
     - the strobe anchored
   * - 5
     - PPS locked
   * - 6
     - ``datapath_ready`` (a fresh pilot with complete weights)
   * - 7
     - the permit is high

A drop of ``sample_ready`` returns to step 1. A reference that stops shows up
as a lock loss or a heartbeat out of band.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 6 10 48

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk_core``, ``rst_core``
     - 1, 1
     - in
     - clk_core
     - clock and synchronous reset
   * - ``marker_tx``, ``tx_phase_chosen``
     - 1, 1
     - in
     - clk_core
     - PLL_TX marker from its capture flop, and the accepted divider phase
   * - ``pps_in``
     - 1
     - in
     - none
     - PPS pin
   * - ``pps_offset``, ``pps_window``
     - 19, 4
     - in
     - clk_core
     - PPS_OFFSET and PPS_CONTROL.WINDOW
   * - ``calibration_request``
     - 1
     - in
     - clk_core
     - held until ``calibration_start``
   * - ``fh_frame_valid``
     - 1
     - in
     - clk_core
     - one pulse per valid fronthaul frame
   * - ``mute``, ``slot_mute``
     - 1, 1
     - in
     - clk_core
     - other datapath mute causes, and the present slot's stale or late mute
   * - ``beam_valid``, ``beam_write``, ``beam_set``, ``beam_subarray``,
       ``beam_word``, ``beam_write_data``
     - 1, 1, 2, 3, 4, 32
     - in
     - clk_core
     - host window access to the beam memory
   * - ``beam_ready``, ``beam_read_valid``, ``beam_read_data``
     - 1, 1, 32
     - out
     - clk_core
     - its handshake and read data
   * - ``data_set``, ``broadcast_set``, ``calibration_set``, ``beam_length``
     - 2, 2, 2, 40
     - in
     - clk_core
     - shadowed BEAM_SELECT and the four LENGTH fields, set ``s`` in bits
       ``10s`` to ``10s + 9``
   * - counters and table fields
     - see above
     - out
     - clk_core
     - ``timing_valid``, ``sample_strobe``, ``sample_phase`` and the outputs
       of "Slot and frame counters"
   * - ``timing_mute``, ``pps_mute``, ``fronthaul_mute``, ``frames_seen``
     - 1 each
     - out
     - clk_core
     - mute causes and FH_STATUS.FRAMES_SEEN
   * - ``beam_generation``, ``pilot_generation``
     - 8, 8
     - out
     - clk_core
     - loads so far, and the count at the last pilot
   * - ``tr_tx``, ``pa_en``, ``dac_tx_en``
     - 8, 8, 2
     - out
     - clk_core
     - to the pins, the enables through the permit gate
   * - ``beam_sclk``, ``beam_cs_n``, ``beam_load``, ``beam_data``
     - 1, 1, 1, 8
     - out
     - clk_core
     - beam bus pins
   * - ``status_pps``
     - 32
     - out
     - clk_core
     - PPS_STATUS: STATE in 1:0, LAST_ERROR in 15:8
   * - ``pps_loss_event``, ``fh_loss_event``
     - 1, 1
     - out
     - clk_core
     - one-cycle pulses for PPS_LOSS_EVENTS, FH_LOSS_EVENTS and the PPS_LOST
       and FH_LOST interrupt bits
   * - ``phase_error``, ``marker_fault``, ``marker_slip``, ``beam_busy``
     - 1 each
     - out
     - clk_core
     - strobe faults and a beam load in progress
   * - ``clk_osc``, ``rst_osc``
     - 1, 1
     - in
     - clk_osc
     - oscillator and its reset
   * - ``lock_status``, ``sample_ready``
     - 3, 1
     - in
     - clk_osc
     - from the reset sequencer
   * - ``rx_ready``
     - 1
     - in
     - clk_core
     - receive side ready, blocks a calibration window and is synchronized
       for the supervisor
   * - ``datapath_ready``
     - 1
     - in
     - any
     - level, synchronized for the supervisor
   * - ``transmit_permit``, ``heartbeat_ok``, ``supervisor_mute``,
       ``supervisor_step``
     - 1, 1, 1, 3
     - out
     - clk_osc
     - the permit and the supervisor's status

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Signal
     - Synchronizer
     - Bound
   * - ``pps_in`` to clk_core
     - two flops
     - one clk_core cycle of resolution
   * - heartbeat to clk_osc
     - toggle, two flops, counted
     - one toggle per 347 ns against 40 ns sampling
   * - ``rx_ready``, anchored, PPS locked, ``datapath_ready`` to clk_osc
     - level, two flops
     - read as steps, so a late cycle only delays the permit
   * - ``transmit_permit`` to clk_core
     - level, two flops
     - blocks a calibration window, at most 3 clk_core cycles late. A drop
       stops the bursts at the pins at once, and the window is cut a few
       cycles later.
   * - ``pa_en``, ``dac_tx_en`` with the permit
     - an AND at the pins
     - the enables only need to fall

Verification
------------

The unit testbench (``tests/unit/timing/tb_timing.sv``, run by
``tests/test_unit_timing.py`` in Verilator) checks the unit against
``model/frame.py`` every cycle. Its cases are:

* ``frames`` (DR-5, DR-4): three normal frames and a calibration frame. The
  table word of every symbol, the capture windows, every T/R edge at offset
  48 of a guard, every PA edge at 16 or 1,024, and each beam load decoded
  against the set that BEAM_SELECT names, across the slot 1 to 2 and slot 19
  to 0 boundaries. No bus or T/R activity is allowed outside a guard.
* ``fronthaul`` (DR-6, DR-13, DR-22): frames stopped at random points, one
  just after symbol 5 starts. The mute must follow the timeout and come off
  at a slot boundary. Keep-alives exactly 125 us apart must never mute, with
  or without a single one lost.
* ``pps`` and ``pps_offset`` (R-8): edges inside and outside the window, a
  missed edge and a moved one, ``PPS_OFFSET`` at 0 and at 307,199.
* ``supervisor`` (R-7): the steps in order, a lock loss, a stopped and a
  drifting clk_core, and rst_osc alone.
* ``resets``: rst_core alone in a beam shift, in symbol 4, in a pilot and held
  long, with a window access in the first cycle after each, then a PPS
  realignment.
* ``calibration_hold``: a calibration request made before the first PPS
  edge, over a free-running frame boundary, must start no calibration frame
  until the first frame after the realignment. The request is then held over
  a frame boundary by MUTE_FORCE, by ``rx_ready`` low, by the permit low (a
  lock loss) and by a fronthaul loss in turn, and each window must run at the
  first frame boundary after its cause clears. The testbench clears the
  request at ``calibration_start`` as the register block does.
* ``calibration_cut``: two causes inside one window give exactly one
  ``calibration_cut`` within 64 samples of the first, and the window runs
  again at the next frame boundary without a new request. A cause after slot 5
  gives no cut, and a cause held from the window over the next boundary moves
  the window one frame further.
* ``calibration_realign`` (``PPS_OFFSET`` 0): the edge before a calibration
  frame is missed, so the lock is lost two samples into the window, and a
  moved edge realigns the timing in slots 1 to 4. Both give one cut, and the
  window runs in the frame after the realignment.
* ``phase_error``, the unknown-value run in Icarus, and three runs that must
  fail (a changed table word, a T/R edge expected at offset 40, and a
  reference PPS window one sample wider than the held setting).

In every case the testbench also checks, in every phase 2 outside reset, that
the registered PPS compares equal the compares of the tick, the offset count
and the held settings.

Run on 2026-12-21 with ``python3 -m pytest tests/test_unit_timing.py -q``
on the working tree over commit 213130f. The two failing cases are listed as
known misses.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Result
   * - ``frames`` 1 and 2, ``pps`` 4, ``pps_offset`` 5 and 6, ``supervisor``
       7, ``phase_error`` 9
     - pass
   * - ``fronthaul`` 3
     - fails, because the testbench still expects the loss 7,680 samples
       after the last frame. A copy with 9,216 passed: every stop muted
       9,216 samples after the last frame and the four single lost
       keep-alives gave no loss event.
   * - ``resets`` 8
     - fails in phases 0 and 1 of the first jump sample after a rst_core,
       where the testbench compares the bus pins with its bus reference from
       before the reset. The pins are idle there. A copy that clears the
       reference at rst_core passed, and the same copy failed on the RTL
       before the jump fix with 821 errors.
   * - ports, unknown values, the two runs that must fail
     - pass

Resources and timing
--------------------

Out of context (``make -j2 ooc UNIT=timing OOC_SEEDS="1 2"`` on 2026-12-24,
working tree over commit b7a1b0f, whose ``rtl/timing`` is that of d09a3fd),
seed 1 used 1,527 LUT4s, 1,074 registers and 2 EBRs against 1,800 LUTs and 2
EBRs in the plan.
clk_core reached 147.84 and 136.80 MHz on seeds 1 and 2 against 122.88 MHz,
and clk_osc over 220 MHz against 33.3 MHz. The worst clk_core path on both
seeds is the beam length against the bit count into the shift register's
enable; no worst path runs through the PPS compares. The run of 2026-12-21
(commit 5014aee, before the PPS compares were registered) gave 129.2 and
138.0 MHz with the same worst path.

Open points
-----------

* ``mute`` is whatever the integration ORs together. MUTE_STATUS is built
  there from this unit's causes and the others'.
* The supervisor does not watch the reference pins themselves, following
  "Clock and reset plan".
* Beam writes to a set in use must be refused by the register block, and this
  unit trusts that.
