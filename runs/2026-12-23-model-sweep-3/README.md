# Model sweep after the pivot floor moved to the unshifted column, 2026-12-23

This is the third 1,000-draw SIR sweep, run on commit 77d7100. Until then the engine compared each
Cholesky pivot with PIVOT_FLOOR after the per-user column shift of up to 3 bits. A terminal that
loses power leaves a column of pilot noise, and the shift lifted that noise by 18 dB, so at the
recommended floor of 16 the lost user passed the floor in most groups. Its zero-forcing weights then
set the group's `e_w`, the group no longer fitted TX_SCALE, and the precoder zeroed it for all four
users. The engine (model and RTL) now compares the pivot with `floor << (17 + 2 n)`, the floor on the
pivot of the unshifted column, and the double-precision reference gives every user of a group the
same floor.

## The lost terminal

`lost_terminal.py` in this folder runs the model's channel, front end, calibration and engine on
eight draws. In each, one of four users is 60 dB weaker (each user in two draws), BETA is 0, the
floor 16, and TX_SCALE two above the median `e_w` of the pass before the loss. The "before" lines
come from an archive of commit 225fef3 with the script copied into it.

```
python3 runs/2026-12-23-model-sweep-3/lost_terminal.py
pilot SNR 30.0 dB: lost user floored in 78 to 93 of 100 groups, groups zeroed 7 to 22 (before the loss 0 in all), other users floored 0, lost pivot at most +5.6 dB from its floor, other pivots at least +19.9 dB
pilot SNR 35.0 dB: lost user floored in 99 to 100 of 100 groups, groups zeroed 0 to 1 (before the loss 0 in all), other users floored 0, lost pivot at most +0.9 dB from its floor, other pivots at least +19.9 dB
pilot SNR 40.0 dB: lost user floored in 100 to 100 of 100 groups, groups zeroed 0 to 0 (before the loss 0 in all), other users floored 0, lost pivot at most -4.1 dB from its floor, other pivots at least +19.9 dB
```

| Pilot SNR | Lost user floored, before | after | Groups zeroed, before | after |
|---|---|---|---|---|
| 30 dB | 0 | 78 to 93 | 100 | 7 to 22 |
| 35 dB | 0 to 2 | 99 to 100 | 98 to 100 | 0 to 1 |
| 40 dB | 1 to 13 | 100 | 87 to 99 | 0 |

Before the change the 40 dB case gives the same picture as the top-level observation that led to
it (floored in 1 to 21 groups, 79 to 99 zeroed). At 30 dB, the channel model's default pilot SNR,
the noise column reaches up to 5.6 dB above a floor of 16 and some groups are still zeroed.

## The sweep

Judged on the unshifted pivot, the sweep's old operating point of 2,048 sits about 15 dB under the
group's strongest user for every user. It then floors the 20 dB user of the path loss category in
16,241 of its 16,700 groups, and the reduced CI sweep (60 draws) missed on one path-loss floor
decision at rounding level (seed 9, pivot 0.9995 and 1.0009 of the floor in the two chains). The
sweep's floor is therefore 512 now, a quarter of 2,048, which is what 2,048 gave a user one bit
below the group's largest rail under the old comparison. We also ran the new model at 2,048 and at
16, and the old model (an archive of 225fef3) at 16, for comparison.

```
python3 -m model.sweep --draws 1000 --seed 1 --jobs 4 --out build/sweep/
1000 draws, 1000 completed, 0 failed, 7 misses, worst difference 1.270 dB at seed 175 user 1
python3 -m model.sweep --draws 1000 --seed 1 --jobs 4 --floor 2048 --out build/sweep_2048/
1000 draws, 1000 completed, 0 failed, 13 misses, worst difference 5.188 dB at seed 124 user 2
python3 -m model.sweep --draws 1000 --seed 1 --jobs 4 --floor 16 --out build/sweep_16/
1000 draws, 1000 completed, 0 failed, 227 misses, worst difference 14.906 dB at seed 937 user 0
```

The default run took 73 seconds on four workers. The bar is still not met.

| | Sweep 2, 2,048 | 2,048 | 512 (default) | 16 | 16, old model |
|---|---|---|---|---|---|
| Misses (users) | 11 | 13 | 7 | 227 | 228 |
| Misses from floor flips | 11 | 13 | 6 | 0 | 2 |
| Worst difference (dB) | 1.366 | 5.188 | 1.270 | 14.906 | 15.553 |
| Floor disagreements | 8 | 17 | 29 | 64 | 49 |
| Engine saturations | 0 | 0 | 1 | 2 | 2 |
| Floored, independent | 1 | 231 | 1 | 0 | 0 |
| Floored, path loss | 25 | 25,671 | 10,774 | 1 | 0 |
| 20 dB user floored (groups of 16,700) | | 16,241 | 9,017 | 1 | |
| Floored, common loss | 1 | 196 | 0 | 0 | 0 |
| Floored, correlated beta one LSB | 16,124 | 16,603 | 13,739 | 865 | 231 |
| Median double SIR, correlated beta 0 (dB) | 24.0 | 25.0 | 16.3 | 5.8 | 5.7 |
| Median double SIR, path loss (dB) | 18.2 | 18.6 | 16.1 | 18.2 | 18.2 |

The sweep counts floored users per category, not per user. The row for the 20 dB user comes from
`sweep.fixed_chain` run again on the 167 path loss draws of seeds 1 to 1,000, counting that user's
floored groups (a few lines of Python, not committed).

Outside the correlated categories no draw is floored more than before at 16, the recommended
floor (one path-loss group more). At 2,048 and 512 every user well below the group's strongest is
floored more, because the floor no longer moves with the user's own power. At 512 the correlated
draws keep pairs down to about 1% of their own power, which costs their median double SIR 8 to
9 dB against the new model at 2,048.

Categories of the default run:

| Category | Draws | Misses | Worst difference (dB) | Median double SIR (dB) | Engine saturations |
|---|---|---|---|---|---|
| independent | 166 | 0 | 0.009 | 25.0 | 0 |
| correlated, beta 0 | 167 | 4 | 1.270 | 16.3 | 0 |
| correlated, beta one LSB | 167 | 2 | 0.696 | 17.7 | 1 |
| path loss | 167 | 1 | 0.525 | 16.1 | 0 |
| common loss | 167 | 0 | 0.153 | 25.0 | 0 |
| active mask | 166 | 0 | 0.006 | 30.5 | 0 |

```
MISS seed 175 user 1 (correlated_beta0): fixed 26.71 dB, double 27.98 dB, difference 1.27 dB (front end 1.31, engine -0.04, 1 floor decisions differ, -0.03 dB with the fixed ones)
MISS seed 175 user 2 (correlated_beta0): fixed 23.17 dB, double 24.37 dB, difference 1.20 dB (front end 1.22, engine -0.02, 1 floor decisions differ, -0.03 dB with the fixed ones)
MISS seed 211 user 1 (correlated_beta0): fixed 13.58 dB, double 14.35 dB, difference 0.77 dB (front end 0.75, engine 0.02, 1 floor decisions differ, 0.02 dB with the fixed ones)
MISS seed 476 user 1 (correlated_beta_lsb): fixed 21.85 dB, double 22.55 dB, difference 0.70 dB (front end 0.67, engine 0.02, 1 floor decisions differ, 0.02 dB with the fixed ones)
MISS seed 601 user 1 (correlated_beta0): fixed 29.09 dB, double 29.63 dB, difference 0.55 dB (front end 0.03, engine 0.51)
MISS seed 771 user 1 (path_loss): fixed 22.92 dB, double 23.45 dB, difference 0.53 dB (front end 0.53, engine 0.00, 1 floor decisions differ, -0.00 dB with the fixed ones)
MISS seed 860 user 3 (correlated_beta_lsb): fixed -7.79 dB, double -7.12 dB, difference 0.68 dB (front end 0.68, engine -0.00, 1 floor decisions differ, -0.01 dB with the fixed ones)
```

Six misses are floor decisions at rounding level, as in DR-20, and each lands within 0.03 dB with
the fixed chain's decisions. The seventh (seed 601) is the engine's own rounding on a pair that the
lower floor keeps. The one engine saturation is an `S` entry of the inverse factor in one group of
seed 488, whose users lose at most 0.18 dB. `sir_difference.png` is the histogram of the default run.

## Not checked

The lost terminal was run in the model only, on eight draws. The top-level scenario with a terminal
that loses power mid-run was not run, and the top-level testbench still writes a floor of 2,048.
No floor gives both the correlated-pair protection of 2,048 and service to a user 20 dB down, so
the sweep's operating point of 512 is a compromise, and the choice of the register value stays
open. The register's reset value (0) was not swept again.
