Top-level testbench
===================

The top-level testbench puts ``barrage_top`` on a simulated board and checks
what comes out of its pins against the bit-exact model. The board side is
``tests/top/tb_top.sv``, a SystemVerilog bench that runs in Verilator and, for
the four-state run, in Icarus. It drives the reference copies, the oscillator,
PPS, the ADC lanes, the host SPI and the RGMII receive pins, and it records
everything the image sends. The ECP5 primitives are the project's models in
``sim/ecp5/``, so every run has its own PLL lock times and divider phases.

Python does the rest. ``tests/top/scenario.py`` turns the model into a case:
the ADC samples, the host and distributed-unit scripts and a plan of what
each slot must carry. ``tests/top/check.py`` reads the bench's logs back,
recomputes every slot with ``model/slot.py`` and prints the closing line.
``tests/top/run.py`` ties the three together, and ``tests/test_top.py`` runs
it under pytest.

We wrote the bench from "Ports and registers", "Clock and reset plan" and
"Design description", not from the RTL. Where those documents leave a choice
open, the bench accepts every reading that they allow and reports which one
it saw (see "Open points").

The board
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pin
     - Stimulus
   * - ``ref_rx_clk``, ``ref_tx_clk``
     - 30.72 MHz on the sample grid, each copy with its own skew of up to
       1 ns, and the transmit copy's skew drifting by 400 ps over a 3 ms
       sine. A copy can be stopped at a rising edge and restarted.
   * - ``osc_clk``
     - 25 MHz with a random offset within 30 ppm.
   * - ``rgmii_rxc``
     - 125 MHz with a random offset within 40 ppm, 2 ns after its data as
       from a PHY in RGMII-ID mode.
   * - ``pps_in``
     - One rising edge, 10 us wide, a third of a sample after a sample
       boundary, once the host has configured the image.
   * - ``adc_lane``, ``adc_fclk``
     - The case's 12-bit samples, MSB first at 368.64 Mb/s, with the frame
       clock 111111000000. Each group of four chains arrives a random 0 to 4
       bits plus a fraction of a bit late, and every bit of a group moves by
       a random jitter of up to 60 ps. The long run adds one of three lane
       skews (0, 0.15 and 0.3 bit) to every lane.
   * - ``host_*``
     - SPI mode 0 at 10 MHz, chip select 60 ns before the first edge and
       150 ns idle between transfers.
   * - ``phy_mdio``
     - Pulled up, never driven.

The jitter is there for eye training. Without it every DELAYF tap reads a
clean word, and an eye that spans all 128 taps is a lane fault. Every ADC
sample outside the pilot and burst symbols is noise of up to six LSBs, so
that every lane toggles. Every distinct edge time costs simulation time,
which is why the jitter is shared by a group and the short run skews whole
groups only.

The DAC lanes are deserialized from their own transitions. Between two
transitions a lane held its level, and the frame clock changes every six
bits, so every bit is known without sampling in the middle of it. A word
starts at the bit where the group's frame clock rises. The bench checks that
both frame clocks carry 111111000000 throughout and that the LVDS legs are
complementary, and writes each group's words to ``dac.txt`` with their
position on the sample grid.

The rest of the recording goes to ``events.txt``: every register read, each
edge of ``tr_tx``, ``pa_en``, ``dac_tx_en`` and ``host_irq_n``, each beam
transfer with its bits, clock period and data setup, each ``beam_load``
level, and every RGMII frame the image sends with its FCS checked. A status
frame also tells the distributed unit which frame number the image uses.

Hierarchical references are few and marked in the bench. They read
``barrage_top``'s own lock and reset wires, to report lock and release times,
to check the levels that "Ports and registers" gives while clk_core or
clk_sys is in reset, and to start a frame in the first rgmii_rxc cycle after
a clk_rgmii reset. The define ``TB_STORE_COMPLETE`` names the transmit
stores' complete flags (bit 0 symbol 4, bit 1 symbol 5). ``run.py`` sets it to
``dut.core.store_complete`` when the core declares that wire.

The short run
-------------

The specification offers no shortened frame, so the short run is the
fewest slots that reach data. The image mutes data slots until it holds a
calibration table, and a table is swapped in at the frame boundary after its
window, so the run covers one calibration frame and the first seven slots of
the next.

Frame 0 is the calibration frame. The PPS edge sets a frame start one slot
later (``PPS_OFFSET`` 15,360), and the host asks for calibration before that
start. If the status frame of that start shows ``CAL_FRAME``, it is frame 0.
Otherwise the bench moves its whole timeline, ADC stimulus included, to the
next frame.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - When
     - What happens
   * - start-up
     - PLL lock, sample clock start-up, ID polled until clk_sys is up, word
       cut bring-up (below), clock, receive and lane status read, registers
       written, ``CONFIG_VALID`` set
   * - PPS edge
     - ``CAL_REQUEST`` written, counters read as a baseline, CAL_AMPLITUDE
       written as 143 just before frame 0
   * - frame 0, slots 0 and 1
     - PN, compared with the model or zero. A write to the data beam set,
       which is in use, must be refused and raise ``host_irq_n``.
   * - frame 0, slots 2 to 5
     - calibration window, each chain's burst compared with the model at
       amplitude 143. The ADC carries the bursts of one channel draw. A
       short SPI transfer and a bad command byte must count in
       ACCESS_ERRORS.
   * - frame 0, slots 6 to 19
     - data slots muted for want of a table (DAC words zero, ``pa_en`` low),
       users 0 and 1 at QPSK. Beam sets 0 and 1 are rewritten and selected.
       PN_CONTROL is written in slot 12 with PN_AMPLITUDE 91 and
       PN_CHAIN_MASK 0xDB.
   * - frame 1, slots 0 and 1
     - PN, compared with the model at the new PN_CONTROL. Table entries and
       status read.
   * - frame 1, slots 2 to 6
     - data slots compared bit for bit with the model. Active users,
       modulation and BETA change every slot through their shadow copies.
       clk_weight is reset in the middle of slot 5's weight pass, so slot 5
       must send zeros and count in STALE_MUTES, and slot 6 must match again.
       Slot 6 goes out with IFFT_MASK 0, so that its DAC words clip, and
       SAT_IFFT is read before and after its two transforms.
   * - end
     - counters, status and engine figures read. FH_MAC_HIGH is set to
       0x0400 and written back before the next status frame.

The early_request run
---------------------

The early_request run checks a calibration request made before the first
PPS edge. The host writes ``CAL_REQUEST`` with ``CONFIG_VALID`` right after
configuration, and the PPS edge comes 140,000 samples (4.6 ms) later instead
of 20,000. By then the free-running timing has passed a frame boundary, about
10 ms after start, and the slots that a window there would use. FRAME_STATUS
is read after configuration and 3,000 samples before the edge, and its frame
numbers must differ, which shows that the run reached the case. At the second
read ``CAL_REQUEST`` must still read 1, and CAL_STATUS must show no BUSY, no
verdict, no table and no ``CAL_FRAME``. Frame 0 is then the first calibration
frame after the edge. Its bursts must match the model at the DAC pins (zero
is not accepted), and the table read back must be the model's table of that
frame's ADC samples, with every check of the short run that applies.

The run stops after slot 4 of frame 1 and sends no fronthaul errors and no
clk_rgmii reset. The weight reset falls in slot 3.

The distributed unit sends a keep-alive every 3,000 samples (98 us) and the
frames of each active user's two symbols early in the slot before their
slot. It leaves one 220 us gap in the calibration window, which must not
count as a fronthaul loss. In frame 1 it also sends one frame each with a
bad FCS (followed by a good copy), a duplicate, a late frame, a frame for a
slot that is not the acceptance target, a wrong version, a foreign
destination, a wrong EtherType and a skipped sequence number. One frame is
cut by a clk_rgmii reset (RESET_RGMII written over SPI while the frame is on
the wire) and sent again in the first rgmii_rxc cycle after the reset ends.
Resent and repeated frames keep their sequence number, so only the skip
leaves a number missing.

While FH_MAC_HIGH is 0x0400 the distributed unit sends one keep-alive of
length 7 to 04:00:00:00:00:01 and then one to the old 02:00:00:00:00:01
(unit flag 1024 selects the new destination). The first must count in
FH_DROP_FORMAT and the second must be ignored. No frame is sent between the
write and the first of them, because the end of a frame would hide a parser
that takes the first address byte late.

The word cut is a board constant that bring-up finds. The host polls
RX_STATUS until it shows ``ALIGNED`` or a word margin alarm. On an alarm it
sets each group's ``WORD_CUT`` so that ``WORD_END`` becomes 6 (within 3 to
9), resets clk_rx through ``RESET_RX`` and polls again, at most three times.
Each training takes about 9 ms of simulated time, and a random arrival offset
usually needs the second one.

Alignment
---------

Two latencies are not in the specification: how many samples the image's
slot lags the ADC pins, and how many samples the DAC pins lag the slot. The
scoreboard finds both and then holds them for the whole run.

The DAC delay is the shift, within 64 samples either way, at which the first
PN symbol of frame 1 equals the model on all four chains of a group. Both
groups must give the same shift. If no shift fits, the search is repeated
with PN_CONTROL at its reset value, so that a PN_CONTROL taken a frame late
fails the PN slots alone.

The ADC alignment is the shift at which the model's calibration table equals
the eight table entries read through the window. Both groups are tried with
equal shifts first and then one sample apart. The model then computes every
data slot with the samples as the image saw them at that alignment, so a
chain that slipped by one sample, or any other fault, shows as a mismatch.

Checks
------

Each slot symbol is compared chain by chain in one of three ways. ``must``
requires every sample to equal the model, guards and zero symbols included.
``zero`` requires every sample to be zero. ``or zero`` accepts either the
model's symbol or silence, never part of one, and is used where the
specification lets the image still be muted after start-up (PN of frame 0).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Category
     - Checks
   * - infrastructure
     - the run reaches its end, the scripts run, the distributed unit keeps
       its schedule, the PLL models lock, every domain leaves reset, both
       DAC frame clocks carry 111111000000, the LVDS legs are complementary,
       ``rgmii_txc`` toggles
   * - pins
     - levels while clk_core or clk_sys is in reset, no unknown control
       output after its domain's reset (meaningful in the four-state run
       only), ``beam_sclk`` only with ``beam_cs_n`` low
   * - dac
     - both alignments, then every slot from the slot before frame 0 to the
       end of the run, 3,440,640 samples in the short run
   * - registers
     - ID, version, clock, lane and receive status, mute causes before and
       after the table, PPS lock, frame numbering, calibration request,
       frame, solve, swap and distance, the refused write with its
       interrupt, ACCESS_ERRORS, REFUSED_WRITES, PPS_LOSS_EVENTS,
       STATUS_FRAMES_SENT, floored groups of each pass against the model,
       SAT_IFFT across the clipped slot against the model's saturating
       butterflies and twiddle products plus its clipped DAC rails
   * - fronthaul
     - every drop counter against the frames sent, FH_ACCEPTED, FH_MISSING,
       FH_SEQUENCE_GAPS, no loss across the gap, the frame cut by the reset,
       FH_DROP_FORMAT one up for the keep-alives to the new and the old
       FH_MAC_HIGH,
       one status frame per slot numbered like the frame timeline, good FCS
       on everything the image sends, ``CAL_FRAME`` in frame 0 only
   * - enables
     - every ``tr_tx`` and ``pa_en`` edge inside a guard at offset 48 (T/R),
       16 (PA off) or 1,024 (PA on), within 4 samples, the levels of
       ``tr_tx``, ``pa_en`` and ``dac_tx_en`` in PN, pilot and downlink
       symbols of frame 1, ``pa_en`` low in the muted slots of frame 0
   * - beams
     - one transfer in every loading guard, chip select at offset 64, the
       set's LENGTH in bits, its memory contents where the host wrote them,
       a 15.36 MHz clock, 30 ns of data setup, ``beam_load`` at offset 66 +
       2L to 70 + 2L, and no transfer elsewhere
   * - reports
     - every weight pass and ENGINE_CYCLES_MAX within 6,200 clk_weight
       cycles, LATE_MUTES at zero, STALE_MUTES one for the clk_weight reset,
       the symbol 4 and 5 stores complete before their symbols start, with
       the margins in clk_core cycles

A register check only counts once ID has read back, so that a register bus
that answers zeros passes none of them. The 4-sample tolerance on the enable
edges is ours, because the specification does not give the latency of the
enable pins against the DAC lanes.

Repeated resets
---------------

DR-3 asks that every chain's ADC and DAC latency land on the same sample
after every reset. The resets case (``tests/top/resets.py``) checks this by
stopping and restarting both reference copies many times. One case is one
board, with its arrival offsets, reference skews, oscillator offsets and
jitter drawn once from the seed. The board is brought up as in the short
run, word cut included, and then both copies stop for 2 to 20 us every
10.5 ms. Each stop drops the lock of both sample PLLs, so the image runs its
whole recovery: lock, domain resets, divider restarts until the chosen
phase, eye training, word alignment and the release of the receive crossing.
Every relock draws a new lock time (5 to 25 us), a new CLKDIVF start phase on
each side and new synchronizer delays (``SIM_SYNC_JITTER``).

No pin shows the ADC latency before a calibration table exists, so
``tests/top/tb_resets.sv`` wraps ``tb_top`` and reads the receive crossing
of ``lvds_rx`` through hierarchical references. After each release it logs
the first eight words read from the buffer with the time of each read, the
write-to-read distance (the CYCLES and SAMPLES of RX_DISTANCE) and the next
rising edge of each DAC frame clock. The ADC lanes carry the slot-periodic
noise stream throughout, so eight words tell which ADC sample each chain
delivered. A chain's latency is the time of the read less the time at which
the ADC sent that sample, in samples. For example, a read at board sample
1,000.333 that returns sample 993 gives 7.333.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Rule
   * - release
     - the crossing is released before the first stop and after every stop
   * - ADC latency
     - equal on all eight chains at every release, and the same at every
       release within 0.05 samples
   * - DAC word phase
     - each group's frame clock rises at the same phase of the board's
       sample grid at every release, within 0.05 samples
   * - distance
     - RX_DISTANCE SAMPLES the same at every release, which is what the
       mute compares with the table (CYCLES is only reported)
   * - pins
     - outputs at their safe levels while clk_core is in reset
   * - DAC pins
     - every DAC lane and frame clock pin low while clk_core is in reset,
       judged at each pin change from 50 ns after the reset asserts
   * - window write
     - each write of the sweep below either lands (new value read back,
       ACCESS_ERRORS unchanged) or is dropped and counted (old value read
       back, ACCESS_ERRORS one higher)

A slip of one edge clock moves a latency by a sixth of a sample and one of
clk_core by a third, so the 0.05-sample (1.6 ns) tolerance catches both and
still allows the 400 ps drift of the transmit reference. Note that the DAC
check sees a slip of the transmit gearing or of the strobe, but not a
whole-sample slip of one transmit lane. Only the short run's bit-exact DAC
comparison catches that, and only for its one lock.

The comparison across relocks relies on the PLL model. It locks CLKOP to the
reference edges, as CLKOP feedback does, and keeps its other outputs on fixed
VCO ticks from CLKOP, so a relock lands on the same phase and only the lock
time is random. Its outputs change only when a divider output changes, and it
follows the drifting reference edge by edge.

The safe levels are sampled on clk_osc edges, which can miss a stale nibble
that a restarting edge clock sends for 4 to 10 ns. ``tb_resets`` therefore
also checks the DAC pins at every change while clk_core is in reset. The
first 50 ns of a reset are left out, because a soft reset clears the lanes
through the clk_core pipeline.

After the two relocks the short case sweeps window writes across a clk_core
reset. For each of 24 writes, ``tb_resets`` writes an old value to a word of
beam set 3 (not in use) and reads ACCESS_ERRORS. It then stops ref_tx_clk
after a chosen rising edge for 5 to 40 periods, and starts a write of a new
value so that ``host_cs_n`` rises a set time after that last edge. The times
are spread evenly from 20 to 260 ns. PLL_TX drops lock 2.5 periods after the
last edge, and in the seed 1 short case on commit ea2665c clk_core entered
reset 170 to 240 ns after it (polled every 10 ns), so the early writes land
and the late ones are refused. After the relock the word and ACCESS_ERRORS
are read again. If no write lands, or none is refused, the sweep has missed
the reset and the case fails. Four stops of ref_rx_clk alone follow, without
writes, so that the pin check also sees PLL_RX relock. Each stop is given
125 us, and in that run a stop with its relock and reads took about 100 us,
so the sweep adds 3.5 ms to the 43 ms of the case.

Running it
----------

.. code-block:: text

   python3 tests/top/run.py --case short --seed 1
   python3 tests/top/run.py --case long --seed 2
   python3 tests/top/run.py --case early_request --seed 1
   python3 tests/top/run.py --case resets --seed 1 --resets 2
   python3 -m pytest tests/test_top.py tests/test_top_bench.py tests/test_top_resets.py
   python3 -m pytest tests/test_top.py tests/test_top_bench.py tests/test_top_resets.py -m long

Each case is written to ``build/tb_top/<case>_seed<N>/`` with the stimulus,
``events.txt``, ``dac.txt``, ``simulation.log`` and ``report.json``, and a
resets case adds ``latency.txt`` and ``core_reset.txt``. The Verilator build is kept in
``build/tb_top/obj_*`` while its sources do not change. ``run.py`` compiles
only the RTL that ``barrage_top`` reaches, so a unit still being written
elsewhere in ``rtl/`` cannot break the bench.

The tests are in four files, so that ``make test`` can run them side by
side. ``tests/test_top.py`` shares one short run among its tests and splits
its checks by category, so a failure names what broke. It also holds the
long run and the check of the scoreboard against an ideal image built from
the model, which must pass every DAC check and fail frame 1 slot 3 alone when
one LSB is flipped there. ``tests/test_top_calibration.py`` holds the
early_request run. ``tests/test_top_bench.py`` checks the bench
without the image. A test core (``tests/top/pattern_core.v``) sends a
counting pattern on every DAC lane, and the capture must return it word for
word. The same core with two Q lanes swapped must be caught, and so must a
frame clock one bit short and a ``tr_tx`` stuck high in reset. Built with
Icarus, the faulty core's unknown ``beam_data`` must fail the four-state
check, which Verilator's two-state build cannot show.
``tests/test_top_resets.py`` runs one board with two relocks and the window
sweep, and tries the latency check on made-up logs. It must pass a fixed
latency and catch one chain a sample late, a distance one sample longer and
a DAC word a sixth of a sample late. The check of the sweep must pass a clean
log and catch a DAC pin off its level in reset, a write that lands and is
counted, a write that neither lands nor counts, and a log without its last
line.

The long run covers three data frames (at least 40 data slots for the late
mute count of DR-1) and adds lane skews. The four-state run
(``build_first_slot`` in Icarus) goes from configuration through the first
slot and fails on any unknown control output after its domain's reset. The
long resets run is eight boards with 13 relocks each, 104 in all. Tests
marked ``long`` are skipped with a waiver unless ``-m long`` is given.

``make test`` runs the whole of ``tests/`` in one pytest with pytest-xdist,
``TEST_WORKERS`` processes (8 by default), each test file in one of them.
The Makefile names the slowest files first so that they start first.

The bench is built with Verilator's default optimization and ``-j 2``
(``TB_TOP_BUILD_JOBS``). We timed the first 4 ms of the resets case with each
option. C++ at ``-O2`` cut the CPU time by 11% but took two to three times
as long to compile, which in CI costs more than it saves, so only the long
runs ask for it with ``TB_TOP_OPTIMIZE=-O2``. Verilator's ``-O3`` changed
nothing, ``--x-assign fast`` is already the default, and ``--threads 2`` was
1.6 times slower.

The table gives the CI time before and after these changes. The "after"
figures are from ``env -i HOME= PATH=$PATH CI=true TERM=dumb bash .ci/run``
on a fresh clone of the working tree on top of commit 5014aee, on
2026-12-21, while other jobs kept the machine's load between 10 and 19. The
"before" short run is ``python3 tests/top/run.py --case short`` on commit
5014aee. The 4 ms figures are the CPU time of the first 4 ms of the resets
case, seed 1, with the old and the new models and the same build flags.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Before
     - After
   * - ``.ci/run``, total
     - 32 min (commit a5d0af4)
     - 16 min 15 s
   * - ``make test``
     -
     - 16 min 8 s, 353 passed, 3 failed
   * - First 4 ms of the resets case
     - 88.8 s
     - 62.0 s
   * - Short run, build and simulation
     - 49 s and 681 s (43 ms)
     - 66 s and 700 s (34 ms)
   * - Resets case with two relocks, build and simulation
     -
     - 58 s and 802 s

The 4 ms figure shows the model change alone. The PLL model now wakes only
when one of its outputs changes, and with both new models that stretch ran
1.43 times faster. The short run now simulates 34 ms instead of 43,
because with the corrected DELAYF the first eye training already gives a
word end within the margin and bring-up needs no second round. The resets
case with two relocks is the longest test in ``make test`` and sets its
time.

The three failures in that run are findings, not faults of the bench.
``test_short_run_beam_bus`` fails because the earlier bring-up moves the
host's calibration request before a frame start of the image's own timeline,
6,800 samples ahead of the frame start that PPS acquisition sets. The image
takes the request there, and the acquisition jump then ends the window, so
frame 0 carries no calibration window. ``test_resets_distance_after_every_relock``
fails because RX_DISTANCE alternates between 3 and 4 samples from one relock
to the next while the latency itself stays put. That run checked CYCLES as
well. With SAMPLES alone, and the RTL of the main working tree on
2026-12-21 at 15:29, the two-relock case saw 3 samples (8 and 10 cycles) and
passed that check. ``test_resets_pins_in_reset``
fails because ``tr_tx`` stays 0xff while clk_core is in reset after a
reference loss. The reset is synchronous and clk_core is divided from the
edge clock that the sequencer stops.


Results
-------

All runs below are ``python3 tests/top/run.py --case short --seed 1`` on
2026-12-21, on the working tree of commit 90b5926 with the stub core, and of
commit 1b545c8 with the integrated core as it stood that day (not yet
committed).

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Category
     - Stub core
     - Integrated core
     - Failures with the integrated core
   * - infrastructure
     - 9 of 9 pass
     - 9 of 9 pass
     -
   * - pins
     - 3 of 3 pass
     - 3 of 3 pass
     -
   * - dac
     - 29 of 29 fail
     - 25 of 29 pass
     - frame 1 slots 2, 3, 4 and 6 send zeros, because no table was made
   * - registers
     - 34 of 34 fail
     - 24 of 34 pass
     - the calibration never ends (CAL_STATUS 0x10 in slot 10 of the
       window), so no table, no ADC alignment and no floored-group
       comparison, and RX_DISTANCE.CHANGED is set after the clk_rx reset
   * - fronthaul
     - 12 of 12 fail
     - 11 of 12 pass
     - FH_SEQUENCE_GAPS counts 2 for the one skipped number
   * - enables
     - 3 of 3 fail
     - 2 of 3 pass
     - ``pa_en`` low in frame 1's data symbols, which are muted
   * - beams
     - 1 of 1 fails
     - 1 of 1 passes
     - 42 loads, 40 with known contents
   * - reports
     - 4 of 4 fail
     - 4 of 4 pass
     - engine passes of 5,684 clk_weight cycles, store margins of 1,646 to
       1,647 clk_core cycles for symbol 4 and 4,126 to 4,127 for symbol 5

With the integrated core the image showed ``CAL_FRAME`` only in the frame
after acquisition, so the timeline moved by one frame. The DAC alignment was
6 samples on both groups, and PN and every calibration burst matched the
model bit for bit. The run simulated 43 ms in 15 min 22 s at 47 us of
simulated time per second. Two eye trainings took 18 ms of it and the moved
calibration frame 10 ms. Against the stub the run simulated 20 ms in 4 min 16 s.

The bench's own tests passed on the same day. The pattern core's 4,500 words
per group came back without a fault, also in Icarus. The swapped Q lanes were
reported on chains 5 and 6 only. The faulty pattern core gave frame clock
errors on group 1 only and safe-level errors in Verilator, and in Icarus also
118,718 oscillator cycles with an unknown control output. The ideal image
passed all DAC checks, and the flipped LSB failed frame 1 slot 3 alone.

The four-state run of the image (``build_first_slot`` in Icarus 13.0,
``runs/2026-12-23-four-state``, commit 9fa070f) passed. It simulated 52.7 ms,
from power-up through configuration, the PPS edge and the first slot, in
11 min 17 s, with no unknown clk_core or clk_sys control output after its
domain's reset, no output off its safe level in reset, and every domain
released.

Open points
-----------

* The specification gives neither the ADC nor the DAC latency against the
  PPS grid. The scoreboard searches for both, which proves that a fixed
  alignment exists but not that it is the intended one.
* It does not say whether the frame start that PPS acquisition sets can be
  a calibration frame, nor what PPS_STATUS reads before that start. The
  bench accepts that frame or the next one and reads PPS_STATUS in frame 0.
* The counter that a frame cut by a clk_rgmii reset increments is not
  given. We allow it to count once as a CRC or format drop.
* A repeated sequence number counts one gap in FH_SEQUENCE_GAPS ("Ports and
  registers", section "Register map"), so the error case, which repeats one
  number and skips one, expects 2.
* Eye training takes about 9 ms of simulated time per round with the lvds_rx
  default dwell. ``lvds_rx`` has a ``DWELL_WORDS`` parameter, but
  ``barrage_core`` and ``barrage_top`` do not pass it through, and a
  ``defparam`` more than one level deep is refused by Verilator.
* A calibration request that comes before the first PPS stays pending until
  PPS is locked and the permit is up, and the window then runs at the next
  frame boundary. The status frames sent before the acquisition jump carry
  the free-running numbers, so the register checks take the frame numbering
  from frame 0 on.
* Not yet built: DR-6 with frames stopped at random points, the reset of
  each other domain alone with an access in its first cycle, beam writes at
  random sample positions (DR-4), the long run against the integrated core,
  and the netlist smoke test. The bench has the references' stop and
  restart, extra PPS edges and the clk_rgmii and clk_weight resets that these
  need.
