Model verification
==================

The bit-exact model is only useful if its rounding costs nothing that
matters. We check that with a sweep over random channels. Every draw makes
one uplink pilot symbol and eight calibration bursts as 12-bit ADC samples,
runs them through the fixed-point units, and runs the same samples through a
double-precision copy of the same estimation, calibration and zero-forcing.
Both sets of weights are then applied to the true downlink channel of the
draw, and each user's signal-to-interference ratio (SIR) is compared. The
customer's bar is that every user's fixed-point SIR comes within 0.5 dB of
double precision, and that misses are printed.

The sweep is ``model/sweep.py``, the channel generator ``model/channel.py``
and the double-precision chain ``model/reference.py``.

Channel model
-------------

A draw is reproduced exactly by its seed. Every random quantity, from the
mismatch to the ADC noise, comes from one generator seeded with it.

The propagation channel ``h[u]`` (8 chains by 4 users, per used subcarrier
``u``) is reciprocal. Each user sees 20 paths. The first has zero delay and
the others have delays drawn from an exponential profile, truncated at
2.5 us so that every path stays well inside the 144-sample CP. Path gains are
independent complex Gaussian per chain, so the array is a rich-scattering
one. Delays are continuous, so taps fall between samples, and the frequency
response is evaluated exactly at each subcarrier.

Each BS chain has its own transmit response ``t_bs`` and receive response
``r_bs``, and each user its own ``t_ue`` and ``r_ue``. With them we use the
reciprocity convention of the reference report ("Test-bed based assessment
and proof of concept", section 2.2.4):

.. code-block:: text

   uplink, measured     H_ul[u] = diag(r_bs[u]) h[u] diag(t_ue)
   downlink, true       H_dl[u] = diag(r_ue) h[u]^T diag(t_bs[u])
   burst, chain m to j  y[u]    = r_bs[j][u] kappa[m][j] t_bs[m][u] PN[u]

With perfect calibration ``c_m = r_ref t_m / (r_m t_ref)``, ``Hc^T`` equals
``H_dl`` up to one factor per user, so zero-forcing on ``Hc`` nulls the true
downlink. The coupling ``kappa`` is symmetric. The figures are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Value
   * - RMS delay spread
     - drawn from 100 to 300 ns per draw
   * - BS chain mismatch
     - gain uniform within +-2 dB, phase uniform, delay uniform within
       +-2 ns, drawn separately for transmit and receive
   * - Terminal mismatch
     - gain uniform within +-2 dB and phase uniform, separately for
       transmit and receive
   * - Coupling
     - magnitude 1 between neighbours, falling 3 dB per element of spacing,
       uniform phase, ``kappa[m][j] = kappa[j][m]``
   * - Pilot SNR
     - 30 dB per chain, signal per used subcarrier against noise per bin,
       averaged over the chains
   * - Pilot level at the ADC
     - rail RMS 15 dB below 2,047, then lowered by the common loss of the
       draw without changing the gain
   * - Burst SNR
     - 35 dB per subcarrier at a neighbour's coupling
   * - Burst level at the ADC
     - the strongest receive chain's rail RMS 15 dB below 2,047
   * - ADC
     - 12 bits, rounded, clipped to -2,048 and 2,047
   * - Reference chain
     - 3, so no chain is more than four elements from it

Users in a correlated pair share their path delays. The second user's path
gains are ``rho`` times the first user's plus ``sqrt(1 - rho^2)`` times
fresh ones, all turned by a random phase, so ``rho`` is the expected
correlation of the two columns on every subcarrier. Path loss scales a
user's column of ``h``, and the pilot SNR is set on the average over users,
so a user 20 dB down has about 20 dB less SNR than the others.

The pilot symbol is placed with its 160-sample CP at the start of the slot,
as symbol 0. Each burst is drawn with a 160-sample CP. When the bursts are
placed in the calibration window, one on a 144-sample symbol keeps the last
2,192 samples. The transmitting chain's own receiver is silent.

Double-precision reference
--------------------------

The reference takes the same ADC samples and the same 2,048-sample FFT
windows as the fixed chain and works in float from there:

#. Float FFT of each symbol, no scaling.
#. LS estimate on each pilot tone against the unit-magnitude pilot, and the
   mean of each user's three tones in the group.
#. ``y[m][j][g]``, the sum over the group's 12 subcarriers of the burst from
   chain m at chain j times the PN chip.
#. ``c_m = y(m to ref) / y(ref to m)`` per group, with ``c_ref = 1``.
#. ``Hc = C H``, multiplied by ``3 sqrt(2) / 2^n`` (n scaled FFT stages)
   so that it is in the units of the fixed estimate.
#. ``W = Hc^* (Hc^T Hc^* + beta I)^-1``.

BETA is in units of ``2^-16`` of the group's largest diagonal entry of G,
rounded down to a power of two, which is the scale that the engine uses.
The engine scales its G by the largest diagonal entry after shifting each
user's column up by ``n_k`` (at most 3) towards the group's largest rail,
and compares PIVOT_FLOOR with the pivot of the unshifted column in units of
``2^-16`` of that scale. The reference therefore computes ``n_k`` from the
peak rails of its own ``Hc`` and gives every user of the group the floor
``PIVOT_FLOOR * 2^(p - 16)``, with ``2^p`` the largest shifted diagonal
rounded down to a power of two. Since the reference derives these scales
from its own ``Hc``, the two chains can differ by a power of two only where
a value sits on a power of two.

Users are taken in index order, and a user whose Cholesky pivot (the Schur
complement of the users already kept, beta included) is below its floor or
not positive is dropped in that group only. A dropped or inactive user has a
zero weight column, and the other users are solved as if it were absent.

The SIR bar
-----------

For every used subcarrier ``u`` of group ``g`` we form the 4x4 matrix

.. code-block:: text

   E[u] = H_dl[u] W_eff[g]

whose row ``k`` is what user ``k`` receives from each user's stream. For
every active user ``k``:

.. code-block:: text

   SIR_k = sum over u of |E_kk[u]|^2 / sum over u, j != k, j active of |E_kj[u]|^2

All 1,200 used subcarriers count, including groups in which the user was
floored. Inactive users are skipped.

For the fixed chain, ``W_eff`` is the weight as the precoder applies it,
``w * 2^(e_w - TX_SCALE - 17)``, with the groups that the precoder zeroes
for overflow set to zero. For the reference it is the double-precision
``W``. A common factor over all groups does not change SIR, so the two need
not share units. Because the host chooses TX_SCALE, the sweep uses the
smallest value at which no group overflows.

A user misses when its double-precision SIR exceeds its fixed SIR by more
than 0.5 dB. A fixed SIR better than double never counts. A user that has
no interference in either chain (a single active user) has infinite SIR in
both and the difference is zero. A user floored in every group in both
chains has zero signal in both and also counts as a difference of zero.

The miss line gives the seed, the user, both SIRs and the difference, and
splits the difference into a front-end part and an engine part. The split
comes from a third SIR, with double-precision ZF on the fixed ``Hc``. The
front-end part is double minus this SIR, and the engine part is this SIR
minus fixed.

For information, every draw also measures an end-to-end SINR on symbol 4.
The same user bits are mapped, precoded, sent through the fixed IFFT and
DAC rounding, transformed back by a float FFT, passed through ``H_dl``, and
compared with ``E_kk[u] s_k[u]`` times one complex gain fitted over all users.

Draws
-----

The draw's seed picks its category (seed modulo 6), so a single seed
reproduces any draw with ``--draws 1 --seed S``. Every draw has its own
delay spread and mismatch.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Category
     - Draw
   * - independent
     - four active users, path loss within 3 dB, BETA 1
   * - correlated_beta0
     - one random pair correlated with ``rho`` uniform in 0.99 to 1.0, and
       exactly 1.0 in one draw of five, BETA 0
   * - correlated_beta_lsb
     - as above with BETA 1
   * - path_loss
     - users at 0 dB and 20 dB and two more uniform in between, BETA 1
   * - common_loss
     - every user lowered by 0 to 30 dB at the ADC, BETA 1
   * - active_mask
     - a random ACTIVE_MASK from 1 to 14, BETA 1

PIVOT_FLOOR is 512 in every category unless ``--floor`` says otherwise. The
sweep needs a high floor because zero-forcing per 12-subcarrier group cannot
serve a pair whose pivot is a few percent of its own power. At 300 ns rms
the channel departs from its group mean by about -20 dB of its power, which
is ``(2 pi 300 ns)^2`` times the variance of the 12 subcarrier frequencies
(``143 / 12 * (15 kHz)^2``). The inverse amplifies that by one over the
pivot, and every user's SIR falls to a few dB. In double precision the
median SIR of the correlated draws is 16.3 and 17.7 dB with this floor, 25.0
and 25.5 dB with 2,048, and 5.7 and 7.1 dB with a floor of 0 (the runs under
Results). The floor is a fraction of the group scale for every user, so it
cannot tell a correlated pair from a weak user. A floor of 512 is ``2^-7``
of the group scale. For the users of the correlated categories, which lie
within 3 dB of each other and mostly within one bit of the group's largest
rail, it drops a pivot under about 1% of the user's own column power, a
correlation above about 0.995. The price is in the path loss category, where
a user 20 dB down is floored wherever its pivot is under about half its own
power, which is in 9,017 of its 16,700 groups. At 2,048 it would be floored
in 16,241. The register's reset value stays 0, and a host that keeps it
there gets the figures of the floor-0 run under Results.

The FFT and IFFT masks are the reset values, the calibration threshold is 0
with an identity table as the old one, and every user sends 64-QAM.

Running the sweep
-----------------

.. code-block:: text

   python3 -m model.sweep --draws N --seed S --out DIR [--jobs J] [--floor F] [--plant P]

Draws use seeds ``S`` to ``S + N - 1``. ``--jobs`` runs up to six worker
processes. Every miss is printed with its seed, user, both SIRs, the
difference and its split. ``DIR`` receives ``summary.json``, ``summary.md``
with the summary tables, ``draws.jsonl`` with one record per draw, and
``sir_difference.png``, a histogram of double minus fixed SIR from -0.5 to
1.0 dB in 0.05 dB bins on a logarithmic count scale, with the bar in red.
The exit status is non-zero when any user misses, when any draw raised an
exception, or when fewer draws completed than were asked for. A failed draw
is printed with its exception.

``--plant`` puts a known fault into the fixed chain to show that the bar
sees it. ``weight_lsb`` adds one LSB to one weight rail in every group,
``weight_sign`` negates chain 0's weights, and ``calibration`` conjugates the
calibration table.

CI runs ``tests/model/test_sweep.py``, which includes a reduced sweep of 60
draws from seed 1 (ten per category) in a few seconds. The full sweep of at
least 1,000 draws runs outside CI with ``make sweep``.

Checks of the checks
--------------------

Each check was made to fail once on a bad input (working tree of
2026-12-21, ``--draws 12 --seed 5000 --jobs 2``).

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Input
     - Exit status
     - Result
   * - no fault
     - 0
     - 0 misses, worst difference 0.265 dB
   * - ``--plant weight_lsb``
     - 0
     - 0 misses, the bar tolerates one LSB as intended
   * - ``--plant weight_sign``
     - 1
     - 40 misses, worst 30.2 dB, all split to the engine
   * - ``--plant calibration``
     - 1
     - 41 misses, worst 37.4 dB, all split to the front end
   * - ``--floor 70000`` (``--draws 2 --seed 1``)
     - 1
     - both draws printed as failed with the engine's register error

The tests in ``tests/model/test_sweep.py`` repeat these, and also make one
draw raise and check that it is reported as failed.

Model tests of the review findings
----------------------------------

For DR-8, ``test_correlated_pair_limits`` runs one pair at correlations
0.99, 0.999, 0.9999, 0.99999 and 1.0 with BETA 0 and 1 and PIVOT_FLOOR 0 and
2,048. It requires no engine saturation, a positive pivot for every user
kept, the same floor decisions as double precision for every pivot more than
50% away from the floor, no IFFT saturation, no DAC clipping and precoded
bins below full scale. For DR-12, the common_loss category lowers every
user by up to 30 dB at the ADC. DR-9 has its engine test in
``tests/model/test_engine.py``.

Results
-------

The current result is the third full sweep, run on commit 77d7100 at the
sweep's floor of 512, after the engine and the reference moved the floor
comparison to the pivot of the unshifted column. The run record is
``runs/2026-12-23-model-sweep-3``, which also has runs of the same model at
2,048 and 16.

.. code-block:: text

   python3 -m model.sweep --draws 1000 --seed 1 --jobs 4 --out build/sweep/
   1000 draws, 1000 completed, 0 failed, 7 misses, worst difference 1.270 dB at seed 175 user 1

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Category
     - Draws
     - Misses
     - Worst difference (dB)
     - Median double SIR (dB)
     - Engine saturations
   * - independent
     - 166
     - 0
     - 0.009
     - 25.0
     - 0
   * - correlated, beta 0
     - 167
     - 4
     - 1.270
     - 16.3
     - 0
   * - correlated, beta one LSB
     - 167
     - 2
     - 0.696
     - 17.7
     - 1
   * - path loss
     - 167
     - 1
     - 0.525
     - 16.1
     - 0
   * - common loss
     - 167
     - 0
     - 0.153
     - 25.0
     - 0
   * - active mask
     - 166
     - 0
     - 0.006
     - 30.5
     - 0

The bar is not met. 7 users in 6 draws miss, and the sweep exits with
status 1. In six of them a single group's pivot sits within rounding distance
of the floor, and the fixed and double chains take opposite floor decisions
there. With the fixed chain's decisions applied to the double-precision
chain, each of those users lands within 0.03 dB. They stay misses, because
the reference makes its own decisions and the bar is not eased ("Design
review", DR-20). The seventh (seed 601, 0.55 dB) is the engine's own
rounding on a correlated pair that the floor keeps.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - First sweep
     - Second sweep
     - Third, at 2,048
     - Third, at 512
   * - Misses (users)
     - 23
     - 11
     - 13
     - 7
   * - Misses from floor decisions
     - 11
     - 11
     - 13
     - 6
   * - Engine saturations
     - 4
     - 0
     - 0
     - 1
   * - Worst difference
     - 23.45 dB
     - 1.37 dB
     - 5.19 dB
     - 1.27 dB

The first sweep, on the working tree of 2026-12-21
(``runs/2026-12-21-model-sweep``), had twelve misses from single saturations
of the inverse factor's off-diagonal entries, which the later sweeps no
longer show. It also ran at the register's reset value of PIVOT_FLOOR (0,
which the engine takes as 1). There the correlated draws reach a median
double SIR of only 5.7 and 7.1 dB and the engine misses for 231 users,
because every pair in those categories keeps a pivot 17 dB or more under its
own power. At a floor of 16 the third sweep gives much the same, 227
misses and a median of 5.8 and 7.2 dB, and at the recommended floor of 128
(``runs/2026-12-23-floor-128``) 36 misses, 35 of them in the correlated
categories, with a median of 9.0 and 9.8 dB. The second sweep ran at
2,048 with the floor compared after the column shift
(``runs/2026-12-21-model-sweep-2``).

The first run's median of SIR minus end-to-end SINR was 0.06 to 0.16 dB per
category, so the IFFT and DAC rounding add little. Both runs used the
IFFT_MASK reset value (0x155) and no other mask.

CI runs the reduced sweep of ``tests/model/test_sweep.py`` (60 draws from
seed 1, ten per category) and requires no miss and no failed draw. None of
the 7 missing seeds lies in that range.

What the sweep leaves out
-------------------------

The engine forms every complex product exactly, in the model and in the RTL,
so the sweep covers the engine's arithmetic as built. Only symbol 4 is
carried to the DAC. The channel does not change between the pilot and the
downlink, there is no timing or frequency offset, and no calibration drift
between windows. TX_SCALE is chosen per draw as the smallest value without
overflow, so the overflow and level trade-off of a real host setting is not
part of the SIR. Every user sends 64-QAM with equal power, and the streams
get no power allocation.
