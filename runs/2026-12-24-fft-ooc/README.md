# FFT core alone with registered multipliers, 2026-12-24

The general twiddle stages now take their three products from MULT18X18D blocks that use their own
input and output registers (`rtl/fft/fft_multiplier.v`). We timed one FFT core out of context on
the working tree of commit b7a1b0f (its `rtl/fft` is that commit's), with the make target:

```
make -j3 ooc UNIT=fft_core OOC_CLOCKS=clk=clk_core OOC_SEEDS="1 2 3"
```

nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 7 --placer static --threads 1`,
out of context, clk constrained at the 122.88 MHz out-of-context target of clk_core.

| Seed | Fmax (MHz) | Worst path (logic, routing) |
|---|---|---|
| 1 | 126.23 | `pairs[2].second.phase_q` to `pairs[2].second.saturated` (2.50 ns, 5.42 ns) |
| 2 | 126.37 | `pairs[1].first.phase_q` to `pairs[1].first.saturated` (2.56 ns, 5.35 ns) |
| 3 | 133.96 | `pairs[1].second.input_re` to `pairs[1].second.saturated` (2.39 ns, 5.07 ns) |

All three seeds meet 122.88 MHz, and no worst path runs into or out of a multiplier. Before, at
e6e0f04 ("FFT core area, third pass, 2026-12-21"), the three seeds gave 130.79, 124.78 and
125.69 MHz, and seed 3's worst path ran from the pre-add register of pair 3 into the k1
multiplier. The core places with 5,479 LUT4s and 3,288 registers on seed 1 (4,068 before): the
blocks' registers replace fabric registers of the rotators. 14 multipliers and 14 EBRs are used,
as before.

`placement.png` is seed 1, placed and routed again alone with `--write` to get its netlist (same
126.23 MHz), coloured with `tools/placement_png.py --depth 1`: pairs 0 to 4 (blue, orange, red,
green, purple), the output stage, the twiddle tables and the input delay memory.

Not checked: hold (nextpnr gives the clock network no delay) and the core inside the full image.
