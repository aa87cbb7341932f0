Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it (rates,
buffer depths, clock crossings, resources and pins), recomputed its budgets,
and reported the faults they could show, each with its failing case. Those are
DR-1 to DR-10, and the plan was fixed for them before this specification was
written. A second set of six cases was raised against the fixed plan and is
settled in this specification as DR-11 to DR-16. We rechecked each of the six
with arithmetic, found all of them valid, and give the check in the table.

DR-17 to DR-22 come from building the units. DR-17, DR-18 and DR-21 record
places where a unit was built differently from the plan for a reason its unit
document gives, DR-19 and DR-20 record targets that the units miss, and DR-22
is a fault in the fix of DR-13 that a unit testbench found. Each row gives its
case and arithmetic. They have not had an independent review.

Severity is "blocks" when the case breaks a requirement and "degrades" when it
costs performance or margin. The tests are described in "Test plan". The
state is one of: not built yet, test written, passes, fails (listed), run
recorded, open. A state of "passes" for a unit test says nothing about the
top-level test of the same row, which the note names.

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 27 8 27 8 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - DR-1
     - With one precoder output per chain every four cycles, a streaming IFFT
       drains symbol 4 only as symbol 5's 4,096 inputs arrive, about 6,500
       cycles, so symbol 4 completes 2,400 cycles after its prefix must start.
       Draining with zeros instead makes symbol 5 late by about 4,000 cycles.
     - blocks
     - Two complex MACs per chain give one output every two cycles (48
       multipliers), zero bins enter at one per cycle, and the budget has a
       symbol 5 row with 2,480 cycles of slack.
     - T-01, T-08
     - passes. The transmit unit's bench has 1,693 and 4,173 cycles of store
       margin at the engine's target pace. The top-level short run (``make
       test`` on commit a457c68) measured 1,647 to 1,648 cycles before symbol
       4 and 4,127 to 4,128 before symbol 5 in four data slots, with the engine
       at 5,684 cycles a pass.
   * - DR-2
     - A Gray group pointer wrapping from 100 to 0, sent apart from its bank
       tag, can be caught mid-change (1000000 decodes as 127) or arrive before
       the tag, so the precoder reads group 50 of a bank holding weights 1 ms
       old. A clk_weight reset makes the same jump from any value.
     - blocks
     - clk_core owns slot, bank and validity, starts the engine by request and
       acknowledge, and counts one toggle per group per lane. A clk_weight
       reset goes through clk_core, which invalidates the bank and gates the
       write enable first.
     - T-02
     - passes on seeds 1 to 3
   * - DR-3
     - Per-chain synchronized FIFOs spread arrival over 10.9 ns, so on about
       one board in three a strobe boundary falls inside it and a chain's ADC
       latency moves by one sample between resets. One chain one sample off cut
       ZF SIR to 10.6 dB.
     - blocks
     - One write counter in sclk_rx and one read counter in clk_core for all
       chains, released at a fixed slot position, markers from both PLLs, and a
       distance compared with the one stored with the calibration table. PPS or
       fronthaul loss never resets the sample domains.
     - T-03, T-14
     - passes in the receive unit's bench. The latency held over 100 resets at
       0.2 and −1.5 ns of marker skew, and the distance now counts 3 samples
       for every skew from −10 to +10 ns ("Clock and reset plan", section
       "Receive crossing"). At the top level the image was relocked 104
       times on eight simulated boards with random lock times, divider
       phases and arrival offsets, and every chain's ADC latency landed on
       the same sample each time (runs/2026-12-21-dr3-resets, on commit
       5014aee). That run also saw RX_DISTANCE alternate and ``tr_tx`` stay
       high in a stopped clk_core reset on every board. Both are fixed since
       then, and the two-relock version that runs in CI passes with them.
       The long run has not been repeated.
   * - DR-4
     - A host write of subarray 5's beam at sample 3,000 was loaded in the
       symbol-3 guard, so symbols 4 and 5 left through a beam the pilot never
       saw while the tag check passed.
     - blocks
     - Beam sets are shadowed with the mask and beta and loaded only in the
       symbol-6 guard. The symbol-3 guard only switches T/R within the set. A
       generation number travels with the weights. Writes to a set in use are
       refused.
     - T-04
     - test written. The timing unit's frame cases, which decode every beam
       load against its set, pass. T-04 at the top level is not built.
   * - DR-5
     - PN on all 14 symbols of subframe 0 left no guard before slot 2's pilot,
       so terminals beyond about 0.5 km sent a truncated pilot in each frame,
       and the beam could not change inside a guard.
     - blocks
     - PN on symbols 0 to 12. Slot 1 symbol 6 is a guard, slot 19 symbol 6
       stays in transmit and loads the broadcast set. The calibration window
       opens and closes with a guard. A per-slot table drives the sequencer.
     - T-05
     - test written. The timing unit's frame cases (three normal frames and
       a calibration frame) pass. T-05 at the top level is not built.
   * - DR-6
     - Loss flagged after a whole slot without a frame took 500 us and zeroed
       at the next symbol, past the one-slot limit. A distributed unit sending
       one slot ahead sent nothing in slots 19 and 0, so the PN was muted in
       each frame.
     - blocks
     - At least one frame per slot in all subframes, empty when there is no
       data. Loss is counted in clk_core. Zeroing acts within 8 clk_core
       cycles. The PPS window is a few samples wide. DR-13 tightens the
       detection further.
     - T-06
     - fails (listed). Frames stopped at random points mute in time, but a
       single lost keep-alive mutes too (DR-22).
   * - DR-7
     - The transmit symbol stores were missing. Symbol 4 must be whole before
       its prefix goes out and symbol 5's bit-reversed output arrives while
       symbol 4 is read, so lvds_tx needs 51 EBRs, not 16.
     - degrades
     - Two 2,048 x 24-bit stores per chain and a 3-EBR PN ROM. The IFFT writes
       into the stores by address, so the FFT cores hold only delay lines and
       twiddles. Memory re-totalled to 161 EBRs.
     - T-07, T-08
     - run recorded. lvds_tx has its 51 EBRs, and the whole design 166
       against 161. T-08 passes in the transmit unit's bench.
   * - DR-8
     - With the exponent taken from the largest entry of Hc, two users
       correlated at 0.9999 with beta = 0 give weights 68 times unit scale, and
       at 0.99999 a pivot falls below one LSB of G, so a group saturates or
       diverges without a flag. A small beta underflows on strong groups.
     - degrades
     - W gets a separate exponent. Beta is relative to the group's G scale.
       Pivots are floored at a register minimum and counted. DR-15 replaces the
       zeroing of the whole group.
     - T-09
     - fails (listed). The model tests and the engine unit tests pass at a
       floor of 16. The SIR sweep at its floor of 512 has one engine
       saturation in 1,000 draws and misses the bar, mostly on floor
       decisions (DR-20).
   * - DR-9
     - A three-multiplier complex product pre-adds two 18-bit rails into a
       19-bit operand, and the ECP5 multiplier takes 18 bits with no pre-adder.
       With four multipliers a group needs 121 of its 124 cycles.
     - degrades
     - The weight engine uses exact four-multiplier products (DR-18). The FFT
       and the precoder keep three multipliers and split the 19-bit pre-add
       as 2h + o, which keeps every product exact.
     - T-10
     - passes
   * - DR-10
     - Two slots of 256-QAM for one user are 38,400 bits and two EBRs hold
       36,864.
     - degrades
     - Three EBRs per user buffer from the first release.
     - T-11
     - passes in the user map's bench. The 256-QAM run waits for that mode.
   * - DR-11
     - A CLKDIVF can start in either of two phases two bits apart. A group
       whose words end 2 bits before the write edge delivers sample n − 1
       instead of n after a reset into the other phase, slipping chains 4 to 7
       by a sample while the distance check and the eye margin both pass. This
       holds, since the phases differ by one edge clock period, 5.43 ns or two
       bits, so a word ending closer than that to the write edge can move
       across it.
     - blocks
     - The sequencer restarts the divider until the marker samples show the
       chosen phase. Each group's word cut is a board constant in RX_CONTROL
       that keeps its words 3 to 9 bits from the write edge. The phase, the cut
       and the remaining margin are readable.
     - T-03, T-13
     - test written. The receive unit's ``word_cut`` and ``word_end`` cases
       and the top-level smoke test pass. T-13 at the top level is not built.
   * - DR-12
     - Without a common transmit scale, a beam set whose terminals are 20 dB
       weaker drives the DACs 8 dB over full scale, ignoring the group
       exponents makes the gain jump by 6 dB between groups, and a scale taken
       from all 100 groups comes too late. This holds, since zero-forcing
       weights grow as the inverse of the channel gain, so 20 dB weaker
       channels need 20 dB more power, which is 8 dB over full scale from a 12
       dB back-off (assumed), and one exponent step is 6.02 dB.
     - blocks
     - TX_SCALE in each beam set. The precoder aligns each group's weights to
       it and sends as zeros, and counts, any group that would not fit. Path
       loss is part of the model sweep.
     - T-12
     - passes. The sweep's path loss and common loss draws have no miss, and
       the precoder's bench passes its overflow case.
   * - DR-13
     - Loss seen only at a per-slot deadline can take more than one slot. This
       holds, since a cable pulled just after the frames for the next slot have
       arrived is noticed only at the deadline of the slot after that, which is
       more than 500 us later.
     - blocks
     - The distributed unit sends a data or keep-alive frame at least every 125
       us. clk_core mutes when no valid frame has been seen for 300 us. The
       per-slot deadline for missing data stays and zeroes only the users
       concerned.
     - T-06
     - passes in the timing unit's bench, see DR-22
   * - DR-14
     - The markers fix the phase within a sample but not which sample is number
       0. A sclk_rx reset ending one marker later gives a distance one sample
       different, which moves the ADC latency and keeps the DACs muted for good
       because calibration needs the DACs. This holds, since the end of a reset
       reaches sclk_rx through a synchronizer that can take one extra cycle,
       and a marker comes every 3 cycles, so a release near a marker cycle
       starts the count one sample early or late.
     - blocks
     - A slot pulse from clk_core, launched mid-sample, zeroes the write
       counter at the next marker. Distances are compared in whole samples.
       Calibration bursts are exempt from the distance-mismatch mute.
     - T-03, T-14
     - passes in the receive unit's bench. The ``release_phase``,
       ``distance`` and ``resets`` cases pass, as for DR-3.
   * - DR-15
     - One lost terminal silences all four, because a pivot under the floor
       zeroes the whole group. This holds, since a terminal that fades in one
       group takes down the other three users' weights there.
     - degrades
     - A pivot below the floor drops only that user in that group (zero column,
       identity row and column), the other users are solved normally, and
       floored users are counted per user. The floor is compared with the
       pivot of the user's unshifted column, so the column of a terminal that
       has lost power, which holds only pilot noise, is floored although the
       column shift of DR-17 lifts it.
     - T-09, T-16
     - passes in the engine unit's bench and the model tests at the
       recommended floor of 128, with pilots 40 and 30 dB above the noise.
       At a floor of 16 and 30 dB the lost terminal stays in some groups,
       which are zeroed (listed). T-16 at the top level is not built.
   * - DR-16
     - The 2.7 ns marker offset holds at the PLL outputs, not at the capture
       flop after ECLKSYNCB, CLKDIVF and the clock network, so a sampling edge
       can fall on the marker edge. This holds, since the clock path's
       insertion delay is of the same order as the offset and is not matched by
       the marker's fabric route.
     - blocks
     - The marker phase setting is chosen from routed clock and marker delays,
       the capture flops are placed at fixed locations, and sign-off requires
       1.0 ns of setup and hold slack there in both divider phases.
     - T-15
     - open. The flops are placed, but nextpnr gives the primary network no
       delay and reports no hold, so the slack cannot be shown with it.

Departures and later findings
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 27 8 27 8 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - DR-17
     - With one block exponent for Hc and G, a user 20 dB weaker than the
       others has a Gram diagonal 20 dB (6.6 bits) under the group's largest,
       so it keeps about 10 of its 18 bits, and that user's pivot and weights
       lose precision first.
     - degrades
     - The engine shifts each user's column of Hc up by n_k bits (0 to 3)
       before the Gram, so that its largest rail comes close to 2^16, and
       undoes the shift on W. The interface keeps one e_h per group and one
       e_w per group. The pivot floor is compared with the pivot of the
       unshifted column, so it is the same fraction of the group scale for
       every user and a weak user meets the same floor as a strong one.
     - T-09, T-12
     - run recorded. No user loses 0.5 dB at a 20 dB spread with estimates at
       20 and 30 dB SNR in the engine numerics, and the sweep's path loss
       draws miss nothing.
   * - DR-18
     - Two complex MACs a lane, the plan's 8 multipliers, give 248 MAC cycles
       in the 124-cycle group period. The Gram, B and W take 224 of them, which
       leaves 24 for the factor's 57 dependent steps of 11 cycles each.
     - degrades
     - Exact four-multiplier products, with one complex MAC for the Gram, two
       for the products and a two-multiplier MAC for the factor, 14 MULT18X18D
       a lane and 28 in all against 16. A group takes 100 clk_weight cycles a
       lane and a pass 5,684. The design uses 141 of 156 multipliers.
     - T-10, T-02
     - passes. The engine matches the model bit for bit, and the pass takes
       5,684 cycles.
   * - DR-19
     - The first whole-design synthesis packed to 80,735 of 83,640 LUT4s
       (96.5%) against the estimate of 48,100 (57.5%) and the requirements'
       fill of about 58%, and the first place and route did not legalize at
       98.9% of the logic cells and 83.6% of the registers.
     - blocks
     - Two area passes on every large unit, bit for bit against the model,
       and place and route of a flattened synthesis. At commit d09a3fd the
       image is 58,837 LUTs and 42,259 registers after synthesis and packs
       flattened to 63,358 logic cells (75.7%) and 41,179 registers (49%).
       The FFT cores (20,264 against 18,000), pilot_est (7,606 against
       3,000), the weight engine (13,110 against 8,000), the register
       block (4,339 against 2,500) and the timing unit (1,803 against 1,800)
       are still over, and the target stays.
     - T-07
     - run recorded. The image places at 75.7%, above the requirements'
       fill. At 593030e it routes on three of four seeds, the committed one
       among them, without meeting clk_core (runs/2026-12-23-full-pnr-5).
       At d09a3fd no seed routed, because of ground arcs to the multipliers'
       shift inputs (runs/2026-12-24-full-pnr-6); the fix is not laid out.

   * - DR-20
     - In the 1,000-draw sweep at PIVOT_FLOOR 512, 6 users in 5 draws miss
       the 0.5 dB bar by up to 1.270 dB because one group's pivot sits within
       rounding distance of the floor and the fixed and double chains take
       opposite floor decisions. With the fixed chain's decisions the double
       chain comes within 0.03 dB.
     - blocks
     - None yet. A floor decision robust to rounding, for example a pivot
       formed the same way in both chains, is the proposed fix. The bar is not
       eased.
     - T-09, M-1
     - open
   * - DR-21
     - The pilot's groups complete only in the last 512 FFT output cycles,
       because the bins leave in bit-reversed order, and a group needs 16
       cycles of products after it completes. The estimator takes 1,154 cycles
       after the last FFT output against the 338 that the plan's 4,500-cycle
       step leaves.
     - degrades
     - Accepted into the budget. The engine's 774 cycles under its target
       cover the 816 over, and the symbol 4 margin is 1,586 cycles by the
       budget's sum ("Design description", section "Main path budget").
     - T-01
     - passes. The top-level short run (``make test`` on commit a457c68)
       measured 1,647 to 1,648 cycles of symbol 4 margin.
   * - DR-22
     - The distributed unit may send a frame every 125 us, and the watchdog
       mutes after 250 us (7,680 samples) without a valid frame. One lost
       keep-alive leaves a gap of exactly 250 us, so it can mute, while
       DR-13 says it never does. The timing unit's bench sent keep-alives
       125 us apart and lost one four times, and all four muted.
     - degrades
     - The watchdog now fires after 300 us (9,216 samples). That is 1,316
       samples above the longest gap one lost keep-alive can leave and 6,144
       samples inside the slot.
     - T-06
     - passes in the timing unit's bench, where one lost keep-alive no longer
       mutes

A later change to the architecture gets the same review, and its findings are
added to this table.
