Design description
==================

The image is the downlink baseband of a hybrid-beamforming radio unit with
eight digital chains, each driving an analog subarray, serving up to four
single-antenna terminals in TDD. It runs on an LFE5U-85F, speed grade 7, in
the CABGA554 package. In each 0.5 ms slot we take the uplink pilot symbol
from the eight ADC chains, estimate each terminal's channel, apply the
reciprocity calibration, compute regularized zero-forcing weights for 100
subcarrier groups, and precode the two downlink symbols of the same slot
through the IFFT to the eight DAC chains.

ADC lanes come in on the left side of the die and DAC lanes leave on the
right. Four shared FFT cores transform the pilot and the calibration bursts on
the way in and the precoded symbols on the way out. Between them sit the pilot
estimator with the calibration table, a two-lane weight engine on a separate
clock, and an eight-chain precoder that reads double-buffered weights. User
bits arrive from the distributed unit over RGMII, the host reaches the
registers over SPI, and a supervisor on the free-running oscillator can
silence the DACs without help from the rest of the design.

The numerology is the one of "Test-bed based assessment and proof of concept"
(MAMMOET deliverable D4.2), section 2.2. The precoder is the RZF row of that
report's Table 2.3 in section 2.2.4, W = conj(Hc) (Hc^T conj(Hc) + beta I)^-1
with Hc = C H, where C is the diagonal calibration matrix.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Unit
     - Clock
     - Function
   * - lvds_rx (8 chains)
     - eclk_rx, sclk_rx, then clk_core
     - IDDRX2F gearing, DELAYF eye training, bit slip from the group's frame
       clock, word cut, fixed-distance crossing into clk_core, CP removal
   * - fft (4 cores)
     - clk_core
     - 2,048-point R22SDF cores with two interleaved chains each. FFT on the
       pilot and the calibration bursts, IFFT on the downlink symbols by
       conjugation. Delay lines and twiddle ROMs only.
   * - pilot_est (1)
     - clk_core
     - LS estimate, three-tone group sum, calibration multiply, block
       exponent, calibration burst accumulation and solve, calibration table
   * - weight_engine (2 lanes)
     - clk_weight
     - Gram matrix, regularized 4x4 Cholesky inverse with square-root and
       reciprocal feedback, weight product
   * - precoder (8 chains)
     - clk_core
     - double-buffered weight store, two complex MACs per chain, transmit
       scale alignment
   * - user_map (4 users)
     - clk_core
     - user buffers of two slots, QPSK to 64-QAM Gray mapping
   * - lvds_tx (8 chains)
     - clk_core, eclk_tx
     - two symbol stores per chain, CP insertion, PN ROM, calibration bursts,
       muting, ODDRX2F gearing, forwarded frame clocks
   * - fronthaul (1)
     - rgmii_rxc, clk_sys
     - RGMII MAC, frame parser, status frames, host SPI and register bank, MDIO
   * - timing (1)
     - clk_core, clk_osc
     - PPS and frame timing, per-slot table, T/R and beam bus sequencing,
       supervisor and reset sequencer

The units sit in ``barrage_core``, with a few small glue modules between
them. ``fft_share`` lets the receive side, the precoder and a zero flush share
the four FFT cores, ``hc_bank`` stores the calibrated channel at the rate the
estimator writes it, ``weight_glue`` starts each weight pass and judges each
slot's weights, ``user_glue`` packs user bytes for the mapper, and
``core_status`` builds the status words and counters. "Baseband core" gives
the wiring. The ports and registers are specified in "Ports and registers",
and the clocks, resets and crossings in "Clock and reset plan".

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Clock
     - Frequency
     - Logic
   * - eclk_rx
     - 184.32 MHz
     - IDDRX2F gearing of the ADC lanes (banks 6 and 7)
   * - sclk_rx
     - 92.16 MHz
     - lane capture, eye training, bit and word alignment, crossing write side
   * - eclk_tx
     - 184.32 MHz
     - ODDRX2F gearing of the DAC lanes (banks 2 and 3)
   * - clk_core
     - 92.16 MHz
     - FFT, estimation, precoder, mapper, CP, frame timing
   * - clk_weight
     - 61.44 MHz
     - weight engine
   * - clk_sys
     - 125 MHz
     - RGMII transmit, register bank, host SPI, MDIO
   * - rgmii_rxc
     - 125 MHz
     - RGMII receive and frame parser
   * - clk_osc
     - 25 MHz
     - supervisor, reset sequencer, PLL and heartbeat watch

One sample at 30.72 MS/s is three clk_core cycles and two clk_weight cycles.
Inside clk_core the sample rate is a one-in-three strobe, and a unit whose
ports carry samples gets that strobe at its boundary with clk_core. The PLLs,
dividers, markers and crossings are in "Clock and reset plan".

Slot and frame
--------------

A slot is 15,360 samples (0.5 ms) of seven symbols. Symbol 0 has a 160-sample
cyclic prefix and the others 144, so a symbol period is 2,208 samples for
symbol 0 and 2,192 samples for the rest.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 64

   * - Symbol
     - CP
     - First sample
     - Use in a data slot
   * - 0
     - 160
     - 0
     - uplink pilot (FFT window is samples 160 to 2,207)
   * - 1, 2
     - 144
     - 2,208 and 4,400
     - uplink data, handled by another device and ignored here
   * - 3
     - 144
     - 6,592
     - guard, receive to transmit within the beam set
   * - 4, 5
     - 144
     - 8,784 and 10,976
     - downlink data
   * - 6
     - 144
     - 13,168
     - guard, transmit to receive, beam set load for the next pilot

A frame is 20 slots (10 ms). Subframe 0 (slots 0 and 1) carries the PN
broadcast on its symbols 0 to 12 and has no pilot and no user data. Slot 1
symbol 6 stays a guard so that terminals at fixed-wireless ranges get the full
guard to switch and advance their pilot into slot 2. Slot 19 symbol 6 stays in
transmit and loads the broadcast beam set for the PN of the next frame.

The sequencer reads a per-slot table of symbol uses, so the PN subframe and
the calibration window are rows of the table rather than special cases. Each
entry gives the use, the chains that transmit, the beam set to load and, for a
calibration burst, the transmitting chain. The table is generated from the
model's frame description and committed with its generator.

.. list-table:: Normal frame
   :header-rows: 1
   :widths: 12 12 12 12 14 12 12 16

   * - Slot
     - Sym 0
     - Sym 1
     - Sym 2
     - Sym 3
     - Sym 4
     - Sym 5
     - Sym 6
   * - 0
     - PN
     - PN
     - PN
     - PN
     - PN
     - PN
     - PN
   * - 1
     - PN
     - PN
     - PN
     - PN
     - PN
     - PN
     - guard to RX, load data set
   * - 2 to 18
     - pilot
     - UL
     - UL
     - guard to TX
     - DL
     - DL
     - guard to RX, load data set
   * - 19
     - pilot
     - UL
     - UL
     - guard to TX
     - DL
     - DL
     - guard, stays TX, load broadcast set

In a calibration frame, slots 2 to 5 (subframes 1 and 2) become the
calibration window. Its 28 symbols are numbered w = 0 to 27, with slot
2 + w div 7 and symbol w mod 7, so the symbol positions and prefixes of a
normal slot are kept. Eight bursts and the nine guards around them take 17
symbols, more than the 14 of one subframe, which is why the window needs two.

.. list-table:: Calibration window
   :header-rows: 1
   :widths: 22 78

   * - Window symbol
     - Use
   * - w = 0 (slot 2, symbol 0)
     - guard, load the calibration set, subarray 0 to transmit
   * - w = 2m + 1, m = 0 to 7
     - burst, chain m sends the PN symbol and the other seven receive
   * - w = 2m + 2, m = 0 to 6
     - guard, subarray m to receive, subarray m + 1 to transmit
   * - w = 16 (slot 4, symbol 2)
     - guard, subarray 7 to receive
   * - w = 17 to 26
     - idle, all subarrays receive and the DACs are silent
   * - w = 27 (slot 5, symbol 6)
     - guard, load the data set for the pilot of slot 6

Subcarriers and pilots
~~~~~~~~~~~~~~~~~~~~~~

Used subcarrier u (0 to 1,199) sits at FFT bin 1,448 + u for u < 600 and at
bin u − 599 for u ≥ 600. Bin 0 and bins 601 to 1,447 are zero. Group g (0 to
99) covers used subcarriers 12g to 12g + 11. Terminal k (0 to 3) sends its
pilot on the used subcarriers with u mod 4 = k, so each terminal has three
pilot tones in each group. The pilot values are a fixed unit-magnitude QPSK
sequence with rails of plus or minus one, so the LS estimate is a conjugate
multiply by signs only.

The IFFT takes its input in natural bin order, so the groups enter as 50 to 99
(bins 1 to 600) and then 0 to 49 (bins 1,448 to 2,047). The weight engine works
in that order.

Data formats
------------

Each rounding point is a round half up followed by symmetric saturation,
the same as ``rnd`` and ``sat`` in the model's fixed-point primitives.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Interface
     - From and to
     - Format
   * - ADC and DAC lanes
     - pins
     - 12-bit two's complement I and Q, serial MSB first (see the lane format
       in "Ports and registers")
   * - Receive samples
     - lvds_rx to fft
     - 12-bit I and Q per chain with the sample strobe, taken into the 18-bit
       FFT as integers without a shift
   * - FFT internal
     - fft
     - 18-bit I and Q. Bit s of the scale mask halves the output of butterfly
       stage s (stage 0 has the 1,024-sample span). Twiddles are Q2.16.
   * - FFT output
     - fft to pilot_est
     - 18-bit I and Q per chain and bin, in bit-reversed order with the bin
       index
   * - Calibrated channel
     - pilot_est to weight_engine
     - Hc as 8 x 4 complex 18-bit mantissas per group with one 8-bit signed
       group exponent e_h (−48 to 7), so that Hc = hc 2^e_h in FFT output
       units
   * - Calibration table
     - inside pilot_est
     - one complex 18-bit Q4.14 coefficient per chain and group, the
       reference chain held at 1.0
   * - Weights
     - weight_engine to precoder
     - W as 8 x 4 complex 18-bit mantissas per group with a 10-bit signed
       group exponent e_w, which already includes e_h, in bits 9:0 of the
       group's 16-bit status word
   * - QAM symbols
     - user_map to precoder
     - 16-bit I and Q, LTE Gray mapping (3GPP TS 36.211, section 7.1),
       average power 2^26 for all orders, levels rounded half up
   * - Precoded bins
     - precoder to fft
     - 18-bit I and Q per chain and bin, natural order, zero bins included.
       Each bin is the sum over users of w s 2^(e_w − TX_SCALE − 17), rounded
       once, with TX_SCALE an 8-bit signed register field.
   * - IFFT output
     - fft to lvds_tx
     - 18-bit I and Q, rounded by 6 bits and saturated to 12 bits as it is
       written to the symbol store by address
   * - PN symbol
     - lvds_tx ROM
     - 2,048 samples of 12-bit I and Q, multiplied by the amplitude register
       (256 is unity), rounded by 8 bits and saturated to 12 bits
   * - User data
     - fronthaul to user_map
     - q bits per used subcarrier (q = 2, 4 or 6), subcarrier 0 first, each
       symbol's bits MSB first, packed MSB first into bytes. The bytes reach
       clk_core through the fronthaul's payload FIFO, and ``user_glue``
       writes them into the user buffer four to a word.
   * - Registers
     - fronthaul to all units
     - 32-bit words on a 16-bit byte address

The two exponents differ in width. e_h needs 8 bits, and e_w needs 10,
because W's range is set by the conditioning and beta rather than by the
size of Hc. The precoder aligns each group by e_w − TX_SCALE, a 10-bit
minus an 8-bit value.

Main path budget
----------------

The weight engine's window opens when the last calibrated estimate of the
pilot is written and closes when the IFFT of symbol 4 can no longer finish
before symbol 4 starts at the DAC. Symbol 4 must sit whole in its store before
its cyclic prefix goes out, because the prefix is the tail of the IFFT output.

The plan derived the budget from the slot timing as follows.

1. The pilot's FFT window ends at sample 2,208 and symbol 4 starts at 8,784.
   That is 6,576 samples, or three symbol periods of 2,192 samples, which is
   214.06 us or 19,728 clk_core cycles.
2. A streaming core releases the last bin of a symbol only after 4,096 more
   input slots (two interleaved chains of 2,048). After the pilot those slots
   are zeros at one per cycle. The plan added 404 cycles for the receive
   crossing, the pipeline, the LS estimate and the calibration multiply,
   which gave 4,500 cycles.
3. Symbol 4 is flushed by the 4,096 input slots of symbol 5. With 204 cycles
   for the pipeline and the store writes this takes 4,300 cycles.
4. That leaves 19,728 − 4,500 − 4,300 = 10,928 cycles for the engine and the
   precoder.
5. The engine target was 124 clk_weight cycles per group on each lane, and
   each lane takes 50 groups, so a pass was budgeted at 6,200 clk_weight
   cycles or 9,300 clk_core cycles, leaving 1,628 cycles for the start
   handshake, the done toggles and the 24 cycles that the last group spends
   in the precoder.
6. Symbol 5 enters in the 4,096 cycles after symbol 4's last input and is then
   flushed by zeros, so it completes 4,096 cycles after symbol 4 does. Its
   deadline is 6,576 cycles after symbol 4's, which leaves 2,480 cycles more
   than symbol 4 has.

The precoder must produce one output per chain every two cycles for step 3 to
hold. Each chain has two complex MACs of three multipliers, and zero bins go to
the IFFT at one per cycle per core, so a core takes 2 x 1,200 used bins and
2 x 848 zero bins in 4,096 cycles. A group costs the precoder 24 cycles, and
the two engine lanes deliver a group about every 85 clk_core cycles, so the
precoder follows the engine and the zero bins enter while the engine works.
At one output every four cycles the drain of symbol 4 would take about 6,500
cycles, and symbol 4 would complete 2,400 cycles after its prefix has to
start.

Measured figures
~~~~~~~~~~~~~~~~

The units as built change the split of step 2. The FFT core needs 4,162
cycles from a frame's last input to its last output, 68 of them pipeline. The
estimator cannot keep to the remaining 338 cycles, because the bit-reversed
output order completes every group in the last 512 output cycles, and it
takes 1,154 cycles from the last FFT output to the last Hc write. The engine
is faster than its target, at a fixed 5,684 clk_weight cycles (8,526 clk_core
cycles) from the start of a pass to its last status word.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Step
     - Plan (cycles)
     - Measured (cycles)
     - Source
   * - Pilot end to symbol 4 start
     - 19,728
     - 19,728
     - slot timing, a limit
   * - FFT flush of the pilot, last input to last output
     - 4,500 together
     - 4,162
     - "FFT and IFFT cores", checked by
       ``tests/test_unit_fft.py::test_documented_latency``
   * - Estimate and calibration, last FFT output to last Hc write
     -
     - 1,154
     - "Pilot estimator and calibration", section "Output timing", checked on
       every pilot by ``tests/test_unit_pilot_est.py``
   * - Weight pass, 100 groups on 2 lanes
     - 9,300
     - 8,526
     - 5,684 clk_weight cycles, ``tests/test_unit_engine.py::test_cycle_count``
       and ``runs/2026-12-21-engine-ooc``
   * - Last group counted to symbol 4 store complete
     - 4,300
     - 4,235
     - "Transmit samples", section "Deadlines", with the real precoder and
       FFT cores, checked by ``tests/test_unit_tx.py::test_downlink_chain``
   * - Symbol 5 store complete after symbol 4 store complete
     - 4,096
     - 4,096
     - the same table

The remaining margin of symbol 4, with the measured flush, estimation and
engine and the planned IFFT step, is

.. code-block:: text

   19,728 − (4,162 + 1,154) − 8,526 − 4,300 = 1,586 cycles (17.2 us)

The receive crossing is not in this sum. The capture window runs in the
read side's slot timing, so the crossing's fixed latency from the ADC pins
moves the FFT window into the cyclic prefix rather than delaying the FFT
input. Also left out are the few cycles of each handshake: ``fft_share``
starts the flush 4 cycles after the last receive slot and its two registers
add 2 cycles to every frame, ``hc_done`` follows
the last write by one cycle, and the start request and the last done toggle
each pass a two-flop synchronizer. With the measured 4,235 cycles in place of
the 4,300 the margin is 1,651 cycles. Symbol 5 has 2,480 cycles more, 4,131
with the measured figure.

The integrated core measured the same path in the top-level testbench
(``python3 tests/top/run.py --case short --seed 1`` on 2026-12-21, working
tree on commit 1b545c8, "Top-level testbench", section "Results"). Every
weight pass took 5,684 clk_weight cycles, and the symbol 4 and 5 stores
completed 1,646 to 1,647 and 4,126 to 4,127 cycles before their deadlines.
That run did not pass as a whole, and no run record keeps it yet.

The estimation step is 816 cycles over the plan's share and the engine 774
cycles under its target, so the margin is close to the plan's 1,628. By the
transmit unit's table, symbol 4 goes out as long as the engine's last group
is counted by slot cycle 22,117, which is 26,352 (symbol 4's first sample)
less 4,235.

Complex products
----------------

The ECP5 multiplier takes 18-bit operands and has no pre-adder, and all three
multiplier-heavy units form their complex products exactly.

* The weight engine uses four MULT18X18D per complex product. The plan
  counted about 750 real multiplies a group with three-multiplier products
  and 970 with four, on 8 multipliers a lane. As built a group needs 64
  complex MAC cycles for the Gram, 80 for B and 80 for W. Two complex MACs
  a lane, the plan's 8 multipliers, give 248 MAC cycles in 124, which
  leaves 24 for the 57 dependent steps of the factor, each 11 cycles from
  issue to result. Each lane therefore has one complex MAC for the Gram,
  two for the products and a two-multiplier MAC for the factor, 14
  MULT18X18D a lane and 28 in all, and a group takes 100 clk_weight cycles
  a lane. The three-multiplier form with a 17-bit pre-added operand
  was not built, so nothing in the engine rounds a product.
* The FFT twiddle products use three multipliers. The pre-add a + b needs
  19 bits, so it is split as 2h + o with h = (a + b) >> 1 and o its low
  bit, and k1 = 2ch + oc keeps the product exact. That gives 14 MULT18X18D
  a core, 56 for the four.
* The precoder's three-multiplier MACs split their 19-bit pre-add of the
  weight rails the same way, two MACs a chain, 48 MULT18X18D in all.

"Weight engine", "FFT and IFFT cores" and "Mapper and precoder" give the
schedules and the operand formats.

Resources
---------

The device figures we use are 83,640 LUT4s, 208 EBRs (18 kbit sysMEM blocks)
and 156 18x18 multipliers. They are the TRELLIS_COMB, DP16KD and MULT18X18D
totals that nextpnr-ecp5 0.11.1 reports for ``--85k --package CABGA554``
(a one-flop design placed on 2026-12-21). The "ECP5 and ECP5-5G Family Data
Sheet" rounds the LUT count to 84K.

Estimates
~~~~~~~~~

These are the plan's figures, made before any RTL existed.

.. list-table::
   :header-rows: 1
   :widths: 25 15 10 10 10 15 15

   * - Unit
     - LUTs
     - LUT %
     - EBRs
     - EBR %
     - Mults
     - Mult %
   * - lvds_rx
     - 3,600
     - 4.3
     - 0
     - 0
     - 0
     - 0
   * - fft
     - 18,000
     - 21.5
     - 40
     - 19.2
     - 56
     - 35.9
   * - pilot_est
     - 3,000
     - 3.6
     - 26
     - 12.5
     - 8
     - 5.1
   * - weight_engine
     - 8,000
     - 9.6
     - 8
     - 3.8
     - 16
     - 10.3
   * - precoder
     - 5,600
     - 6.7
     - 16
     - 7.7
     - 48
     - 30.8
   * - user_map
     - 1,600
     - 1.9
     - 12
     - 5.8
     - 0
     - 0
   * - lvds_tx
     - 4,000
     - 4.8
     - 51
     - 24.5
     - 0
     - 0
   * - fronthaul
     - 2,500
     - 3.0
     - 6
     - 2.9
     - 0
     - 0
   * - timing
     - 1,800
     - 2.2
     - 2
     - 1.0
     - 0
     - 0
   * - Total
     - 48,100
     - 57.5
     - 161
     - 77.4
     - 128
     - 82.1

The requirements' table estimates 154 EBRs and 104 multipliers. Three review
findings change that, and the arithmetic is kept here because the two sets of
figures differ.

* Each chain needs two symbol stores of 2,048 x 24 bits (3 EBRs each as
  2K x 9), and the PN ROM takes 3 more, so lvds_tx goes from 16 to
  8 x 2 x 3 + 3 = 51 EBRs.
* The IFFT writes straight into those stores by address, so the FFT cores keep
  only delay lines and twiddle ROMs and go from 72 to 40 EBRs.
* Two slots of 256-QAM for one user are 38,400 bits and two EBRs hold 36,864,
  so each user buffer gets three EBRs and user_map goes from 8 to 12.
* The EBR total becomes 154 − 72 + 40 − 16 + 51 − 8 + 12 = 161.
* The precoder needs two complex MACs of three multipliers on each of eight
  chains, 48 rather than 24, so the multiplier total becomes 104 + 24 = 128.

The LUT figure of 48,100 is 57.5% of the device, in line with the requirements'
fill of about 58%. The I/O count is 125 pins, 72 of them in 36 LVDS pairs, out
of the package's 259.

Measured
~~~~~~~~

Two sets of figures exist. Each unit was placed and routed alone, out of
context, and its run record gives the logic cells (TRELLIS_COMB) that nextpnr
reports after packing. The whole design is also synthesized by ``make synth``
with its hierarchy kept, and ``tools/synth_report.py`` counts each unit as
LUT4 cells plus two per CCU2C. The two counts differ by packing and LUT RAM,
so a unit's figures in the two columns are not expected to agree. Each cell
gives LUTs, EBRs and multipliers.

.. list-table::
   :header-rows: 1
   :widths: 16 17 19 17 31

   * - Unit
     - Estimate
     - Out of context
     - Whole design
     - Out-of-context run record
   * - lvds_rx
     - 3,600 / 0 / 0
     - 2,297 / 0 / 0
     - 1,991 / 0 / 0
     - "Receive lanes (lvds_rx)", section "Resources and timing"
   * - fft (4 cores)
     - 18,000 / 40 / 56
     - 21,916 / 56 / 56
     - 20,264 / 56 / 56
     - ``runs/2026-12-24-fft-ooc``, one core times four
   * - pilot_est
     - 3,000 / 26 / 8
     - 7,960 / 23 / 9
     - 7,606 / 23 / 9
     - ``runs/2026-12-21-pilot-est-area-2``
   * - weight_engine
     - 8,000 / 8 / 16
     - 15,258 / 14 / 28
     - 13,110 / 14 / 28
     - ``runs/2026-12-21-engine-area-2``
   * - precoder
     - 5,600 / 16 / 48
     - 7,350 / 4 / 48
     - 5,547 / 4 / 48
     - ``runs/2026-12-21-precoder-area-2``, without the weight store
   * - user_map
     - 1,600 / 12 / 0
     - 1,151 / 12 / 0
     - 1,053 / 12 / 0
     - ``runs/2026-12-21-precoder-tx-ooc``
   * - lvds_tx
     - 4,000 / 51 / 0
     - 1,723 / 51 / 0
     - 1,599 / 51 / 0
     - ``runs/2026-12-21-precoder-tx-ooc``
   * - fronthaul, with the register block
     - 2,500 / 6 / 0
     - 4,423 / 4 / 0
     - 4,340 / 4 / 0
     - ``runs/2026-12-21-fronthaul-area-2``
   * - timing
     - 1,800 / 2 / 0
     - 1,514 / 1 / 0
     - 1,802 / 1 / 0
     - "Frame timing (timing)", section "Resources and timing"
   * - core glue, with the Hc and weight stores
     - in the units above
     - not run
     - 1,214 / 26 / 0
     - none
   * - clocks, reset sequencer, top level
     - not budgeted
     - not run
     - 311 / 0 / 0
     - none
   * - Total
     - 48,100 / 161 / 128
     -
     - 58,837 / 191 / 141
     -

The whole-design figures come from Yosys 0.69 running ``make synth`` on
commit d09a3fd. Place and route takes a flattened synthesis of the same
sources, which packs to 63,358 of the 83,640 logic cells (75.7%), 41,179
registers (49%), 192 EBRs (92%) and 141 multipliers (90%)
(``runs/2026-12-24-full-pnr-6``).

The design does not meet the LUT estimate. It fills 75% of the logic cells
against the requirements' fill of about 58%. The overruns are in the FFT
cores, the estimator, the weight engine and the register block, each with
its cause in its unit document and in "Design review" (DR-19), and the
timing unit is 3 LUTs over its estimate. The EBRs are
31 over the plan, because the area work of 2026-12-21 moved delay lines and
register files from logic into block RAM. The core glue holds the weight
store (17 EBRs, the plan's 16 with a status memory) and ``hc_bank``
(9 EBRs), which the plan counted with the precoder and the engine.

Beams and T/R
-------------

A beam set holds each subarray's receive and transmit beams as one bit string
that the subarray's beamformer holds in both states, and the ``tr_tx`` line of
the subarray selects between them. The beam memory holds four sets. The host
chooses which set serves the data slots, which the PN broadcast and which the
calibration window, and those choices are shadowed with the user mask and beta.

A new set is shifted out only in a symbol-6 guard, where it replaces the beam
the next pilot will be received with. We reload the set in each symbol-6
guard even when it has not changed, so the bus activity has the same pattern
in each slot. The symbol-3 guard only switches each subarray from its receive
state to its transmit state of the same set, with the T/R and PA lines. A
generation counter increments at each load, the pilot records it, and a
downlink symbol whose current generation differs from its pilot's is sent as
zeros and counted as stale.

All T/R and PA edges fall inside guards, at fixed sample offsets from the
start of the guard.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Offset (samples)
     - Event
   * - 0
     - DAC words are zero from here to the end of the guard
   * - 16
     - ``pa_en`` falls for subarrays leaving transmit
   * - 48
     - ``tr_tx`` changes for the subarrays whose state changes
   * - 64
     - ``beam_cs_n`` falls and the beam bits start, one bit per two samples
   * - 64 + 2L
     - ``beam_cs_n`` rises after L bits
   * - 66 + 2L to 70 + 2L
     - ``beam_load`` is high
   * - 1,024
     - ``pa_en`` rises for subarrays entering transmit
   * - 2,192
     - next symbol starts

With the largest beam length of 512 bits the load strobe ends at offset 1,094,
which leaves 1,098 samples (35.7 us) for the beamformers to settle before the
pilot. A length above 512 bits or of zero is refused when it is written. The
bus waveform is given in "Ports and registers".

Calibration
-----------

The host sets the calibration request bit, and the request stays pending
until a window can run. At a frame boundary where the window is not blocked,
the sequencer marks the new frame as a calibration frame and its slots 2 to
5 run the calibration window instead of data. The status frames tell the
distributed unit that the window is in the frame, and downlink data is muted
for those slots because they carry none.

A window is blocked whenever its bursts could not go out or be received,
that is while any of these holds:

* CONFIG_VALID is 0 or MUTE_FORCE is set.
* PPS or the fronthaul is lost, or the frame timing is not running (any
  timing mute).
* The supervisor's transmit permit is low.
* The receive side is not ready (rx ready low, for example during a
  RESET_RX).

A request made before the first PPS edge therefore waits for PPS lock and
the permit, and then gives a table without being repeated.

A window is cut when it becomes blocked, or when a PPS realignment happens,
between its frame boundary and the end of slot 5. A cut window ends at once.
It gives no table, no verdict and no interrupt, BUSY clears, and the window
runs again by itself at the next frame boundary where it is not blocked. For
example, a RESET_RX during burst 7 cuts the window, and it runs again in the
first frame after the receive side has retrained. Every window starts afresh
and is solved only from its own eight bursts. Note that the solve can end
in the last 2,000 samples of slot 5. A cut after that verdict leaves the
verdict and its table in place, because all eight bursts were already
received whole, and the window still runs once more.

In each burst one chain sends the PN symbol through its subarray's
calibration beam, scaled by the calibration amplitude register, while the
other seven receive through the mutual coupling between subarrays. The FFT
cores transform the seven received bursts like a pilot, and the estimator
accumulates, for each group, the received bins against the known PN chips over
the group's 12 subcarriers. That gives y(m to r), the sum for transmit chain m
and receive chain r.

After the last burst the estimator solves, for each chain m and group g, ::

    c_m = y(m to ref) / y(ref to m)

with the reference chain set by register and c_ref = 1. The unknown gains of
the reference chain multiply all coefficients alike, so they scale all weights
by one complex number. That leaves the nulls in place, and the terminals'
equalizers absorb it. A chain and group is flagged when either direction's
coupling power, shifted right by 12 bits, is at or below the coupling threshold
register, or when the coefficient would leave the Q4.14 range. If any pair is
flagged the old table is kept and the status shows the weak chains. Otherwise
the new table goes to the idle bank and is swapped in at the first frame
boundary at which no pilot is being processed, together with the
write-to-read distance of the receive crossing in whole samples. A table
only ever comes from a calibration window, because the host cannot write
one.

Because the ADC and DAC latency of all chains lands on the same sample after
each reset, a table stays valid across resynchronization. The stored distance
is the check on that. If the measured distance differs from the stored one in
whole samples, data slots stay muted until a new calibration is run, and the
bursts themselves are exempt from that mute so the recalibration can happen.
"Test-bed based assessment and proof of concept" found hourly calibration
enough at a stable temperature (section 2.2.2), and the refresh interval is
left to the host.

Muting and resynchronization
----------------------------

The DACs fall silent in two independent ways, so that a stale precoder never
reaches the air.

The first path is the datapath in clk_core. The transmit side sends zero words
and drops ``pa_en`` for any symbol whose weights are stale or late, for
subframes with nothing to send, and for as long as any datapath mute cause
holds. When a cause appears it switches to zeros within 8 clk_core cycles,
whatever symbol is going out.

The second path is the supervisor in clk_osc, which runs from the 25 MHz
oscillator without a PLL. It drops ``dac_tx_en`` and ``pa_en`` through a gate
at the output pins when a PLL loses lock or the clk_core heartbeat leaves its
frequency band. Then the datapath's clock cannot be trusted to send zeros. A
reference that stops shows up as one of these two conditions.

.. list-table::
   :header-rows: 1
   :widths: 20 26 18 36

   * - Cause
     - Detected
     - Silenced by
     - Recovery
   * - PLL_RX or PLL_TX lock loss, reference loss
     - supervisor, at once on lock loss, within 200 us by heartbeat
     - supervisor and datapath
     - PLL lock, divider restart to the chosen phase, domain resets in
       order, eye training and word alignment, marker anchoring, PPS
       acquisition, receive crossing release and distance check, a fresh
       pilot with complete weights, then unmute
   * - PLL_SYS lock loss
     - supervisor, at once
     - supervisor
     - PLL_SYS lock, clk_sys and rgmii_rxc resets, host reprograms and sets
       CONFIG_VALID
   * - clk_core heartbeat out of band
     - supervisor, within 200 us
     - supervisor
     - With the PLLs locked nothing restarts. After a heartbeat window in
       band the permit returns through the supervisor's remaining steps,
       without a divider restart, domain reset or retraining.
   * - PPS loss
     - no edge within the PPS window, a few samples after the expected second
     - datapath
     - next PPS edge, slot timing realigned, receive crossing release and
       distance check, fresh pilot and weights. No sample domain is reset
       and no eye is retrained.
   * - Fronthaul loss
     - no valid frame for 300 us
     - datapath
     - first valid frame, unmute at the next slot boundary
   * - Distance mismatch
     - receive crossing measurement
     - datapath, data slots only
     - a calibration, which stores the new distance
   * - No valid calibration table
     - from configuration until the first good calibration
     - datapath, data slots only
     - a calibration
   * - Registers not configured or mute forced
     - CONFIG_VALID low, MUTE_FORCE set, or clk_sys in reset
     - datapath
     - host writes the registers and sets CONFIG_VALID
   * - Stale or late weights, beam generation mismatch, receive side not
       ready during the pilot
     - per slot in clk_core
     - datapath, that slot's downlink symbols
     - none needed, the next slot is judged separately
   * - Missing user data
     - per slot, at the acceptance deadline
     - that user's symbols are zero, other users go out
     - none needed

The requirements ask for silence within one slot. The slowest detection is the
fronthaul watchdog at 300 us (9,216 samples), after which zeros follow within 8
clk_core cycles, so the worst case is 60% of a slot.

The distributed unit sends a data or keep-alive frame at least every 125 us,
in every subframe, including subframe 0 and the calibration window. A pulled
cable mutes within 300 us wherever in the slot it happens. The watchdog rides
out one lost keep-alive: at the longest spacing the rules allow, a lost frame
leaves a gap of two sending periods plus one frame time, about 257 us with the
distributed unit's clock 100 ppm slow ("Frame timing (timing)", section
"Fronthaul watchdog", gives the arithmetic). The per-slot deadline for missing data
stays, and it only zeroes the users whose data did not arrive.

A PPS or fronthaul loss with the reference present never resets the
sample-clock domains or retrains the eyes. A clk_weight reset alone abandons
that slot's weights, so that slot is muted and the next is not. Each step of a
recovery can be read in the status registers, and a lane whose eye or word
margin is too small raises an alarm.

Power integrity
---------------

The requirements share an IR-drop limit between the levels of a hierarchy,
because the drops of the levels add. That rule does not apply to this image.
An FPGA image has no IR-drop limit of its own, since the power grid on the die
and in the package is fixed by the device vendor and the supply network
outside it belongs to the board design. What the image sets is the current it
draws, which the board's power budget covers. There is nothing to share out
between our RTL levels.
