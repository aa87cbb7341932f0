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

The read address of the input delay, `delay_address - DELAY`, is a 32-bit difference, as the old
`delay_address - (DELAY - 15)` was. Verilator wraps it into the 32 entries, but Icarus returns X for
the out-of-range index (checked on a small example), so a four-state run would see X data out of the
core. Sizing `DELAY` to five bits fixes that without changing the logic, but that tree placed at
133.80, 122.71 and 120.31 MHz on seeds 1 to 3, with the worst paths on seeds 2 and 3 in the
twiddle stages' `c_1` to `k1` multiplier path, which this pass does not touch. We reverted it so
that the kept tree is the one measured above, and the hazard stays open.

The top-level short run was taken once, in an export of commit 5014aee with only `rtl/fft`
replaced. `python3 -m pytest tests/test_top.py -k short` gave 5 passed and 4 expected failures,
which are the four K-6 known misses. Because of K-6 the data slots stay muted in that run, so it
does not compare IFFT output at the DACs. The long top-level runs were not taken. No PNG was made,
because the out-of-context flow does not write a placed netlist.

# FFT core area, third pass, 2026-12-21

After the second pass one core was 5,393 LUTs against 4,500, and the 11 butterflies held 3,310 of
them. Each butterfly registered its operands through LUTs that chose them by phase (`base` from
the line or the input, and the inverted, zeroed second operand), and then spent another LUT per bit
in front of the carry chain, because Yosys maps every adder with a plain sum in the LUTs of its
CCU2C cells. The core is now 5,053 LUTs and 4,101 registers, with 14 EBRs and the same 14
multipliers. Every output bit, the order and the 68-cycle latency are unchanged. The LUT target is
still missed, by 553. Over the image's four cores the pass saves 1,360 LUTs, 1,580 registers and
144 16x4 RAMs, and uses 8 more EBRs. The source is commit 82d8599 (whose `rtl/fft` is that of e6e0f04) plus the
working tree of `rtl/fft`.

## Changes

- Folded adders. `rtl/fft/fft_adder.v` places the ten CCU2C cells of a 19-bit sum itself, with INIT
  values that select the operands from the phase inside the carry cells. D is tied high, so the
  propagate function has three inputs and the low nibble of INIT is free for the generate term.
  A butterfly now registers only `first` and the raw input, and the even stages' complemented
  input needs no LUT at all. The odd stages keep one LUT per bit for the `-j` rail swap. Outside
  synthesis the module evaluates the same INIT values in a loop.
- The 32-slot line of butterfly 6 moved to block RAM, which removes its 18 16x4 RAMs and the
  36-bit read multiplexer for one EBR.
- The 21-cycle input delay is one block RAM with a registered read instead of two 16-entry LUT
  RAMs, which removes 18 more 16x4 RAMs for one EBR.

The model, the unit testbench and the port list are untouched.

## Results

Non-flattened Yosys on `rtl/fft` alone (a copy of `flow/ooc.tcl` that reads only `rtl/fft` and runs
`synth_ecp5 -top fft_core -noflatten`). A butterfly's LUTs include its four adder chains.

| Submodule | LUT before | LUT after | FF before | FF after | 16x4 RAM before | after | EBR before | after | MULT |
|---|---|---|---|---|---|---|---|---|---|
| butterfly 0 | 270 | 248 | 219 | 183 | 0 | 0 | 4 | 4 | 0 |
| butterfly 1 | 310 | 282 | 218 | 182 | 0 | 0 | 2 | 2 | 0 |
| twiddle pair 0 | 371 | 371 | 491 | 491 | 0 | 0 | 0 | 0 | 3 |
| butterfly 2 | 272 | 241 | 215 | 179 | 0 | 0 | 1 | 1 | 0 |
| butterfly 3 | 311 | 283 | 214 | 178 | 0 | 0 | 1 | 1 | 0 |
| twiddle pair 1 | 359 | 359 | 485 | 485 | 0 | 0 | 0 | 0 | 3 |
| butterfly 4 | 270 | 240 | 211 | 175 | 0 | 0 | 1 | 1 | 0 |
| butterfly 5 | 311 | 287 | 210 | 174 | 0 | 0 | 1 | 1 | 0 |
| twiddle pair 2 | 347 | 347 | 443 | 443 | 0 | 0 | 0 | 0 | 3 |
| butterfly 6 | 310 | 244 | 207 | 171 | 18 | 0 | 0 | 1 | 0 |
| butterfly 7 | 311 | 279 | 206 | 170 | 9 | 9 | 0 | 0 | 0 |
| twiddle pair 3 | 330 | 330 | 437 | 437 | 0 | 0 | 0 | 0 | 3 |
| butterfly 8 | 303 | 274 | 166 | 130 | 9 | 9 | 0 | 0 | 0 |
| butterfly 9 | 341 | 313 | 167 | 131 | 9 | 9 | 0 | 0 | 0 |
| butterfly 10 | 303 | 275 | 162 | 126 | 9 | 9 | 0 | 0 | 0 |
| pair 4 (W8) | 284 | 284 | 200 | 200 | 0 | 0 | 0 | 0 | 2 |
| logic twiddle table | 70 | 70 | 76 | 76 | 0 | 0 | 0 | 0 | 0 |
| block twiddle table | 0 | 0 | 0 | 0 | 0 | 0 | 2 | 2 | 0 |
| fft_core own logic | 320 | 326 | 169 | 170 | 18 | 0 | 0 | 1 | 0 |
| **one core** | **5,393** | **5,053** | **4,496** | **4,101** | **72** | **36** | **12** | **14** | **14** |

```
before:  983 CCU2C  12 DP16KD  3427 LUT4  14 MULT18X18D  72 TRELLIS_DPR16X4  4496 TRELLIS_FF
after:   989 CCU2C  14 DP16KD  3075 LUT4  14 MULT18X18D  36 TRELLIS_DPR16X4  4101 TRELLIS_FF
```

Out of context, `make -j2 ooc UNIT=fft_core OOC_CLOCKS=clk=clk_core OOC_SEEDS="1 2 3"` in a copy of
the working tree:

```
Info: Max frequency for clock 'clk': 130.79 MHz (PASS at 122.88 MHz)     seed 1
Info: Max frequency for clock 'clk': 124.78 MHz (PASS at 122.88 MHz)     seed 2
Info: Max frequency for clock 'clk': 125.69 MHz (PASS at 122.88 MHz)     seed 3
Info:           TRELLIS_FF:    4068/  83640     4%
Info:         TRELLIS_COMB:    5532/  83640     6%
Info:         TRELLIS_RAMW:      36/  10455     0%
```

The kept tree was placed again at the end, one seed at a time, and gave the same three figures.

| Tree | LUT (Yosys) | FF | 16x4 RAM | EBR | TRELLIS_COMB seed 1 | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|
| second pass (e6e0f04) | 5,393 | 4,496 | 72 | 12 | 6,062 | 129.57, 128.87, 127.05 |
| folded adders | 5,088 | 4,100 | 72 | 12 | 5,743 | 132.14, 130.01, not run |
| and the 32-slot line in block RAM | 5,047 | 4,100 | 54 | 13 | 5,601 | 129.94, 128.82, not run |
| and the input delay in block RAM | 5,053 | 4,101 | 36 | 14 | 5,532 | 130.79, 124.78, 125.69 |

The input delay costs six LUTs more in Yosys for its 5-bit read address, but it saves 69 placed
logic cells, because every 16x4 RAM takes a slice of LUTs beside its write port. On seeds 1 and 2
the worst path now runs from the phase register of butterfly 10, which drives 72 adder LUTs, through
its adders and overflow tests to its saturation flag (2.58 ns logic, 5.07 ns routing on seed 1). On
seed 3 it runs from the pre-add register of pair 3 into the `k1` multiplier. Seed 2 keeps only
1.5% over 122.88 MHz.

## Checks

`python3 -m pytest tests/test_unit_fft.py tests/model -k fft -q` gives 22 passed after each of the
three changes, and `python3 tools/lint.py --out build/fft_area3/lint` passes `fft_core`.

Verilator simulates the loop model of `fft_adder` and synthesis sees the CCU2C cells, so the two
were compared with a Yosys SAT miter (`miter -equiv` and `sat -verify -prove-asserts`) of the model
against the cells and Yosys' own CCU2C simulation model. It finds no difference for the four
PROPAGATE and GENERATE pairs in use (`01101010/1010`, `10011010/1010`, `10100110/0110` and
`01011001/1001`). The same miter with a wrong GENERATE nibble on the cell side fails ("proof did
fail"). The miter script stays in the build folder and is not part of CI.

The planted-fault lines in `rtl/fft/fft_butterfly.v` are unchanged in text. M001
(`write_enable <= valid_q && !rst;`) is now at line 234 and M002 (`saturated <= 1'b0;`) at line
215, and `python3 tools/mutate.py run --work build/fft_area3/mutation2 M001 M002` on the kept tree
reports "2 planted faults, all caught".

## What did not help or was not done

The butterflies went from 3,310 to 2,966 LUTs, about 31 each, and not the 100 each that the target
needs. What is left in a butterfly is its four adder chains (80 LUTs), one LUT per result bit for
each of the two saturating roundings (72), the odd stages' rail swap (36) and the overflow,
`18'h20000` and saturation flag tests. The scale shift and the clip already share one four-input LUT
with the register reset, so moving either into a register control or into the next stage's input
would need a fifth input there. We looked at folding the scale shift into the adder operands, which
needs five inputs a bit, and at keeping `a` instead of `a + s` in the line, which needs a carry of
two in the lower sum. Neither was built.

One more change was built and reverted. The line took a lower sum of exactly `-2^17` unrepaired,
as `18'h20000`, and left the repair to the upper test when the value comes back out in the next
block, which takes the zero test out of the line's write data. A single butterfly synthesized alone
lost 7 to 17 LUTs, but the whole core gained 2, and the unit testbench still passed with the
first-half repair of the real rail disabled on top of it. So the testbench produces no lower sum
of exactly `-2^17` on the real rail, and the lower repair of the kept design is not covered there
either.

The twiddle stages (1,407 LUTs) were not changed in this pass. Their 36-bit sums carry 16 low bits
only for the rounding carry, and their negations and octant selections are plain LUTs in front of
carry chains, so they are the next place to look.

The 16-slot line of butterfly 7 could also move to block RAM for one more EBR a core. Together with
this pass the image would then use 179 of 208 EBRs, so it was left as it is.

The top-level short run was taken once, in an export of commit 82d8599 with only `rtl/fft`
replaced. `python3 -m pytest tests/test_top.py -k short` gave 5 passed, 3 expected failures and one
failure, which is the K-6 fronthaul row passing unexpectedly (`[XPASS(strict)] known miss K-6:
FH_SEQUENCE_GAPS counts 2 for one skipped sequence number`). The fronthaul check of the same run
in an export of 82d8599 without any change gives the same unexpected pass, so it comes from the fronthaul work and not from
this pass. The data slots stay muted in that run, so it does not compare IFFT output
at the DACs. The long top-level runs and the netlist smoke test were not run, so the CCU2C cells
have only been checked by the miter above and by the out-of-context place and route. No PNG was
made, because the out-of-context flow does not write a placed netlist.
