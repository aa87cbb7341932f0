# Weight engine area, second pass, 2026-12-21

Without flattening, the engine measured 14,964 LUTs (LUT4 plus two per CCU2C) and 11,116 registers
against targets of 9,000 and 7,000. It is now 13,060 LUTs and 6,856 registers with the same 28
multipliers, and its EBR count rose from 12 to 14, the figure that the flattened runs already
gave. The register target is met and the LUT target is not. Every port bit and cycle is unchanged,
and so are the model, the microcode and the schedule. The source is commit 5014aee plus the
working tree of `rtl/engine/`.

## Cause

Most registers held copies. The Gram ring kept eight 80-bit accumulators in flip-flops (560 a
lane), the product unit copied `V` into ten 36-bit registers and then into two more operand
registers per MAC, and the lane copied the four 36-bit column peaks and the group context into
"writer" registers every period. Each multiplier had input and output registers and one more
register behind its adder, and lane 1 kept its own 10-stage microcode pipeline, although it only
repeats lane 0's a cycle later. The factor also carried two 42-bit sums through two registers on
their way to the rounding pair. On the LUT side the largest single items were the sum stage of
each product MAC (about 350 of its 512 LUTs, with a sign selection for `V y` or `V conj(y)` on
both rails) and the ten-way `V` multiplexer (about 270 LUTs a lane).

## Changes

1. Gram ring as an 8 x 80 LUT RAM with one address that counts round. The operands are registered
   as two 36-bit words and selected in front of the multipliers.
2. `V` in two 8 x 36 LUT RAMs, one written from each export port. The MACs take `V` from one
   register per MAC instead of three.
3. `B` is stored conjugated, so both MACs compute `V y` in every phase. The symmetric saturation of
   the rounding never returns `-2^17`, so the negation always fits.
4. The product MACs, the Gram MAC and the factor keep the multiplier output registers and drop the
   term register behind the adder. To keep every stage on its cycle, the factor registers its file
   read address, the Gram unit reads its operands a cycle later and the product unit decodes its
   phases a cycle later.
5. Lane 1 reads each microcode stage from lane 0's next stage. Only the fields a stage reads cross
   between the lanes, because the lane ports stay in a non-flattened netlist.
6. The writer reads the column peaks and the group context in place. The product unit clears the
   peaks in cycle 7 instead of cycle 0, and the lane registers only the two 3-bit block numbers.
7. The factor works out the rounding shift of every kind in stage 6, feeds the rounding pair from
   the stage-7 sums and holds the two 18-bit results one cycle. The product unit's `B` request
   goes to the shared pair without its own register, one cycle earlier.
8. Smaller items: the Gram keeps the OR of each column's magnitudes instead of the peak (only its
   bit length is used), decodes the column shift from the top four bits, adds the column shifts to
   the diagonal lengths without a register, and registers the column part of each rounding shift a
   cycle early. The factor's clip counts lost their reset and moved
   to LUT RAM. The writer addresses its W sums from the cycle count, sends the status word and the
   entry address without a register (the engine's port registers take them), and adds a
   precomputed base to `w_shift` for `e_w`.

## Results

Non-flattened counts are `synth_ecp5 -top weight_engine -noflatten` on `rtl/engine` and
`rtl/common` only (a copy of `flow/ooc.tcl`), with `stat -top weight_engine`. LUT is LUT4 plus two
per CCU2C, RAM is TRELLIS_DPR16X4. The "before" column is the same script on the files of commit
5014aee.

| Submodule | LUT before | LUT after | FF before | FF after | RAM before | RAM after | EBR before | EBR after | MULT |
|---|---|---|---|---|---|---|---|---|---|
| factor lane 0, with its rounding pair | 2,051 | 1,872 | 1,347 | 1,195 | 40 | 44 | 4 | 5 | 2 |
| factor lane 1, with its rounding pair | 1,989 | 1,853 | 1,355 | 863 | 40 | 44 | 2 | 3 | 2 |
| product unit, with its two MACs | 2,616 | 1,968 | 1,897 | 1,212 | 36 | 54 | 2 | 2 | 8 |
| one product MAC | 512 | 315 | 406 | 284 | 0 | 0 | 0 | 0 | 4 |
| Gram unit | 1,454 | 1,311 | 1,401 | 552 | 18 | 38 | 0 | 0 | 4 |
| writer, with its rounding unit | 602 | 577 | 291 | 197 | 0 | 0 | 0 | 0 | 0 |
| shared rounding pair | 386 | 386 | 170 | 170 | 0 | 0 | 0 | 0 | 0 |
| lane control | 289 | 311 | 343 | 163 | 8 | 12 | 1 | 1 | 0 |
| lane 0 | 7,398 | 6,425 | 5,449 | 3,489 | 102 | 148 | 7 | 8 | 14 |
| lane 1 | 7,335 | 6,404 | 5,457 | 3,157 | 102 | 148 | 5 | 6 | 14 |
| weight_engine itself | 231 | 231 | 210 | 210 | 0 | 0 | 0 | 0 | 0 |
| engine | 14,964 | 13,060 | 11,116 | 6,856 | 204 | 296 | 12 | 14 | 28 |

The extra EBR in each factor is the rsqrt seed ROM. With its address now a register inside the
factor, Yosys puts it in block RAM in the non-flattened run too. The flattened runs had it there
before, which is why they reported 14 EBRs.

Out of context, flattened (`make -j2 ooc UNIT=weight_engine BUILD=build/engine_area2
OOC_SEEDS="1 2"`, then seed 3 by hand with the same options and `--write`):

| Resource | Before | After | Plan |
|---|---|---|---|
| TRELLIS_COMB | 16,217 | 15,258 | 8,000 |
| of which logic, carry and RAM LUTs | 9,903, 3,996, 816 | 8,790, 3,662, 1,184 | |
| LUT4 + 2 x CCU2C in the Yosys stat | 13,967 | 12,452 | |
| Registers | 10,688 | 6,722 | |
| TRELLIS_DPR16X4 (TRELLIS_RAMW) | 204 | 296 | |
| DP16KD | 14 | 14 | 8 |
| MULT18X18D | 28 | 28 | 16 |
| Fmax, seeds 1, 2, 3 (MHz) | 86.51, 93.72, 89.17 | 83.34, 87.73, 84.50 | 81.92 |

The "before" column is the final run of the previous engine area record. No seed has a hold
violation. Every seed's worst path now starts at the lane's cycle counter and ends in
`offset_re` or `offset_im` of the Gram unit (3.82 to 4.11 ns of logic and 7.29 to 8.01 ns of
routing). `placement.png` is seed 3 (lane 0 blue, lane 1 orange, top-level counters grey).

```
Info:         logic LUTs:   8790/83640    10%
Info:         carry LUTs:   3662/83640     4%
Info:           RAM LUTs:   1184/10455    11%
Info: 	          TRELLIS_FF:    6722/  83640     8%
Info: 	        TRELLIS_COMB:   15258/  83640    18%
Info: Max frequency for clock 'clk_weight': 83.34 MHz (PASS at 81.92 MHz)     seed 1
Info: Max frequency for clock 'clk_weight': 87.73 MHz (PASS at 81.92 MHz)     seed 2
Info: Max frequency for clock 'clk_weight': 84.50 MHz (PASS at 81.92 MHz)     seed 3
```

The intermediate runs used the same nextpnr options on a synthesis of `rtl/engine` and
`rtl/common` alone (`build/engine_area2/run_ooc.sh`, not committed), and the last row is the
final run above:

| Step | FF | TRELLIS_COMB | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|---|
| before (previous record, seeds 1 and 2) | 10,688 | 16,217 | 86.51 | 93.72 |
| 1 to 3 and 6, multiplier outputs unregistered | 7,100 | 15,653 | 81.69 fail | 67.93 fail |
| Gram and MAC multiplier outputs registered, their term registers dropped | 7,400 | 15,746 | 88.90 | 89.81 |
| with 5, 7, the factor part of 4 and most of 8 | 6,816 | 15,810 | 83.36 | 82.62 |
| with the Gram OR, the factor's stage-6 shift and LUT RAM clip counts | 6,690 | 15,503 | 87.60 | 85.69 |
| with the Gram column shift from the top bits | 6,690 | 15,271 | 84.26 | 82.91 |
| final (the `e_w` base and the early column part of the Gram shift) | 6,722 | 15,258 | 83.34 | 87.73 |

The first intermediate run failed on the Gram path from the operand register through the
operand selection, the multiplier (3.50 ns) and 3.60 ns of routing into the 40-bit term adder,
14.7 ns in all. That is why the multiplier output registers stayed and the term registers went.
The fourth run was close on the factor's rounding pair (12.1 ns from `pivot_length_7` through
the pivot shift adder into the shift steps), which moved the shift selection into stage 6. In
the fifth the worst path ran from the cycle counter through the slot decode and two adders into
`round_shift_im` of the Gram unit (3.88 ns logic, 8.19 ns routing), so the column part of that
shift is now registered a cycle early.

## Checks

After every kept change `python3 -m pytest tests/test_unit_engine.py` passed (26 tests), and on
the final tree `python3 -m pytest tests/test_unit_engine.py tests/model/test_engine.py
tests/test_generated.py -q` gave 41 passed and `python3 tools/gen_engine_microcode.py --check`
found the microcode unchanged. `python3 tools/lint.py --out build/engine_area2/lint` passed every
unit after each change. In its last run every engine unit passed, and `fft_core` and
`barrage_top` failed on an unused bit in `rtl/fft/fft_adder.v`, a file outside this work that
appeared in the working tree meanwhile. `test_cycle_count` still sees the last status word at
cycle 5,684 of every pass.

The unit testbench does not cover the writer's carry check on a W peak. We planted a fault in a
copy of the tree that clears the column peaks in cycle 2 instead of 7, so that all four checks
read zero, and the five `test_pass` cases still passed (clearing in cycle 4 passed too). So no W
peak of the bench's vectors rounds up to `2^17`. The move of the clear therefore rests on a probe.
In another copy the lane kept the old peak copies (taken in cycle 99) and compared them with the
live peaks in every writer cycle 3 to 6 of every pass of the unit testbench (66,488 comparisons of
all four peaks over the 26 tests). None differed. A fault that the bench does catch was planted
too: storing `B` without conjugation failed `test_pass[every_mask]`.

The top-level short run (`python3 -m pytest tests/test_top.py -k short_run`, about 16 minutes
each) ran on two copies of the working tree that differ only in `rtl/engine/`, one with the
files of commit 5014aee. Both gave 4 passed and 4 expected failures (the known misses of K-6).
The DAC words (131,684 lines) and the event log are byte-identical, the engine takes 5,684 cycles
on each of its three passes, and the same 16 of 95 checks fail in both. We also ran the unit
testbench in Icarus (four-state) on one normal pass and two reset cases, old and new RTL: the
logs are identical, with no data mismatch. Both fail on the same single complaint, an unknown
control output in the first sampled cycle of the power-on reset (cycle -4), which we did not
look into further.

## Tried and not kept

- Multiplier outputs straight into the adders (see above).
- A second query port on the factor for the writer's `e_min` and kill bits. The factor grew by
  about 200 LUTs because its small tables left LUT RAM, so the lane keeps those 20 bits in
  registers.
- One selection of the finished MAC sum for both `B` and `W`. Where a `W` phase follows a `B`
  phase without an idle cycle, or the other way round, the first result of MAC 0 and the last of
  MAC 1 arrive in the same cycle, and the unit testbench failed.
- Rounding the imaginary W rail from the RAM output without the 36-bit hold register, with the
  old read address. The word changed between the two rails and the testbench failed, so the read
  address now comes from the cycle count, which keeps the word for both rails.
- One bit-length unit for all four Gram diagonals, half at the ring input and half at its output.
  It grew the Gram unit by 68 LUTs.

## Not done or not checked

- The LUT target is missed by about 4,000. What is left is mostly exact arithmetic: five rounding
  units a lane (about 950 LUTs), the 36-bit W peak tracking and rounding in the product unit
  (about 680), the operand selection and negation in front of the factor's multipliers (about
  180), and the 40-bit carry chains. We see no further large cut that keeps the 100-cycle period,
  which the unit testbench fixes at the ports. Sharing a rounding unit between the factor and the
  Gram unit would need their request cycles apart, and the factor writes in cycles 98 and 99
  where the Gram unit rounds.
- LUT RAM grew from 204 to 296 TRELLIS_DPR16X4. Each takes four logic cells when placed, which
  the flattened TRELLIS_COMB figure includes.
- We did not rerun the model sweep, which does not depend on the RTL, or the whole image.
