# Full design place and route, third attempt, 2026-12-23

This run lays out the image again after the mends of the calibration window, the pivot floor, the
lane fault, the register latching, the MAC change, the clip count, the DAC pins in reset and the
window writes. The sources are commit f19ec39, cloned fresh, and the run is the make target itself
with seed 1 committed again and seeds 2, 3 and 4 beside it:

```
make -j4 pnr
```

The flow is unchanged from `runs/2026-12-21-full-pnr-2`: flattened synthesis, nextpnr-ecp5 0.11.1
with `--85k --package CABGA554 --speed 7 --placer static --threads 1`, router1, every clock
constrained from `constraints/barrage.lpf`, no allow-fail or allow-unconstrained option.
Commits after f19ec39 up to the one that adds this record change tests, documents and the
Makefile's test settings only, not `rtl/`, `constraints/` or `flow/`.

| Seed | clk_core | clk_weight | sclk_rx | clk_sys | rgmii_rxc | osc_clk | Routing |
|---|---|---|---|---|---|---|---|
| target (MHz) | 92.16 | 61.44 | 92.16 | 125.00 | 125.00 | 25.00 | |
| 1 (committed) | not routed | | | | | | 41,378 overused wires after about 190 minutes of routing, not falling; ended by the machine's shutdown |
| 2 | not routed | | | | | | 4,166 overused wires after about 190 minutes of routing; ended by the machine's shutdown |
| 3 | 54.55 (fail) | 78.76 | 113.49 | 108.47 (fail) | 144.72 | 165.32 | 166.3 minutes |
| 4 | 60.63 (fail) | 75.52 | 114.59 | 132.87 | 138.77 | 139.41 | 114.2 minutes |

Seeds 3 and 4 routed, each with nextpnr's exit code 1 for the failing clocks, and the configuration
of seed 4 packs with ecppack (1,826,302 bytes). The machine shut down while seeds 1 and 2 were
still routing, and its cache went with it: the logs, reports and routed netlists of this run are
lost, and the figures above and the excerpts below were read from the reports while the run was
live. The committed seed 1 did not route, as in the second attempt, so `make pnr` fails its rule
(the committed seed and one of three others meeting every clock) on two counts. The run is
repeated from a fresh clone of commit 2eaf6cc, whose `rtl/`, `constraints/` and `flow/` are
those of f19ec39, in `runs/2026-12-23-full-pnr-4`.

Placement took about 13 minutes a seed. Routing is far slower than in the second attempt (36 to
58 minutes there). The packed design is nearly the same size (63,240 logic cells against 62,962),
and the load on the machine in the first hour of routing was about 22 on 15 cores while test runs
shared it, so part of the difference is wall time lost to that load. No hold violation is reported,
but nextpnr gives the clock network no delay and does not time hold (DR-16).

## Utilization

| | Second attempt (a457c68) | This run (f19ec39) |
|---|---|---|
| LUTs after synthesis, hierarchy kept | 58,769 | 58,884 |
| Registers after synthesis | 44,848 | 44,892 |
| LUT RAMs (TRELLIS_DPR16X4) | 854 | 862 |
| Logic cells packed (TRELLIS_COMB), flattened | 62,962 (75.3%) | 63,240 (75.6%) |
| Registers packed | 43,547 (52.1%) | 43,591 (52.1%) |
| EBR | 192 of 208 | 192 of 208 |
| Multipliers | 141 of 156 | 141 of 156 |

The mends cost about 115 LUTs in all. The largest are the rst_core gate on the 72 DAC nibble bits
(72 LUTs) and the engine's per-user floor, which carries each user's column shift to the compare.

## What limits clk_core

The worst clk_core path of seed 4 again runs between units without a register. The precoder's
inverse-transform valid selects the inverse mode in the FFT sharing logic, which then negates the
imaginary rail of the sample that an FFT core writes into its delay memory. The path crosses the
die twice and spends 13.5 of its 16.5 ns in routing:

```
clk-to-q  0.46   0.46 Source core.precode.ifft_valid_TRELLIS_FF_Q.Q
routing   4.24   4.70 Net core.tx_ifft_valid (22,77) -> (50,30)
logic     0.21   4.91 Source core.fft[0].transform.inverse_LUT4_Z.F
routing   5.11  10.02 Net core.core_inverse (50,30) -> (10,83)
...
setup     0.20  16.49 Source core.fft[1].transform.delay_memory.0.0.DIA10
Info: 2.96 ns logic, 13.53 ns routing
```

The worst clk_core path of seed 3 starts at the estimator's accumulate reset and ends at the
clock enable of the sharing logic's queue (1.10 ns logic, 17.23 ns routing). In the second attempt
the worst path came from an FFT core's output valid through the same sharing logic into the
estimator. Both are control decisions of `fft_share` taken in the cycle
they are used by units placed far apart, and the fix planned in the second attempt's record
(registering the sharing decisions and the estimator's start and swap decisions, then
replicating the reset and strobe enables per unit) applies to both. It was not made here, since
this run only lays out the mends.

The worst clk_sys path is still the register bank's shadow-copy enable on both routed seeds: 8.34
ns of routing on seed 3, which fails at 108.47 MHz, and 6.65 ns on seed 4, which passes at 132.87
MHz.

## Placement

`placement.png` is seed 4, coloured by unit (key below). The four FFT cores (red, brown, purple,
pink) fill the lower half and the left, the estimator (orange) sits in the middle and the upper
right, and the weight engine (blue) holds the right edge.

Colour key: core.engine #1f77b4, core.estimator #ff7f0e, core.precode #2ca02c, core.fft[0]
#d62728, core.fft[3] #9467bd, core.fft[1] #8c564b, core.fft[2] #e377c2, core.fronthaul #bcbd22,
core.receive #17becf, core.transmit #aec7e8, core.timing #ffbb78, core.mapper #98df8a,
core.slot_weights #ff9896, sequencer #c5b0d5, core.user_buffers #c49c94, smaller units and
top-level logic #7f7f7f, I/O pads white boxes, PLLs magenta boxes, clock buffers and dividers
black boxes, empty tiles light grey.

## Not checked

Hold and the clock network delay (DR-16), the routed crossing delays against the crossing table
(no script reads them), and the bitstream of any seed other than the one named above.
