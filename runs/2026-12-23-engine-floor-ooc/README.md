# Weight engine out of context after the floor change, 2026-12-23

The engine's factor now compares each pivot with `floor << (17 + 2 n)`, the floor on the pivot of
the user's unshifted column. For that it keeps each block's column shifts in a 32 x 2 LUT RAM beside
the beta shifts, carries the shift of the operation from stage 2 to stage 5, and registers the
shifted floor (22 bits) next to the stage-6 sum. The compare itself is still one 42-bit compare
between two registers, so we expected no change on the critical path, and we timed the engine again
to check. The RTL is that of commit 77d7100 (the run was made on the working tree just before it,
with the same RTL files).

```
make -j2 ooc UNIT=weight_engine OOC_SEEDS="1 2"
```

That is `flow/ooc.tcl` and, per seed, `nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --pre-pack flow/ooc_clocks.py --placer static --threads 1 --seed N`. Synthesis and
both seeds took about nine minutes while other jobs shared the machine.

## Result

Both seeds meet clk_weight at the out-of-context target of 81.92 MHz with no hold violation.

```
Info: Max frequency for clock 'clk_weight': 84.62 MHz (PASS at 81.92 MHz)     seed 1
Info: Max frequency for clock 'clk_weight': 90.24 MHz (PASS at 81.92 MHz)     seed 2
Info:         logic LUTs:   8842/83640    10%
Info:         carry LUTs:   3656/83640     4%
Info:           RAM LUTs:   1216/10455    11%
Info:               DP16KD:      14/    208     6%
Info:           MULT18X18D:      28/    156    17%
Info:           TRELLIS_FF:    6778/  83640     8%
Info:         TRELLIS_COMB:   15350/  83640    18%
Info:         TRELLIS_RAMW:     304/  10455     2%
```

| | Before (second engine area record) | After |
|---|---|---|
| Fmax seed 1 (MHz) | 83.34 | 84.62 |
| Fmax seed 2 (MHz) | 87.73 | 90.24 |
| Fmax seed 3 (MHz) | 84.50 | not run |
| TRELLIS_COMB | 15,258 | 15,350 |
| Registers | 6,722 | 6,778 |
| TRELLIS_RAMW | 296 | 304 |
| DP16KD, MULT18X18D | 14, 28 | 14, 28 |
| Cycles per pass | 5,684 | 5,684 |

The worst path of seed 1 runs from `lane_1.product.parity` to a clock enable of the product unit's
clip count (4.29 ns logic, 7.53 ns routing), and that of seed 2 from the Gram unit's ring position to
its `length` register (2.94 ns logic, 8.14 ns routing). Neither touches the factor, so the added
compare is not on the critical path. The figures move within the seed-to-seed spread of the earlier
runs.

## Not checked

Seed 3 was not run, and neither was the non-flattened synthesis whose per-unit figures the engine
document quotes. The full image was not placed and routed again. The cycle count comes from
`tests/test_unit_engine.py::test_cycle_count`, which passed.
