# barrage-mimo

Production baseband image of an eight-chain hybrid-beamforming radio unit, written in Verilog for the Lattice LFE5U-85F, speed grade 7, CABGA554. Every 0.5 ms slot it estimates the channel of four single-antenna users from one uplink pilot symbol, applies reciprocity calibration, computes regularized zero-forcing weights for 100 subcarrier groups and precodes two downlink symbols through the IFFT to the LVDS DACs. The specification is in `doc/` (start at `doc/index.rst`), the bit-exact Python model in `model/`, the RTL in `rtl/`, and the records of decisive runs in `runs/`.

## Where the design stands

Every unit of the image is written at full width and integrated into the real core, and each has a testbench written from the specification by an engineer other than its author. The top-level testbench drives the whole image from its pins. Its short run passes all 97 of its checks, with every DAC sample of seven consecutive slots compared bit for bit with the model, and a second run with the calibration request made before the first PPS edge passes all 88 of its checks. The image places at 75.7% of the logic cells. The latest routed figures are those of the fifth full run (`runs/2026-12-23-full-pnr-5`, commit 593030e): the committed seed 1 routes with clk_core at 69.53 MHz, and seeds 2 and 4 reach 69.80 and 74.15 MHz of 92.16 MHz, short of the second attempt's best of 75.58 MHz; clk_sys misses 125 MHz by 0.68 MHz on seed 4 and rgmii_rxc by 2.9 MHz on seed 2, so `make pnr` fails its rule. The four paths that limited that run are now registered (commit d09a3fd): the timing unit's PPS compares, the FFT rotators' products in the multipliers' own registers, the TX_SCALE write enables and the payload FIFO's read pointer. The FFT core alone now meets its out-of-context target on all three seeds with no worst path through a multiplier (`runs/2026-12-24-fft-ooc`). The sixth full run, of d09a3fd, routed no seed, because the new multiplier wrapper tied the blocks' shift inputs to ground, which has no route to them (`runs/2026-12-24-full-pnr-6`); commit b7a1b0f leaves them open, and no full layout of it has finished, so the routed effect of the four mends is not known. The weight engine meets its cycle budget. The SIR bar of the model sweep is missed for 7 users in 1,000 channel draws, six of them from pivot-floor decisions at rounding level. At the recommended PIVOT_FLOOR of 128 a terminal that loses power is dropped alone in every group when the pilots arrive 30 dB above the noise, as in the channel model, and the sweep at that floor misses the SIR bar for 36 users.

| Item | State | Figure | Source |
| --- | --- | --- | --- |
| Pin and bank plan | frozen | 125 pins, 36 LVDS pairs, checked against the Trellis database; I/O ring placed and routed clean on four seeds | `runs/2026-12-21-io-ring` (working tree on 9c374cc, committed as eb9f392) |
| Model sweep, 0.5 dB SIR bar | not met | 1,000 draws at the sweep's PIVOT_FLOOR of 512: 7 misses, worst 1.270 dB (seed 175, user 1); at the recommended 128: 36 misses, worst 3.794 dB (seed 416, user 2) | `runs/2026-12-23-model-sweep-3`, commit 77d7100; `runs/2026-12-23-floor-128`, commit f490dac |
| Weight engine, 100 groups | met | 5,684 of 6,200 clk_weight cycles, in the unit testbench and at the top level | `tests/test_unit_engine.py`, `tests/test_top.py`, commit 593030e |
| Main path, symbol 4 and 5 stores | met | 1,641 to 1,643 clk_core cycles before symbol 4 starts, 4,121 to 4,123 before symbol 5, in four data slots | `tests/test_top.py` (`make test`), commit 593030e |
| Top-level testbench | passing | short run 97 of 97 checks, frame 1 slots 0 to 6 compared bit for bit, with users, modulation and beta changing between slots 2, 3 and 4; early-request run 88 of 88 checks, with frame 0's bursts compared at the DAC pins | `tests/test_top.py` and `tests/test_top_calibration.py` (`make test`), commit 593030e |
| Four-state run (Icarus) | met | no unknown control output after reset, no output off its safe level in reset, from power-up through the first slot (52.7 ms simulated) | `runs/2026-12-24-four-state-3`, commit d09a3fd |
| Latency over relocks (DR-3) | met in simulation | 104 relocks on eight boards, every chain's ADC latency on the same sample | `runs/2026-12-21-dr3-resets`, commit 5014aee |
| Whole-image fill | not met | 58,837 LUTs and 42,259 registers after synthesis against 48,100 LUTs; 63,358 of 83,640 logic cells (75.7%) and 41,179 registers packed, against about 58% | `make synth` and `runs/2026-12-24-full-pnr-6`, commit d09a3fd |
| Full-size place and route | not met | sixth run (commit d09a3fd): no seed routed, one ground arc to a multiplier's shift input unroutable on each of the four seeds (`runs/2026-12-24-full-pnr-6`, fixed in b7a1b0f, not laid out again). Latest routed figures, fifth run: committed seed 1: clk_core 69.53 MHz against 92.16, every other clock met; seed 2: clk_core 69.80, rgmii_rxc 122.07 against 125; seed 4: clk_core 74.15, clk_sys 124.32 against 125; seed 3 not routed (5,026 overused wires after 262 minutes of routing, stopped); hold not timed by nextpnr (DR-16); seed 1's bitstream packs | `runs/2026-12-23-full-pnr-5`, commit 593030e (before the mends: `runs/2026-12-23-full-pnr-4`, commit 2eaf6cc, clk_core 61.28, 54.55 and 60.63 MHz on seeds 2 to 4 and seed 1 unrouted) |

Out-of-context timing of each unit, against a third above its clock (122.88 MHz for clk_core and sclk_rx, 81.92 MHz for clk_weight, 166.67 MHz for clk_sys and rgmii_rxc):

| Unit | Fmax per seed (MHz) | Logic cells out of context (LUT estimate) | Run |
| --- | --- | --- | --- |
| fft_core, one of four | 126.23, 126.37, 133.96 | 5,479 LUT4 (4,500) | `runs/2026-12-24-fft-ooc`, commit b7a1b0f |
| weight_engine | 83.34, 87.73, 84.50 | 15,258 (8,000) | `runs/2026-12-21-engine-area-2` |
| pilot_est | 139.53, 111.96 (miss), 129.50, 131.75 | 7,960 (3,000) | `runs/2026-12-21-pilot-est-area-2` |
| precoder | 119.98 (miss), 125.39, 123.30 | 7,350 (5,600) | `runs/2026-12-21-precoder-area-2` |
| user_map | 132.28, 134.12 | 1,151 (1,600) | `runs/2026-12-21-precoder-tx-ooc` |
| lvds_tx | 148.28, 144.68 | 1,701 (4,000) | "Transmit samples", section "Resources" |
| lvds_rx (sclk_rx) | 146.5, 141.8 | 2,297 LUT4 (3,600) | "Receive lanes (lvds_rx)", section "Resources and timing" |
| timing | 147.84, 136.80 | 1,527 LUT4 (1,800) | "Frame timing (timing)", section "Resources and timing", commit b7a1b0f |
| fronthaul and registers (clk_sys) | clk_sys 175.25, 165.73 (miss), 172.98; clk_core 139.55, 129.94, 120.53 (miss); rgmii_rxc 175.59, 169.61, 177.05 | 4,468 LUT4 (2,500) | `make ooc UNIT=fronthaul OOC_SEEDS="1 2 3"`, commit b7a1b0f (at 593030e clk_sys gave 161.71 (miss), 170.15 and 172.06, clk_core 142.37 to 148.57) |

## Known issues

Every failing test stays in and runs. Those with a known cause are listed in `tests/known_misses.csv`, where pytest treats them as strict expected failures: they are reported as known misses, and one that starts to pass fails the run until its row is removed. The list holds the 25 lost-terminal cases at a floor of 16 and a 30 dB pilot SNR (ID Lost terminal) and the flush-start check of the FFT sharing bench (ID Flush start).

| ID | Issue | Reason |
| --- | --- | --- |
| clk_core | 69.53, 69.80 and 74.15 MHz of 92.16 MHz on seeds 1, 2 and 4 at commit 593030e (seed 3 not routed in 262 minutes), below the 75.58 MHz that seed 2 reached at commit a457c68; clk_sys 124.32 MHz of 125 on seed 4 and rgmii_rxc 122.07 MHz of 125 on seed 2; `make pnr` fails its rule | at 593030e: the timing unit's PPS window compare into the beam state (seed 1), FFT rotators reaching multipliers 40 to 55 columns away (seeds 2 and 4), the bank's TX_SCALE write enable (seed 4 clk_sys) and the payload FIFO's pointer synchronizer (seed 2 rgmii_rxc) (`runs/2026-12-23-full-pnr-5`). All four are registered at d09a3fd, but its layout routed no seed (ground arcs to the multipliers' shift inputs, `runs/2026-12-24-full-pnr-6`), the fix b7a1b0f is not laid out, and the placer's estimates of clk_core after placement at d09a3fd (47.40 to 59.83 MHz) are not higher than the fifth run's (58.16 MHz on seed 3), so whether the mends raise the routed figures is not known |
| Fill | 58,837 LUTs after synthesis against the requirements' 48,100, 75.7% of the logic cells against about 58% (commit d09a3fd) | FFT cores (20,264 against 18,000), pilot_est (7,606 against 3,000), weight engine (13,110 against 8,000), the fronthaul and register block (4,340 against 2,500) and timing (1,802 against 1,800) are over their estimates (DR-19); two area passes on 2026-12-21 cut 7,600 LUTs and 22,600 registers |
| Memories | 192 of 208 EBRs after packing (191 in synthesis), against the plan's 161 | delay lines and register files moved from logic to block RAM in the area passes |
| SIR bar | 7 users in 6 draws miss 0.5 dB in the 1,000-draw sweep at PIVOT_FLOOR 512, and 36 users at the recommended 128 | six are pivots within rounding distance of the floor that take opposite decisions in the fixed and double chains (DR-20), and are within 0.03 dB with the fixed decisions; one is the engine's rounding on a correlated pair (0.55 dB); at 128, 30 of the 36 come from the engine's arithmetic on correlated pairs that the lower floor keeps, not from floor decisions |
| Unit timing | pilot_est misses 122.88 MHz on one of four seeds, the precoder on one of three; the fronthaul misses clk_sys (165.73 of 166.67 MHz) on one of three seeds and clk_core (120.53 of 122.88 MHz) on another | out of context; the pilot_est and precoder misses are routes to and from multipliers and EBRs whose own registers Yosys does not use; the fronthaul's are the window acknowledge into the window request's reset (clk_sys) and the parser target into the status write data (clk_core), paths the last mends did not touch |
| DR-16 | the marker capture margin cannot be shown | nextpnr gives the global clock network zero delay and reports no hold |
| PIVOT_FLOOR | its reset value 0 lets a near-singular pair drop an independent user, and a lost terminal stays in some groups, so the host must write it | "Weight engine" recommends 128, the lowest power of two that drops a lost terminal in every group at a 30 dB pilot SNR; the sweep at 128 misses the SIR bar for 36 users, 35 of them in correlated pairs, and floors 1,231 user groups of the path loss category; the sweep's own floor of 512 misses for 7 and floors 10,774 (`runs/2026-12-23-floor-128`, commit f490dac); the reset value is not decided |
| Lost terminal | at a PIVOT_FLOOR of 16, under the recommended 128, and a 30 dB pilot SNR, a terminal whose pilot falls 60 dB is floored in only 27 to 92 of the 100 groups, and TX_SCALE zeroes the others for every user (25 known misses in `tests/model/test_lost_terminal.py` and `tests/test_unit_engine.py`, which run the same checks at 128 and pass there) | the floor is judged on the unshifted column, but a column of pilot noise at 30 dB can sit above a floor of 16 ("Weight engine", section Precision, and `runs/2026-12-23-floor-128`) |
| Flush start | `fft_share` feeds the first flush slot five cycles after the last receive slot, one cycle later than "Design description" states in its margin count, so `tests/test_unit_share.py::test_flush` is a known miss | the wait counts four cycles without a receive slot and then starts; "Baseband core" (section FFT sharing) says four cycles after the receive slots stop, which fits either reading; the RTL and the margin sentence are not changed here |
| Calibration windows | a clk_core reset or lock loss during a window drops its retry, and CAL_REQUEST was already cleared when the window started, so the host must ask again; a cut after the verdict (the last 2,000 samples of slot 5) keeps that verdict and table and still runs one more window | the cut of a window by RESET_RX is tested in the timing and estimator benches only, because at the top level the retrained receive side runs the window again two frames later, past the end of a short run |
| Window writes at a clk_core reset | the exact outcome rests on the reset reaching the beam memory write enable and the landed flag in the same clk_core edge | both take `beam_ready`, which includes the timing unit's copy of rst_core combinationally; registering that enable in `timing_beam` would remove the dependence and is not done |
| Pins and board limits | the beam bus outputs are gated with rst_pins (the pin gates' own synchronizer of the core reset) after their last register, which may keep them out of the I/O registers (not checked in the routed design); the ADC lane skew limit of 0.27 ns in "Ports and registers" rests on an assumed 0.32 ns setup and hold, and the long top-level run's lane skews of 0.41 and 0.81 ns exceed it without failing because the simulated capture flops have no setup or hold | the lane fault's hold on RX_NOT_READY, SUPERVISOR and the enables is tested in the receive-lane bench only; frame 0's PN symbols are still accepted as silence in the short run |
| Four-state and models | the FFT core's input delay index is a 32-bit difference that Icarus evaluates as unknown; the register block's output-registered status RAM and the FFT's hand-placed adders are simulated through behavioural models under `ifdef SYNTHESIS`; the FFT rotators' MULT18X18D blocks are simulated through the project's own model (`sim/ecp5/MULT18X18D.v`) | CI proves every adder setting that the FFT uses equal to Yosys's carry-cell model (`tests/test_fft_adder.py`); the status RAM's two-cycle read was never simulated as placed; the multiplier model is checked against exact products (`tests/test_mult_model.py`) but not against Lattice's simulation library or silicon |
| Not built | 256-QAM on the downlink; full-length Verilator runs at the stated rates; line coverage; the netlist smoke test; DR-6 random fronthaul stops; a check of the routed crossing delays against the crossing table; region constraints for the core, since the floorplan (`doc/floorplan.rst`) fixes only the pins, PLLs and marker capture flops and leaves the core to the placer | later work |
| Resources | weight engine 28 multipliers (plan 16), design 141 of 156 multipliers | exact four-multiplier complex products (DR-18) |

## Building and testing

The test command is `make test`. It runs every file of `tests/` under pytest-xdist in eight processes, each file in one process, with the slowest files started first, and prints `N passed, N failed` as its last line. Errors count as failures, and so does a skipped test unless its skip reason starts with `waiver:` (only the full-length `long` variants, which run with `python3 -m pytest -m long`). CI runs `.ci/run` on a clean clone: it checks that the tools below are installed, installs `make` with apt and pytest, pytest-xdist and NumPy with pip, runs `make test` and prints the closing line last. The CI sweep is the reduced one, 60 draws from seed 1 (`tests/model/test_sweep.py`). A run of `.ci/run` on a clean clone of commit 62ef80a, with an empty HOME and `CI=true`, took 593 seconds with `538 passed, 0 failed` and 26 known misses, on this machine while four place-and-route jobs ran beside it; the commits after it change only documents and run records.

| Tool | Version |
| --- | --- |
| Yosys | 0.69 |
| nextpnr-ecp5, ecppack | nextpnr 0.11.1 |
| Verilator | 5.046 |
| Icarus Verilog | 13.0 |
| Python | 3.11 with NumPy 2.4.6, pytest 9.2.0 and pytest-xdist 3.9.0 |

Every make target runs Python through the variable `PYTHON` (default `python3`). Every stage keeps a content stamp in `build/stamps/` (a SHA-256 of its input files, tool versions and flags, written by `tools/stamp.py`), so a stage reruns when the content of an input changes, never because of a new date.

| Target | What it does | In CI |
| --- | --- | --- |
| `make test` | all pytest tests, closing line `N passed, N failed` | yes |
| `make lint` | Verilator `-Wall` lint of every unit and of the top | yes, through pytest |
| `make synth` | Yosys `synth_ecp5` of `barrage_top`, utilization per unit against `flow/budget.csv` | yes, through pytest |
| `make pack` | nextpnr `--pack-only` with `constraints/barrage.lpf` | yes, through pytest |
| `make ooc UNIT=<module>` | one unit alone, out of context, seeds `OOC_SEEDS` | no |
| `make pnr` | flattened synthesis, then full place and route, committed seed 1 and seeds 2, 3 and 4 side by side, bitstream of seed 1 | no |
| `make sweep` | the 1,000-draw model sweep into `build/sweep/` | no |
| `make results` | sweep, pack, pnr and the out-of-context run of every unit: every figure behind `runs/` from committed files | no |

Run seeds side by side with `make -j`, for example `make -j4 pnr`. Each nextpnr run uses one thread. No script uses `--timing-allow-fail` or `--lpf-allow-unconstrained`. `tools/pnr_report.py` checks every clock nextpnr reports against `flow/clocks.csv`, so an unconstrained clock, a wrong constraint or a hold violation fails the run, and `make pnr` passes only when the committed seed and at least one other meet every clock.

## Planted faults

CI plants the faults of `tests/cases/mutations.csv` in copies of the tree and fails unless each one's check catches it. `tools/mutate.py draw` picks lines at random (seeded) and a fault for each from a fixed list of operators (invert-condition, swap-operands-of-minus, off-by-one-constant, replace-and-with-or and drop-bit-of-constant for Verilog; change-pin, change-frequency-constraint and change-io-type for constraints). A row keeps the original line with its context, so the fault follows the line when it moves. Draws only add rows. The table holds four faults: two in the FFT butterfly, one pin in the pin plan and one clock target in the clock table.
