# DR-3 latency over 104 relocks, 2026-12-21

This run checks that every chain's ADC latency, and the phase of both DAC groups' words, land on
the same sample after every relock of the image. We ran eight boards with 13 relocks each. A
board is one seed of the resets case, with its own ADC arrival offsets, reference skews,
oscillator offsets and jitter. Each relock stops both reference copies for 2 to 20 us, so both
sample PLLs lose lock and the image goes through lock, domain resets, divider restarts, eye
training, word alignment and the release of the receive crossing. Every relock draws a new PLL
lock time, CLKDIVF start phase and synchronizer delays. The case and its checks are described in
the top-level testbench document, section "Repeated resets".

The sources were the working tree on top of commit 5014aee with the new DELAYF and PLL models,
the resets case and the bench fix below, so the RTL is that of 5014aee. The bench was built with
`-O3 --x-assign fast -CFLAGS -O2`. Four pytest processes ran two boards each, side by side:

```
python3 -m pytest tests/test_top_resets.py -m long -k "test_resets_long and (seed1 or seed5)"
python3 -m pytest tests/test_top_resets.py -m long -k "test_resets_long and (seed2 or seed6)"
python3 -m pytest tests/test_top_resets.py -m long -k "test_resets_long and (seed3 or seed7)"
python3 -m pytest tests/test_top_resets.py -m long -k "test_resets_long and (seed4 or seed8)"
python3 -m tests.top.resets runs/2026-12-21-dr3-resets/latency.png build/tb_top/resets_long_seed*
```

Every board passed the latency checks. At every release the eight chains returned the same ADC
sample, so their latencies were equal to the fourth decimal, and over the 14 releases of a board
(bring-up and 13 relocks) the latency moved by at most 0.024 samples (0.8 ns). The DAC frame clock
of both groups rose at the same phase of the board's sample grid at every release, again within
0.024 samples. That spread is the 400 ps drift of the transmit reference copy, which moves clk_core
against the board. A slip of one edge clock would have moved a figure by 0.167 samples and one of
a sample by 1. The four processes took 74 to 78 minutes while other jobs loaded the machine. The
long test asserts only the infrastructure, latency and DAC checks, so its eight cases passed, and
the two failures below come from the same reports.

```
pass reports: ADC latency equal on all eight chains after every reset (largest spread 0.0000 samples)
pass reports: ADC latency the same after every reset (7.7637 to 7.7875 samples over 14 releases)
pass dac: DAC group 0 word boundary on the same phase after every reset (14 of 14 releases seen, spread 0.0237)
FAIL pins: outputs at their safe levels while clk_core is in reset (22968 errors)
FAIL registers: write-to-read distance in samples the same after every reset (cycles and samples seen: [(9, 3), (10, 3), (11, 4)])
FAIL tb_top resets_long seed 1: 2 of 24 checks failed (infrastructure 0/3, pins 1/1, dac 0/2, registers 1/1, ...)
```

| Board | Arrival offsets (ps) | Relocks | Releases matched | Chains equal | ADC latency (samples) | DAC word phase (samples) | Distance seen (cycles/samples) | Oscillator cycles off safe level | Simulation (s) |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 8,397 and 8,706 | 13 | 14 of 14 | yes | 7.7637 to 7.7875 | 0.0971 to 0.1208 | 9/3, 10/3, 11/4 | 22,968 | 2,678 |
| 2 | 784 and 8,783 | 13 | 14 of 14 | yes | 7.7529 to 7.7772 | 0.0862 to 0.1105 | 10/3, 11/4 | 21,794 | 2,682 |
| 3 | 3,333 and 2,812 | 13 | 14 of 14 | yes | 7.7568 to 7.7764 | 0.0901 to 0.1097 | 9/3, 10/3, 11/4 | 22,373 | 2,528 |
| 4 | 6,010 and 2,729 | 13 | 14 of 14 | yes | 7.7713 to 7.7896 | 0.1047 to 0.1229 | 9/3, 10/3, 11/4 | 20,744 | 2,561 |
| 5 | 8,462 and 8,335 | 13 | 14 of 14 | yes | 7.7542 to 7.7776 | 0.0875 to 0.1109 | 9/3, 10/3, 11/4 | 22,346 | 2,016 |
| 6 | 8,237 and 11,003 | 13 | 14 of 14 | yes | 7.7474 to 7.7709 | 0.0807 to 0.1042 | 9/3, 10/3, 11/4 | 23,331 | 1,995 |
| 7 | 3,081 and 8,628 | 13 | 14 of 14 | yes | 7.7639 to 7.7881 | 0.0972 to 0.1215 | 10/3, 11/4 | 21,802 | 2,030 |
| 8 | 2,811 and 488 | 13 | 14 of 14 | yes | 7.7645 to 7.7845 | 0.0979 to 0.1178 | 10/3, 11/4 | 23,225 | 1,872 |

Both DAC groups gave the same phase on every board, so the table shows one. The latency differs
between boards by up to 0.04 samples because each board has its own reference skews. The picture
`latency.png` has one column per release, boards in order, with the ADC latency (blue) and both
DAC phases (orange, red) against the board's first release over plus and minus 0.25 samples. The
grey lines are the 0.05-sample tolerance.

The pytest run checked the distance in cycles and samples. The table and the failures above come
from the same logs checked again with the `tests/top/resets.py` handed over with this record,
which compares samples only, because that is what the mute compares with the table. The latency results are the same
under both.

## First attempt and the bench fix

The first attempt ran with the bench as committed. On boards 2 and 4 no chain of one group
matched the ADC stimulus at any release, while the other group and boards 1 and 3 matched
exactly. Those are the two boards whose groups arrive more than one bit apart (784 and 8,783 ps,
6,010 and 2,729 ps). The bench delays each ADC lane with `adc_pad <= #(delay) adc_ideal`, and
Verilator 5.046 takes the right-hand side of such an assignment at the end of the delay. The
DELAYF model had the same fault. A small bench with a 8,783 ps delay on a 368.64 Mb/s pattern
showed 980 of 1,958 edges at the pad, while Icarus showed all of them. The later group of those
boards was therefore fed a corrupted bit stream.

We changed the lane delay to one assignment per edge with a constant value, as in the new DELAYF
model, and ran all eight boards again. The short run's seed 1 has its groups 2,791 ps apart, so
it was fed a corrupted stream on chains 4 to 7 as well. The bench belongs to the top-level
testbench, and the fix is handed over with this record rather than committed with it.

| Board | Arrival offsets (ps) | Chains matched, bench as committed | Chains matched, bench fixed |
|---|---|---|---|
| 1 | 8,397 and 8,706 | 14 of 14 releases | 14 of 14 releases |
| 2 | 784 and 8,783 | none on chains 4 to 7 | 14 of 14 releases |
| 3 | 3,333 and 2,812 | 14 of 14 releases | 14 of 14 releases |
| 4 | 6,010 and 2,729 | none on chains 0 to 3 | 14 of 14 releases |

## What failed

Every board failed the same two checks, and neither concerns the latency.

The write-to-read distance that the crossing measures changes from one relock to the next, as
9, 10 or 11 clk_core cycles and 3 or 4 samples, while the latency stays within 0.024 samples. The
calibration table stores the distance it was measured with and a mismatch mutes the DACs, so on
this RTL about half of the relocks would mute the image until the next calibration. This is the
behaviour of known issue K-5 in the rx unit tests. The working tree of the main repository has
since changed `rx_crossing.v`. We ran the two-relock case once on that tree's RTL, as it stood at
15:29 on the same day, and it saw 3 samples at all three releases (8 and 10 cycles), with the same
latency and the same `tr_tx` failure. The 104 relocks were not repeated on it.

`tr_tx` stays 0xff while clk_core is in reset after a reference loss, for 20,744 to 22,968
oscillator cycles over the 13 relocks of a board. A diagnostic run of the first relock printed the
pins at every oscillator cycle of the reset:

```
diag 579210.6 tr ff pa 00 en 0 sclk 0 load 0 data 00 cs 1 lane_p 0000 lane_n ffff fclk_p 00 fclk_n 11
```

`pa_en` and `dac_tx_en` are low, because the supervisor drops them on clk_osc. The reset of
clk_core is synchronous, and the sequencer stops the edge clock that clk_core is divided from, so
the T/R register keeps its transmit state until the clock runs again. Ports and registers says
that `tr_tx` is low while clk_core is in reset.

## Not checked

The DAC check compares the phase of each group's frame clock on the board's sample grid. It would
see a slip of the transmit gearing or of the strobe, but not a whole-sample slip of one transmit
lane, which only the short run's bit-exact comparison catches. The arrival offsets are drawn once
per board and not changed between relocks. No PPS edge follows a relock, so the latency is
measured against the board's sample grid, not against the slot timing. Nothing here was run on a
netlist or on a board.
