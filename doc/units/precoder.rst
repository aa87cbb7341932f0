Mapper and precoder
===================

The mapper turns each user's bits into integer QAM symbols, and the precoder
forms every chain's downlink bins from the four users' symbols and the
weights of the subcarrier's group:

.. code-block:: text

   x_m[u] = sum over k of W[m][k][g] * s_k[u],   g = u div 12

Products and the sum are exact, and the result is rounded once to the 18-bit
IFFT input. Symbols 4 and 5 of a slot use the same weights. The bit-exact
description is ``model/qam.py`` and ``model/precoder.py``.

QAM mapper
----------

We use the Gray mapping of 3GPP TS 36.211, section 7.1 (QPSK, 16-QAM and
64-QAM). The first bit of each symbol sets the sign of I, the second the
sign of Q, and the remaining bits alternate between the I and Q magnitudes
in the standard's order. Every order is scaled to the same average power,
``2^26`` (an rms of ``2^13``), and each level is rounded half up to an
integer. The symbols are s16 I and Q.

==========  ==============  =========================================
Order       Normalization   Rail levels
==========  ==============  =========================================
QPSK        sqrt(2)         5,793
16-QAM      sqrt(10)        2,591  7,772
64-QAM      sqrt(42)        1,264  3,792  6,320  8,848
==========  ==============  =========================================

The mapper is a table per order indexed by a rail's bits, so 256-QAM
(normalization ``sqrt(170)``, largest level 9,424) only adds a table and a
register code. ``model.qam.level_table(8)`` already builds it.

A user outside ``active_mask`` consumes no bits and sends zero symbols.

Precoder
--------

Weights
~~~~~~~

The engine writes, per group, s18 mantissas ``w`` and an exponent ``e_w``
such that ``W = w * 2^e_w`` is the zero-forcing precoder for the calibrated
channel ``Hc = hc * 2^e_h``. Since ``Hc`` is in FFT output LSBs, ``e_w``
already contains ``-e_h``, so the net weight exponent is ``e_w`` alone and
the precoder never reads ``e_h``. Inactive and floored users have zero
weight columns, so they contribute nothing and need no mask here.

Because ``Hc^T W = I`` for zero forcing and every group's weights are scaled
alike, each user receives its own symbols with one gain across the band,
``2^-(tx_scale + 17)`` relative to ``Hc``, apart from zeroed groups.

Alignment and overflow
~~~~~~~~~~~~~~~~~~~~~~

The transmit scale ``tx_scale`` (TX_SCALE) is the exponent of one LSB of
an aligned weight. Each group is aligned by

.. code-block:: text

   a = e_w - tx_scale

which is the left shift that would take ``w`` to the common scale. The group
overflows when its largest weight rail, shifted by ``a``, would not fit s18:

.. code-block:: text

   overflow = (P > 0) and (bitlength(P) + a > 17),   P = largest |rail| of the group's 32 weights

An overflowed group is sent as zeros on all chains for both symbols and is
counted once a slot. The test needs only ``P``'s bit length and the
exponents, so it is decided per group before any product is formed.

Output rounding
~~~~~~~~~~~~~~~

For a group that fits, each rail is

.. code-block:: text

   x = sat18(rnd(sum over k of w * s, 17 - a))

The saturation never acts. An aligned weight rail is at most ``2^17 - 1``
and a symbol rail at most 8,848, so one output rail is at most
``4 * 2 * 8,848 = 70,784`` after the shift of 17 (75,392 with 256-QAM),
against a limit of 131,071. The sum itself is below ``2^34``, so it rounds
to zero for any shift from 35 on, and the RTL may clamp its shifter there
(the model clamps at 40).

Example
~~~~~~~

A group with ``e_w = -36`` and largest weight rail 90,000 (17 bits), with
``tx_scale = -35``, has ``a = -1``. Its aligned peak needs 16 bits, so it
fits, and its sums are rounded by ``17 - a = 18`` bits. The same group with ``tx_scale = -37`` has
``a = 1`` and would need 18 bits, so it overflows and is sent as zeros.

Setting the transmit scale
~~~~~~~~~~~~~~~~~~~~~~~~~~

Groups in a deep fade have larger weights, so ``tx_scale`` trades the level
of the typical group against the number of zeroed groups. Setting it one to
three above the median ``e_w`` of a slot leaves that much room. The table
shows the level reached with engine-like weights (peaks in ``[2^16, 2^17)``,
five groups three exponents hot) and 64-QAM on all four users
(``python3 -m model.ofdm_tx``, working tree of 2026-12-21). Headroom is
``tx_scale`` minus the median ``e_w``. The SQNR is that of the 12-bit DAC
words against the double-precision IFFT of the same bins.

========  =============  ==========  =========  ========  =======
Headroom  IFFT mask      Overflowed  Bins dBFS  DAC dBFS  SQNR dB
========  =============  ==========  =========  ========  =======
1         0b11           4           -33.4      -14.6     60.7
2         0b11           2           -38.1      -19.4     55.9
3         0b11           1           -42.8      -24.1     51.1
1         0b111          4           -33.4      -20.7     55.2
1         0b101010101    4           -33.4      -32.7     44.3
========  =============  ==========  =========  ========  =======

The precoded bins sit more than 30 dB below the IFFT's full scale, because
the output shift of 17 is fixed for the saturation bound above. The IFFT
scale mask brings the level back up, and with two scaled stages no IFFT
stage saturated and no DAC word clipped in these runs. Note that the reset
value of IFFT_MASK (0x155, five scaled stages) leaves the DAC more than
30 dB down at these levels, so the host must set the mask with TX_SCALE.

Registers
---------

==========================  ===============  =====================================================
Field (register)            Model            Use here
==========================  ===============  =====================================================
TX_SCALE (BEAM_SETs)        ``tx_scale``     signed exponent of an aligned weight LSB
MODULATION0 to 3 (USERS)    ``modulation``   per user: 0 QPSK, 1 16-QAM, 2 64-QAM
ACTIVE_MASK (USERS)         ``active_mask``  users outside it send zero symbols
==========================  ===============  =====================================================

All three are shadow registers taken at the slot's pilot. Overflowed groups are counted in SCALE_ZEROED_GROUPS.

Formats
-------

===================  ===========  =========================================
Quantity             Format       Note
===================  ===========  =========================================
QAM symbol           s16 I and Q  rms ``2^13``
Weight ``w``         s18          from the weight store
``e_w``              s10          net weight exponent of the group, from the engine
Product sum          s35          exact, four users, I or Q
Precoded bin         s18          IFFT input, never saturates
===================  ===========  =========================================

Vectors
-------

``tests/cases/gen_vectors.py`` writes ``qam_<order>_bits`` (one symbol's bits
a line, first bit as the MSB) with ``qam_<order>_symbols``, and
``precoder_w``, ``precoder_e_w``, ``precoder_symbols``, ``precoder_bins`` and
``precoder_overflowed``. The precoder set uses random engine-like weights
with a few hot groups so that some groups overflow.

RTL
---

The precoder is ``rtl/precoder/precoder.v``, with its adder module
``rtl/precoder/precoder_sum.v``, on clk_core. The mapper and the
user buffers in front of it have their own page, "User buffers and mapper".

Pass and bin order
~~~~~~~~~~~~~~~~~~

A pass starts when the handover starts the weight engine, after the last
slot of the pilot's flush frame has entered the FFT cores. It feeds each of
the four IFFT cores three frames of 4,096 slots: symbol 4, symbol 5, and a
flush frame of zeros that pushes symbol 5 out. Symbol 5 reads the same
weights again. Each frame runs through the bins in natural order, and bin
``b`` takes two slots, chain ``2c`` and then chain ``2c + 1`` on core ``c``.
So bin 0 is a zero, bins 1 to 600 carry groups 50 to 99, bins 601 to 1,447
are zeros and bins 1,448 to 2,047 carry groups 0 to 49. We call a group's
place in that sequence its position ``p`` (0 to 99), which is the IFFT order
that the engine works in.

Every bin takes two cycles. Zero bins never wait, so bin 0 enters at once and
the 847 middle zeros follow group 99 without waiting for group 0. A used bin
waits for its symbols, and the first bin of a group waits until that group's
weights are in the cache. A frame with no waiting takes 4,096 cycles.

Weight loading
~~~~~~~~~~~~~~

Position ``p`` is ready when ``bank_valid`` is high and lane ``p mod 2`` has
completed more than ``p div 2`` groups of the current pass, by the
handover's counts. ``bank_valid`` must already include the beam generation
check, so that a group of a pass whose beam set has moved is never read.
The loader then reads the group's four users from the weight store, one user
a cycle with all eight chains in parallel, together with the group's status
word. Each core has one LUT RAM per user, with room for four groups of its two
chains. The even chain's word of user ``u`` is written in the cycle after the
read returns and the odd chain's word a cycle later, so every RAM sees one
write a cycle. Users 0 and 2 of a core share one write bus and users 1 and 3
the other. Each bus also forms the 19-bit ``c + d`` of its word, and a cache
entry holds the weight and that sum (55 bits), so no adder sits between the
cache and the multipliers. The loader always fills the slot after the one
being read, and a slot is only written again two groups later, so a slot is
never overwritten while bins of its group are still in the pipeline. A group
that the precoder is waiting for launches its first bin
``10 + WEIGHT_LATENCY`` cycles after the first cycle in which its count is on
the lane input, and its first value reaches the IFFT 12 cycles after that.

The overflow test of "Alignment and overflow" is made while the words come
in, without a negation per rail. With ``t = 17 - a`` clamped to 0 to 18, the
group overflows when some rail has ``|x| >= 2^t``. We OR the ones' complement
magnitudes of all 64 rails (``x`` for ``x >= 0``, ``-x - 1`` otherwise) and
test that OR against ``2^t``. That misses only a negative rail of exactly
``-2^t``, which a direct compare per rail catches. For example, with
``t = 16`` a rail of -65,536 has a ones' complement magnitude of 65,535, so
the OR test alone would pass the group, and the compare zeroes it.

Multiply and round
~~~~~~~~~~~~~~~~~~

Each core has four MACs, one per user. In the first cycle of a bin they
take the even chain's weights and in the second cycle the odd chain's, with
the same symbols, so a core's sum over users is complete in every cycle and
nothing is accumulated over cycles. Each MAC forms one complex product with
three multipliers, with ``a + jb`` the symbol and ``c + jd`` the weight:

.. code-block:: text

   k1 = a (c + d)      k2 = d (a + b)      k3 = c (b - a)
   re = k1 - k2        im = k1 + k3

``a + b`` and ``b - a`` fit the 18-bit multiplier port. ``c + d`` needs 19
bits, so we split it as ``2h + o`` with ``h = (c + d) >> 1`` and ``o`` its low
bit and form ``k1 = 2 a h + o a``. Every product is exact. Per core and cycle
the four ``a h``, the four ``k2``, the four ``k3`` and the four ``o a`` are
summed by trees of two-operand adders into ``S``, ``U``, ``V`` and ``C``,
and then

.. code-block:: text

   common = 2 S + C     re = common - U     im = common + V

The sums wrap at 36 bits. That is exact because every total fits s36 for
any 16-bit symbols and any s18 weights. The stage after the products forms
``S``, ``U`` and ``V`` with two adders each, and the next one forms
``common`` and then ``re`` and ``im``. No stage has more than two adders in
a row, because the routing between carry chains took 1 to 2 ns a hop out of
context. Yosys would merge a sum that feeds only another sum into one
multi-operand adder built from LUTs, so every such sum is a separate module
(``precoder_sum``) that keeps its own carry chain.

The total is rounded as ``((total >>> k) + 1) >>> 1`` with ``k = 16 - a``
clamped to 0 to 35, which equals ``rnd(total, 17 - a)`` for every group that
is not zeroed. A clamp at 35 still rounds any total below ``2^35`` to zero,
as the model's clamp at 40 does. The shift is a coarse step by
``8 (k div 8)`` and a fine step by ``k mod 8``. Only 27 bits are kept after
the coarse step and 20 after the fine one, because a group that is not
zeroed has ``|total| < 2^(k + 19)``. Its largest weight rail ``P`` has
``bitlength(P) <= k + 1``, and a total is at most ``8 * 2^15 * P = 2^18 P``.
For example, a group with ``P = 90,000`` (17 bits) that is not zeroed has
``k >= 16``, its totals stay below ``2^18 * 90,000 < 2^35``, and
``total >>> 16`` lies within +-2^19. A zeroed group clears the coarse
register, so it rounds to zero and never counts as saturated. Both shift
selects are one-hot registers, so every shifter bit is a two-level AND-OR.
The result is saturated to +-131,071. With QAM symbols the saturation never
acts, but it is exact for any symbol values and is counted.

Pipeline
~~~~~~~~

The latency from a launch to the IFFT ports is fixed at 12 cycles, and the
datapath needs nine register stages after the symbols are taken. We fill the
rest with an EBR delay line instead of 130-bit register stages. In every
cycle the bin that could launch is written into the line, 16 entries deep,
with its symbols and its group slot. A bin launched in cycle ``I`` is read
back in cycles ``I + 2`` and ``I + 3``, once for each chain, and the stages
are then:

============  =====================================================================
Cycle         Registered at the end of the cycle
============  =====================================================================
``I + 3``     line output (symbols and slot of the bin)
``I + 4``     symbol operands after the pre-add
``I + 5``     copies of the symbol operands and the even chain's weights
``I + 6``     even chain's products and ``C``
``I + 7``     ``S``, ``U``, ``V`` and ``C``
``I + 8``     ``re`` and ``im``
``I + 9``     coarse shift, zero for a zeroed group
``I + 10``    fine shift
``I + 11``    rounding and saturation into ``ifft_re`` and ``ifft_im``
============  =====================================================================

The odd chain follows one cycle behind. The symbol operands are registered
once after the pre-add and then copied, once for cores 0 and 1 and once for
cores 2 and 3, because one register set driving the multipliers of all four
cores spent 3.2 to 3.8 ns on routing and missed 122.88 MHz. The zero flag,
the start flag and the shift wait in a second line, 8 bits wide in LUT RAM,
which is read in cycles ``I + 7`` and ``I + 8``. The valid and chain flags
run beside the lines in a reset shift register, so a reset never lets a
stale bin out of a line.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 6 66

   * - Port
     - Width
     - Dir
     - Use
   * - ``clk_core``, ``rst_core``
     - 1, 1
     - in
     - clock and synchronous reset
   * - ``pass_start``
     - 1
     - in
     - one-cycle pulse that starts a pass, taken only while no pass runs
   * - ``pass_bank``, ``tx_scale``
     - 1, 8
     - in
     - bank of the pass, as given to the handover, and TX_SCALE (signed),
       sampled with ``pass_start``
   * - ``pass_abort``
     - 1
     - in
     - one-cycle pulse, fill the rest of the pass with zero bins
   * - ``pass_begin``
     - 1
     - out
     - one-cycle pulse in the cycle after an accepted ``pass_start``
   * - ``pass_busy``
     - 1
     - out
     - bins are being launched
   * - ``pass_overrun``
     - 1
     - out
     - one-cycle pulse, ``pass_start`` came while a pass was running and was ignored
   * - ``bank_valid``
     - 1
     - in
     - the bank holds weights of the current pilot and beam generation
   * - ``lane_groups0``, ``lane_groups1``
     - 6, 6
     - in
     - groups completed by engine lane 0 and lane 1 in the current pass, the
       handover's ``lane_count0`` and ``lane_count1``
   * - ``weight_read``
     - 1
     - out
     - ``rd_en`` and ``x_rd_en`` of the weight store
   * - ``weight_bank``, ``weight_address``
     - 1, 9
     - out
     - bank, and group times 4 plus user, so ``rd_addr`` is
       ``{weight_bank, weight_address}`` and ``x_rd_addr`` is
       ``{weight_bank, weight_address[8:2]}``
   * - ``weight_data``
     - 288
     - in
     - ``rd_data``, chain ``m`` at bits ``36m + 35`` to ``36m``, real part in
       the upper 18 bits
   * - ``exponent_data``
     - 10
     - in
     - ``e_w``, bits 9 to 0 of the store's status word, signed
   * - ``symbol_valid``, ``symbol_ready``
     - 1, 1
     - in, out
     - symbol handshake with the mapper
   * - ``symbol_data``
     - 128
     - in
     - user ``k`` at bits ``32k + 31`` to ``32k``, I in the upper 16 bits
   * - ``ifft_ready``
     - 1
     - in
     - the IFFT cores take a slot, checked when a bin is launched
   * - ``ifft_valid``, ``ifft_start``, ``ifft_chain``
     - 1, 1, 1
     - out
     - ``in_valid``, ``in_start`` and ``in_chain`` of all four cores
   * - ``ifft_re``, ``ifft_im``
     - 72, 72
     - out
     - ``in_re`` and ``in_im`` of core ``c`` at bits ``18c + 17`` to ``18c``
   * - ``group_zeroed``
     - 1
     - out
     - one-cycle pulse per group zeroed by TX_SCALE, during symbol 4 only
   * - ``zeroed_groups``
     - 7
     - out
     - groups zeroed in the current pass, cleared at ``pass_start``
   * - ``saturations``
     - 3
     - out
     - cores whose value saturated, one cycle after the value

Interface timing
~~~~~~~~~~~~~~~~

The cycle numbers below count rising edges of clk_core from the cycle in
which the named signal is high.

* A ``pass_start`` in cycle ``P`` gives ``pass_begin`` in ``P + 1`` and the
  first IFFT value (bin 0, chain 0) in ``P + 13``.
* The loader holds ``weight_read`` high for four consecutive cycles with the
  users 0 to 3 of one group. ``weight_data`` and ``exponent_data`` must be
  valid ``WEIGHT_LATENCY`` cycles after the cycle with the read, and
  ``exponent_data`` is used only with user 0. The parameter defaults to 1,
  the latency of the weight store's registered read. ``weight_bank`` stays
  constant during a pass.
* The lane counts and ``bank_valid`` are taken as they are in every cycle of
  a pass. A count must only rise within a pass and must already be zero, or
  belong to the new pass, in the cycle after ``pass_start``. The handover
  clears its counts when it takes the pass request, so ``pass_start`` and the
  request must come together.
* ``symbol_ready`` is high in the cycle in which a symbol is taken, and only
  while ``symbol_valid`` is high. It depends on ``symbol_valid`` in the same
  cycle, so the mapper's valid must not depend on its ready. A pass takes
  2,400 symbols: symbol 4's subcarriers 600 to 1,199 and 0 to 599, then
  symbol 5's in the same order.
* A bin launched in cycle ``I`` is on the IFFT ports in ``I + 12`` (even chain)
  and ``I + 13`` (odd chain), with ``ifft_start`` on the even chain of bin 0
  of frames 0 and 1. ``ifft_ready`` is checked at the launch only, so the
  IFFT must take every value of a running pass. The FFT cores drop
  ``in_ready`` only in reset, which the precoder shares.
* After ``pass_abort`` every bin launched is a zero bin and nothing waits. The
  rest of the three frames is still fed, so the cores stay aligned to their
  frames. An abort at the start of symbol 5 (slot cycle 32,928) that finds
  the pass still in symbol 4 leaves at most 12,288 cycles to feed, so the
  last slot enters the cores by slot cycle 45,230. The next pilot's FFT
  window opens at slot cycle 46,560 of the same count (sample 160 of the
  next slot), 1,330 cycles later.

Resources
~~~~~~~~~

The figures are from ``make -j2 ooc UNIT=precoder BUILD=build/precoder_area2
OOC_SEEDS="1 2"`` and then ``OOC_SEEDS="3"`` on 2026-12-21, on the working
tree on top of commit 1db3af6, whose precoder RTL is that of commit 5014aee.
The unit reads no other RTL. The run record is "Precoder area, 2026-12-21"
in ``runs/``. The LUT row is LUT4 plus two per CCU2C from
``synth_ecp5 -noflatten``, and the TRELLIS_COMB row is nextpnr's count,
which also holds the LUT RAMs. The "before" LUTs are a synthesis of commit
5014aee, and its TRELLIS_COMB count is that of the earlier record "Precoder,
mapper and transmit side out of context, 2026-12-21", which was not run
again. The weight store and its 16 EBRs belong to the weight engine's RTL,
so the plan's EBR figure is not measured here.

=========================  ==========  ==========  =========
Resource                   Before      After       Plan
=========================  ==========  ==========  =========
LUT (LUT4 + 2 x CCU2C)     6,755       5,552       5,600
TRELLIS_COMB (nextpnr)     8,210       7,350
Registers                  9,243       5,480
DP16KD                     0           4           16
MULT18X18D                 48          48          48
16x4 RAMs                  146         228
=========================  ==========  ==========  =========

The target for this change was at most 5,000 LUTs and 5,500 registers. The
registers meet it and the LUTs do not. Seeds 2 and 3 meet 122.88 MHz, a
third above 92.16 MHz, at 125.39 and 123.30 MHz, and seed 1 misses it at
119.98 MHz. No seed has a hold violation. The margin is small. On every
seed the worst path runs into or out of a multiplier, which takes 3.5 ns of
the 8.14 ns itself, while the placer leaves 2 to 3 ns of routing on one
side.

Removing one part at a time in Yosys, on an earlier state of this change
(run 8 of the run record), put the overflow test at about 600 LUT4, the two shifts
with their rounding at about 1,300 LUT4 and the two cache write buses per
core at about 220 LUT4. The carry LUTs are the adder trees (12 wide adds
per core and cycle), the pre-adds and the rounding. The five extra LUT RAMs
per MAC hold ``c + d``, which took the adder out of the weight path into the
multipliers. They cost 320 RAM LUTs in nextpnr's count and save 160 carry
LUTs.
