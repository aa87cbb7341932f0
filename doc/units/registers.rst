Register block
==============

The register block is the host's view of the image. The host SPI slave and
the register bank run in clk_sys, a small partner in clk_core takes the
shadowed and other fields from the bank and brings the status back, and
every field that another domain uses crosses by a request and acknowledge
with held data. The register map itself is in "Ports and registers". This
document covers how the block is built, where it deviates from or settles a
point of that map, and the exact timing that a testbench needs.

The RTL is ``rtl/regs/``. ``registers`` is the block's top and sits inside
the fronthaul unit (``rtl/fronthaul/fronthaul.v``), which also holds the
RGMII side.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Module
     - Clock
     - Contents
   * - ``host_spi``
     - clk_sys
     - SPI slave, mode 0, oversampled
   * - ``register_bank``
     - clk_sys
     - configuration registers, refusals, read paths, interrupts, clk_sys
       counters, window and snapshot ports
   * - ``register_core``
     - clk_core
     - shadow, frame, window and immediate fields, calibration request,
       window ports, 32-bit counters, status snapshots
   * - ``status_ram``
     - both
     - two banks of 128 status words in two EBRs, written in clk_core, read
       in clk_sys through the EBR output register
   * - ``mdio_master``
     - clk_sys
     - clause 22 MDIO frames at clk_sys / 64
   * - ``cdc_bundle``
     - both
     - four-phase request and acknowledge, with or without its own copies of
       the word
   * - ``select_item.vh``
     - none
     - a 32-way select tree as a function, included where a wide mux is
       needed

Host SPI
--------

The three host pins go through two-flop synchronizers and the slave finds
the SPI clock edges in clk_sys. ``host_mosi`` takes the same synchronizer
delay as ``host_sclk``, so the bit is taken at the detected rising edge,
while the host holds it for a whole SPI period. ``host_miso`` changes three
clk_sys cycles after the synchronizer first sees the falling edge, one more
when the first flop goes metastable. With the 8 ns sampling grid that is
at most 32 ns, or 40 ns with the extra cycle. The host samples on the next
rising edge 50 ns after the falling edge at 10 MHz, so we support the 10 MHz
of "Ports and registers" and no more.

The slave compares its bit count a cycle after the count moves, so
``host_cs_n`` must fall at least three clk_sys cycles (24 ns) before the
first rising edge of ``host_sclk``. A mode 0 host at 10 MHz leaves half a
period there. A read transfer stops shifting ``host_mosi`` in after its
address, and the read word waits in the same shift register.

A read is requested from the bank at the 24th rising edge and its word must
be in the slave by the falling edge after the 32nd, eight bit times or
800 ns later at 10 MHz. Register and status reads answer within 16 clk_sys
cycles and window reads within one round trip through clk_core (under
200 ns). A word
that has not arrived by that edge is sent as zero and counts in
ACCESS_ERRORS, as does a transfer that ends early or carries another command
byte. A write is handed to the bank when ``host_cs_n`` rises after at least
56 bits.

The slave is armed only after it has seen ``host_cs_n`` high since its last
reset. A transfer whose ``host_cs_n`` falls in the first clk_sys cycle after
the reset is accepted, because the synchronizer still shows the pin high in
that cycle, and one already under way is ignored until ``host_cs_n`` rises.
``host_miso`` and ``host_irq_n`` take their idle levels from the
configuration, so they hold before clk_sys runs.

Register bank
-------------

A write is decided in the cycle after the slave hands it over and applied in
the cycle after that, so it takes hold within 6 clk_sys cycles (48 ns) of
``host_cs_n`` rising at the pin. A refused write leaves the register
unchanged, increments REFUSED_WRITES and sets WRITE_REFUSED. The refusals
are those of the register map:

* MODULATION0 to MODULATION3 of 3 (USERS),
* LENGTH of 0 or above 512, or a set in use (BEAM_SET0 to BEAM_SET3),
* PPS_CONTROL.WINDOW of 0, PPS_OFFSET of 307,200 or more,
* WORD_CUT0 or WORD_CUT1 outside 3 to 9,
* MDIO_COMMAND while BUSY,
* beam memory words of a set in use.

A set is in use if BEAM_SELECT names it, if the last shadow copy sent to
clk_core named it, or if the shadowed select that clk_core reports does. The
last two differ only while a copy is on its way.

Configuration words 0x000 to 0x07C are read from a 32-word LUT RAM that
holds each word as its register reads. Every accepted write also writes its
word there, with the undefined bits cleared, and after a clk_sys reset the
bank writes the 32 reset values within 34 cycles. No read can come that early,
because the SPI slave needs 24 ``host_sclk`` edges before it asks, 2.4 us
at 10 MHz. CONTROL and MDIO_DATA are read from their flops and the BUSY bit
of MDIO_COMMAND from the MDIO engine. The flops themselves stay, because
they feed the crossings. The read takes two registered stages, the copy or
the decode of the upper registers first, then the choice between them. The
clk_sys counters and the interrupt registers come through a small case,
status words from the status RAM, and the beam memory and calibration table
through the window. The address class of a read and the register selected
by a write are registered first, to keep the decode off the long paths.

CONTROL.RESET_SYS to RESET_WEIGHT each flip one bit of ``reset_toggle`` and
read 1 for 1 us after the write, the time the register map gives an
immediate effect. The bank has no view of the other domains' resets, so
this is the most sensible reading of "reads 1 until done".

MDIO
----

A write of MDIO_COMMAND with BUSY set sends one clause 22 frame: 32 ones,
start 01, opcode 01 for a write or 10 for a read, PHY and register
addresses, the turnaround and 16 data bits. ``phy_mdc`` is high for 32
clk_sys cycles and low for 32, so it runs at 1.95 MHz. We change
``phy_mdio`` as ``phy_mdc`` falls, and in a read we release it from the
first turnaround bit and take the PHY's bits from the synchronized pin just
before each rising edge, 256 ns after the PHY may change them. MDIO_DATA
holds the result with VALID from the end of a read until the next command.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 20 16 30 34

   * - Fields
     - From, to
     - Method
     - Timing
   * - shadow copy
     - clk_sys, clk_core
     - a one-bit request from clk_core at sample 13,168, then the held copy
       back, both by ``cdc_bundle``
     - taken if it returns within 160 clk_core cycles of the request, else
       dropped and the old copy stays
   * - PN_CONTROL, CALIBRATION, COUPLING_THRESHOLD, PPS_CONTROL, PPS_OFFSET
     - clk_sys, clk_core
     - held copy resent as soon as the last is taken
     - about 20 clk_core cycles from a write
   * - RX_CONTROL
     - clk_sys, sclk_rx
     - the same
     - about 20 sclk_rx cycles
   * - CONFIG_VALID and clk_sys reset, MUTE_FORCE
     - clk_sys, clk_core
     - level, two flops. The first is set at once by ``rst_sys``.
     - 3 clk_core cycles
   * - CAL_REQUEST
     - clk_sys, clk_core
     - level held until clk_core acknowledges, acknowledge held while the
       request is pending
     - see below
   * - beam memory and calibration table
     - clk_sys, clk_core and back
     - request with address and data, answer with read data, both by
       ``cdc_bundle``
     - one access at a time
   * - status words and counters
     - clk_core, clk_sys
     - written into one RAM bank, which is handed over complete
     - a new bank at least every 180 clk_core cycles
   * - CLOCK_STATUS
     - clk_osc, clk_sys
     - held copy resent as soon as the last is taken
     - about 300 ns
   * - clk_core reset
     - clk_core, clk_sys
     - level, two flops
     - 3 clk_sys cycles

Three of these differ from the crossing table of "Clock and reset plan",
which should follow them. CAL_REQUEST is a level with an acknowledge rather
than a toggle, because a clk_sys reset of the toggle flop would look like a
request. Status and counters cross through the RAM rather than as held
flops, because 56 words held twice would take over 3,000 flops. The clk_osc
status is one held copy rather than levels.

Unless told otherwise ``cdc_bundle`` keeps one copy of the word on the
sending side and another on the receiving side. The shadow copy, the window
request and the window answer are held still by their senders until the
handshake ends, so they cross without the sending copy, and their receivers
take them in the cycle of ``destination_valid``, so they need no receiving
copy either. The frame results of the fronthaul and the CLOCK_STATUS copy
keep only the sending copy. In the valid cycle the word is still, because
the sender sees the acknowledge two of its own cycles later at the
earliest. The routed delay of such a word must stay under one period of the
receiving clock, the same limit as for a captured word.

The bank takes the shadow copy one clk_sys cycle after the request and sends
it in the cycle after that. The request first sets one registered load enable
for each of four field groups, which follow the units that use the fields in
clk_core (TX_SCALE, the beam lengths and set selects, the FFT masks, and the
engine and mapper fields with the hold flag). Each group's enable then sits
beside its own registers instead of one enable fanning out from the bank.
The host registers of TX_SCALE follow their group, so each of the four takes
a write enable of its own, registered with the other write selects and with
the refusal already in it.

The calibration request is held in clk_sys until clk_core acknowledges it,
and clk_core holds its acknowledge up for as long as the request is pending,
so CAL_REQUEST reads 1 from the write until the calibration frame starts.
A request that arrives while one is pending or a window runs is merged.

A window access that finds clk_core in reset is refused at once. One that is
under way when clk_core enters reset is withdrawn in the same clk_sys cycle
as the reset is seen, long before the reset can end, so it never lands after
the reset. A window write that finds an access still in flight is dropped
and counts in ACCESS_ERRORS, which legal traffic cannot cause, because SPI
writes are 5.6 us apart and a round trip takes under 200 ns.

A write that is under way when the reset begins may already have reached the
beam memory, and its answer is then lost in the reset. We therefore do not
judge it by the answer. ``register_core`` flips ``window_write_toggle`` in
the cycle in which the beam memory takes a window write. The flop has no
reset, and it reaches clk_sys through two flops. When the bank sees clk_core
in reset with a write outstanding, it withdraws the request and waits 8
clk_sys cycles (64 ns) before it decides. The write counts in ACCESS_ERRORS
only if no flip arrived by then. The wait is long enough for the following
reason:

* The memory cannot take the write once rst_core is high, because
  ``beam_ready`` is low in reset. The last possible flip therefore comes
  before the reset is asserted.
* ``core_in_reset`` rises at least one clk_sys cycle after the reset is
  asserted, and a flip is seen in clk_sys at most four cycles after it
  happens (routed delay under one cycle, two synchronizer flops and one
  cycle of metastable delay).
* The withdrawn request is low at the clk_core synchronizer before the reset
  is released (see the crossing table in "Clock and reset plan"), so no
  write lands after the decision.

For example, a write that lands two clk_core cycles before a lock loss
asserts rst_core loses its answer, but its flip arrives during the wait, so
ACCESS_ERRORS stays unchanged and a later read returns the written word.

Status and counters
-------------------

clk_core writes all status words into one bank of the status RAM, word by
word, and hands the bank over when all 128 words are written. clk_sys then
reads that bank and clk_core writes the other. Each word is written in one
cycle from one cycle's values, so no word is torn and related fields in one
register stay consistent. The words are:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - RAM word
     - Content
   * - 1 to 11
     - status registers 0x104 to 0x12C, as in the register map
   * - 16 to 37
     - the 22 counters 0x140 to 0x194
   * - 64 to 81
     - LANE_STATUS 0 to 17
   * - 120 to 122
     - event flags of interrupt bits 0 to 3, 4 to 7 and 8 to 11, in bits 3
       to 0
   * - 123
     - the shadowed BEAM_SELECT fields
   * - all others
     - zero

Words 120 to 123 are outside the host map. After each handover clk_sys reads
them first, sets each interrupt bit whose flag is up, and notes the shadowed
select. A flag goes up with its event and comes down when the bank that
carried it is handed over, unless the event came again after the flag was
written. So a flag reports an event since the same word of the last bank
that reached clk_sys, and a bank cut short by a clk_core reset clears
nothing. The flags have no reset, so a clk_core reset raises no interrupt
and loses none. The first scan after a clk_sys reset sets no interrupt
bit. MUTE_STATUS bits 0 to 2 come from clk_sys itself:
the supervisor bit from the clk_osc copy, NOT_CONFIGURED and FORCED from
CONFIG_VALID and MUTE_FORCE. Until the first bank arrives after a clk_sys
reset, status words read zero except MUTE_STATUS, which shows NO_TABLE and
RESYNC as after configuration.

Each counter sits in a 32-word LUT RAM in clk_core and has an accumulator
that adds its increment every cycle and simply wraps. A round robin visits
one counter per cycle. It reads the RAM word, adds the accumulator's step
since the word's low bits, which the last visit made equal to the
accumulator, and writes the word back, so each counter is brought up to
date every 32 cycles. For example, a 13-bit accumulator at 0x0005 and a
word ending in 0x1FF0 give a step of 0x0015, and the new word ends in
0x0005. The writer of the status RAM enters words 16 to 47 only when
the round robin is at counter 0 and then takes each counter as it is
written back. A clk_core reset clears the accumulators, and the first round
after it reads every word as zero, because the RAM cannot be cleared.

A counter can move by at most 32 times its largest increment between two
visits, and its accumulator is just wide enough to hold that step.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Counters
     - Largest increment
     - Accumulator
   * - FH_ACCEPTED, FH_DROP_CRC, FH_DROP_LATE, FH_DROP_UNSCHEDULED,
       FH_DROP_DUPLICATE
     - 1
     - 6 bits
   * - FH_DROP_FORMAT, FH_MISSING
     - 5 and 4
     - 8 bits
   * - all others
     - 255
     - 13 bits

The fronthaul counters get their increments from inside the unit, so their
widths are fixed by its own logic. The others take the 8-bit increments of
the status bundle.

The status RAM is two DP16KD in their 1,024 x 18 form, one for each half of
the word, with the read port's output register (``REGMODE_B`` of
``OUTREG``). Without that register the EBR's clock to output alone is
5.05 ns, too slow for 166.67 MHz, and Yosys never sets it when it infers a
RAM, so ``status_ram`` places the primitives when ``SYNTHESIS`` is defined.
Simulation and lint see a behavioural RAM with the same two cycles from
address to word. The project has no simulation model of DP16KD, so the
primitive's two cycles rest on its documented output register and have not
been simulated.

A full snapshot takes 128 writes, up to 31 cycles of waiting for counter 0
and the handover of about 10 cycles, so a counter read returns a value that
the counter held within the last 180 clk_core cycles, inside the 256 of the
register map.

Configuration bundle
--------------------

These are the outputs of ``registers`` in clk_core, except for the last
three rows. Shadowed fields change only in the cycle that ``shadow_update``
is high, which follows sample 13,168 by 10 to 160 clk_core cycles, and so
hold from the beam load of the symbol-6 guard and the next pilot on.

.. list-table::
   :header-rows: 1
   :widths: 24 8 20 48

   * - Port
     - Width
     - Register field
     - Changes
   * - ``config_missing``
     - 1
     - not CONFIG_VALID, or clk_sys in reset
     - 3 clk_core cycles after the write or the reset
   * - ``mute_forced``
     - 1
     - MUTE_FORCE
     - 3 clk_core cycles after the write
   * - ``shadow_update``
     - 1
     - none
     - one-cycle pulse when the shadowed fields below change
   * - ``active_mask``, ``modulation``
     - 4, 8
     - USERS, user ``k`` at bits ``2k + 1`` to ``2k``
     - shadow
   * - ``beta``, ``pivot_floor``
     - 16, 16
     - BETA, PIVOT_FLOOR
     - shadow
   * - ``fft_mask``, ``ifft_mask``
     - 11, 11
     - FFT_SCALE
     - shadow
   * - ``data_set``, ``broadcast_set``, ``calibration_set``
     - 2 each
     - BEAM_SELECT
     - shadow
   * - ``beam_length``, ``tx_scale``
     - 40, 32
     - BEAM_SETs, set ``s`` at bits ``10s + 9`` to ``10s`` and ``8s + 7``
       to ``8s``
     - shadow
   * - ``pn_chain_mask``, ``pn_amplitude``, ``cal_amplitude``
     - 8, 9, 9
     - PN_CONTROL, CALIBRATION.CAL_AMPLITUDE
     - about 20 clk_core cycles after the write. ``lvds_tx`` takes them at
       the first sample of each frame.
   * - ``ref_chain``, ``coupling_threshold``
     - 3, 32
     - CALIBRATION.REF_CHAIN, COUPLING_THRESHOLD
     - at ``calibration_start``
   * - ``pps_window``
     - 4
     - PPS_CONTROL.WINDOW
     - about 20 clk_core cycles after the write
   * - ``pps_offset``
     - 19
     - PPS_OFFSET
     - the same. The timing unit takes it at its next acquisition.
   * - ``calibration_request``
     - 1
     - CAL_REQUEST
     - high from about 5 clk_core cycles after the write until
       ``calibration_start``
   * - ``word_cut0``, ``word_cut1``, ``eye_min``
     - 4, 4, 7
     - RX_CONTROL, in sclk_rx
     - about 20 sclk_rx cycles after the write. The receive unit takes the
       cuts at its next alignment.
   * - ``reset_toggle``
     - 5
     - RESET_SYS to RESET_WEIGHT, in clk_sys
     - one flip per written 1
   * - ``phy_reset_n``
     - 1
     - FH_CONTROL.PHY_RESET, in clk_sys
     - low while clk_sys is in reset or the bit is 1

After a clk_core reset the shadowed fields hold their register reset values
until the next copy.

The two windows are valid and ready ports. An access is offered with
``beam_valid`` (or ``table_valid``) held until ``beam_ready``. A beam write
is done when it is accepted. A read must answer with a one-cycle
``beam_read_valid`` and its data within 16 clk_core cycles of acceptance,
to stay inside the SPI budget. Beam word ``w`` of subarray ``a`` in set
``s`` is ``beam_set``, ``beam_subarray``, ``beam_word``. A table read gives
``table_chain``, ``table_group`` and ``table_imaginary`` (1 for the
imaginary part), and the answer is the 18-bit Q4.14 value, which the block
sign-extends.

Status bundle
-------------

The status inputs are images of their registers, with the bits of the
register map and the reserved bits ignored. They are in clk_core and are
sampled word by word, each at one cycle, so a unit must keep the fields of
one register consistent from cycle to cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Port
     - Width
     - Register or use
   * - ``status_mute``
     - 32
     - MUTE_STATUS bits 3 to 9 and 16. Bits 0 to 2 are filled here.
   * - ``status_rx``, ``status_rx_distance``
     - 32, 32
     - RX_STATUS, RX_DISTANCE, already in clk_core
   * - ``status_calibration``, ``status_cal_distance``
     - 32, 32
     - CAL_STATUS, CAL_DISTANCE
   * - ``status_pps``
     - 32
     - PPS_STATUS
   * - ``status_engine``, ``status_engine_max``, ``status_floored_users``
     - 32 each
     - ENGINE_STATUS, ENGINE_CYCLES_MAX, FLOORED_USERS
   * - ``status_lanes``
     - 576
     - LANE_STATUS ``i`` at bits ``32i + 31`` to ``32i``, already in clk_core
   * - ``frame``, ``slot``
     - 8, 5
     - FRAME_STATUS
   * - ``frames_seen``
     - 1
     - FH_STATUS.FRAMES_SEEN from the fronthaul watchdog
   * - ``counter_increment``
     - 112
     - 8-bit increments per cycle of LATE_MUTES to SCALE_ZEROED_GROUPS
       (``c`` = 0 to 11 at bits ``8c + 7`` to ``8c``), FH_LOSS_EVENTS at
       bits 103 to 96 and PPS_LOSS_EVENTS at bits 111 to 104
   * - ``irq_event``
     - 12
     - one-cycle pulses of the interrupt bits, in their order. Bits 9 and 10
       are also raised here from PLL lock and refused writes.
   * - ``calibration_start``, ``calibration_active``
     - 1, 1
     - a calibration frame begins, a calibration window runs
   * - ``lock_status``, ``heartbeat_ok``, ``rx_phase``, ``tx_phase``,
       ``sample_ready``, ``restart_count``, ``rx_phase_chosen``,
       ``tx_phase_chosen``, ``supervisor_mute``
     - 3, 1, 1, 1, 1, 8, 1, 1, 1
     - CLOCK_STATUS and MUTE_STATUS.SUPERVISOR, in clk_osc

The fronthaul counters 0x170 to 0x18C and FH_STATUS.BUFFER_STATE come from
inside the unit.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect on the block
   * - rst_sys
     - registers, clk_sys counters and interrupts to their reset values,
       ``config_missing`` high at once. Transfers are ignored, and shadow
       requests, snapshots and window answers wait. A request pending from
       clk_core is answered after the reset with the reset values.
   * - rst_core
     - shadowed and frame fields to their reset values, counters to zero,
       the calibration request cleared. Window accesses are refused. The
       snapshot bank that clk_sys reads is never the one being rewritten,
       because the bank bit and its handover have no reset.
   * - rst_rx
     - only the receiving side of the RX_CONTROL copy, which takes the
       present values again within about 20 sclk_rx cycles
   * - rst_osc
     - the clk_osc copy stops until it ends

Self-test
---------

A self-test in Icarus (``build/regs/tb_registers.v``, not committed) drives
the block through an SPI master at 10 MHz with the project's two-flop
synchronizer, and with ``SIM_SYNC_JITTER`` at seed 7. It checks the reset
values, every refusal of the list above, W1C and the interrupt pin, the shadow
copy with and without SHADOW_HOLD, window reads and writes with clk_core
running and in reset, status and counter reads (1,000 cycles of steady
increments read back exactly, and zero after a clk_core reset), the
calibration request, an MDIO write and read frame bit by bit, a clk_sys reset
in mid-transfer and a transfer in the first cycle after the reset. All
passed on 2026-12-21 (``iverilog -g2005 -I rtl/regs``, working tree on
commit 51c84f4). The committed unit testbench is to be written from this
document and has not been written yet.
