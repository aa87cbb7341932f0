# Full design place and route, fifth attempt, 2026-12-23

The third and fourth attempts (commits f19ec39 and 2eaf6cc) were slower than the second (a457c68)
on every routed seed, although their RTL differed only by about 115 LUTs of mends. This run lays
out commit 593030e, which registers the decisions of the FFT sharing logic, gives every core unit
its own copy of `rst_core`, gives the pin gates their own reset synchronizer and takes the
register bank's shadow copy through registered group enables. The run is the make target itself,
started on the working tree of 593030e before it was committed:

```
make -j4 pnr
```

The flow is unchanged: flattened synthesis, nextpnr-ecp5 0.11.1 with `--85k --package CABGA554
--speed 7 --placer static --threads 1`, router1, every clock constrained from
`constraints/barrage.lpf`, no allow-fail or allow-unconstrained option. The working tree differed
from the commit only in the header comment of `rtl/common/reset_copies.v`. A second flattened
synthesis of the committed file gave the same cells, nets and ports, apart from the source-line
attributes.

## Cause of the slowdown

We placed seed 3 of a457c68 and of 2eaf6cc again, without routing (`--no-route`), from fresh
clones. Placement is deterministic here: 2eaf6cc ended at the wire length that the fourth attempt
recorded for its seed 3 (726,316). `net_spread.py` reads the driver site and the sinks of
`rst_core` from the placed netlists:

```
a457c68  driver at X62/Y3  sinks 2367, 131 at X120 or beyond, TRELLIS_COMB.C 129
2eaf6cc  driver at X97/Y7  sinks 2397, 192 at X120 or beyond, TRELLIS_COMB.C 193
593030e  driver at X76/Y17 sinks 17 (the copies), none at X120 or beyond
```

The 64 more LUT inputs at the right-hand edge are the DAC nibble gate. They pulled the one
`rst_core` flop 35 columns to the right, away from the FFT cores on the left, where the reset
entered the accept logic combinationally. The placer's own estimate of clk_core on seed 3 fell
from 39.57 to 36.16 MHz, and the wire after placement rose from 654,518 to 726,316. That is cause 1
of the two that were suspected. The window-cut terms were not separated from it, because both
mends are gone from the critical paths now.

| Placement estimate, seed 3 (MHz) | a457c68 | 2eaf6cc | 593030e |
|---|---|---|---|
| clk_core | 39.57 | 36.16 | 58.16 |
| clk_sys | 101.08 | 71.74 | 94.95 |
| clk_weight | 69.26 | 59.87 | 57.80 |
| sclk_rx | 109.82 | 92.07 | 97.59 |
| Wire after placement | 654,518 | 726,316 | 691,117 |

## Result

| Seed | clk_core | clk_weight | sclk_rx | clk_sys | rgmii_rxc | osc_clk | Routing |
|---|---|---|---|---|---|---|---|
| target (MHz) | 92.16 | 61.44 | 92.16 | 125.00 | 125.00 | 25.00 | |
| 1 (committed) | 69.53 (fail) | 77.40 | 124.70 | 136.67 | 138.91 | 160.49 | 119.0 minutes |
| 2 | 69.80 (fail) | 71.94 | 119.10 | 145.77 | 122.07 (fail) | 157.31 | 193.2 minutes |
| 3 | not routed | | | | | | still routing after 262 minutes with 5,026 overused wires (36,000 an hour and a half earlier) when this record was written, and stopped with the session |
| 4 | 74.15 (fail) | 78.68 | 115.81 | 124.32 (fail) | 146.18 | 153.89 | 139.5 minutes |

Before and after, on the seeds that routed:

| Seed | clk_core a457c68 | clk_core 2eaf6cc | clk_core 593030e | clk_sys a457c68 | clk_sys 2eaf6cc | clk_sys 593030e |
|---|---|---|---|---|---|---|
| 1 | not routed | not routed | 69.53 | not routed | not routed | 136.67 |
| 2 | 75.58 | 61.28 | 69.80 | 153.70 | 121.37 | 145.77 |
| 3 | 58.39 | 54.55 | not routed | 145.39 | 108.47 | not routed |
| 4 | 72.01 | 60.63 | 74.15 | 101.76 | 132.87 | 124.32 |

The committed seed 1 routes for the first time in five attempts. clk_core rises over the fourth
attempt on seeds 2 and 4 and is above 58.39 MHz on every routed seed, but its best figure, 74.15 MHz
on seed 4, stays under the 75.58 MHz of the second attempt, and no seed meets 92.16 MHz. clk_sys
meets 125 MHz on the committed seed and on seed 2, and misses it by 0.68 MHz on seed 4. On seed 2
rgmii_rxc misses 125 MHz for the first time (122.07 MHz), on the payload FIFO's pointer
synchronizer to `read_seen` (2.54 ns logic, 5.65 ns routing), a path that the mends did not touch
and that passes at 138.91 and 146.18 MHz on seeds 1 and 4. `make pnr` therefore
still fails its rule. `tools/pnr_report.py` reports 0 hold violations, which means little because
nextpnr gives the clock network no delay (DR-16). Seed 1's configuration packs with
`ecppack --compress` as part of the target.

## What limits clk_core and clk_sys now

No worst clk_core path passes through `fft_share` or a copy of `rst_core`, and no worst clk_sys path through the shadow-copy enable. On seed 2 the worst clk_sys path starts at `rst_sys` and passes.

```
seed 1  clock '$glbnet$clk_core'  3.76 ns logic  10.63 ns routing
        core.fronthaul.registers.core.pps_window_TRELLIS_FF_Q_3.Q -> core.timing.beam.state_TRELLIS_FF_Q_2.DI
seed 1  clock '$glbnet$clk_sys'   1.29 ns logic   6.03 ns routing
        core.fronthaul.registers.bank.mdio_start_TRELLIS_FF_Q.Q -> core.fronthaul.registers.mdio.capture_TRELLIS_FF_Q_5.CE
seed 2  clock '$glbnet$clk_core'  3.96 ns logic  10.37 ns routing
        core.fft[0].transform.pairs[0].general.rotator.s_minus_c_2_TRELLIS_FF_Q_17.Q -> ...rotator.imag_3_TRELLIS_FF_Q_2.M
seed 4  clock '$glbnet$clk_core'  3.96 ns logic   9.53 ns routing
        core.fft[2].transform.pairs[0].general.rotator.c_1_TRELLIS_FF_Q_14.Q -> ...rotator.common_2_TRELLIS_FF_Q_2.M
seed 4  clock '$glbnet$clk_sys'   1.29 ns logic   6.75 ns routing
        core.fronthaul.registers.bank.write_select_TRELLIS_FF_Q_1.Q -> core.fronthaul.registers.bank.tx_scale[0]_TRELLIS_FF_Q.CE
```

On seed 1 the path runs inside the timing unit, ten LUTs deep: the PPS window compare of
`timing_frame` (`in_window` over a 25-bit tick), the aligning edge, `restart`, `realign`, the
window cut and the beam state. It only acts at sample phase 2, so registering `in_window` and
`realign` a phase ahead would cut it without changing behaviour. On seeds 2 and 4 an FFT core's
twiddle rotator reaches a multiplier that the placer put 40 to 55 columns and 37 to 49 rows away
(4.72 to 5.21 ns on each of the two nets), because 141 of the 156 multipliers are used. The multipliers' own input and output
registers, which Yosys does not use, would take those routes off the cycle. On clk_sys the bank's
host registers for TX_SCALE now sit beside their shadow group across the die, and their write enable
reaches them in 6.75 ns. None of these three fixes is made in this run.

Routing took 119, 193 and 140 minutes on seeds 1, 2 and 4, against 88 to 165 in the fourth attempt.
Seed 3 was still routing, 262 minutes in, when this record landed, and no result of it exists. It is
the seed with the least wire after placement, so that figure no longer orders the seeds by routing
time as it did in the fourth attempt.

## Fronthaul alone

The register bank's change was also timed out of context, `make ooc UNIT=fronthaul
OOC_SEEDS="1 2 3"` on the same sources. clk_sys reaches 161.71, 170.15 and 172.06 MHz against its
166.67 MHz out-of-context target (clk_core 142.37 to 148.57 MHz against 122.88), so the unit still
misses on one seed of three, now through the host SPI's chip-select enable
(`registers.spi.cs_n` to `registers.spi.shift`, 1.29 ns logic, 4.89 ns routing on seed 1). The
shadow copy is no longer among its worst paths.

## Placement

`placement.png` is seed 1, coloured by unit with `tools/placement_png.py --depth 2` (key in the
fourth attempt's record, with `core.share` now drawn on its own). The engine holds the lower right,
the estimator the upper and middle right, the fronthaul the top, the precoder and mapper the left
middle, and the FFT cores the left and bottom.

## Not checked

Hold and the clock network delay (DR-16), the routed crossing delays against the crossing table,
and the bitstream of any seed other than 1. No ECO or patch script exists for this image.
