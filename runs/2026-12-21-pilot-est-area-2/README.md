# Pilot estimator area, second pass, 2026-12-21

The unit measured 8,302 LUTs and 8,124 registers without flattening, against a target of 4,000 of
each. Most of the registers were not arithmetic. They were copies of data waiting for something:
the 144-bit FFT sample went through five registers (input, re-pair, pair, ROM and arrival stages)
only to meet its ROM word, the lanes' sum words sat in a 352-bit prefetch register and a 352-bit
current register, and each accumulator held every word twice on its way back to memory (`partial`
and `write_data`, 176 bits). The Yosys warnings about `out_user` and `coefficient_group` turned out
to be small delay lines (61 registers in all) and were left alone.

We changed only `rtl/pilot_est/`. Every output bit, cycle and ordering at the ports is unchanged,
and the models were not touched. The changes kept are:

1. A 16-entry sample store (144 bits, four EBRs) takes every FFT output at the port. Only a 4-bit
   pointer goes through the re-pair and ROM stages, and the sample is read back when its ROM word
   is ready. The accumulator's first adder stage now works on that read-back register, so its own
   `early_u` and `early_v` went too.
2. A word's first two lane steps read half 0 straight from the prefetch register, which no read can
   overwrite before the third step, so only half 1 is copied. The lanes take one 22-bit rail instead
   of a 44-bit half.
3. Each accumulator writes the low half of a word from its adder register and the high half a cycle
   later, with two write enables on the same EBR port. The whole-word registers are gone.
4. The four lanes' rail magnitudes are ORed into one register in the control instead of one per
   lane, and the group length is encoded from it.
5. The final normalizer reads the lane FIFO (LUT RAM) without an output register. A register after
   the saturation keeps the latency.
6. The solver's rounder operands are selected by state instead of being copied into two 40-bit
   registers, and the Newton-Raphson correction is kept at 19 bits (`|x e| <= 2^34`). The serial
   rounder rounds on 18 bits and finds saturation from the upper bits of its work register.
7. The four cores' peak memories (LUT RAM, 64 TRELLIS_DPR16X4 in all) are one 128 x 20 block RAM
   in the control. Only a pilot writes peaks and every core takes all of its bins, so the four
   cores' peak accesses are identical and core 0's addresses and enables serve the shared memory.
   The last tones of one group are at least 384 pairs apart in the bin order (computed from the
   ROM), so the memory needs no bypass.
8. Smaller items: the real rail of an Hc write comes straight from the register that captures it,
   the accumulator takes a group from its word address, `-f_im` is formed at the multiplier input,
   and the lane's spare delay bits went.

Two of the changes were for timing. `pilot_begins` is now a register, because its decode sat on a
2.7 ns route into the solver when seed 2 of an intermediate tree missed at 118.12 MHz. The arrival
select of the sum memories' read port is registered one stage early from the next frame state,
with a used bin decoded from the bin number (1 to 600 and 1448 to 2047, as in the ROM). Before
that, seed 2 missed at 122.35 MHz on a path from `s1_valid` through five LUTs into a sum memory's
address, the same path that missed in the previous record.

After every change we ran the unit tests and a Verilator lint of `rtl/pilot_est`, and on the final
tree also the project's lint:

```
python3 -m pytest tests/test_unit_pilot_est.py tests/model -k "pilot or calibration" -q
43 passed, 106 deselected in 37.95s
verilator --lint-only -Wall ... --top-module pilot_est rtl/pilot_est/*.v     (no warnings)
python3 tools/lint.py --out build/pilot_area2/lint                          (21 units pass)
```

The solve times of the testbench's six complete windows are 68,945 to 75,993 cycles, the same as
before. To see that the testbench reaches the new logic, we planted faults by hand and put the
files back afterwards. Chain 1 reading chain 0's sample pointer failed the pilots and both
calibration cases, a high half written one bit off failed the pilots case, and core 0's peak
written for all four cores failed it too. The cores' peaks rotated by one core passed, which is
expected because only the largest of the four peaks is used. Two identities were checked outside
the testbench, by a throwaway script over 601,400 values and all edge cases: the narrowed rounding
of the serial rounder, and `(v + 2^16) >> 17 = (v >> 17) + v[16]` with the result inside 19 bits.

## Result

The final tree is commit 5014aee plus this working tree. Timing used
`make -j2 ooc UNIT=pilot_est BUILD=build/pilot_area2/ooc_i OOC_SEEDS="1 2"`, then
`OOC_SEEDS="3 4"`. The second call synthesized the unit again because other units' files had
changed, and gave the same cell counts.

```
Info: Max frequency for clock 'clk_core': 123.37 MHz (PASS at 122.88 MHz)     seed 1
Info: Max frequency for clock 'clk_core': 137.68 MHz (PASS at 122.88 MHz)     seed 2
Info: Max frequency for clock 'clk_core': 133.90 MHz (PASS at 122.88 MHz)     seed 3
ERROR: Max frequency for clock 'clk_core': 108.93 MHz (FAIL at 122.88 MHz)    seed 4
Info: 	          TRELLIS_FF:    5590/  83640     6%
Info: 	        TRELLIS_COMB:    8111/  83640     9%
```

Seeds 1, 2 and 3 meet 122.88 MHz, and no seed has a hold violation. Seed 4 misses because the
placer put lane 0's multiplier 15 rows from its operand register and 28 rows and 22 columns from
its product register (1.89 ns and 3.34 ns of routing around 3.50 ns in the MULT18X18D). Seed 1's
worst path is the same kind of multiplier path in lane 3, seed 2's a rounder's shift register to
its result, and seed 3's the Newton-Raphson correction into `x`. An earlier tree without the shared
peak memory (`build/pilot_area2/ooc_g`) gave 125.13, 125.38, 110.13 and 124.36 MHz, with the same
kind of multiplier path failing in seed 3.

The picture is `placement.png`, from a separate run of seed 2 with `--write` on the second
synthesis, which reached the same 137.68 MHz. The solver is blue, lanes 0 to 3 green, orange, red
and purple, the accumulators of cores 0 to 3 pink, olive, brown and cyan, and the control grey.
The sample store's EBRs share the solver's blue and the peak memory lane 1's orange.

| Figure | Before | After |
|---|---|---|
| Yosys LUTs, CCU2C as two (`-noflatten`) | 8,302 | 7,953 |
| Yosys registers (`-noflatten`) | 8,124 | 5,847 |
| Flattened LUT4 and CCU2C (`flow/ooc.tcl`) | 6,287 and 890 | 5,749 and 778 |
| Flattened registers | 7,701 | 5,590 |
| TRELLIS_COMB after packing | 9,265 | 8,111 |
| TRELLIS_DPR16X4 | 138 | 74 |
| DP16KD | 18 | 23 |
| MULT18X18D | 9 | 9 |
| Fmax (MHz), seeds 1 to 4, previous record | 127.71, 121.76, 126.63, 125.74 | |
| Fmax (MHz), seeds 1 to 4, this run | 122.09, not run, not run, not run | 123.37, 137.68, 133.90, 108.93 |

The "before" figures are ours, from the RTL of commit 5014aee, except the row of the previous
record (`2026-12-21-pilot-est-resize`), whose flattened register count (7,701) matches ours. Our own
seed-1 packing of the old RTL reached 122.09 MHz where that record had 127.71, so a fresh
synthesis of the same logic is a new draw for the placer.

## Per submodule

`synth_ecp5 -top pilot_est -noflatten` with `stat`, LUTs counting a CCU2C as two, figures per
instance.

| Module | Count | LUTs before | LUTs after | Registers before | Registers after | EBRs after |
|---|---|---|---|---|---|---|
| `pilot_est` (control) | 1 | 1,270 | 1,440 | 2,439 | 1,676 | 9 |
| accumulator with sum memory | 4 | 401 | 393 | 560 | 355 | 3 |
| peak memory (LUT RAM) | 4 | 38 | in the control | 10 | in the control | 0 |
| `pilot_est_lane` | 4 | 351 | 292 | 530 | 367 | 0 |
| `pilot_est_normalize` | 4 | 275 | 267 | 66 | 84 | 0 |
| `pilot_est_solve` | 1 | 1,988 | 1,959 | 857 | 783 | 0 |
| `pilot_est_round` | 2 | 392 | 373 | 73 | 73 | 0 |
| bin ROM | 1 | 0 | 0 | 18 | 18 | 2 |
| Total | | 8,302 | 7,953 | 8,124 | 5,847 | 23 |

The control gained 170 LUTs, partly because the magnitude OR, the arrival decode and the peak
memory's address select moved there from the lanes and the accumulators. We did not break that
figure down further.

## What failed or was not checked

The targets are not met. Registers came down by 28% and LUTs by 4% without flattening (9%
flattened, 12% in packed logic cells), against the 51% needed for each. The rest is arithmetic
that the output timing fixes: four lanes of products, four full-range final normalizers, the
serial solver with its two rounders, and four accumulators. Reaching 4,000 needs a change of the
unit's schedule or of its port timing, which this pass was not allowed to make.

Four changes were tried and taken out again:

* A carry-free magnitude (ones' complement plus a flag for `-2^k`) for the bit lengths. It was exact
  over all 22-bit values, but ABC mapped it together with the length encoders and the lanes and
  accumulators grew by 1,800 LUTs in all.
* Reading the solver's `b18`, `dn` and `n18` straight from the rounders' result registers (90
  registers). Seeds 1 and 2 fell to 99.79 and 94.83 MHz, with the worst path ending at a
  rounder's result register, which then also fed the multiplier selects and the seed ROM. That
  tree also held the `-f_im` change, which we kept and which is in the final runs.
* Keeping bit lengths as running maxima in the accumulators and the solver (about 170 registers).
  The magnitude's carry chain and the length encoder then sat in one cycle, and both seeds fell to
  115.14 and 110.57 MHz.
* Logarithmic shift steps with `keep_hierarchy` in the final normalizer. The unflattened count fell
  by 300 LUTs, but the flattened netlist grew by 50 LUTs and packed into 50 more TRELLIS_COMB, so
  it was not kept.

We did not simulate the synthesized netlist, because the Yosys ECP5 library has no DP16KD model, so
the two-enable sum memory, the sample store and the shared peak memory rely on Yosys's own mapping
of them. We did not run the top-level testbench or the whole-image synthesis. Seed 4 misses timing
as described above.

## Third pass, LUTs

After the register pass the unit stood at 7,879 LUTs without flattening, by our own count of
commit 1db3af6 with `synth_ecp5 -top pilot_est -noflatten` over `rtl/pilot_est/` alone (the
table above has 7,953 for the same RTL, from a run that read the whole tree, and we did not track
down the difference). The target was 5,000 LUTs with at most 6,000 registers. We went for the
solver, the rounders and the final normalizers, as the largest items. Three changes were kept,
all inside `rtl/pilot_est/`, and none of them moves an output bit or cycle.

1. The solver's 44-bit read took one of eight halves from the four cores' 352 bits through a
   select that cost about 280 LUTs. The solver now pulses a 4-bit `read_clear`, and each
   accumulator loads zeros into its fabric read register (`memory_data`, a synchronous reset)
   when it holds neither `a` nor `b`. The solver ORs the four words and keeps only the 2:1 half
   select. An abort drops the clear at once. A pilot's first read reaches that register two
   cycles after the abort at the earliest, so this is a margin rather than a need.
2. The final normalizer rounds and saturates with one adder. Of the two windows that would round
   to `+-2^17`, the top one keeps its increment back and the bottom one always takes it, which is
   `sat18(rnd())` for every 19-bit window. We checked that identity over all 2^19 windows with a
   throwaway script. Each normalizer went from 267 to 219 LUTs.
3. The two serial rounders became one rounder with two rails (`pilot_est_round` with two
   `pilot_est_round_rail`), sharing the state and count, and 37 bits wide instead of 40. Every
   operand fits 37 bits (the numerator is 37, `|b|^2` below `2^35`), and a bit lost off the top of
   a left shift means an overflow at any width. The `got_re` and `got_im` handshake went. This
   one is neutral on LUTs (726 against 688 unflattened, 22 fewer flattened) and saves 18
   registers. We kept it because it was already timed and it simplifies the solver.

The safety net passed on the final tree, and the solve times of the six complete windows are
still 68,945 to 75,993 cycles.

```
python3 -m pytest tests/test_unit_pilot_est.py tests/model -k "pilot or calibration" -q
43 passed, 106 deselected in 34.41s
python3 tools/lint.py --out build/pilot_area3/lint          (lint pilot_est/pilot_est: pass)
```

To see that the testbench reaches the new logic we planted faults by hand in the final files, ran
`python3 -m pytest tests/test_unit_pilot_est.py -q -x` on each, and put the files back. Keeping the wrong core's word (chain m's core in place of `a`'s) failed the
calibration case. A normalizer that kept back the increment at `131070` instead of `131071`
failed the pilots case. Two faults passed: a normalizer that did not force the increment at
`-2^17`, and a rounder whose positive overflow test ignored bit 36. The testbench never drives
those corners, so the first rests on the exhaustive check above and the second only on the
argument in item 3.

### Result

Timing used `make -j2 ooc UNIT=pilot_est BUILD=build/pilot_area3 OOC_SEEDS="1 2"`, then
`OOC_SEEDS="3 4"` on the same netlist.

```
Info: Max frequency for clock 'clk_core': 139.53 MHz (PASS at 122.88 MHz)     seed 1
ERROR: Max frequency for clock 'clk_core': 111.96 MHz (FAIL at 122.88 MHz)    seed 2
Info: Max frequency for clock 'clk_core': 129.50 MHz (PASS at 122.88 MHz)     seed 3
Info: Max frequency for clock 'clk_core': 131.75 MHz (PASS at 122.88 MHz)     seed 4
Info: 	          TRELLIS_FF:    5572/  83640     6%
Info: 	        TRELLIS_COMB:    7960/  83640     9%
```

Seeds 1, 3 and 4 meet 122.88 MHz, and no seed has a hold violation. Seed 2 misses on the
solver's multiplier, which the placer put 3.02 ns of routing away from its operand register
(`mul_x`) and 1.96 ns from its product register, around 3.50 ns inside the MULT18X18D. That is the
same kind of path that failed seed 4 of the second pass in lane 0. Seeds 1 and 3 end at the
control's group length (`spread` to `length_held`), seed 4 at the solver's step counter into
`mul_x`.

| Figure | Before (1db3af6) | After |
|---|---|---|
| Yosys LUTs, CCU2C as two (`-noflatten`, `rtl/pilot_est` only) | 7,879 | 7,592 |
| Yosys registers (`-noflatten`) | 5,847 | 5,829 |
| Flattened LUT4 and CCU2C (`flow/ooc.tcl`) | 5,749 and 778 | 5,614 and 772 |
| Flattened registers | 5,590 | 5,572 |
| TRELLIS_COMB after packing | 8,111 | 7,960 |
| TRELLIS_DPR16X4 | 74 | 74 |
| DP16KD | 23 | 23 |
| MULT18X18D | 9 | 9 |
| Fmax (MHz), seeds 1 to 4 | 123.37, 137.68, 133.90, 108.93 | 139.53, 111.96, 129.50, 131.75 |

The "before" flattened, packed and Fmax figures are those of the second pass above, which ran on
the same RTL.

| Module | Count | LUTs before | LUTs after | Registers before | Registers after |
|---|---|---|---|---|---|
| `pilot_est` (control) | 1 | 1,423 | 1,425 | 1,676 | 1,676 |
| accumulator with sum memory | 4 | 393 | 393 | 355 | 355 |
| `pilot_est_lane` | 4 | 292 | 292 | 367 | 367 |
| `pilot_est_normalize` | 4 | 267 | 219 | 84 | 84 |
| `pilot_est_solve` | 1 | 1,960 | 1,825 | 783 | 783 |
| `pilot_est_round` | 2, then 1 | 344 | 68 | 73 | 12 |
| `pilot_est_round_rail` | 0, then 2 | | 329 | | 58 |
| bin ROM | 1 | 0 | 0 | 18 | 18 |
| Total | | 7,879 | 7,592 | 5,847 | 5,829 |

### What failed or was not checked

The target is not met. LUTs came down by 287 (4%) without flattening and by 151 packed logic
cells (2%), against the 2,600 needed. Registers stay under 6,000. What is left is made of parts
that this unit needs at its present port timing: four accumulators (two 22-bit adder pairs, two
magnitudes and a length encoder each), four lanes, four full-range final normalizers that must
each take a rail every cycle, the control's 144-bit borrow select of the sample (three of the seven
non-reference bursts take the partner core's sample) and the lanes' 4:1 rail selects, and a
solver whose operand selects and 48-bit accumulator serve twelve different products. The solver
cannot be made much slower either. Its worst window took 75,993 of the 81,384 cycles, so a second
pass of the rounder for each rail (about 26 more cycles a pair, 18,000 a window) does not fit.

Tried and taken out:

* A binary-search length encoder in place of the solver's loop. Yosys already maps the loop as
  well (2,506 against 2,495 LUTs for the solver with its rounders, flattened).
* Narrowing the solver's feed, magnitude and length encoder from 40 to 37 bits. It is exact, but
  the solver grew from 2,260 to 2,363 LUTs flattened, so it went back.
* Folding the saturation of the lane's first normalization into its incrementer, the same
  identity as in the final normalizer. It saved 7 LUTs flattened and cost 4 unflattened, so it
  went back.

The solve time was not changed and is still 68,945 to 75,993 cycles. We did not simulate the
synthesized netlist (there is no DP16KD model). The new synchronous clear of the accumulators'
read registers went into the registers' LSR, as the unchanged accumulator LUT count shows. We did not run the
top-level testbench or the whole-image synthesis. Seed 2 misses timing as described above.
