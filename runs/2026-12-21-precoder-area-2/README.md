# Precoder area, 2026-12-21

The precoder was the fourth largest unit in the last full synthesis (commit 5014aee): 6,755 LUTs
(3,043 LUT4 plus 1,856 CCU2C counted twice), 9,243 registers and 146 LUT RAMs, against 5,000 LUTs
and 5,500 registers wanted. Nine tenths of the registers were in the datapath after the
multipliers. Each chain summed its four users over two cycles, so every chain carried 36-bit
partial sums, held values and totals through five register stages after the products, and the
four rounding units shifted 36-bit totals in two more.

We reorganized the MACs by core instead of by chain. A core's four MACs now take one user each,
the even chain's weights in the first cycle of a bin and the odd chain's in the second, with the
same symbols. The sum over users is then complete in every cycle, and nothing is held or
accumulated across cycles. The sums wrap at 36 bits, which is exact, and the shifters keep only
the 27 and 20 bits that a group that is not zeroed can use. The spare latency between the launch
and the fixed output cycle is an EBR delay line for the symbols instead of register stages. The
bit-exact model, the ports and every cycle of the interface are unchanged.

Three things cost more than expected and are worth knowing for other units.

1. Yosys merges a sum that feeds only another sum into one `$macc`, which `synth_ecp5` builds
   from LUT full adders. The first version of the new adder tree came out at 4,914 LUT4. Each
   sum that feeds a sum is now its own `keep_hierarchy` module (`precoder_sum`). `keep` on the
   wire and an attribute on the operator did not stop the merge.
2. The 138-bit delay line got 283 registers of read/write collision logic from Yosys, although
   its addresses never meet. `no_rw_check` on the memory removes them.
3. With fewer registers the placer put some registers 2 to 3.5 ns of routing away from the
   multipliers they feed. The multiplier itself takes 3.5 ns, so these paths decide the clock.
   A symbol operand register shared by all four cores missed 122.88 MHz on both seeds, and so
   did adder stages with three carry chains in a row.

The safety net passed after every kept change:
`python3 -m pytest tests/test_unit_precoder.py tests/model -k precoder -q` (24 passed) and
`python3 tools/lint.py --out build/precoder_area2/lint`, in which the precoder passes. Other units
that were being edited at the same time failed lint in some of these runs. Known misses in `tests/known_misses.csv` are
unchanged, and none is the precoder's.

## Result

```
make -j2 ooc UNIT=precoder BUILD=build/precoder_area2 OOC_SEEDS="1 2"
make -j2 ooc UNIT=precoder BUILD=build/precoder_area2 OOC_SEEDS="3"
```

on the working tree on top of commit 1db3af6. The precoder's RTL, testbench and model in that
commit are those of 5014aee, and the unit reads no other RTL.

```
Info: Max frequency for clock 'clk_core': 119.98 MHz (FAIL at 122.88 MHz)     seed 1
Info: Max frequency for clock 'clk_core': 125.39 MHz (PASS at 122.88 MHz)     seed 2
Info: Max frequency for clock 'clk_core': 123.30 MHz (PASS at 122.88 MHz)     seed 3
Info:         logic LUTs:   3000/83640     3%
Info:         carry LUTs:   2552/83640     3%
Info:           RAM LUTs:    912/10455     8%
Info: 	          TRELLIS_FF:    5480/  83640     6%
Info: 	        TRELLIS_COMB:    7350/  83640     8%
```

Two of three seeds meet 122.88 MHz, and no seed has a hold violation. On all three seeds the
worst path runs from a copy of the symbol operands through a multiplier, with 2.1 to 2.4 ns of
routing in, 3.5 ns in the multiplier and 1.9 to 2.0 ns out to the product register.

| Resource | Before | After | Target |
|---|---|---|---|
| LUT (LUT4 + 2 x CCU2C, `-noflatten`) | 6,755 | 5,552 | 5,000 |
| LUT4 | 3,043 | 3,000 | |
| CCU2C | 1,856 | 1,276 | |
| Registers (TRELLIS_FF) | 9,243 | 5,480 | 5,500 |
| TRELLIS_DPR16X4 | 146 | 228 | |
| DP16KD | 0 | 4 | |
| MULT18X18D | 48 | 48 | 48 |
| TRELLIS_COMB (nextpnr) | 8,210 | 7,350 | |
| Fmax, seeds 1, 2, 3 (MHz) | 134.77, 132.22, not run | 119.98, 125.39, 123.30 | 122.88 |

The "before" synthesis is `synth_ecp5 -top precoder -noflatten` of 5014aee's `precoder.v`, run
again for this record. Its TRELLIS_COMB and Fmax are from the earlier record "Precoder, mapper and
transmit side out of context, 2026-12-21", and we did not place the old RTL again. The register
target is met and the LUT target is not. Note that nextpnr's TRELLIS_COMB, which counts the LUT
RAMs, went down by less than the LUTs, because the cache entries grew from 36 to 55 bits.

## Per submodule

The precoder is one module with 32 instances of `precoder_sum`. Registers by block are counted by
name in the old netlist and by declaration in the new RTL (5,492 declared, 5,480 kept by Yosys).

| Block | Registers before | Registers after |
|---|---|---|
| symbol operands and their copies | 1,028 | 600 |
| weight operands (c, d, h, o) | 880 | 880 |
| products | 1,664 | 1,664 |
| partial sums, held values and totals | 4,104 | 860 |
| shifts, rounding and output | 744 | 592 |
| weight words and overflow test | 626 | 630 |
| launch, delay lines and chain flags | 69 | 168 |
| bin sequence, loader and status | 128 | 98 |

| Module | LUT4 | CCU2C | Registers |
|---|---|---|---|
| `precoder` without its sums | 3,000 | 772 | 5,480 |
| 32 x `precoder_sum` | 0 | 504 | 0 |

Removing one part at a time in Yosys, on the RTL of run 8 below, put the overflow test at about
600 LUT4 and 190 registers, the two shifts with their rounding at about 1,300 LUT4, and the two
cache write buses per core at about 220 LUT4.

## Runs

Every run passed the unit testbench. Fmax is from `make ooc` on that state of the RTL.

| Run | Change | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|---|
| 1 | MACs per core, symbol operands in one register set | 118.64 | 111.43 | symbol operand into a multiplier, 3.2 to 3.8 ns of routing |
| 2 | two copies of the symbol operands | 124.24 | 118.89 | symbol copy through the `o a` sum |
| 3 | a copy per core, fine shift merged into the output stage | 121.27 | 121.29 | two carry chains and a three-level mux before the coarse register |
| 4 | one-hot coarse select, zero through the coarse register | 117.01 | 120.47 | fine shift into the saturation flag, and as run 3 |
| 5 | `common` a stage earlier, one-hot fine select | 118.15 | 121.52 | symbol copy into a multiplier, and as run 4 |
| 6 | two copies, fine stage back, `C` in two halves | 111.26 | 116.25 | weight pre-add register into a multiplier, three carry chains |
| 7 | totals registered, no stage with three carry chains | 124.30 | 118.19 | loader, `load_count` to the request enables |
| 8 | load position kept in a register | 121.97 | 125.16 | weight pre-add register into a multiplier |
| 9 | `no_rw_check` on the delay line (281 registers fewer) | 119.98 | 114.81 | symbol copy and weight pre-add register into multipliers |
| 10 | shared register before the copies, parameters in their own LUT-RAM line | 127.63 | 118.67 | weight pre-add register into a multiplier (seed 3: 119.62) |
| 11 | `c + d` formed on the write buses and stored in the cache | 119.98 | 125.39 | symbol copy into a multiplier (seed 3: 123.30) |

Runs 3 to 5 were made to keep the registers under 5,500 without the fine register stage and missed
timing in the output and coarse stages. In run 10 the weight pre-add register set the clock on two
of three seeds, so run 11 moved the pre-add to the write side at the cost of 80 LUT RAMs. Its
worst paths are the symbol copies again.

## Not done or not checked

- The LUT target of 5,000 is missed by 552. The overflow test, the two shifts and the write
  multiplexers are the next candidates, and none of them was changed here.
- The timing margin is small (123.30 MHz on the weaker passing seed). The multiplier paths depend
  on placement, and the full image was not placed with this RTL.
- The top-level testbench and the whole-image synthesis were not run. `barrage_core` is
  unchanged, and the precoder's ports and latency are unchanged.
- `precoder_sum` is a `keep_hierarchy` module, so the flattened netlist keeps 32 small instances.
- No placement picture was made for this run.
