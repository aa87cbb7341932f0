# Fronthaul and register block area, 2026-12-21

The fronthaul unit with its register block came out of the last full synthesis at 5,359 LUTs and
4,836 flip-flops against a target of 3,000 of each, and out of context clk_sys missed 166.67 MHz
on both seeds (164.9 and 165.4 MHz, on the status RAM's EBR read). The source is commit 5014aee
with the working tree of `rtl/regs/` and `rtl/fronthaul/` described here. Measured alone with the
hierarchy kept, the unit started at 5,337 LUTs and 4,836 flip-flops, and it now takes 4,444 and
3,697. Both targets are missed. The clk_sys target is met on two seeds of three.

## Cause and fix

Most flip-flops were copies. Every `cdc_bundle` held its word twice, once on each side, even
where the sender already held it still (the shadow copy, the window request and answer) or
where the receiver took it in the valid cycle (frame results, CLOCK_STATUS). The module now has
two parameters, `SOURCE_HOLDS` and `DESTINATION_REGISTER`, whose defaults keep the old
behaviour for the receive unit and the weight glue. With them the shadow copy alone loses 290
flops. The status frame crossing carried 138 bits of which 55 are always zero, and now carries
83. The host SPI slave kept the write word and the read word in registers of their own beside
its shift register, and the MDIO engine shifted a 63-bit frame that the command register already
holds still for the whole frame.

Most LUTs were selects and adders. The 22 counter accumulators were reset at each visit, which
put a gate in front of every adder, and the 12 interrupt event counts were compared in clk_sys
against the previous bank's. The accumulators now run free and wrap, and a visit adds to the RAM
word the step since its low bits, which the last visit left equal to the accumulator. The
fronthaul counters get accumulators of 6 or 8 bits, because their increments are 1 to 5. The
event counts became one flag per interrupt, cleared when the bank that carried it is handed over.
The configuration read went through two levels of 32-way select trees (411 LUTs and 151 flops
measured by taking it out). It now comes from a 32-word LUT RAM copy that every accepted write
also writes, and that the bank refills with reset values within 34 cycles after rst_sys.

The status RAM is now two DP16KD in their 1,024 x 18 form with `REGMODE_B` of `OUTREG`, placed
by `status_ram` when `SYNTHESIS` is defined, because Yosys never uses the EBR output register.
That removed the EBR path and the fabric register behind it, and costs one EBR. The new logic
then showed its own paths in clk_sys (141.8 and 150.0 MHz on the first run of the smaller unit),
which took seven more runs of seeds 1 and 2: the copy's
write registered a cycle late, its walker's reset values registered, the MDIO bit chosen a
cycle ahead, the SPI bit-count compares and command flags registered, the read class decoded
from the address the slave is collecting, and the write checks split into registered decodes of
the held word and the live sets in use and BUSY. Each of these rests on the SPI word or the MDIO
count standing still for several cycles, which is argued in the code and in the specification.

One change was kept although it is not exactly output-identical. With event counts an
interrupt was lost when exactly 256 events of one kind came between two handovers, and with
flags it is not. Handovers are at most 180 clk_core cycles apart unless clk_sys stalls them, so
normal operation cannot tell the two apart.

## Before and after

Yosys 0.69, `synth_ecp5 -noflatten`, reading `rtl/common`, `rtl/regs` and `rtl/fronthaul`
(script kept in `build/fh_area2/`). LUT is LUT4 plus two per CCU2C.

| Module | LUT before | LUT after | FF before | FF after | DPR16X4 | EBR | MULT |
|---|---|---|---|---|---|---|---|
| `register_core` | 1,921 | 1,292 | 881 | 741 | 16, 16 | 0, 0 | 0 |
| `register_bank` | 1,205 | 943 | 1,231 | 1,115 | 0, 16 | 0, 0 | 0 |
| `host_spi` | 111 | 143 | 201 | 89 | 0 | 0 | 0 |
| `mdio_master` | 77 | 89 | 118 | 40 | 0 | 0 | 0 |
| `registers` (block) | 3,391 | 2,537 | 3,186 | 2,277 | 16, 32 | 1, 2 | 0 |
| `fronthaul_core` | 614 | 564 | 307 | 251 | 0 | 0 | 0 |
| `frame_parser` | 511 | 497 | 378 | 355 | 0 | 0 | 0 |
| `status_transmit` | 529 | 547 | 250 | 250 | 0 | 0 | 0 |
| `payload_fifo` | 115 | 115 | 157 | 157 | 0 | 2, 2 | 0 |
| `fronthaul` (unit) | 5,337 | 4,444 | 4,836 | 3,697 | 16, 32 | 3, 4 | 0 |

Pairs in one cell are before, after. Out of context with nextpnr, flattened:

| Resource | Before (run 11 of the first out-of-context record, commit 51c84f4) | After |
|---|---|---|
| TRELLIS_COMB | 5,073 | 4,423 |
| TRELLIS_FF | 4,720 | 3,696 |
| TRELLIS_RAMW | 16 | 32 |
| DP16KD | 3 | 4 |

```
make -j2 ooc UNIT=fronthaul BUILD=build/fh_area2 OOC_SEEDS="1 2"
make ooc UNIT=fronthaul BUILD=build/fh_area2 OOC_SEEDS="3"
```

run in a clone of commit 5014aee with the changed files copied in and `BUILD` pointing at this
tree's `build/fh_area2`, because other units' files in the working tree were being edited at the
time.

| Seed | clk_sys | rgmii_rxc | clk_core | sclk_rx | clk_osc | Hold |
|---|---|---|---|---|---|---|
| 1 | 166.64 FAIL | 169.41 | 139.90 | 545.26 | 257.93 | 0 violations |
| 2 | 168.86 | 174.79 | 144.65 | 503.78 | 275.33 | 0 violations |
| 3 | 169.32 | 172.95 | 137.61 | 517.33 | 264.06 | 0 violations |

```
Info: Max frequency for clock   'clk_sys': 168.86 MHz (PASS at 166.67 MHz)      seed 2
Info: Max frequency for clock 'rgmii_rxc': 174.79 MHz (PASS at 166.67 MHz)      seed 2
Info: Max frequency for clock   'clk_sys': 169.32 MHz (PASS at 166.67 MHz)      seed 3
ERROR: Max frequency for clock   'clk_sys': 166.64 MHz (FAIL at 166.67 MHz)     seed 1
- `Max delay posedge rgmii_rxc -> posedge clk_core : 6.29 ns`                   seed 1
```

Seed 1's worst clk_sys path runs from the SPI shift register (the write address) through the
registered write-check decodes. The largest cross-domain delay, 6.29 ns from the frame result's
held word into the gap compare in clk_core, is under that crossing's limit of one clk_core
period. The picture is `placement.png` (seed 2 again with `--write`, 168.86 MHz in clk_sys). The
register block is blue, the parser orange, the clk_core side green, the status transmitter red
and the FIFO purple.

## Checks

- Lint: `python3 tools/lint.py` on the clone, every unit passes on commit 5014aee with these
  files.
- Top-level testbench in the clone, `python3 -m pytest tests/test_top.py -k short_run`, on the
  unchanged tree and on the final files: 4 passed, 4 known misses (K-6) both times, and the 95
  scoreboard checks pass and fail identically (16 fail, all under K-6).
- `cdc_bundle` is also used by the receive unit, so `python3 -m pytest tests/test_unit_rx.py` ran
  in the clone too: 11 passed and the two known misses (K-5). Its long variants were not run.
- A lockstep testbench in Icarus, not committed (`build/fh_area2/diff/`), drives the old and new
  `registers` with the same SPI traffic at 10 MHz, random status inputs, increments, interrupt
  events, window answers and resets of each domain, and compares every output at every clock
  edge. It first failed on the new counters, which read zero, because a function that reads
  module signals in a continuous assignment is not re-evaluated in simulation. After the fix it
  passed with seeds 1 (60 transfers), 2 and 3 (200 transfers each) before the timing changes,
  and on the final files with seed 11 (200 transfers) and with a variant that has rare interrupt
  events and more W1C writes (seed 5), with no mismatch.

FH_SEQUENCE_GAPS (K-6) was read against its definition. The register map counts a repeated
sequence number as a step back, one count, and the testbench's duplicate frame repeats the
number before it. So one repeat and one skip count two, as the RTL does. The unit was not changed.

## Not checked

- The area targets of 3,000 LUTs and 3,000 flip-flops are not met (4,444 and 3,697).
- clk_sys misses by 0.03 MHz on seed 1.
- The DP16KD with its output register has no simulation model in the project. The two-cycle
  read of the primitive rests on its documentation, and no netlist simulation was run.
- The lockstep testbench covers the register block only. The parser, `fronthaul_core`, the
  status transmitter and the crossings of results and status frames were checked by the
  top-level testbench alone.
- The full-design synthesis was not rerun with these files.
