# Full design place and route, fourth attempt, 2026-12-23

The third attempt (`runs/2026-12-23-full-pnr-3`) lost seeds 1 and 2 and every report to a machine
shutdown. This run repeats it from a fresh clone of commit 2eaf6cc, whose `rtl/`, `constraints/`
and `flow/` are those of f19ec39, with the make target itself:

```
make -j4 pnr
```

The flow is unchanged: flattened synthesis, nextpnr-ecp5 0.11.1 with `--85k --package CABGA554
--speed 7 --placer static --threads 1`, router1, every clock constrained from
`constraints/barrage.lpf`, no allow-fail or allow-unconstrained option. The machine carried no
other load but the test runs of this session, and routing took 88 to 165 minutes a seed.

| Seed | clk_core | clk_weight | sclk_rx | clk_sys | rgmii_rxc | osc_clk | Routing |
|---|---|---|---|---|---|---|---|
| target (MHz) | 92.16 | 61.44 | 92.16 | 125.00 | 125.00 | 25.00 | |
| 1 (committed) | not routed | | | | | | stopped after 174 minutes of routing with 39,690 overused wires, after an hour between 40,000 and 55,000 |
| 2 | 61.28 (fail) | 72.23 | 114.08 | 121.37 (fail) | 140.27 | 167.31 | 165.2 minutes |
| 3 | 54.55 (fail) | 78.76 | 113.49 | 108.47 (fail) | 144.72 | 165.32 | 134.8 minutes |
| 4 | 60.63 (fail) | 75.52 | 114.59 | 132.87 | 138.77 | 139.41 | 88.2 minutes |

The committed seed 1 does not route, as in the second and third attempts, and no seed meets
clk_core, so `make pnr` fails its rule (the committed seed and one of three others meeting every
clock). clk_sys fails on seeds 2 and 3 and passes on seed 4.

Seeds 3 and 4 give, to the hundredth of a megahertz, the figures of the third attempt, and their
worst paths are the same nets: synthesis and nextpnr with one thread are deterministic on the same
sources, so the third attempt's figures stand as this run's. Each routed seed exits with 1 for its
failing clocks, and `tools/pnr_report.py` reports 0 hold violations, which means little since
nextpnr gives the clock network no delay and does not time hold (DR-16). The configuration of seed 4
packs with the Makefile's `ecppack --compress` (1,826,302 bytes).

After placement the seeds that route slowest or not at all are those that leave the most wire
(placer's last line):

| Seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| Wire after placement | 762,871 | 758,667 | 726,316 | 718,164 |

## What limits clk_core and clk_sys

`tools/pnr_report.py` on seeds 2, 3 and 4:

```
seed 2  clock '$glbnet$clk_core'  1.31 ns logic  15.01 ns routing
        core.estimator.cores[0].accumulate.rst_TRELLIS_FF_Q.Q -> core.share.queue[0]_TRELLIS_FF_Q_2.CE
seed 2  clock '$glbnet$clk_sys'   0.88 ns logic   7.36 ns routing
        core.fronthaul.cross_parser_fields.source_reset_TRELLIS_FF_Q.Q -> core.fronthaul.registers.bank.shadow_copy_TRELLIS_FF_Q_99.CE
seed 3  clock '$glbnet$clk_core'  1.10 ns logic  17.23 ns routing
        core.estimator.cores[0].accumulate.rst_TRELLIS_FF_Q.Q -> core.share.queue[3]_TRELLIS_FF_Q_8.CE
seed 3  clock '$glbnet$clk_sys'   0.88 ns logic   8.34 ns routing
        core.fronthaul.cross_parser_fields.source_reset_TRELLIS_FF_Q.Q -> core.fronthaul.registers.bank.shadow_copy_TRELLIS_FF_Q_97.CE
seed 4  clock '$glbnet$clk_core'  2.96 ns logic  13.53 ns routing
        core.precode.ifft_valid_TRELLIS_FF_Q.Q -> core.fft[1].transform.delay_memory.0.0.DIA10
seed 4  clock '$glbnet$clk_sys'   0.88 ns logic   6.65 ns routing
        core.fronthaul.cross_parser_fields.source_reset_TRELLIS_FF_Q.Q -> core.fronthaul.registers.bank.shadow_copy_TRELLIS_FF_Q_72.CE
```

Seed 3's clk_core path, from nextpnr's critical path report:

```
clk-to-q  0.46   0.46 Source core.estimator.cores[0].accumulate.rst_TRELLIS_FF_Q.Q
routing   8.27   8.73 Net rst_core (97,7) -> (10,84)
logic     0.21   8.94 Source core.fft[0].transform.accept_LUT4_Z.F
routing   2.27  11.21 Net core.precode.ifft_start_LUT4_D_Z[0] (10,84) -> (35,71)
logic     0.21  11.42 Source core.fft[0].transform.out_start_LUT4_C_Z_LUT4_Z.F
routing   4.98  16.40 Net core.share.known_LUT4_Z_D_LUT4_Z_C_LUT4_B_Z[1] (35,71) -> (76,24)
logic     0.22  16.62 Source core.share.queue[3]_TRELLIS_FF_Q_CE_PFUMX_Z_BLUT_LUT4_Z.OFX
routing   1.71  18.33 Net core.share.queue[3]_TRELLIS_FF_Q_CE (76,24) -> (74,45)
```

The flop that drives `rst_core` here is one that synthesis merged with the estimator's accumulate
reset, and `rst_core` enters the FFT core's accept logic combinationally. The path then runs
through the precoder's inverse-transform start and the sharing logic's queue enable, crossing the
die three times. Seed 4's path (third attempt's record) goes from the precoder's inverse-transform
valid through the same sharing logic into an FFT core's delay memory. Both need what the second
attempt's record planned: register the sharing decisions and the estimator's start and swap
decisions, and give each unit its own copy of the reset and strobe enables. That is not done.

clk_sys fails on every seed where it fails through the register bank's shadow-copy enable: the
reset of the parser-field crossing enables about a hundred shadow registers spread over the
fronthaul's area (6.65 to 8.34 ns of routing). Registering the enable and copying it per register
group is the same kind of fix and is not done either.

## Placement

`placement.png` is seed 3 (seed 4's is in the third attempt's record), coloured by unit: the
engine (blue) fills the lower right, the estimator (orange) the upper middle and right, the
precoder (green) the left, FFT core 0 (red) spreads over the upper left and the middle, and the
other three FFT cores (brown, purple, pink) the lower left. Colour key as in the third attempt's
record.

## Not checked

Hold and the clock network delay (DR-16), the routed crossing delays against the crossing table,
the bitstream of any seed other than 4, and whether seed 1 would route given more time.
