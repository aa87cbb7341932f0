Weight engine
=============

The weight engine turns the calibrated channel of every subcarrier group into
its regularized zero-forcing precoder. For group ``g`` it reads the 8 x 4
channel ``Hc`` (chains ``m`` = 0 to 7, users ``k`` = 0 to 3) and writes

.. code-block:: text

   W = Hc^* (Hc^T Hc^* + beta I)^-1

which is the ZF row (beta = 0) and the RZF row of Table 2.3 of the reference
report "Test-bed based assessment and proof of concept", section 2.2.4. We
form the Gram matrix ``G``, factor it as ``L L^H`` with reciprocal square
roots from Newton-Raphson, invert the triangular factor to ``V = L^-1`` and
take ``B = V Hs^T`` and ``W = B^H V``. Two identical lanes share the work,
each on its own half of the groups, and every group takes a fixed period of
100 clk_weight cycles per lane. The bit-exact description is
``model/engine.py``; the RTL in ``rtl/engine/`` matches it bit for bit and
the rest of this page explains it.

Scaling convention
------------------

The engine reads s18 mantissas ``hc`` and one s8 exponent ``e_h`` per group,
with ``Hc = hc 2^e_h``. It writes s18 mantissas ``w`` and one s10 exponent
``e_w`` per group such that

.. code-block:: text

   w 2^e_w = Hc^* (Hc^T Hc^* + b I)^-1,   b = beta 2^(s_0 + 2 e_h)

where ``s_0 = bitlength(max_k Gfull_kk) - 17`` and ``Gfull`` is the exact Gram
of the masked mantissas. So BETA counts LSBs of the group's G scale, the
power of two at the largest diagonal entry of ``hc^T hc^*`` taken with 17
bits. Because the unit of ``b`` moves with the group, a small beta never
underflows on a strong group. ``model.engine.beta_value`` returns ``b`` for a
pass, and ``model.engine.reference_weights`` the double-precision ``W`` for
any ``b``.

Every group's weight mantissa uses the full 18 bits: its largest rail lies in
``[2^16, 2^17)`` unless the group is zero or held at the minimum shift
described below. The range of ``W`` is set by the conditioning and by beta,
not by the size of ``Hc``, so ``e_w`` comes from ``W`` itself.

Arithmetic
----------

All rounding is ``rnd`` of ``model/fixed.py``, an arithmetic shift right with
round half up, and every clip is the symmetric ``sat`` to s18. A clip counts
once per rail where the table below says so. Products and sums between two
rounding points are exact.

Channel and column shifts
~~~~~~~~~~~~~~~~~~~~~~~~~

An inactive user's column of ``hc`` is zeroed first. Each remaining column
``k`` is then moved up by ``n_k`` bits so that its largest rail comes as close
to ``2^16`` as three bits allow:

.. code-block:: text

   n_k  = min(17 - bitlength(largest |rail| of column k), 3),  0 for a zero column
   hs_k = hc_k << n_k

The shift is exact. It puts a weak user's Gram entries on the same scale as
the strong users', which matters when the users differ by 20 dB, and it is
undone in the last step.

Gram matrix
~~~~~~~~~~~

The ten entries ``Gfull_ij = sum over m of hc_mi conj(hc_mj)``, ``i >= j``, are
formed exactly in 40 bits from the unshifted mantissas. The normalized matrix
uses the shifted diagonal:

.. code-block:: text

   d     = max_k (Gfull_kk << 2 n_k)
   s_g   = bitlength(d) - 17, plus 1 if rnd(d, s_g) reaches 2^17, at least 14
   G_ij  = rnd(Gfull_ij, s_g - n_i - n_j)

so the largest shifted diagonal entry of ``G`` lies in ``[2^16, 2^17)`` and no
entry can clip. A group whose ``Gfull`` is all zero is empty. Beta and the
floor enter as

.. code-block:: text

   t_j     = max(17 + s_0 + 2 n_j - s_g, 0)
   beta_j  = beta << t_j
   floor_j = max(floor, 1) << (17 + 2 n_j)

``t_j`` is at most 23, so ``beta_j`` stays below ``2^39``, and ``floor_j``
stays below ``2^39`` as well.

The floor is judged on the unshifted column. The shift multiplies user
``j``'s pivot by ``4^n_j``, and ``floor_j`` carries the same factor, so
``P_j < floor_j`` means that the pivot of the unshifted column is below
FLOOR LSBs of ``G``. Every user of a group therefore meets the same floor,
whatever its shift. This matters for a terminal that has lost power. Its
column then holds only pilot noise, and the shift lifts that noise by up to
18 dB. Compared after the shift, such a column would pass a floor of 16, and
its zero-forcing weights, far larger than the other users', would set the
group's ``e_w``, so that the precoder zeroes the whole group for overflow.

Factor and reciprocal square roots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For ``j`` = 0 to 3 in order:

.. code-block:: text

   P_j  = (G_jj << 17) + beta_j - sum over k < j of (L_jk.re^2 + L_jk.im^2)
   kill = user j inactive, or the group empty, or P_j < floor_j
   A_ij = G_i0 for j = 0, else sat(rnd((G_ij << 17) - sum over k < j of L_ik conj(L_jk), 17))
   L_ij = sat(rnd(A_ij r_j, 16 + e_j))                  for i > j

A killed user is floored when it is active and the group is not empty. Since
``floor_j`` is at least ``2^17``, a floor of 0 still floors a pivot below one
LSB of ``G``, and no pivot at or below zero reaches the reciprocal square
root. The pivot is normalized to an odd shift:

.. code-block:: text

   s   = bitlength(P_j) - 17, plus 1 if even
   m_j = rnd(P_j, s); if m_j = 2^17 then m_j = 2^15 and s = s + 2
   e_j = (s - 17) / 2                  so P_j / 2^34 = (m_j / 2^17) 4^e_j

A killed pivot uses ``P_j = 2^34`` (``m_j = 2^15``) and ``e_j = 0``. The
reciprocal square root of ``x = m_j / 2^17`` in ``[1/4, 1)`` starts from a
seed table of 128 entries, of which 32 to 127 are used:

.. code-block:: text

   y = SEED[m_j >> 10],   SEED[i] = round(2^16 * 2 / (sqrt(i/128) + sqrt((i+1)/128)))
   twice:
     u = rnd(m_j y, 17)
     e = rnd(2^32 - u y, 10)
     y = min(rnd((y << 23) + y e, 23), 2^17 - 1)
   r_j = 0 if killed, else y          so 1/sqrt(P_j / 2^34) = r_j 2^(-16 - e_j)

Each seed entry has the least largest relative error over its interval,
below ``2^-7``, and two iterations bring every mantissa within 1.5 LSB of
``2^16 / sqrt(x)`` (``test_rsqrt_every_mantissa`` checks all of them). The
clamp only acts for ``m_j = 2^15``, where the exact value is 2.0; it is not
counted. Because a killed user has ``r_j = 0``, its column of ``L`` is zero
and its row and column of ``V`` come out zero, which has the same effect as
an identity row and column in ``G``. The other users are computed as if it
were not there.

Inverse factor
~~~~~~~~~~~~~~

``V`` takes one block exponent from the largest reciprocal, with the
diagonal at the full 18 bits and the off-diagonal entries two bits lower:

.. code-block:: text

   e_min = min over live users of e_j, 0 if none;   f_v = 16 + e_min
   V_jj  = sat(rnd(r_j, e_j - e_min))
   S_ij  = sat(rnd(L_ij V_jj + 4 sum over j < k < i of L_ik V_kj, 17))
   V_ij  = sat(rnd(-S_ij r_i, 18 + e_i))                        for i > j

An off-diagonal entry is not bounded by the diagonal. It grows when two
consecutive pivots are both small against the Gram entry that couples them,
which happens to a correlated pair whose second pivot lies just above the
floor. In the model sweep (seed 13, group 91, floor 2048) ``V_32`` reached 2.3
times the largest diagonal entry, and with only one bit of headroom the clip
cost three users 11 to 23 dB. Two bits hold at least four times the largest
diagonal entry, which covered every group of a 600-draw sweep. The price is a
coarser off-diagonal LSB, which raises the median error of ``W`` from 6e-5 to
8e-5. At the sweep's present floor of 512, which keeps more of the correlated
pairs, one ``S`` entry clips in 1,000 draws (seed 488), and no user of that
draw loses more than 0.2 dB (``runs/2026-12-23-model-sweep-3``).

Products and the exponent
~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   shift_b = e_min + floor((s_g + 17) / 2)
   B_jm    = sat(rnd(V_jj hs_mj + 4 sum over i < j of V_ji hs_mi, shift_b))
   T_mk    = rnd(conj(B_km) V_kk + 4 sum over j > k of conj(B_jm) V_jk, 4)
   p       = max over k of (largest |rail| of T_.k << n_k)
   s_w     = bitlength(p) - 17, plus 1 if rnd(p, s_w) reaches 2^17, at least 3
   w_mk    = rnd(T_mk, s_w - n_k)
   e_w     = s_w - 28 - e_min - ceil((s_g + 17) / 2) - e_h

``B`` is bounded by 1 in the scale ``2^16`` for any channel and beta, because
``B B^H = I - b V V^H``. ``T`` is below ``2^35`` by its operand ranges, so it
needs no clip. A group whose ``T`` is all zero gets ``w = 0`` and
``e_w = 0``. The minimum shifts of 14 for ``s_g`` and 3 for ``s_w`` keep
every shift in the engine non-negative; they only bind on groups whose active
users are all more than about 40 dB below full scale, and such a group keeps
fewer than 18 bits.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 12 45 25

   * - Quantity
     - Bits
     - Unit or scale
     - Clip counted
   * - hc, e_h
     - s18, s8
     - ``Hc = hc 2^e_h``
     - input
   * - G
     - s18
     - ``2^s_g`` of the shifted Gram
     - cannot clip
   * - P, A and S sums
     - s42
     - ``2^-17`` of a G LSB
     - not rounded
   * - A, L
     - s18
     - ``2^17`` is 1 in G's square root
     - yes
   * - m, r
     - u17
     - see above
     - no, rsqrt clamp only
   * - V, S
     - s18
     - V diagonal ``2^f_v``, off-diagonal ``2^(f_v - 2)``
     - yes
   * - B
     - s18
     - ``2^16`` is 1
     - yes
   * - T
     - s36
     - ``2^-4`` of the W sum
     - cannot clip
   * - w, e_w
     - s18, s10
     - ``W = w 2^e_w``
     - cannot clip

Status
~~~~~~

Each group ends with a 16-bit status word:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 9:0
     - ``e_w``, two's complement
   * - 13:10
     - floored users, bit k for user k
   * - 14
     - empty group
   * - 15
     - at least one clipped rail in the group

``model.engine.run_pass(hc, e_h, active_mask, beta, floor)`` returns
``EngineResult`` with ``w`` (groups, 8, 4, 2), ``e_w``, ``floored``
(groups, 4), ``saturated`` (clipped rails per group), ``empty``, ``s_g``
(here ``s_0``, beta's exponent), ``f_v`` and the intermediate values in
``detail``. ``weights_float(result)`` gives ``W`` as complex128,
``status_word()`` the words above, and ``model/engine_vectors.py`` writes the
hex vectors of a pass for a testbench.

Precision
---------

``tools/engine_numerics.py`` compares the model with double precision on
random 8 x 4 Rayleigh channels with users up to 20 dB apart, with and without
estimation noise, and on pairs of users correlated at 0.99 to 1.0 with beta 0
and 1 and floors 0, 1 and 16. With estimation noise it measures each user's
SIR on the true channel for our weights and for double-precision ZF or RZF
from the same estimate, and lists every user that loses more than 0.5 dB. The
run below is ``PYTHONPATH=. python3 tools/engine_numerics.py`` (1,000 draws a case, seed 7,
floor 16) at commit 77d7100.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 13 12

   * - Case
     - Median error of W
     - Users losing over 0.5 dB
     - Worst loss
     - Clips
   * - 0 to 20 dB spread, estimate at 20 dB
     - 8e-5
     - 0 of 24,000
     - 0.19 dB
     - 0
   * - 0 to 20 dB spread, estimate at 30 dB
     - 8e-5
     - 0 of 24,000
     - 0.35 dB
     - 0
   * - 0 to 20 dB spread, estimate at 40 dB
     - 8e-5
     - 27 of 24,000
     - 1.41 dB
     - 0
   * - exact channel, beta 0
     - 8e-5
     - SIR floor 47 dB, median near 80 dB
     - 
     - 0
   * - pair at 0.9999, floor 16
     - 5e-5
     - user 1 floored in 78% of draws
     - 
     - 0
   * - pair at 0.99999, floor 16
     - 4.5e-5
     - user 1 floored in every draw
     - 
     - 0

The estimation SNR is per channel entry after the pilot average, and "median
err" is the relative Frobenius error of ``W`` against double precision from the
same quantized channel. The fixed-point interference floor is 47 dB or more
below the signal on every exact Rayleigh draw, so it only shows against
estimates better than about 35 dB. The 27 misses at 40 dB are printed by the
tool. They are ill-conditioned draws where 18-bit ``G`` and ``V`` limit the
nulls, and the second bit of off-diagonal headroom in ``V`` took their number
from 10 to 27. The sweep of the full downlink against the 0.5 dB bar is the model
sweep's, not this tool's.

On the correlated pairs the sweep checks the cases of review finding DR-8.
At 0.9999 with beta 0 the largest entry of ``W`` is about 40 times the inverse
column norm of ``Hc`` and is held without a clip, because ``e_w`` comes from
``W``. At a floor of 16 no rail clips, user 1 is floored exactly
when its double-precision pivot is below its floor ``floor_j``, within 4
LSBs of ``G``, users 0, 2 and 3 are never floored and no pivot at or below
zero reaches the rsqrt. With a floor of 0 or 1 a pivot of a few LSBs is
kept. It carries only a few significant bits, so the pair's separation is
poor and, at 0.99999, rails of ``V`` clip and are counted.

The floor must also drop a terminal that has lost power, whose column holds
only the pilot estimate's noise. ``runs/2026-12-23-floor-128/lost_terminal_floors.py``
takes 20 draws of the model's channel, front end and calibration, makes each
of the four users in turn 60 dB weaker (80 cases a row), and sets BETA 0 and
TX_SCALE two above the median ``e_w`` of the slot before the loss.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Pilot SNR
     - Floor
     - Lost user floored (groups of 100)
     - Groups zeroed for overflow
   * - 30 dB
     - 16
     - 27 to 92
     - 8 to 73
   * - 30 dB
     - 64
     - 92 to 100
     - 0 to 8
   * - 30 dB
     - 128 or 512
     - 100
     - 0
   * - 35 dB
     - 16
     - 84 to 100
     - 0 to 16
   * - 35 dB
     - 64, 128 or 512
     - 100
     - 0
   * - 40 dB
     - 16 to 512
     - 100
     - 0

No other user is floored in any case, and before the loss no group is
floored or zeroed. The pilot SNR is the channel model's, per received pilot
bin before the three-tone average, and 30 dB is its default. A lost user kept
in a group sets that group's ``e_w``, which then no longer fits TX_SCALE, so
the precoder zeroes the group for every user. 128 is the lowest power of two
that drops the lost terminal in every group at 30 dB. A higher floor costs
weak users, because the floor is the same fraction of the group scale for
every user. In the model sweep's path loss category, with one user 20 dB
down, 1,231 user groups are floored at 128, against 1 at 16 and 10,774 at
512, and the SIR bar is missed for 36 users at 128 (35 of them in correlated
pairs), against 227 at 16 and 7 at 512 (``runs/2026-12-23-floor-128`` and
``runs/2026-12-23-model-sweep-3``). The recommended FLOOR is therefore 128. A
host whose pilots arrive well above 30 dB can lower it to keep weak users
longer.

Review finding DR-9 asks for full-scale mantissas of equal and opposite sign.
``test_full_scale_opposite_signs`` runs a Hadamard pattern at ``+-(2^17 - 1)``
on both rails, which the exact Gram and the four-multiplier products take
without error, and a rank-one group of full-scale entries, in which the three
collinear users are floored after their ``L`` entries clip at one LSB. Those
three clips are counted.

Micro-architecture
------------------

Multipliers and lanes
~~~~~~~~~~~~~~~~~~~~~

Every complex product uses four MULT18X18D, which is exact for 18-bit
operands and needs no pre-adder. One group needs 64 complex MAC cycles for
the Gram (two diagonal norms fit one cycle), 80 for ``B`` and 80 for ``W``.
Two complex MACs, the plan's 8 multipliers a lane, give 248 cycles in the
124-cycle budget, so 24 would be left for the 57 dependent steps of the
factor, each of which takes 11 cycles from issue to result. A lane therefore
has one complex MAC for the Gram, two for the products and a two-multiplier
MAC for the factor: 14 MULT18X18D a lane and 28 for the engine, against 16 in
the plan. The device total becomes 140 of 156.

Lane 0 takes the even positions of the IFFT order (groups 50, 52 to 98, then
0, 2 to 48) and lane 1 the odd ones. Lane 1 runs one cycle behind lane 0, so
the lanes use the shared Hc read port and W write port on alternate cycles.
Lane 1 has no microcode ROM or microcode pipeline of its own. Each of its
factor stages reads the fields it needs from the next stage of lane 0's
pipeline, which holds the same word one cycle later.

Group period
~~~~~~~~~~~~

A lane never stalls. Within each period of 100 cycles its units work on
different groups:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Unit
     - Group in period p
     - Cycles of the period
   * - Gram
     - p
     - reads 0 to 64, MAC operands 11 to 74, normalization 83 to 106, G written
       at 2 to 9 of period p + 1
   * - Factor
     - p - 1 to p - 5
     - microcode, one word per cycle
   * - Product
     - p - 6
     - V read from the factor file at 0 to 4 and stored at 3 to 7, MACs 9 to 90,
       W sums written up to 97
   * - Writer
     - p - 7
     - exponent 0 to 9, W words 16 to 78, status word 80, toggle 82

The Gram unit streams the chain rows through one complex MAC whose eight
accumulators circulate in a ring, one turn per chain, and it normalizes ``G``
from the ring output as the sums pass, sharing one rounding unit with the
product unit's ``B``. The ring is an 8 x 80 LUT RAM with a single address
that counts round, so each word is read and written back every eight cycles.
For the column shifts the unit only needs the bit length of each column's
largest magnitude, which is the bit length of the OR of the magnitudes, so it
keeps the OR instead of the peak.

The factor is a microcoded two-multiplier MAC. Its 100 words come from
``tools/gen_engine_microcode.py``, which schedules the 57 operations of one
group (76 issue cycles) modulo the period, keeps five groups in flight in
stages 0 to 4, and gives group ``n`` the register block ``n mod 8`` of a
512-word file. An operation whose issues are spread over several cycles keeps
its sum in one of two accumulators. The register file's read addresses are
registered, and each operation's term goes into its accumulator without a
register of its own, so stage 5 adds the products of the same cycle. A group
clears its block's clip count with the pivot of user 0, before any counted
operation, so the clip counts have no reset.

The product unit runs the same 10-step sequences on two complex MACs for the
two chains of a pair, computing ``B`` of pair ``p`` ahead of ``W`` of pair ``p
- 1``, and the writer rounds each ``T`` with the group exponent on a single
rail. ``B`` is stored conjugated, so the MACs compute ``V y`` in both phases
and need no sign selection. Negating the imaginary rail is safe because every
rounding saturates symmetrically and never returns ``-2^17``. As the product
unit tracks the largest ``|T|`` rail of each column, it also keeps that rail's
bit length, because the largest length is the length of the largest rail. The
writer then starts its exponent from four registered lengths instead of
measuring four peaks in its first cycle.

The product unit and the writer take the group context (column shifts,
``s_g``, ``e_h``, empty flag) straight from the lane's 8-entry block tables,
with block addresses that change at the period boundary. The Gram unit writes
block ``p`` in period ``p``, and the product unit and the writer read blocks
``p - 6`` and ``p - 7``, so nothing they read changes under them. The writer
also reads the product unit's column peaks in place, in cycles 3 to 6. The
product unit therefore clears them in cycle 7 rather than cycle 0. Its last
peak of a group lands in cycle 98 and its first of the next group after cycle
40.

Most pipeline registers have no reset and no enable. Every multiplier keeps
its output register, and the adder behind it feeds the accumulator directly,
because a path from a multiplier straight into a 40-bit carry chain does not
meet the 81.92 MHz target.

A pass takes 57 periods of lane 1. Its last status word is on the write port
5,684 cycles after the cycle that samples ``start``, against the budget of
6,200. The count is fixed by the schedule, and the self-test of the RTL in
simulation gave the same figure on every case.

Rounding units
~~~~~~~~~~~~~~

A lane has five rounding units (``engine_round``): the real and imaginary ones
of the factor, the pair that the Gram and product units share, and the
writer's single rail. Each takes a 36- to 42-bit sum and a shift of 0 to 31
and gives ``sat(rnd(x, shift))`` two cycles later, or three when it has its
own input register. The factor's pair takes its shift from a register of stage
6, where the pivot length, the kill test and the shift of the other kinds are
worked out, and its result is held one more cycle, so two 18-bit results are
registered instead of two 42-bit sums. The shift is a logarithmic right shift
in five steps, and every step keeps only the bits that the later steps can
still move into the 19-bit window of the result and its rounding bit.

Each step is a separate module (``engine_shift_step``) with the
``keep_hierarchy`` attribute. Without it the wide-LUT mapping of ``synth_ecp5``
folds the five steps into one 32:1 mux per window bit. A 40-bit shift alone
maps to 347 LUT4 that way and to 121 in steps.

A unit clips when the value needs more bits than the window allows, that is,
when a bit at or above the window's top bit differs from the sign. Every such
bit is either the window's top bit or a bit that one of the steps drops off the
top, so the unit compares the dropped bits of each step with the sign in the
same cycle as the shift. This replaced a priority encoder per unit that
measured the signed length of the value a cycle ahead. A Yosys SAT proof in
the engine area run record of 2026-12-21 shows that the two tests agree for
every shift from 0 to 31. Outside that range the window is meaningless, and no
result from there is used. Negative shifts reach the shared pair only in the
Gram carry check when the trial shift is below 14, where the floor of 14 on
``s_g`` makes the carry irrelevant, and in cycles whose results are never read.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Memory
     - Size
     - Contents
   * - hc_store
     - 3,584 x 36, 7 EBR
     - Hc at 32 g + 4 m + k, e_h at 3,200 + g
   * - factor file
     - 2 x 512 x 36, 2 EBR a lane
     - two copies for two read ports
   * - microcode ROM
     - 100 x 55, 2 EBR
     - lane 0 only
   * - rsqrt seed ROM
     - 128 x 17, 1 EBR a lane
     - its address is the result register of the factor's rounding pair
   * - channel ring
     - 256 x 36, 1 EBR a lane
     - eight groups of hc for the product unit
   * - W sums
     - 64 x 72, 2 EBR a lane
     - two groups of T
   * - weight_store
     - 16 + 1 EBR
     - see below

The engine itself uses 14 EBRs. The smaller memories are LUT RAM: the Gram
ring (8 x 80), the Gram operands (8 x 36, two read copies), the product unit's
``V`` (two 8 x 36 halves, one written from each export port), ``h`` and ``B``
(16 x 36 each, two read copies), the factor's two accumulators and clip
counts, and the lane's block tables. The weight store holds one 1,024 x 36
memory per chain at ``{bank, group, user}`` and a 256 x 16 status memory at
``{bank, group}``. Its read port returns the weights of all eight chains for
one user in 288 bits (chain ``c`` in bits ``36c + 35`` to ``36c``), so the
precoder loads a group's 32 weights in four reads.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

Out of context on the 85k device, grade 7, ``weight_engine`` alone uses the
figures below and meets clk_weight with the 81.92 MHz target on seeds 1 and
2 (84.62 and 90.24 MHz). The run record ``runs/2026-12-23-engine-floor-ooc``
gives the command and the reports, and the second engine area run record of
2026-12-21 the figures from before the area work.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Resource
     - Used
     - Plan
   * - TRELLIS_COMB (logic, carry and LUT RAM)
     - 15,350
     - 8,000
   * - Registers
     - 6,778
     -
   * - TRELLIS_DPR16X4
     - 304
     -
   * - DP16KD
     - 14
     - 8
   * - MULT18X18D
     - 28
     - 16

The per-unit figures that follow come from the second area pass, before the factor kept
the column shifts for the floor (56 registers and about 90 cells more in the
run above). Synthesized without flattening, as the whole-image flow does,
the engine takes 13,060 LUT4 with each carry cell counted as two, 6,856 registers and
296 TRELLIS_DPR16X4. A lane takes about 6,400 LUT4. Of these the product
unit with its two MACs takes 1,968, the factor with its rounding pair 1,872
(lane 0, which holds the microcode pipeline), the Gram unit 1,311, the writer
577, the shared rounding pair 386 and the lane's own control 311. The logic
is still about 60% above the plan, and the target of 9,000 LUT4 for this
work is not met. Most of it is exact arithmetic: the five
rounding units of a lane (about 950 LUT4), the tracking and rounding of the
36-bit W peaks (about 680), the operand selection and negation in front of
the factor's multipliers, and the 40-bit carry chains.

Interface
---------

weight_engine
~~~~~~~~~~~~~

All ports are on clk_weight, and rst_weight is synchronous and active high.

.. list-table::
   :header-rows: 1
   :widths: 24 12 8 56

   * - Port
     - Bits
     - Dir
     - Use
   * - start
     - 1
     - in
     - one-cycle pulse, ignored while busy
   * - bank
     - 1
     - in
     - bank of the pass, sampled with start
   * - active_mask
     - 4
     - in
     - sampled with start
   * - beta, floor
     - 16 each
     - in
     - unsigned, sampled with start
   * - hc_rd_en, hc_rd_addr
     - 1, 12
     - out
     - Hc store read, registered
   * - hc_rd_data
     - 36
     - in
     - read data, one cycle after the address
   * - w_we, w_addr
     - 1, 13
     - out
     - weight write at ``{bank, group, chain, user}``
   * - w_data
     - 36
     - out
     - ``{re, im}`` of ``w``
   * - x_we, x_addr
     - 1, 8
     - out
     - status write at ``{bank, group}``
   * - x_data
     - 16
     - out
     - status word
   * - group_done_toggle
     - 2
     - out
     - one toggle per lane per finished group
   * - busy
     - 1
     - out
     - from the start pulse to the end of the pass
   * - pass_cycles
     - 16
     - out
     - 5,684 after each pass, held
   * - floored_count
     - 28
     - out
     - 7 bits per user, floored users in the pass
   * - saturated_count
     - 16
     - out
     - clipped rails in the pass, saturating
   * - empty_count
     - 7
     - out
     - empty groups in the pass

The timing below counts cycles from the one in which ``start`` is high
(cycle 0); the pass registers are sampled at its end. Lane ``L`` takes its
``n``-th group (``n`` = 0 to 49) and ``q = 100 n + L``:

* Hc read ``i`` (word ``4m + k``, ``i`` = 0 to 31) is on the port in cycle
  ``3 + q + 2i`` and the exponent word in ``67 + q``. The data is expected in
  the next cycle.
* W word ``e = 4m + k`` of the group is written in cycle ``719 + q + 2e``, in
  order of chain and then user.
* The status word is written in cycle ``783 + q``, and the lane's toggle
  changes in cycle ``784 + q``, after the group's last word.
* ``busy`` falls in cycle 5,686, after ``pass_cycles`` and the counts have
  their final values. They hold until the next start.

A reset clears the toggles, busy and the counts and abandons the pass. The
engine starts no pass and writes nothing while rst_weight is high.

hc_store and weight_store
~~~~~~~~~~~~~~~~~~~~~~~~~

``hc_store`` has a write port on clk_core (``wr_en``, ``wr_addr``, 36-bit
``wr_data``, ``{re, im}``, e_h in bits 7:0) and a registered read port on
clk_weight. The estimator writes a pass's channel completely before it
requests the pass and does not write again until the next pilot.

``weight_store`` takes the engine's write ports on clk_weight and has two
registered read ports on clk_core: ``rd_addr = {bank, group, user}`` returns
the 288-bit word above and ``x_rd_addr = {bank, group}`` the status word.

weight_handover
~~~~~~~~~~~~~~~

The handover keeps the slot's view of the weights in clk_core. A pass request
holds the bank, mask, beta, floor and generation until clk_weight
acknowledges; clk_weight gives ``start`` on the request's rising edge and
returns the acknowledge as the request's echo, and neither is given while
rst_weight is high. Each lane's toggle passes a two-flop synchronizer and is
counted in ``lane_count0`` and ``lane_count1``. The group at IFFT position
``p`` is ready when lane ``p mod 2`` has counted more than ``p div 2`` groups,
the bank is valid and the generation matches. When the clk_weight reset is
pending the handover invalidates the bank, stops counting and closes
``write_enable``, and it acknowledges the reset only after the closed gate has
come back from clk_weight. The gate opens with the next request, and requests
are refused while the reset is pending. The top level ANDs ``write_enable``
with ``w_we`` and ``x_we``.

Verification
------------

``tests/model/test_engine.py`` checks the model against double precision, the
rsqrt on every mantissa, inactive, floored and empty users, the DR-9 full-scale
patterns, the DR-8 pair and the numerics sweep on 200 draws.
``tools/gen_engine_microcode.py --check`` fails when the committed microcode or
seed table differs from the model. The RTL was compared bit for bit with the
model in an Icarus self-test on four passes of 100 groups written by
``model/engine_vectors.py`` (cases mixed, beta, mask and floor0 with Rayleigh,
correlated, full-scale, rank-one, weak and empty groups): every weight,
status word, toggle and count matched. That self-test predates the second
area pass and was not rerun on its RTL. The unit testbench under
``tests/unit/`` is written from this page and the model, and the RTL of the
second area pass passes it. Its vectors never make a W peak round up to
``2^17`` in the writer's carry check, so that check is covered by a probe
described in the second area run record, not by the testbench. The
out-of-context timing and resources are in that run record.
