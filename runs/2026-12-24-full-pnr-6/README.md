# Full design place and route, sixth attempt, 2026-12-24

The fifth attempt (`runs/2026-12-23-full-pnr-5`, commit 593030e) named four paths that limited it.
This run lays out the mends of all four, commit d09a3fd:

- `timing_frame`: the PPS window, window-end, offset-zero and count-zero compares are registered in
  every cycle, with PPS_OFFSET and PPS_WINDOW held in the same cycle (seed 1's clk_core path).
- `fft_rotator`: the three products use MULT18X18D blocks with their own input and output
  registers (`fft_multiplier`), so a far multiplier costs a route in and a route out in separate
  cycles (seeds 2 and 4).
- `register_bank`: each TX_SCALE register takes a kept write enable of its own (seed 4's clk_sys).
- `payload_fifo`: the synchronized read pointer is held once more before it is decoded (seed 2's
  rgmii_rxc).

The run is the make target, started on the working tree before it was committed as d09a3fd:

```
make -j4 pnr
```

The content stamp of its flattened synthesis equals that of `rtl/` and `flow/synth.tcl` at d09a3fd
(`c1a3a59e...`). The flow is unchanged: flattened synthesis, nextpnr-ecp5 0.11.1 with `--85k
--package CABGA554 --speed 7 --placer static --threads 1`, router1.

## Result: no seed routed

Every seed failed in routing with one arc of the ground net that has no route:

```
seed 1  Warning: Failed to find a route for arc 3031 of net $PACKER_GND_NET.   after 1,336 s of routing
seed 2  Warning: Failed to find a route for arc 1231 of net $PACKER_GND_NET.   after 3,082 s
seed 3  Warning: Failed to find a route for arc 3417 of net $PACKER_GND_NET.   after 2,025 s
seed 4  Warning: Failed to find a route for arc 1976 of net $PACKER_GND_NET.   after 1,332 s
        ERROR: Routing design failed.
```

The new `fft_multiplier` tied the 36 shift inputs (SRIA, SRIB) of each of its 48 blocks to ground.
Those inputs are reached only from the neighbouring block's shift outputs, not from general
routing. Yosys leaves them open on the multipliers it infers. The cause was shown out of context
on 78 registered multipliers alone (one design, seed 1):

```
SRIA and SRIB tied to ground   Warning: Failed to find a route for arc 2415 of net $PACKER_GND_NET.  exit 1
SRIA and SRIB left open        Program finished normally                                               exit 0
```

Commit b7a1b0f leaves the inputs open. `make -j4 pnr` of b7a1b0f was started at once. Its
placements differ from those of d09a3fd (wire 647,236, 722,759, 706,838 and 724,943 on seeds 1 to
4; placer estimates of clk_core 58.62, 50.53, 49.34 and 41.59 MHz). When this record landed its
four seeds had routed for 1,368 to 1,524 seconds with no unroutable arc (31,165 to 84,938
overused wires, still falling), past the 1,332 to 1,336 seconds at which seeds 1 and 4 of
d09a3fd had failed. That run stops with this session, so no routed figure of the four mends
exists yet.

## Placement

Placement is not affected by the unroutable arcs, and the placer's own estimates after placement
are below. They are estimates without routing and are not comparable with routed figures. The
fifth attempt's estimate exists for seed 3 only.

| Placement estimate (MHz) | seed 1 | seed 2 | seed 3 | seed 4 | seed 3 at 593030e |
|---|---|---|---|---|---|
| clk_core | 54.35 | 59.83 | 47.40 | 53.20 | 58.16 |
| clk_sys | 112.44 | 98.31 | 109.67 | 123.33 | 94.95 |
| clk_weight | 75.95 | 59.00 | 55.34 | 57.56 | 57.80 |
| sclk_rx | 93.38 | 95.18 | 95.27 | 95.27 | 97.59 |
| rgmii_rxc | 144.72 | 135.17 | 114.10 | 129.89 | not recorded |
| Wire after placement | 671,740 | 769,616 | 670,108 | 714,033 | 691,117 |

The packed image is 63,358 logic cells (75.7%) and 41,179 registers (49%), against 63,305 and
44,257 at 593030e: the DSP blocks' registers replace about 3,100 fabric registers of the
rotators. 141 of 156 multipliers are used, as before.

`placement.png` is seed 1, placed again alone with `--no-route` from the same netlist (it ends at
the same wire, 671,740), coloured with `tools/placement_png.py --depth 2`. The engine now holds
the upper right, the estimator the middle and lower right, the fronthaul the top middle, the
precoder the left middle and the FFT cores the lower left and bottom.

## Not checked

Routed timing of any seed, hold, the routed crossing delays, and the bitstream.
