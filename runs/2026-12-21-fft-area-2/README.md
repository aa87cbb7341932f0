# FFT core area, second pass, 2026-12-21

The whole image did not place at 85% of the logic cells, and the four FFT cores held 27,572 of its
registers. One core was 5,845 LUTs (LUT4 plus two per CCU2C) and 6,893 registers by a
non-flattened Yosys run, against a target of 4,500 each. It is now 5,393 LUTs and 4,496 registers
with 12 EBRs and the same 14 multipliers. Every output bit, the order and the 68-cycle latency are
unchanged. The register target is met and the LUT target is not. The source is commit 5014aee plus
the working tree of `rtl/fft`.

## Cause

Three things held most of the registers. The twiddle stages kept the data for ten cycles while
their factor was fetched, about 850 registers each. The 13-bit frame attribute and the 12-bit
label rode on every pipeline register, and pair 4 carried a bypass copy of its data beside the
multiplier pipeline. The LUTs sit mostly in the butterflies, about one per result bit for each
operand selection, each saturating rounding and each adder.

## Changes

- Frame tags. The attributes sit in a four-entry table at the input and only a two-bit tag moves
  with the data. Each link carries only the label bits that the stages after it read.
- Twiddle stages read the label of their pair's input, four cycles before the data, and `c(a+b)`
  starts a cycle before the other two products, so a stage is five registers deep instead of ten.
  The 17-entry logic table registers its address and entry itself.
- Pair 4 multiplies by 2^16 where it has no W8 and adds the rounding half as an increment after the
  sum register, so the bypass copy is gone and it is four registers deep.
- The 21 cycles saved sit in two 16-entry LUT RAMs in series at the input, which the first
  butterfly reads directly. The valid bits of that delay stay in registers so that reset clears
  them.
- Butterflies. The 64-slot line moved to block RAM (the twelfth EBR). Block RAM lines take their
  read address from the label register of the stage before, which removes the incrementers, and
  the 32- and 16-slot lines are read asynchronously without a read register. Even stages take
  their input as the complement, so the zeroed operand is a register reset and needs no LUT.
  Resets were dropped from labels, tags and data, the saturation count is qualified at capture,
  and bits 17 to 1 of a clipped result no longer wait for the 17-bit zero test.
- Output. `out_bin` and `out_chain` come straight from the position register, and the saturation
  totals are summed in one stage.

The planted-fault lines in `rtl/fft/fft_butterfly.v` are unchanged in text. M001
(`write_enable <= valid_q && !rst;`) is now at line 189 and M002 (`saturated <= 1'b0;`) at line
170, and `python3 tools/mutate.py run --work build/fft_area2/mutation M001 M002 --minimum 1`
reports both caught.

## Results

Non-flattened Yosys on `rtl/fft` alone (a copy of `flow/ooc.tcl` that reads only `rtl/fft` and runs
`synth_ecp5 -top fft_core -noflatten`):

| Submodule | LUT before | LUT after | FF before | FF after | 16x4 RAM before | after | EBR before | after | MULT |
|---|---|---|---|---|---|---|---|---|---|
| butterfly 0 | 330 | 270 | 263 | 219 | 0 | 0 | 4 | 4 | 0 |
| butterfly 1 | 329 | 310 | 263 | 218 | 0 | 0 | 2 | 2 | 0 |
| twiddle pair 0 | 397 | 371 | 850 | 491 | 0 | 0 | 0 | 0 | 3 |
| butterfly 2 | 327 | 272 | 261 | 215 | 0 | 0 | 1 | 1 | 0 |
| butterfly 3 | 327 | 311 | 261 | 214 | 0 | 0 | 1 | 1 | 0 |
| twiddle pair 1 | 387 | 359 | 846 | 485 | 0 | 0 | 0 | 0 | 3 |
| butterfly 4 | 325 | 270 | 259 | 211 | 0 | 0 | 1 | 1 | 0 |
| butterfly 5 | 437 | 311 | 295 | 210 | 36 | 0 | 0 | 1 | 0 |
| twiddle pair 2 | 377 | 347 | 842 | 443 | 0 | 0 | 0 | 0 | 3 |
| butterfly 6 | 361 | 310 | 293 | 207 | 18 | 18 | 0 | 0 | 0 |
| butterfly 7 | 322 | 311 | 293 | 206 | 9 | 9 | 0 | 0 | 0 |
| twiddle pair 3 | 361 | 330 | 838 | 437 | 0 | 0 | 0 | 0 | 3 |
| butterfly 8 | 341 | 303 | 215 | 166 | 9 | 9 | 0 | 0 | 0 |
| butterfly 9 | 344 | 341 | 216 | 167 | 9 | 9 | 0 | 0 | 0 |
| butterfly 10 | 340 | 303 | 215 | 162 | 9 | 9 | 0 | 0 | 0 |
| pair 4 (W8) | 231 | 284 | 446 | 200 | 0 | 0 | 0 | 0 | 2 |
| logic twiddle table | 70 | 70 | 66 | 76 | 0 | 0 | 0 | 0 | 0 |
| block twiddle table | 0 | 0 | 0 | 0 | 0 | 0 | 2 | 2 | 0 |
| fft_core own logic | 239 | 320 | 171 | 169 | 0 | 18 | 0 | 0 | 0 |
| **one core** | **5,845** | **5,393** | **6,893** | **4,496** | **90** | **72** | **11** | **12** | **14** |

```
before:  1015 CCU2C  11 DP16KD  3815 LUT4  14 MULT18X18D  90 TRELLIS_DPR16X4  6893 TRELLIS_FF
after:    983 CCU2C  12 DP16KD  3427 LUT4  14 MULT18X18D  72 TRELLIS_DPR16X4  4496 TRELLIS_FF
```

Out of context, `make -j1 ooc UNIT=fft_core OOC_CLOCKS=clk=clk_core OOC_SEEDS="1 2 3"` in a copy
of the working tree:

```
Info: Max frequency for clock 'clk': 129.57 MHz (PASS at 122.88 MHz)     seed 1
Info: Max frequency for clock 'clk': 128.87 MHz (PASS at 122.88 MHz)     seed 2
Info: Max frequency for clock 'clk': 127.05 MHz (PASS at 122.88 MHz)     seed 3
Info:           TRELLIS_FF:    4463/  83640     5%
Info:         TRELLIS_COMB:    6062/  83640     7%
Info:         TRELLIS_RAMW:      72/  10455     0%
```

The before column is seed 1 of the same command with `rtl/fft` at 5014aee.

| Placed, seed 1 | Before | After |
|---|---|---|
| TRELLIS_COMB | 6,617 | 6,062 |
| Registers | 6,259 | 4,463 |
| 16x4 RAMs (TRELLIS_RAMW) | 90 | 72 |
| Fmax (MHz) | 130.82 | 129.57 |

On seed 1 the worst path runs from the cosine register of pair 3 into the `k1` multiplier
(3.96 ns logic, 3.76 ns routing). On seeds 2 and 3 it runs from a butterfly's capture registers
through its adders and clip tests to its saturation flag (2.65 and 2.39 ns logic, 5.11 and
5.48 ns routing).

`python3 -m pytest tests/test_unit_fft.py tests/model -k fft -q` gives 22 passed, and
`python3 tools/lint.py --out build/fft_area2/lint` passes `fft_core`.

## What failed on the way

| Tree | LUT | FF | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|
| all register cuts in place | 5,676 | 4,497 | 122.43 (fail), 123.35, 127.11 |
| saturation flag as an OR of per-sum clip tests | 5,725 | 4,497 | 117.44, 117.87, 115.87 (all fail) |
| only bit 0 waits for the zero test | 5,633 | 4,497 | 129.63, 128.52, 126.89 |
| complemented even inputs, cascaded input delay | 5,393 | 4,496 | see above |

The second row was reverted. Two smaller rewrites were tried and dropped because Yosys gave the
same or more LUTs: the popcount as an explicit tree, and the twiddle index fold and offset as
XOR-and-increment forms. The input and output conjugation kept the plain negation for the same
reason.

## Not done or not checked

The LUT target is missed by 893. The butterflies hold 3,310 of the LUTs, and their adder and
saturation structure was not changed in this pass.

Two things that the specification leaves free did change. The saturation counts now leave the
core at other cycles than before (their totals are what the testbench checks), and `out_bin` and
`out_chain` change on idle cycles at other times than before.

The top-level short run was taken once, in an export of commit 5014aee with only `rtl/fft`
replaced. `python3 -m pytest tests/test_top.py -k short` gave 5 passed and 4 expected failures,
which are the four K-6 known misses. Because of K-6 the data slots stay muted in that run, so it
does not compare IFFT output at the DACs. The long top-level runs were not taken. No PNG was made,
because the out-of-context flow does not write a placed netlist.
