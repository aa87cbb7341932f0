Pilot estimator and calibration
===============================

The pilot estimator turns the FFT of the uplink pilot symbol into the
calibrated channel ``Hc`` that the weight engine reads. For every group it
takes a least-squares estimate on each pilot tone, adds each user's three
tones, scales the group to an 18-bit block, multiplies each chain by its
calibration coefficient and scales the block again. The same unit also
accumulates the coupling bursts of a calibration window and solves the new
calibration table. The bit-exact description is ``model/pilot_est.py`` and
``model/calibration.py``, and the RTL must match them bit for bit.

Pilot sequence
--------------

Every used subcarrier ``u`` carries one QPSK pilot value whose rails are
``+1`` or ``-1``. Terminal ``k`` pilots on the subcarriers with
``u mod 4 = k``, so each user has three tones a group, at ``12g + k``,
``12g + k + 4`` and ``12g + k + 8``. The signs come from PRBS15
(``x^15 + x^14 + 1``) run as a Fibonacci LFSR with an all-ones seed. The
feedback bit is the output bit and enters the register at bit 0. Output bit
``2u`` gives the I sign of subcarrier ``u`` and bit ``2u + 1`` the Q sign,
with 0 meaning ``+1``, so the 1,200 tones use 2,400 of the 32,767 bits of
the period. The terminal sends
``(sI + j sQ) / sqrt(2)``, and ``model.pilots.pilot_values(k)`` gives its 300
values in that form.

Because the rails are plus or minus one, the estimate is a conjugate
multiply done with adders only:

.. code-block:: text

   LS_re = yI * sI + yQ * sQ
   LS_im = yQ * sI - yI * sQ

Estimation
----------

The input is the pilot symbol's FFT output for the eight chains in 18-bit
rails, addressed by bin, and the used subcarriers are read through the bin
map of the transmit side. The steps are:

#. LS estimate of each pilot tone, exact, 19-bit rails.
#. Sum of each user's three tones per chain and group, exact, 21-bit rails.
#. Columns of users outside ``active_mask`` are set to zero.
#. First block normalization over the group's 32 values (8 chains by 4 users).
#. Complex multiply by the chain's calibration coefficient for the group,
   exact, 36-bit rails.
#. Second block normalization over the same 32 values, giving ``hc``.

A block normalization finds the largest rail magnitude ``P`` of the block
and shifts the whole block right by ``s = bitlength(P) - 17``, so the
largest rail lands in ``[2^16, 2^17)``. A negative ``s`` is an exact left
shift. A positive ``s`` rounds half up and then saturates symmetrically to
``+-(2^17 - 1)``, which only acts when rounding carries a value to
``2^17``. A block of zeros gets ``s = -17`` and stays zero. The group
exponent is

.. code-block:: text

   e_h = s1 + s2 - 14

with ``s1`` and ``s2`` the shifts of the two normalizations and 14 the
fraction bits of the calibration coefficient.

Scaling convention
~~~~~~~~~~~~~~~~~~

``Hc = hc * 2^e_h`` in FFT output LSBs, where ``Hc`` is the three-tone sum of
``Y * conj(sI + j sQ)`` times the calibration coefficient. That is
``3 * sqrt(2)`` times the mean LS estimate against the unit-magnitude pilot.
The factor is the same for every group, chain and user, so it only scales
the weights and is absorbed by the transmit scale. An all-zero group has
``e_h = -48``.

For example, a group whose largest three-tone sum is 300,000 has
``bitlength = 19``, so ``s1 = 2`` and the sums are rounded by two bits. With a
calibration coefficient of about ``1.0`` (16,384) the largest product is
near 1.2e9, which has 31 bits, so ``s2 = 14`` and ``e_h = 2 + 14 - 14 = 2``.

Formats
~~~~~~~

============================  ===========  =================================
Quantity                      Format       Note
============================  ===========  =================================
FFT bins                      s18 I and Q  one chain at a time, by bin
LS estimate                   s19          exact
Three-tone sum                s21          exact
First normalized block        s18          largest rail in [2^16, 2^17)
Calibration coefficient       s18 Q4.14    1.0 is 16,384
Calibrated product            s36          exact
``hc``                        s18          largest rail in [2^16, 2^17)
``e_h``                       s8           from -48 to 7
============================  ===========  =================================

Calibration
-----------

During a calibration window each chain ``m`` in turn sends the PN symbol
while the other seven receive through the mutual coupling. Every received
burst goes through the FFT like a pilot, and we correlate it with the known
BPSK chips over each group:

.. code-block:: text

   y(m -> j, g) = sum over u in group g of Y_j[u] * PN[u]

The chips are plus or minus one, so the sum is exact in 22-bit rails. The
coefficient of chain ``m`` for group ``g`` is

.. code-block:: text

   c_m = y(m -> ref) / y(ref -> m),   c_ref = 1

with ``ref`` set by REF_CHAIN. The coupling is reciprocal and cancels
between the two directions, which leaves ``c_m = (t_m / r_m) (r_ref / t_ref)``
for transmit responses ``t`` and receive responses ``r``. So ``Hc = c H_ul``
follows the downlink channel up to the factor ``t_ref / r_ref``, which is
common to all chains. The model returns ``y`` for all 64 pairs, while the RTL only needs to
keep the 14 pairs that involve the reference chain (1,400 complex words).
The transmitting chain's own row is never read.

Division
~~~~~~~~

For ``a = y(m -> ref)`` and ``b = y(ref -> m)`` the solver computes
``a * conj(b) / |b|^2`` as follows.

#. ``a`` and ``b`` are normalized together by one shift, from the largest
   rail of the four, to s18 (round half up, symmetric saturation).
#. ``num = a18 * conj(b18)`` and ``den = |b18|^2``, both exact.
#. ``den`` is normalized to ``dn`` in ``[2^16, 2^17)`` by a right shift of
   ``L - 17``, with ``L = bitlength(den)``, rounded and saturated to s18.
   ``d = dn / 2^16`` lies in ``[1, 2)``.
#. The reciprocal seed ``x0`` is read from a 64-entry ROM at
   ``index = (dn >> 10) - 64``. Entry ``i`` is ``floor(2^17 / (1 + (i + 0.5) / 64) + 0.5)``,
   the reciprocal at the middle of its interval in Q0.17.
#. Two Newton-Raphson steps refine it:
   ``e = 2^17 - rnd(dn * x, 16)`` and then
   ``x = sat18(x + rnd(x * e, 17))``. After the seed ``|e|`` is at most
   1,016, so ``e`` fits 12 bits.
#. ``num`` is normalized to ``num18`` by its own shift ``sn`` (largest rail to
   ``[2^16, 2^17)``, rounded and saturated).
#. ``c = sat18(rnd(num18 * x, L + 2 - sn))`` per rail, in Q4.14.

The reciprocal is within one LSB of ``2^33 / dn`` for every ``dn`` (tested
over all 65,536 values). Note that ``1/d`` for ``d = 1`` saturates to
``2^17 - 1``, so a quotient that is an exact power-of-two ratio comes out one
LSB low. Over 50,000 random ratios between 0.25 and 7 the quotient's rms
error is below -80 dB of 1.0 (``python3 -m pytest
tests/model/test_calibration.py``, working tree of 2026-12-21).

Flags and the kept table
~~~~~~~~~~~~~~~~~~~~~~~~

A chain and group is flagged when either direction's coupling power
``|y|^2``, shifted right by 12, is at or below THRESHOLD, or when
its coefficient saturates, or when ``den`` is zero. A zero coupling is
therefore flagged even with a threshold of zero. If any chain or group is
flagged the whole new table is discarded and the old one stays in use. The
reference chain is never flagged. The new table is written to the idle bank
and swapped at a frame boundary.

Registers
---------

The register map gives the addresses, widths and reset values. The model
takes the same values in the dictionary given to ``run_slot`` or as
arguments.

==================================  ==================  =====================================================
Field (register)                    Model               Use here
==================================  ==================  =====================================================
ACTIVE_MASK (USERS)                 ``active_mask``     bit ``k`` set when user ``k`` is served, latched at the pilot
REF_CHAIN (CALIBRATION)             ``ref``             reference chain of the solve
THRESHOLD (COUPLING_THRESHOLD)      ``threshold``       unsigned, compared with ``|y|^2 >> 12``
==================================  ==================  =====================================================

Accuracy
--------

The rounding in the two normalizations costs far less than pilot noise. The
unit test compares each user's estimate with the same sums and calibration in
double precision, on a channel where user 3 is 20 dB below the others, and
requires the error to be 60 dB below that user's own power. On that draw the
margins are 95.5, 92.5, 99.0 and 78.1 dB for users 0 to 3 (``python3 -m
pytest tests/model/test_pilot_est.py``, working tree of 2026-12-21).

Vectors
-------

``tests/cases/gen_vectors.py --seed S --out DIR`` writes the vectors of the
downlink units into ``DIR`` (``build/vectors/downlink`` by default), with a
sidecar ``vectors.json``. Each file holds one value a line in hex, two's
complement at the file's width, with the last axis of its shape varying
fastest. A complex value is one word of twice the width with the real rail in
the upper half. For every file the sidecar gives ``shape``, ``axes``,
``bits``, ``signed``, ``complex`` and ``word_bits``, and under ``registers``
it gives each unit's register values by model name.

The estimator's files are ``pilot_est_bins``, ``pilot_est_cal``,
``pilot_est_hc`` and ``pilot_est_e_h``. The calibration's are
``calibration_bins``, ``calibration_y``, ``calibration_old``,
``calibration_table`` and ``calibration_flags``. The bins are stimulus made
in the frequency domain (a random multipath channel, with noise 30 dB below
the pilot and 40 dB below the bursts), so these sets need no FFT model.

RTL
---

The RTL is ``rtl/pilot_est/`` with ``pilot_est`` as its top. It matches
``model/pilot_est.py`` and ``model/calibration.py`` bit for bit on the cases
listed under "What was run". Everything runs on clk_core.

Structure
~~~~~~~~~

The FFT cores send a pilot's bins in bit-reversed order, so every group is
complete only when its last tone leaves the cores, and all 100 groups complete
in the last 512 output cycles of the frame. We therefore sum the tones as they
arrive and do the rest of a group's work as soon as the group is complete, in
the order the groups complete.

Each FFT core has an accumulator for its two chains. A memory word (88 bits,
512 words, three EBRs) holds one entry for both chains, with the sum of chain
2c in its low half and of chain 2c + 1 in its high half, 22 bits a rail. The pilot
uses word ``4g + k`` for group ``g`` and user ``k``. The two outputs of a bin
are put into consecutive cycles and share one read-modify-write, with one adder
pair that updates the low half and then the high half. Each half is written
back from the adder register as soon as it is formed, the low half a cycle
before the high half, through the two write enables of the memory's port, so
no register holds a whole word. The samples do not travel with the pairing.
Every FFT output is written as it arrives into a 16-entry sample store (144
bits, four EBRs), and only its pointer goes through the pairing and ROM stages.
The sample is read back when its ROM word is ready. The adder applies the pilot sign, so the contribution is ``yI + sI sQ yQ`` and ``yQ - sI sQ yI``
from a single add or subtract. Inactive users add zero. A 2,048-entry ROM,
indexed by bin, gives each bin's group, user, pilot signs and PN chip. It also
gives three flags that follow from the bit-reversed order, which mark the
first tone of an entry (it overwrites instead of adding), the last tone (after
it the entry is final) and the last bin of a group. The ROM and the table of the order in
which groups complete are made by ``tools/gen_pilot_est_rom.py`` from the
model's bin map, pilot signs and PN chips. The ROM also marks the used bins, but
we decode those from the bin number (1 to 600 and 1448 to 2047), because the
arrival select of the sum memories' read port is registered a stage before the
ROM word is out, to keep it off the address path.

When an entry is final, the accumulator folds the bit length of its largest
rail into the group's peak. One 128-word block RAM holds the peaks of all four
cores, because their peak accesses come in the same cycles and to the same
group, and the last tones of one group are at least 384 pairs apart in the bin
order, so it needs no bypass. The two halves leave the adder pair a cycle
apart, so one pair of magnitude circuits serves both and the first half's
result waits a cycle. A group counts as complete once the write
of its last bin and that peak update have landed. We then read the four peaks
of the group, which give the first shift ``s1``. A shift of 0 or less leaves the sums untouched,
because a left shift before the product and a longer right shift after it
round alike, so only ``s1`` from 1 to 3 rounds the sums. This is why the lane
needs no left shifter for ``s1``, and why the exponent is
``max(s1, 0) + L - 31``, where ``L`` is the bit length of the group's largest
product rail, or ``s1 - 31`` for an all-zero product block, as the model gives.

Each core has one lane with two multipliers. A word of the sum memory carries
two products for the core (chain 2c, then chain 2c + 1, of one user), and each
product takes a phase-0 cycle (``f_re c_re`` and ``-f_im c_im``) and a phase-1
cycle (``f_im c_re`` and ``f_re c_im``), so the rail is always a plain sum of
the two products. The first normalization saturates symmetrically, so
``-f_im`` always fits 18 bits. The coefficient is read from the active table
bank for every product. A group therefore takes 16 cycles in the
lanes. A word's first two steps take half 0 straight from the register that
the word was read into, because no read can land there before the third step,
so only half 1 is copied for the lanes. The magnitudes of the four lanes' rails
are ORed into one register, and the group's ``L`` is known eleven cycles after
its last product is issued. The rails wait in a 32-deep LUT RAM in each lane,
and the final normalization reads them back through a four-stage shifter that
rounds half up and saturates symmetrically. Its first stage takes the LUT RAM's
output directly, and its last register only keeps the latency. Rounding and
saturation share one adder. Only two 19-bit windows round to ``+-2^17``, so
the top one keeps its increment back and the bottom one always takes it.
A word may start in the lanes only if its rails fit in that FIFO, counting
the reads the final stage is certain to make before they land. An earlier,
uncommitted testbench saw at most 21 rails in a FIFO. The committed one does
not report the fill.

The calibration table has one 512 x 36 EBR per core, with word
``{bank, chain parity, group}``, real rail high. Two banks of 800 entries fit
because each core keeps only its own two chains.

Calibration
~~~~~~~~~~~

In a calibration window the same accumulators sum each burst against the PN
chips over a group's 12 subcarriers. The burst from the reference chain is
summed in every core at word ``g``, in both halves, which gives
``y(ref -> m)`` for every chain. A burst from any other chain is needed only
at the reference chain. Its sum goes into the reference chain's half, in the
reference core for the first four such chains (words 100 to 499) and in the
partner core of the same pair for the other three, which then takes the
reference chain's sample in place of its own. The seven sums ``y(m -> ref)``
therefore never overlap the reference burst's words.

When all eight bursts have been summed, the solver visits the groups in order
and, in each, the chains in order. For the reference chain it writes 1.0. For
any other chain it reads ``a = y(m -> ref)`` and ``b = y(ref -> m)``, forms
both coupling powers from 18-bit parts (``y = 16 yh + yl``), normalizes ``a``
and ``b`` together, forms ``a conj(b)`` and ``|b|^2``, normalizes and inverts
``|b|^2`` with the seed ROM and two Newton-Raphson steps, and rounds the
normalized numerator times the reciprocal to Q4.14, with the model's flags. It
has one multiplier of its own and one serial rounder, which shifts both rails
together by eight or by one bit a cycle in 37 bits, and it takes about 100
cycles a pair. It writes every result to the idle bank. The four sum memories
are read at one address, and for the cycle in which ``a`` or ``b`` arrives the
cores that do not hold it load zeros into their read register, so the solver
ORs the four words instead of selecting one. An abort drops the clear at
once, so it never meets a pilot's first reads. If no pair was flagged, the
banks swap at the next frame boundary. Otherwise the idle bank is left as it
is and the old table stays active.

The solver needs the sum memories until it ends, so it must finish before the
pilot of slot 6 starts to leave the FFT cores. The last burst (window symbol
15) leaves the cores about 1,400 samples after it ends, at sample 5,800 of
slot 4, and the pilot of slot 6 starts to leave them at sample 2,208 of slot 6.
That is 27,128 samples or 81,384 cycles. The testbench measured 68,945 to
75,993 cycles from the last burst output to the result event, on the six
windows of its calibration cases that ran to the end. A pilot that starts
while the solver runs aborts it, and the window ends as failed.

Window start and cut
~~~~~~~~~~~~~~~~~~~~

``window_open`` always starts a fresh window, whatever the last one left
behind. It clears ``bursts_done``, takes REF_CHAIN, THRESHOLD and
``rx_distance`` again, aborts a solve that is still running and sets
``calibration_busy``. A window therefore never mixes its bursts with sums or
settings from an earlier one.

``window_cut`` ends the open window at once. The window state and
``bursts_done`` are cleared, a running solve is aborted and
``calibration_busy`` falls. ``calibration_ok``, ``calibration_failed`` and
``weak_chains`` keep the previous window's values, no result event is
raised, and nothing is written that could be swapped in. A burst that is
still in the FFT when the cut comes is no longer summed, and it is not
counted when it ends. The next window sums all eight bursts again, and the
first bin of each group overwrites the old sum, so the leftovers of a cut
window never reach a solve.

A cut that comes when no window is open and no solve runs changes nothing.
That happens when the solve has already given its verdict late in slot 5,
and the verdict and a pending swap then stand. If ``window_open`` and
``window_cut`` come in the same cycle, the cut wins.

Ports
~~~~~

All signals are synchronous to clk_core.

================================  =====  ====  ============================================================
Port                              Width  Dir   Use
================================  =====  ====  ============================================================
``rst_core``                      1      in    synchronous reset, active high
``fft_valid``                     4      in    one bit a core
``fft_start``                     4      in    first output of a frame (chain 0, bin 0)
``fft_chain``                     4      in    chain of the output within the core
``fft_bin``                       44     in    11 bits a core, core 0 lowest
``fft_data``                      144    in    36 bits a core, ``{re, im}``, 18 bits each
``fft_ready``                     1      out   low while ``rst_core`` is high, otherwise high
``frame_burst``                   1      in    the frame is a calibration burst, else a pilot
``frame_transmitter``             3      in    transmitting chain of a burst
``active_mask``                   4      in    ACTIVE_MASK, bit ``k`` for user ``k``
``window_open``                   1      in    pulse, a fresh calibration window starts
``window_cut``                    1      in    pulse, the open window ends with no result
``ref_chain``                     3      in    REF_CHAIN, taken with ``window_open``
``threshold``                     32     in    THRESHOLD, taken with ``window_open``
``frame_boundary``                1      in    pulse at each frame start, where banks swap
``rx_distance``                   8      in    receive crossing distance, stored with a new table
``hc_write_enable``               8      out   one bit a chain, a one-cycle write
``hc_write_address``              9      out   ``{group, user}``
``hc_write_data``                 288    out   chain ``m`` at bits ``36m + 35`` to ``36m``, ``{re, im}``
``hc_exponent_write``             1      out   one-cycle write of a group's ``e_h``
``hc_exponent_group``             7      out   group of the exponent
``hc_exponent``                   8      out   ``e_h``, two's complement
``hc_done``                       1      out   all 100 groups written for the current pilot
``table_ready``                   1      out   low while ``rst_core`` is high, otherwise high
``table_request``                 1      in    one-cycle request of a window access
``table_write``                   1      in    the request is a write
``table_address``                 11     in    ``{group, chain, rail}``, rail 1 imaginary
``table_write_data``              18     in    Q4.14 coefficient rail
``table_commit``                  1      in    pulse, swap in the host-written idle bank
``table_read_data``               18     out   rail read from the active bank
``table_acknowledge``             1      out   one-cycle end of a window access
``table_valid``                   1      out   a table has been swapped in since configuration
``table_distance``                8      out   distance stored with the active table
``table_count``                   8      out   swaps since configuration, wrapping
``calibration_busy``              1      out   from ``window_open`` to the window's result or cut
``calibration_ok``                1      out   the last window gave a new table
``calibration_failed``            1      out   the last window kept the old table
``weak_chains``                   8      out   chains flagged in the last window
``calibration_done_event``        1      out   one-cycle pulse with a new table
``calibration_failed_event``      1      out   one-cycle pulse when the old table stays
``stream_error``                  1      out   one-cycle pulse on a broken input stream
================================  =====  ====  ============================================================

Input stream
~~~~~~~~~~~~

The four cores must present the same ``fft_valid``, ``fft_start``,
``fft_chain`` and bin in every cycle, in the FFT core's own order, where output
slot ``p`` is chain ``p mod 2`` of bin ``bitreverse11(p div 2)``. The two
chains of a bin therefore come one after the other, chain 0 first. Idle cycles are allowed
anywhere, also between the two chains of a bin. The ROM flags depend on this
order, and any other order gives wrong sums without an error. Cores that
disagree, or a chain 1 without its chain 0, give a ``stream_error`` pulse, and
that pilot never raises ``hc_done``.

A frame is the 4,096 outputs from one with ``fft_start``. The start is taken
only on a chain-0 output of bin 0, and ``fft_start`` on any other output is
ignored without a ``stream_error``. ``frame_burst``, ``frame_transmitter`` and
``active_mask`` are taken in the cycle of that first output. Outputs before the
first start after a reset are ignored. A burst is summed only while a window is open and only once per transmitter. A
new pilot frame restarts the pilot processing, so a pilot must not start before
the previous one has raised ``hc_done``.

Output timing
~~~~~~~~~~~~~

Groups leave in the order in which they complete, which the bin order fixes
(groups 50, 18, 82 and so on, listed in hexadecimal in
``rtl/pilot_est/pilot_est_order.hex``). For each group, ``hc_exponent_write`` comes first, and six cycles later the eight
writes of the group follow on every second cycle. They are user 0 of chains
0, 2, 4 and 6 (``hc_write_enable`` 0x55), user 0 of chains 1, 3, 5 and 7
(0xAA), and then users 1, 2 and 3 in the same way. Both chains of a core carry
the same value on ``hc_write_data``, and the enable tells which one it is. When groups
queue, they follow each other every 16 cycles. Every group, chain and user is
written once per pilot. ``hc_done`` rises in the cycle after the last write. It
falls at the clock edge that takes the next pilot's first output, or at the
first edge of ``rst_core``, so a consumer that samples the level never sees a
done left over from the previous pilot. It stays low until the new pilot's last
write.

We count latencies between the clock periods in which the two values are on
the ports. For a stream without idle cycles, if the last FFT output is on
``fft_data`` in period ``n``, the last Hc write is on the write port in period
``n + 1154`` and ``hc_done`` is first high in period ``n + 1155``. The first
group's exponent write is on the port 54 periods after the period of that
group's last bin. If the next pilot's first output is on the port in period
``p``, ``hc_done`` is low from period ``p + 1``.

Table window
~~~~~~~~~~~~

``table_write``, ``table_address`` and ``table_write_data`` are taken in the
cycle of ``table_request``. Requests made before the acknowledge of the
previous one are ignored. A write goes to the idle bank and is acknowledged
two cycles after the request. A read returns the active bank, and
``table_read_data`` is valid with ``table_acknowledge``, four or five cycles
after the request. ``table_commit`` marks the idle bank for a swap at the next
frame boundary and stores ``rx_distance`` with it. A swap, from a commit or
from a good calibration, happens at the first ``frame_boundary`` at which no
pilot is being processed. It sets ``table_valid``, copies the stored distance
to ``table_distance`` and increments ``table_count``. A pilot counts as being
processed from the cycle its first output is on the port until the final stage
has read its last rail, four cycles before its last Hc write. Bursts never
hold back a swap. The window in "Ports and
registers" is read only, and the top level ties the write and commit inputs
low. We keep them for bring-up before a calibration has run.

Resets
~~~~~~

``rst_core`` clears the frame state, the pilot processing, the window and the
solver, a pending swap and a pending window access. A ``frame_boundary`` or
``table_commit`` in any reset cycle is ignored, the first one included, so a
swap that was pending when the reset began never happens. The table memories,
the bank select, ``table_valid``, ``table_distance`` and ``table_count`` keep
their values through it and take their initial values only from the
configuration. A window that a reset interrupts gives no result event.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

Yosys 0.69 ``synth_ecp5 -noflatten`` of ``rtl/pilot_est`` alone, working tree
on top of commit 1db3af6 on 2026-12-21 (run record
``2026-12-21-pilot-est-area-2``, section "Third pass, LUTs"). LUTs count each
CCU2C as two, and every figure is per instance.

================================  =====  =====  =====  ====  =====
Module                            Count  LUTs   FFs    EBRs  Mults
================================  =====  =====  =====  ====  =====
``pilot_est`` (control)           1      1,425  1,676  9     0
accumulator and sum memory        4      393    355    3     0
``pilot_est_lane``                4      292    367    0     2
``pilot_est_normalize``           4      219    84     0     0
``pilot_est_solve``               1      1,825  783    0     1
``pilot_est_round``               1      68     12     0     0
``pilot_est_round_rail``          2      329    58     0     0
bin ROM                           1      0      18     2     0
Total                                    7,592  5,829  23    9
================================  =====  =====  =====  ====  =====

The total also counts 74 TRELLIS_DPR16X4 (the lane FIFOs and two in the
control). The control's EBRs are the four calibration tables, the four blocks
of the sample store and the peak memory. Flattened for place and route
(``flow/ooc.tcl``) it is 5,614 LUT4 and 772 CCU2C, and nextpnr packs it into
7,960 TRELLIS_COMB and 5,572 registers. Out of context on the LFE5U-85F, speed
grade 7, against 122.88 MHz
(``make -j2 ooc UNIT=pilot_est BUILD=build/pilot_area3 OOC_SEEDS="1 2"``,
then ``OOC_SEEDS="3 4"``, same netlist), we got:

=====  ==========  =====  ===================================================
Seed   Fmax (MHz)  Hold   Worst path
=====  ==========  =====  ===================================================
1      139.53      met    control, group ``spread`` into ``length_held``
2      111.96      met    solver, ``mul_x`` through the solver's multiplier
3      129.50      met    control, group ``spread`` into ``length_held``
4      131.75      met    solver, step counter into ``mul_x``
=====  ==========  =====  ===================================================

Three of the four seeds meet 122.88 MHz. In seed 2 the placer put the
solver's multiplier far from its operand and product registers, so 5.0 ns of
the path is routing.

Against the budgets
~~~~~~~~~~~~~~~~~~~

"Design description" gives this unit about 3,000 LUTs, 26 EBRs and 8
multipliers (section "Resources"), and 404 cycles of the 4,500-cycle FFT flush
step for the receive crossing, the FFT pipeline, the estimate and the
calibration multiply (section "Main path budget"). The EBRs are within it
(23). The other three are not.

* Latency. The FFT's last output comes 4,162 cycles after the pilot's last
  input, which leaves 338 cycles of the 4,500, less the receive crossing. We
  take 1,154, so the pilot ends about 5,316 cycles after its last sample
  reaches the FFT, 816 cycles over before the receive crossing is counted,
  which leaves at most 812 of the main path's 1,628 cycles of margin. The
  cause is the bin order. All groups complete in the last 512 output cycles,
  and with two multipliers a core, a group needs 16 cycles of products after
  it completes. Twice the multipliers per core halve that, and an earlier
  version of this RTL with two lanes a core (16 multipliers) ended 392 cycles
  after the last output in the same testbench, still over. From the
  completion times, meeting 338 needs about 24 multipliers and roughly twice
  the lane logic.
* LUTs. 7,592 in Yosys and 7,960 after packing. The solver is 2,551 with its
  rounder, and the four final normalizers are 876, because a full-range
  variable shift of a 36-bit rail costs over 200 LUTs on this device. The
  normalizers cannot be shared, because the Hc writes take four rails a cycle.
  Their range cannot be narrowed either, because a coefficient written through
  the table window can have any value, so a group's product can have any bit
  length from 0 to 35.
* Multipliers. Nine, the ninth being the solver's.

These need a decision on the budgets and go to review. A model in which the
first normalization did not depend on the whole group would let the products
start before a group completes.

What was run
~~~~~~~~~~~~

The unit's testbench is ``tests/unit/pilot_est/tb_pilot_est.v``. Its stimulus
and expected values come from ``tests/unit/pilot_est/pilot_est_vectors.py``,
which runs ``model/pilot_est.py`` and ``model/calibration.py`` and follows the
behaviour given in this section cycle by cycle. It compares every Hc word and
exponent with the model, and every table entry that it reads back. It also
checks the write order and spacing, ``hc_done`` (including its fall), the
acknowledge delays, the status and result outputs, ``stream_error``, the ready
outputs, and that no output is active while ``rst_core`` is high. We ran
``python3 -m pytest tests/test_unit_pilot_est.py`` (Verilator 5.046 and Icarus
Verilog 13) on the tree of "Resources and timing". All 17 tests passed.

==================  ======  ========  =====  =====================================================
Case                Pilots  Hc words  Reads  Content
==================  ======  ========  =====  =====================================================
pilots              12      38,400    301    every level, mask, edge and idle pattern, a deferred swap
most_negative       1       3,200     0      bins of ``-2^17``
stream_errors       13      22,400    0      cores out of step, a chain 1 without its chain 0
resets              7       15,016    303    ``rst_core`` in a pilot, its writes, accesses, a pending swap, a window, a solve
reset_inputs        1       3,200     1      every input asserted during reset, a transfer in the first cycle after
reset_boundary      0       0         0      a frame boundary in the first cycle of a reset with a swap pending
stray_outputs       1       3,200     0      outputs before the first start after a reset, then a swap
calibration         1       3,200     3,400  a good window, one kept by weak pairs, bursts in reverse order
calibration_edges   0       0         1,800  reference chain 0, zero coupling paths at threshold zero
abort               2       6,400     200    a pilot during the solve
table_count         0       0         0      host commits until ``table_count`` wraps
four_state          1       3,200     20     Icarus, no unknown control output after the first reset
window_cut          0       0         3,200  windows cut in a zero-filled burst and between bursts, one reopened
==================  ======  ========  =====  =====================================================

The window_cut case was not part of that run. A window is cut inside a burst
whose later outputs are zero, as a receive reset leaves it, and must end with
``calibration_busy`` low, no event, the flags of the window before and no
swap. The next window must give exactly the model's table of its own bursts
with its own reference chain and distance. A window is also cut between
bursts, and one is opened over a window that is still collecting bursts.

The same run checks the latencies of "Output timing" on every pilot without
idle cycles, the solve time against the 81,384-cycle window, and that the
testbench fails on one flipped Hc word.

In the stray_outputs case about half of the stray outputs carry ``fft_start``,
because the stimulus fills every field that a line does not set at random. So
that case mostly checks that starts away from chain 0, bin 0 are ignored. We
ran it once more with ``fft_start`` held low on the stray outputs, from a
changed copy of the generator under ``build/``, and it also passed.

We did not run a frame boundary inside a calibration window, a pilot inside a
window before its solve, a reset or boundary between 1,000 and 2,000 cycles
after a pilot's last output (where the testbench does not predict the
outcome), or the unit inside the top level.
