# barrage-mimo

Production baseband image of an eight-chain hybrid-beamforming radio unit, written in Verilog for the Lattice LFE5U-85F, speed grade 7, CABGA554. Every 0.5 ms slot it estimates the channel of four single-antenna users from one uplink pilot symbol, applies reciprocity calibration, computes regularized zero-forcing weights for 100 subcarrier groups and precodes two downlink symbols through the IFFT to the LVDS DACs. The specification is in `doc/` (start at `doc/index.rst`), the bit-exact Python model in `model/`, the RTL in `rtl/`, and the records of decisive runs in `runs/`.

## Where the design stands

Every unit of the image is written and integrated into the real core, and each has a testbench written from the specification by an engineer other than its author. The image does not yet place on the device: it needs 98% of the logic cells, against the requirements' estimate of about 58%. The weight engine meets its cycle budget. The SIR bar of the model sweep is missed for 11 users in 1,000 channel draws, all from pivot-floor decisions at rounding level.

| Item | State | Figure | Source |
| --- | --- | --- | --- |
| Pin and bank plan | frozen | 125 pins, 36 LVDS pairs, checked against the Trellis database; I/O ring placed and routed clean on four seeds | `runs/2026-12-21-io-ring` (working tree on 9c374cc, committed as eb9f392) |
| Model sweep, 0.5 dB SIR bar | not met | 1,000 draws, 11 misses, worst 1.366 dB (seed 127, user 2) | `runs/2026-12-21-model-sweep-2`, commit dbdd6d4 |
| Weight engine, 100 groups | met | 5,684 of 6,200 clk_weight cycles | `tests/test_unit_engine.py`, commit dbdd6d4 |
| Main path, symbol 4 margin | met by budget sum | 1,586 clk_core cycles; the top-level run measured 1,646 | `doc/design.rst`, section "Main path budget" |
| Whole-image fill | not met | 72,090 LUTs after synthesis against 48,100; 82,712 of 83,640 logic cells when packed | `runs/2026-12-21-full-pnr-1` (working tree on 90b5926) |
| Full-size place and route | failed | no seed finished placement, so no clock has a routed figure | `runs/2026-12-21-full-pnr-1` |
| Top-level testbench | partly passing | 79 of 95 checks pass with the integrated core | `doc/top_testbench.rst` (working tree on 1b545c8) |

Out-of-context timing of each unit, against a third above its clock (122.88 MHz for clk_core and sclk_rx, 81.92 MHz for clk_weight, 166.67 MHz for clk_sys and rgmii_rxc):

| Unit | Fmax per seed (MHz) | LUT4 out of context (estimate) | Run |
| --- | --- | --- | --- |
| fft_core, one of four | 130.8, 135.0, 133.9 | 6,617 (4,500) | `runs/2026-12-21-fft-area` |
| weight_engine | 86.51, 93.72, 89.17 | 16,217 (8,000) | `runs/2026-12-21-engine-area` |
| pilot_est | 127.71, 121.76 (miss), 126.63, 125.74 | 9,058 (3,000) | `runs/2026-12-21-pilot-est-resize` |
| precoder | 134.77, 132.22 | 8,210 (5,600) | `runs/2026-12-21-precoder-tx-ooc` |
| user_map | 132.28, 134.12 | 1,151 (1,600) | `runs/2026-12-21-precoder-tx-ooc` |
| lvds_tx | 148.28, 144.68 | 1,701 (4,000) | `doc/units/lvds_tx.rst`, section "Resources" |
| lvds_rx (sclk_rx) | 136.18, 137.82 | 2,274 (3,600) | `runs/2026-12-21-rx-timing-ooc` |
| timing | 138.45, 141.24 | 1,519 (1,800) | `runs/2026-12-21-rx-timing-ooc` |
| fronthaul and registers (clk_sys) | 164.9, 165.4 (both miss) | 5,073 (2,500) | `runs/2026-12-21-fronthaul-regs-ooc` |

## Known issues

Every failing test stays in and runs. Those with a known cause are listed in `tests/known_misses.csv`, where pytest treats them as strict expected failures: they are reported as known misses, and one that starts to pass fails the run until its row is removed.

| ID | Issue | Reason |
| --- | --- | --- |
| K-6 | top level: the calibration window never completes in the short run, so data slots stay muted; FH_SEQUENCE_GAPS counts one skipped number as two | top-level testbench findings in the integrated core, not yet traced |
| Fill | the image needs 98% of the logic cells and does not place | FFT, weight engine, pilot estimation, precoder and register block are each well over their estimates (DR-19) |
| SIR bar | 11 users in 7 draws miss 0.5 dB in the 1,000-draw sweep | pivots within rounding distance of PIVOT_FLOOR take opposite decisions in the fixed and double chains (DR-20); with the fixed decisions every such user is within 0.01 dB |
| Timing | pilot_est misses 122.88 MHz on one of four seeds; the register block's clk_sys misses 166.67 MHz on both seeds | out of context; the register block's path is an EBR read without its output register |
| DR-16 | the marker capture margin cannot be shown | nextpnr gives the global clock network zero delay and reports no hold |
| Not built | 256-QAM on the downlink; full-length Verilator runs at the stated rates; line coverage; the netlist smoke test; the 100-reset top-level DR-3 run and the DR-6 random fronthaul stops | later work; the four-state top-level run exists as a `long` test |
| Resources | weight engine 28 multipliers (plan 16), design 143 of 156 multipliers | exact four-multiplier complex products (DR-18) |

## Building and testing

The test command is `make test`. It runs the top-level testbench in one pytest process and the rest of `tests/` in another, side by side, merges both JUnit results and prints `N passed, N failed` as its last line. Errors count as failures, and so does a skipped test unless its skip reason starts with `waiver:` (only the full-length `long` variants, which run with `python3 -m pytest -m long`). CI runs `.ci/run` on a clean clone: it checks that the tools below are installed, installs `make` with apt and pytest and NumPy with pip, runs `make test` and prints the closing line last. The CI sweep is the reduced one, 60 draws from seed 1 (`tests/model/test_sweep.py`). A run of `.ci/run` on a clean clone of commit a5d0af4 took 32 minutes with `350 passed, 0 failed` and 9 known misses, on this machine while other jobs shared it; the top-level simulation sets that time.

| Tool | Version |
| --- | --- |
| Yosys | 0.69 |
| nextpnr-ecp5, ecppack | nextpnr 0.11.1 |
| Verilator | 5.046 |
| Icarus Verilog | 13.0 |
| Python | 3.11 with NumPy 2.4.6 and pytest 9.2.0 |

Every make target runs Python through the variable `PYTHON` (default `python3`). Every stage keeps a content stamp in `build/stamps/` (a SHA-256 of its input files, tool versions and flags, written by `tools/stamp.py`), so a stage reruns when the content of an input changes, never because of a new date.

| Target | What it does | In CI |
| --- | --- | --- |
| `make test` | all pytest tests, closing line `N passed, N failed` | yes |
| `make lint` | Verilator `-Wall` lint of every unit and of the top | yes, through pytest |
| `make synth` | Yosys `synth_ecp5` of `barrage_top`, utilization per unit against `flow/budget.csv` | yes, through pytest |
| `make pack` | nextpnr `--pack-only` with `constraints/barrage.lpf` | yes, through pytest |
| `make ooc UNIT=<module>` | one unit alone, out of context, seeds `OOC_SEEDS` | no |
| `make pnr` | full place and route, committed seed 1 and seeds 2 to 4 side by side, bitstream of seed 1 | no |
| `make sweep` | the 1,000-draw model sweep into `build/sweep/` | no |
| `make results` | sweep, pack, pnr and the out-of-context run of every unit: every figure behind `runs/` from committed files | no |

Run seeds side by side with `make -j`, for example `make -j4 pnr`. Each nextpnr run uses one thread. No script uses `--timing-allow-fail` or `--lpf-allow-unconstrained`. `tools/pnr_report.py` checks every clock nextpnr reports against `flow/clocks.csv`, so an unconstrained clock, a wrong constraint or a hold violation fails the run, and `make pnr` passes only when the committed seed and at least one other meet every clock.

## Planted faults

CI plants the faults of `tests/cases/mutations.csv` in copies of the tree and fails unless each one's check catches it. `tools/mutate.py draw` picks lines at random (seeded) and a fault for each from a fixed list of operators (invert-condition, swap-operands-of-minus, off-by-one-constant, replace-and-with-or and drop-bit-of-constant for Verilog; change-pin, change-frequency-constraint and change-io-type for constraints). A row keeps the original line with its context, so the fault follows the line when it moves. Draws only add rows. The table holds four faults: two in the FFT butterfly, one pin in the pin plan and one clock target in the clock table.
