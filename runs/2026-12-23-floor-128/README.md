# The recommended pivot floor: lost terminals and the SIR sweep, 2026-12-23

With the floor judged on the unshifted column (`runs/2026-12-23-model-sweep-3`), a floor of 16
dropped a terminal that had lost power in every group only when the pilots arrived about 40 dB above
the noise. At the channel model's default of 30 dB the column of pilot noise stayed above 16 in some
groups, those groups no longer fitted TX_SCALE, and the precoder zeroed them for all four users. This
run looks for the floor that drops the lost terminal at 30 dB and measures what it costs in the SIR
sweep. The model is that of commit 77d7100, unchanged up to commit f490dac, on which both parts ran.

## Lost terminals

`lost_terminal_floors.py` in this folder runs the lost-terminal slots of `tests/model/lost_terminal.py`
on 20 draws, each user lost in turn (80 cases a line), with BETA 0 and TX_SCALE two above the median
`e_w` of the slot before the loss.

```
python3 runs/2026-12-23-floor-128/lost_terminal_floors.py
pilot SNR 30 dB, floor 16: lost user floored in 27 to 92 of 100 groups, groups zeroed 8 to 73, groups with another user floored at most 0, before the loss floored or zeroed at most 0 (80 cases)
pilot SNR 30 dB, floor 64: lost user floored in 92 to 100 of 100 groups, groups zeroed 0 to 8, groups with another user floored at most 0, before the loss floored or zeroed at most 0 (80 cases)
pilot SNR 30 dB, floor 128: lost user floored in 100 to 100 of 100 groups, groups zeroed 0 to 0, groups with another user floored at most 0, before the loss floored or zeroed at most 0 (80 cases)
pilot SNR 30 dB, floor 512: lost user floored in 100 to 100 of 100 groups, groups zeroed 0 to 0, groups with another user floored at most 0, before the loss floored or zeroed at most 0 (80 cases)
pilot SNR 35 dB, floor 16: lost user floored in 84 to 100 of 100 groups, groups zeroed 0 to 16, ...
pilot SNR 35 dB, floor 64, 128 and 512: lost user floored in 100 to 100 of 100 groups, groups zeroed 0 to 0, ...
pilot SNR 40 dB, floors 16 to 512: lost user floored in 100 to 100 of 100 groups, groups zeroed 0 to 0, ...
```

(The last three lines are shortened here; the script prints one full line per floor.) 128 is the
lowest power of two that drops the lost terminal in every group at 30 dB on these draws. No other
user is floored at any of the four floors.

## The sweep at other floors

```
python3 -m model.sweep --draws 1000 --seed 1 --jobs 2 --floor 64 --out build/sweep_64/
1000 draws, 1000 completed, 0 failed, 122 misses, worst difference 7.583 dB at seed 55 user 0
python3 -m model.sweep --draws 1000 --seed 1 --jobs 2 --floor 128 --out build/sweep_128/
1000 draws, 1000 completed, 0 failed, 36 misses, worst difference 3.794 dB at seed 416 user 2
python3 -m model.sweep --draws 1000 --seed 1 --jobs 2 --floor 256 --out build/sweep_256/
1000 draws, 1000 completed, 0 failed, 24 misses, worst difference 1.916 dB at seed 771 user 1
```

The columns for 16 and 512 are those of `runs/2026-12-23-model-sweep-3` on the same model.

| | 16 | 64 | 128 | 256 | 512 |
|---|---|---|---|---|---|
| Misses (users) | 227 | 122 | 36 | 24 | 7 |
| Misses from floor flips | 0 | 9 | 6 | 8 | 6 |
| Worst difference (dB) | 14.906 | 7.583 | 3.794 | 1.916 | 1.270 |
| Misses, correlated beta 0 and one LSB | | 50 + 72 | 14 + 21 | 11 + 11 | |
| Misses, path loss | | 0 | 1 | 2 | |
| Floored user groups, path loss (fixed chain) | 1 | 236 | 1,231 | 4,439 | 10,774 |
| Floored user groups, correlated beta 0 (fixed chain) | | 3,950 | 6,811 | 10,253 | |
| Median double SIR, correlated beta 0 (dB) | 5.8 | 7.2 | 9.0 | 11.4 | 16.3 |
| Median double SIR, path loss (dB) | 18.2 | 18.3 | 18.0 | 17.0 | 16.1 |

Empty cells were not read from the earlier run's record. The independent, common loss and active mask
categories have no miss and no floored user at 64, 128 and 256. At 128 the one path-loss miss is a
floor decision at rounding level (0.00 dB with the fixed decisions), and the 30 misses that are not
floor flips are in the correlated categories, where the engine's share of the difference is 0.5 to
2.2 dB in the 21 lines printed without a differing floor decision. `sir_difference_128.png` is the sweep's plot at 128.

## Outcome

"Weight engine" (section Precision) and "Ports and registers" now recommend a PIVOT_FLOOR of 128,
and the lost-terminal tests of the model and of the engine bench run at 128 (all pass) and at 16
(the 30 dB cases stay in as known misses). The sweep keeps its floor of 512, at which the SIR bar is
reported, and the register's reset value stays 0. Not run: pilot SNRs under 30 dB, and the top-level
testbench at 128 (it writes 2,048).
