# Full design place and route, second attempt, 2026-12-21

This is the first place and route of the whole image that finished. The sources are commit a457c68,
cloned fresh, and the run is the make target itself:

```
make -j4 pnr BUILD=build
```

It synthesizes the flattened netlist (`synth_ecp5` without `-noflatten`, `flow/synth.tcl` with
`FLATTEN=1`) and runs nextpnr-ecp5 0.11.1 with `--85k --package CABGA554 --speed 7 --placer static
--threads 1`, the router left at its default (router1), seeds 1 to 4 side by side, every clock
constrained from `constraints/barrage.lpf`. No allow-fail or allow-unconstrained option is used,
so nextpnr exits with 1 when a clock fails and still writes its report and routed netlist.

| Seed | clk_core | clk_weight | sclk_rx | clk_sys | rgmii_rxc | osc_clk | Routing |
|---|---|---|---|---|---|---|---|
| target (MHz) | 92.16 | 61.44 | 92.16 | 125.00 | 125.00 | 25.00 | |
| 1 (committed) | not routed | | | | | | stopped after 111 minutes with 23,999 overused wires |
| 2 | 75.58 (fail) | 80.26 | 125.79 | 153.70 | 140.43 | 145.22 | 46.6 minutes |
| 3 | 58.39 (fail) | 78.68 | 129.10 | 145.39 | 150.67 | 139.14 | 35.9 minutes |
| 4 | 72.01 (fail) | 78.91 | 119.57 | 101.76 (fail) | 143.74 | 138.26 | 58.3 minutes |

Seeds 2 to 4 routed, each with nextpnr's exit code 1 for the failing clocks. The committed seed 1
placed like the others but its placement left the most wire (729,215 against 655,301 to 678,001 at
annealing iteration 15), and router1 was still reducing overuse, by about 500 wires a minute,
when it was stopped at 18:22 so that this record could land. It did not finish.

clk_core is missed on every routed seed, by 18% at best (seed 2). clk_weight, sclk_rx, rgmii_rxc
and osc_clk pass on all three, and clk_sys on two. No hold violation is reported, but nextpnr gives the ECP5 clock network no delay and does not time hold, so
that figure means little (DR-16).

## Utilization

The first attempt (runs/2026-12-21-full-pnr-1) needed 98.9% of the logic cells and never
finished placement. Since then every large unit has lost a quarter to a third of its registers and
some of its LUTs, bit for bit against the model (the unit records of 2026-12-21 ending in
`-area-2`), and place and route takes the flattened netlist.

| | First attempt (90b5926 tree) | This run (a457c68) |
|---|---|---|
| LUTs after synthesis, hierarchy kept | 72,090 | 58,769 |
| Registers after synthesis | 69,899 | 44,848 |
| LUT RAMs (TRELLIS_DPR16X4) | 960 | 854 |
| Logic cells packed (TRELLIS_COMB), flattened | 82,712 of 83,640 (98.9%) with hierarchy | 62,962 (75.3%) |
| Registers packed | 83.6% | 43,547 (52.1%) |
| EBR | 166 | 192 of 208 (92%) |
| Multipliers | 143 | 141 of 156 (90%) |

Per unit, from `make synth` (hierarchy kept) on the same commit, against the requirements' LUT
estimates:

| Unit | LUT | Estimate | FF | EBR | MULT | DPR16X4 |
|---|---|---|---|---|---|---|
| lvds_rx | 1,990 | 3,600 | 2,910 | 0 | 0 | 80 |
| fft_core x4 | 20,264 | 18,000 | 16,404 | 56 | 56 | 144 |
| pilot_est | 7,598 | 3,000 | 5,829 | 23 | 9 | 74 |
| weight_engine | 13,060 | 8,000 | 6,856 | 14 | 28 | 296 |
| precoder | 5,547 | 5,600 | 5,480 | 4 | 48 | 228 |
| user_map | 1,053 | 1,600 | 417 | 12 | 0 | 0 |
| lvds_tx | 1,599 | 4,000 | 1,378 | 51 | 0 | 0 |
| fronthaul with registers | 4,366 | 2,500 | 3,697 | 4 | 0 | 32 |
| timing | 1,781 | 1,800 | 1,060 | 1 | 0 | 0 |
| core glue and stores | 1,272 | - | 677 | 26 | 0 | 0 |
| clocks, sequencer, top | 239 | - | 140 | 0 | 0 | 0 |
| Total | 58,769 | 48,100 | 44,848 | 191 | 141 | 854 |

Placement took 12 to 15 minutes a seed, and routing 36 to 58 minutes on the seeds that finished.

## What limits clk_core

The worst clk_core path on seed 3 is combinational from an FFT core's output valid through the FFT
sharing logic into the estimator's pilot control, eight LUTs deep, with 14.7 of its 17.1 ns in
routing:

```
clk-to-q  0.46  0.46 Source core.fft[0].transform.out_valid_TRELLIS_FF_Q.Q
routing   2.94  3.40 Net core.core_out_valid[0] (47,67) -> (105,67)
routing   1.92  5.53 Net core.estimator.start_taken_LUT4_Z_D[2] (105,67) -> (71,67)
routing   2.16  7.90 Net core.share.known_LUT4_Z_D[2] (71,67) -> (110,67)
routing   1.18 10.53 Net core.estimator.start_taken_LUT4_Z_D[3] (110,67) -> (95,67)
routing   3.32 14.06 Net core.estimator.lane_slot_LUT4_C_Z[3] (95,67) -> (52,47)
routing   2.02 16.29 Net core.estimator.swap_now (52,47) -> (67,62)
setup     0.36 17.13 Source core.estimator.swap_pending_TRELLIS_FF_Q.LSR
2.48 ns logic, 14.65 ns routing
```

On seeds 2 and 4 the worst path is the same logic entered from `rst_core`: the reset reaches an FFT
core's accept term 4.0 to 6.1 ns away, and the sharing logic's queue enables are two more die-wide
routes further (13.2 and 13.9 ns in all, 1.1 ns of it logic). On seed 4, clk_sys misses through the
register bank's shadow-copy enable, which fans out from the bank at (28,9) to copies placed beside
their users across the die (9.83 ns, 8.95 ns of it routing).

Out of context every unit meets 122.88 MHz on at least two seeds, so the loss is at the unit
boundaries. `fft_share` and `pilot_est` pass the FFT cores' valid and start straight into the
estimator's control without a register, and in the placement the four FFT cores and the estimator
are spread across the die (the picture shows `core.fft[0]` in several pieces). Seed 3's slack histogram
puts at most about 2,600 of some 86,000 endpoints below zero, so the fix is local:

1. register the FFT outputs in `fft_share` before any decision is made on them, and register the
   estimator's start and swap decisions, each one cycle that the main path budget can carry
   (1,586 cycles of symbol 4 margin),
2. replicate the high-fanout clk_core controls (`rst_core` drives 2,126 register resets, the
   timing unit's sample enable 722 clock enables) per unit,
3. then, if clk_core still misses, floorplan regions for the four FFT cores as the plan's risk
   table proposes.

## Placement

![placement](placement.png)

Seed 3, coloured by unit inside the core (`tools/placement_png.py --depth 2`). The key:
Colour key: core.engine #1f77b4, core.estimator #ff7f0e, core.precode #2ca02c, core.fft[0] #d62728, core.fft[3] #9467bd, core.fft[2] #8c564b, core.fft[1] #e377c2, core.fronthaul #bcbd22, core.receive #17becf, core.transmit #aec7e8, core.timing #ffbb78, core.mapper #98df8a, core.slot_weights #ff9896, sequencer #c5b0d5, core.user_buffers #c49c94, smaller units and top-level logic #7f7f7f, I/O pads white boxes, PLLs magenta boxes, clock buffers and dividers black boxes, empty tiles light grey.

## Exploratory runs that decided the settings

Before this run we placed a snapshot of the working tree of 14:21 (on commit 213130f, with units
half way through their area work) to see whether the static placer legalizes at this fill at all.
It packed to 67,411 logic cells (80.6%) and 45,314 registers (54%), and it legalized in about ten
minutes, where the first attempt at 98.9% and 83.6% had not legalized in 93. The registers were the
difference: at 79% the heap placer had failed to find slices with matching clock, reset and enable,
and at 54% neither placer had trouble.

That snapshot did not route in time. router1 brought the overused wires down to 23,578 after 72
minutes and was then falling by about 100 every thousand arcs, so it was stopped. router2 on the
same placement went from 100,645 to 18,530 overused wires in ten iterations and then rose again
(22,684 at iteration 15), so it was stopped as well. We kept router1 and cut the fill further, which
brought the fill to 75.3% and let seed 3 route in 36 minutes.

The heap placer was run once beside this run on the same netlist (seed 1, `--placer heap`). It
placed without trouble, but its routing was still at 221,788 overused wires after 21 minutes,
against 77,659 for seed 3 of the static placer at 16 minutes, and its post-placement estimate for
clk_core was 43.5 MHz. It was stopped.

## Not checked

- Hold. nextpnr reports no hold violation, but it gives the clock network no delay.
- The crossings' routed delays against the limits of the crossing table ("Clock and reset plan",
  section "Crossings"). `tools/pnr_report.py` lists the largest delay per pair of clocks (below),
  but no script compares them with the table's limits yet.
- The bitstream of the committed seed. `make pnr` packs seed 1 with ecppack, which had not routed.
  Seed 2's configuration was packed by hand (`ecppack --compress`), which took 3 seconds and wrote
  1,808,313 bytes.
- The marker capture margin (DR-16).

Largest cross-domain delays, seed 3:

```
Max delay posedge clk_core -> posedge clk_sys    : 2.78 ns
Max delay posedge clk_sys  -> posedge clk_core   : 5.16 ns
Max delay posedge clk_weight -> posedge clk_core : 2.19 ns
Max delay posedge clk_core -> posedge clk_weight : 1.43 ns
Max delay posedge sclk_rx  -> posedge clk_core   : 2.15 ns
Max delay posedge rgmii_rxc -> posedge clk_core  : 5.86 ns
Max delay posedge osc_clk  -> posedge clk_core   : 9.32 ns (reset release into the transmit gearing)
```

## Committed seed

Seed 1 was the committed seed of this run. Its placement left the most wire and it was the only
seed still routing an hour in, so `make pnr` commits seed 2 from now on, which had the best
clk_core figure of this run, and runs seeds 1, 3 and 4 beside it.
