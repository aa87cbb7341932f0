Baseband core
=============

``barrage_core`` (``rtl/top/barrage_core.v``) holds every unit between the I/O
ring and the pins' clock domains, and the small glue modules that join them.
Its port list is the core interface of "Top level". The core adds no
arithmetic of its own. Where two units assumed different things at an
interface, the glue does the mechanical part, and the sections below say what
each side assumed.

A slot runs through the core like this. The receive side cuts the ADC words
of all eight chains and hands the pilot symbol, without its prefix, to the
four FFT cores at two slots every three cycles. When the pilot has stopped,
``fft_share`` pushes a frame of zeros behind it so that the last bins leave
the cores. The estimator folds the bins into the calibrated channel and
writes it into ``hc_bank``. When its last group is written, ``weight_glue``
starts the engine through the handover and the precoder in the same cycle,
on the bank that the last pass did not use. The engine writes weights and
group status words into ``weight_store`` and toggles one line per group and
lane. The precoder loads each group once its lane count has passed it, takes
the mapper's symbols, and feeds symbols 4 and 5 and a flush frame to the same
FFT cores as an IFFT. The transform outputs go to the transmit stores, and
``lvds_tx`` sends them at the deadlines of symbols 4 and 5 unless the slot is
muted.

A calibration frame takes the same path with bursts in place of the pilot.
``timing`` raises ``calibration_start`` for one cycle at the frame start, and
the register block loads REF_CHAIN and COUPLING_THRESHOLD at the end of that
cycle. ``lvds_tx`` takes CAL_AMPLITUDE at the same frame start. One cycle
later the core opens the estimator's window.
Every burst symbol of slots 2 to 5 has use 5 and its transmitting chain in
the table word, and ``fft_share`` queues both with the frame, so the estimator
gets them with the frame's first output. After the eighth burst the estimator
solves the new table into its idle bank. If no pair is flagged, the banks
swap at the next frame start, ``table_valid`` clears NO_TABLE, and
``lvds_rx`` compares its measured distance with the one stored with the
table. A window that ``timing`` cuts reaches the estimator as ``window_cut``
and ends there without a result.

Modules
-------

.. list-table::
   :header-rows: 1
   :widths: 18 20 16 46

   * - Instance
     - Module
     - Clock
     - Role
   * - ``receive``
     - ``lvds_rx``
     - sclk_rx, clk_core
     - training, word cut, fixed-distance crossing, CP removal
   * - ``fft[0..3]``
     - ``fft_core``
     - clk_core
     - chains 2c and 2c + 1, FFT and IFFT
   * - ``share``
     - ``fft_share`` (glue)
     - clk_core
     - core input arbitration, flush frames, output routing
   * - ``estimator``
     - ``pilot_est``
     - clk_core
     - LS estimate, calibration multiply, calibration solve and table
   * - ``channel_store``
     - ``hc_bank`` (glue)
     - clk_core, clk_weight
     - Hc and e_h, in place of ``hc_store``
   * - ``handover``
     - ``weight_handover``
     - clk_core, clk_weight
     - start request, lane counts, bank validity, write gate
   * - ``engine``
     - ``weight_engine``
     - clk_weight
     - two lanes of Gram, factor and weight product
   * - ``weights``
     - ``weight_store``
     - clk_weight, clk_core
     - two banks of W and the group status words
   * - ``slot_weights``
     - ``weight_glue`` (glue)
     - clk_core, clk_weight
     - pass start, slot mute, engine pass figures
   * - ``precode``
     - ``precoder``
     - clk_core
     - weight cache, two complex MACs per chain, IFFT feed
   * - ``user_buffers``
     - ``user_glue`` (glue)
     - clk_core
     - byte packing and the slot's user decision
   * - ``mapper``
     - ``user_map``
     - clk_core
     - user buffers and QAM mapping
   * - ``transmit``
     - ``lvds_tx``
     - clk_core
     - symbol stores, CP, PN, bursts, muting, nibbles
   * - ``timing``
     - ``timing``
     - clk_core, clk_osc
     - strobe, counters, frame table, T/R, beams, supervisor
   * - ``status``
     - ``core_status`` (glue)
     - clk_core
     - status words, counter increments, interrupt events
   * - ``fronthaul``
     - ``fronthaul``
     - rgmii_rxc, clk_sys, clk_core
     - RGMII receive and status frames, register block, host SPI, MDIO

Wiring
------

Crossing numbers refer to the crossing table of "Clock and reset plan". A
dash means both ends are in one clock domain. Several crossings sit inside a
unit, and the table names them where the signal passes.

.. list-table::
   :header-rows: 1
   :widths: 30 30 14 26

   * - From
     - To
     - Clock
     - Crossing
   * - ring ``rx_nibble``
     - ``lvds_rx.rx_nibble``
     - sclk_rx
     - \-
   * - ``lvds_rx.rx_delay_load_n``, ``rx_delay_move``,
       ``rx_delay_direction``
     - ring DELAYF controls
     - sclk_rx
     - \-
   * - ``fronthaul.word_cut0``, ``word_cut1``, ``eye_min``
     - ``lvds_rx``
     - sclk_rx
     - inside the register block, not in the table
   * - ``timing.timing_valid``, ``sample_phase``, ``slot_sample``, ``jump``,
       ``capture_window``
     - ``lvds_rx``
     - clk_core
     - \- (1 to 5 inside ``lvds_rx``)
   * - ``pilot_est.table_valid``, ``table_distance``
     - ``lvds_rx.table_valid``, ``table_samples``
     - clk_core
     - \-
   * - ``lvds_rx.fft_in_*``
     - ``fft_share.rx_*``
     - clk_core
     - \-
   * - ``precoder.ifft_*``
     - ``fft_share.tx_*``
     - clk_core
     - \-
   * - ``fft_share.core_*``, one ``core_inverse`` bit and one
       ``core_scale`` field per core
     - ``fft_core.in_*``, ``inverse``, ``scale_mask``
     - clk_core
     - \-
   * - ``fft_core.out_*``
     - ``fft_share.out_*``
     - clk_core
     - \-
   * - ``fft_share.forward_*``, ``frame_chain``, ``frame_bin``,
       ``frame_re``, ``frame_im``
     - ``pilot_est.fft_*``, ``frame_burst``, ``frame_transmitter``,
       ``active_mask``
     - clk_core
     - \-
   * - ``fft_share.inverse_*``, ``frame_chain``, ``frame_bin``,
       ``frame_re``, ``frame_im``
     - ``lvds_tx.ifft_*``
     - clk_core
     - \-
   * - ``timing.calibration_start`` (one cycle late), ``frame_start``
     - ``pilot_est.window_open``, ``frame_boundary``
     - clk_core
     - \-
   * - ``timing.calibration_cut`` (one cycle late)
     - ``pilot_est.window_cut``
     - clk_core
     - \-
   * - ``lvds_rx.status_rx_distance[15:8]``
     - ``pilot_est.rx_distance``
     - clk_core
     - \-
   * - ``pilot_est.hc_*``
     - ``hc_bank`` write port
     - clk_core
     - 7
   * - ``weight_engine.hc_rd_en``, ``hc_rd_addr``
     - ``hc_bank`` read port
     - clk_weight
     - 7
   * - ``pilot_est.hc_done``
     - ``weight_glue.hc_done``
     - clk_core
     - \-
   * - ``weight_glue.pass_request``, ``pass_bank``
     - ``weight_handover.pass_request``, ``pass_bank``;
       ``precoder.pass_start``, ``pass_bank``
     - clk_core
     - \-
   * - ``fronthaul.active_mask``, ``beta``, ``pivot_floor``;
       ``timing.pilot_generation``, ``beam_generation``
     - ``weight_handover.pass_*``, ``current_generation``
     - clk_core
     - \-
   * - ``weight_handover.engine_*``
     - ``weight_engine.start``, ``bank``, ``active_mask``, ``beta``,
       ``floor``
     - clk_weight
     - 6
   * - ``weight_engine.group_done_toggle``
     - ``weight_handover.group_done_toggle``
     - clk_weight to clk_core
     - 8
   * - ``weight_engine.busy``
     - ``weight_handover.engine_busy``
     - clk_weight to clk_core
     - two flops inside the handover, not in the table
   * - ``weight_engine.w_*``, ``x_*`` and ``weight_handover.write_enable``
     - ``weight_store`` write ports
     - clk_weight
     - 11 for the gate
   * - ``precoder.weight_read``, ``weight_bank``, ``weight_address``
     - ``weight_store.rd_*``, ``x_rd_*``
     - clk_core
     - 9
   * - ``weight_store.rd_data``, ``x_rd_data[9:0]``
     - ``precoder.weight_data``, ``exponent_data``
     - clk_core
     - 9
   * - ``weight_handover.bank_valid``, ``lane_count0``, ``lane_count1``
     - ``precoder.bank_valid`` (through ``weight_glue``), ``lane_groups0``,
       ``lane_groups1``
     - clk_core
     - \-
   * - ``weight_engine.busy``, ``pass_cycles``, ``floored_count``,
       ``saturated_count``
     - ``weight_glue`` pass figures
     - clk_weight to clk_core
     - 10
   * - sequencer ``weight_reset_pending``
     - ``weight_glue``, then ``weight_handover.weight_reset_pending``
     - clk_osc to clk_core
     - 12
   * - ``weight_handover.weight_reset_ack``
     - sequencer ``weight_reset_acknowledge``
     - clk_core to clk_osc
     - 12
   * - ``fronthaul.tx_scale[8 data_set +: 8]``
     - ``precoder.tx_scale``
     - clk_core
     - \-
   * - ``lvds_tx.deadline[1]``
     - ``precoder.pass_abort``
     - clk_core
     - \-
   * - ``user_map.symbol_valid``, ``symbol_data``;
       ``precoder.symbol_ready``
     - the other side
     - clk_core
     - \-
   * - ``precoder.pass_begin``
     - ``user_map.pass_begin``, ``lvds_tx.pass_begin``
     - clk_core
     - \-
   * - ``fronthaul.write_*`` (bytes)
     - ``user_glue``, then ``user_map.write_*`` (words)
     - clk_core
     - 17 inside the fronthaul's payload FIFO
   * - ``fronthaul.fill_*``
     - ``user_glue``
     - clk_core
     - \-
   * - ``user_glue.users_valid``, ``users_missing``, ``users_mismatched``
     - ``fronthaul``
     - clk_core
     - \-
   * - ``user_glue.users_valid``, ``users_ready``, ``users_slot``
     - ``user_map``
     - clk_core
     - \-
   * - ``timing`` slot, symbol and table fields
     - ``lvds_tx``
     - clk_core
     - \-
   * - ``config_missing``, ``mute_forced``, ``timing.timing_mute``
     - ``lvds_tx.mute``
     - clk_core
     - 14 inside the register block
   * - ``weight_glue.slot_mute``
     - ``lvds_tx.slot_mute``, ``timing.slot_mute``
     - clk_core
     - \-
   * - ``fronthaul.pn_amplitude``, ``pn_chain_mask``, ``cal_amplitude``
     - ``lvds_tx``
     - clk_core
     - \-
   * - ``lvds_tx.tx_nibble``
     - ring ODDRX2F
     - clk_core
     - \-
   * - ``fronthaul.frame_valid``
     - ``timing.fh_frame_valid``
     - clk_core
     - \- (18 inside the fronthaul)
   * - ``fronthaul.beam_*`` window; ``timing.beam_ready``, ``beam_read_*``
     - the other side
     - clk_core
     - \- (15 inside the register block)
   * - ``fronthaul`` beam selects, ``beam_length``, ``pps_*``,
       ``calibration_request``
     - ``timing``
     - clk_core
     - \- (13, 14 inside the register block)
   * - ``fronthaul.table_valid``, ``table_chain``, ``table_group``,
       ``table_imaginary``
     - ``pilot_est.table_request``, ``table_address``
     - clk_core
     - \- (15 inside the register block)
   * - ``pilot_est.table_acknowledge``, ``table_read_data``
     - ``fronthaul.table_read_valid``, ``table_read_data``
     - clk_core
     - \-
   * - ``lvds_rx.rx_ready``, ``weight_glue.datapath_ready``
     - ``timing`` supervisor
     - clk_core to clk_osc
     - two flops inside the supervisor, not in the table
   * - ``timing.transmit_permit``
     - ring enable gate
     - clk_osc
     - 27
   * - ``timing.heartbeat_ok``, ``supervisor_mute``
     - ``fronthaul``
     - clk_osc
     - 22 inside the register block
   * - ``fronthaul.reset_toggle``
     - sequencer
     - clk_sys
     - 21
   * - ``core_status`` words, ``weight_glue`` figures, ``timing.status_pps``,
       ``lvds_rx`` status
     - ``fronthaul`` status bundle
     - clk_core
     - \- (16 inside the register block)

The core adds two synchronizers of its own, both of crossings that the table
lists: the pending clk_weight reset (12) and the engine's pass figures (10),
which use ``sync_bit`` and ``cdc_bundle``.

Adapters
--------

Calibrated channel store
~~~~~~~~~~~~~~~~~~~~~~~~

``pilot_est`` writes four chains in one cycle, one of each FFT core's pair,
with one enable per chain, at address ``{group, user}`` and chain ``m`` in bits
``36m + 35`` to ``36m`` of ``hc_write_data``. ``hc_store`` has one 36-bit
write port at ``32 g + 4 m + k``, so it cannot take that rate. ``hc_bank``
keeps one 1,024 x 36 memory per FFT core at ``{group, user, chain parity}``
and the group exponents in a memory of their own, and reads them at the
engine's addresses with the one-cycle latency of ``hc_store``. For example,
the engine's read of word 1,234 is group 38, chain 4, user 2, which is entry
308 of core 2's memory. ``hc_bank`` relies on the estimator never enabling
both chains of one core in the same cycle, which its write pattern (even
chains, then odd chains) guarantees. ``hc_store`` stays in the tree but is
not instantiated.

User buffers
~~~~~~~~~~~~

The fronthaul gates the payload into the user map in clk_core, one byte a
cycle at byte addresses from 0, and reports a filled region with its
modulation code. It expects the user map to decide at each pilot and to
return the missing and mismatched users. ``user_map`` takes 32-bit words on a
port clocked by its ``rgmii_rxc`` input, and expects a ready mask from the
fronthaul. ``user_glue`` packs four bytes into a word, writes it at byte
address divided by four, and runs the mapper's write port on clk_core, so the
buffer EBRs are no longer a crossing. It keeps the filled flags and codes of
both halves, clears a half at the deadline exactly where the fronthaul does,
and at each data slot's start gives the mapper ``users_ready`` and the
fronthaul ``users_missing`` and ``users_mismatched``. A user is ready when it
is active and both symbols arrived with its shadowed MODULATION code.

FFT sharing
~~~~~~~~~~~

``fft_core`` transforms a frame only when the next 4,094 slots push it out,
and the receive side stops at the end of the pilot, so we flush with zeros.
Four cycles after the receive slots stop, ``fft_share`` feeds zero slots at
one a cycle to the end of the frame and then one whole frame more. After a
whole pilot that is 4,096 cycles (1,365 samples), well inside the uplink
symbols. The receive side always wins the inputs, the precoder next, the
flush last. A precoded slot that meets a receive slot is lost and raises
``collision``, which breaks the frame count of every core until
``rst_core``.

Each frame start at slot 0 pushes its direction, burst flag, transmitting
chain and user mask into a four-entry queue. The first output of a frame
pops it, so the estimator sees only forward frames with the context they were
captured with, and ``lvds_tx`` sees only inverse frames.

Both decisions end in a register. The chosen slot reaches the cores one cycle
after the choice, with a copy of the direction and scale bits for each core,
and the routed outputs, with the bin labels and data of all four cores, leave
one cycle after the cores show them. A frame therefore takes two cycles longer
through the sharing logic than through the cores alone. The cores take a slot
in every cycle out of reset, so the receive side and the precoder are ready
exactly when their own reset copies are low.

Resets
~~~~~~

Every unit of the core, each FFT core and the core's own window and deadline
registers take their own registered copy of ``rst_core`` from
``reset_copies``, 17 in all. A copy follows ``rst_core`` by one cycle and all
copies change in the same cycle, so the units leave reset together, one
cycle after ``rst_core`` is released. Synthesis keeps every copy, and the
placer puts each beside its unit, so no clk_core path runs across the die on
one reset net. The gates at the DAC, PA, T/R and beam pins in
``barrage_top`` are driven by a synchronizer of their own (``rst_pins``),
which asserts at once with ``rst_core`` because those gates must act while
clk_core is stopped.

Weights of a slot
~~~~~~~~~~~~~~~~~

``weight_glue`` starts a pass on the rising edge of ``hc_done`` in a data slot
that has seen its pilot, while the handover has no request pending, no
clk_weight reset is pending and the precoder is idle. Banks alternate from
pass to pass. The handover keeps ``bank_valid`` high from the last request
until the next one, so the precoder would read the last pass's bank if no pass
started for this pilot. The glue therefore gives the precoder
``bank_valid`` only after a start in this slot and while the generation of the
pilot equals the present beam generation.

A data slot is slot 2 or later outside a calibration window. In symbols 3 to
5 of a data slot, ``slot_mute`` is high when no pass started for its pilot,
the receive side was not ready during the pilot, the bank was given up, the
beam generation moved, the receive distance mutes, or no calibration table is
valid. It is low in every other symbol, because the sequencer holds a mute
until its next PA switch-on and the PN subframe has none after slot 19.

The glue also gives the supervisor ``datapath_ready`` once a slot's weights
were complete (both lane counts at 50) with nothing muting the slot, and
keeps it until ``rst_core``.

Smaller adaptations
~~~~~~~~~~~~~~~~~~~

* The precoder reads ``e_w`` from bits 9 to 0 of the group status word, at
  ``{weight_bank, weight_address[8:2]}``, with the same strobe as the weights.
* TX_SCALE is taken from the set that the shadowed DATA_SET names.
* The estimator takes REF_CHAIN and THRESHOLD in the cycle its window opens.
  ``calibration_start`` is high for one cycle and the register block loads
  both at the end of that cycle, so the core delays the pulse by one flop and
  opens the window in the cycle after it. ``calibration_cut`` goes through
  the same delay, so a cut never reaches the estimator before its window
  has opened.
* ``rx_bitslip`` is zero, because ``lvds_rx`` cuts the words in the fabric.

Status and counters
-------------------

``core_status`` builds MUTE_STATUS bits 3 to 9 and 16, CAL_STATUS and
CAL_DISTANCE, the counter increments and the interrupt events. ENGINE_STATUS,
ENGINE_CYCLES_MAX and FLOORED_USERS come from ``weight_glue``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Source
   * - PPS, FRONTHAUL
     - ``timing.pps_mute``, ``fronthaul_mute``
   * - DISTANCE, RX_NOT_READY
     - ``lvds_rx.distance_mute``, not ``rx_ready``
   * - NO_TABLE, RESYNC
     - not ``table_valid``, not ``datapath_ready``
   * - LAST_SLOT_MUTED
     - the last data slot counted a stale or late symbol
   * - LATE_MUTES, STALE_MUTES
     - ``lvds_tx.late_mute``, one stale count per data slot at symbol 4 when
       the weights are not ready and no datapath mute holds
   * - SAT_FFT, SAT_IFFT
     - sums of ``saturated_forward``, and of ``saturated_inverse`` plus
       ``dac_clipped``, over the four cores. ``dac_clipped`` is a count of
       rails (0 to 8) and is added as a number.
   * - SAT_ENGINE
     - ``saturated_count`` of each pass, passed on at most 255 a cycle
   * - SAT_PRECODER
     - ``precoder.saturations``, the number of cores (0 to 4) that
       saturated in the cycle
   * - FLOORED_USER0 to 3, FLOORED_GROUPS
     - ``floored_count`` of each pass, and the status words with a floored
       user counted in clk_weight
   * - SCALE_ZEROED_GROUPS
     - ``precoder.group_zeroed``
   * - MUTE_ON, MUTE_OFF
     - edges of any mute cause in MUTE_STATUS bits 1 to 8 that clk_core sees

Not connected
-------------

These outputs have no register or consumer yet: the phase, marker fault and
marker slip reports of ``lvds_rx`` and ``timing``, the receive drop count, the
FFT ``frame_error`` bits, ``fft_share.collision`` and ``context_error``,
``pilot_est.stream_error``, ``lvds_tx.store_complete``, ``beam_busy``,
``supervisor_step``, the engine's empty group count and ``shadow_update``.
``pilot_est`` has a table write and commit port that the register map does
not offer, so both are tied off. ``pilot_est`` stores the receive distance in
samples only, so CAL_DISTANCE.CYCLES reads zero. ``lvds_rx`` takes a training
pattern and a data-lane training switch that no register sets, and the core
ties them to the frame clock pattern and to frame-lane training.

Top-level run
-------------

We ran the top-level testbench on 2026-12-21 (``python3 -m pytest
tests/test_top.py``, short case, seed 1, working tree on top of commit
5014aee). The run included two simulation changes outside the RTL:
the EHXPLLL model follows the phase of every reference edge while locked,
and under Verilator each ADC lane change is delayed in its own thread.
In the same case without the first change, the transmit reference copy,
whose skew drifts by 400 ps over a 3 ms sine, locked PLL_TX about 0.8 ppm
off. clk_core then walked against sclk_rx by a whole cycle every 13 ms,
RX_DISTANCE.CYCLES went from 9 and 10 through 10 and 11 to 11 and 12, and
CHANGED muted every data slot. Without the second, ADC group 1 of seed 1
arrives 1.2 bits late, Verilator drops any lane change that comes while the
previous one is still being delayed, and the calibration coefficients of
chains 4 to 7 came out wrong.

The run passed 94 of 95 checks. The one failure is FH_SEQUENCE_GAPS, which
counts 2 for one skipped sequence number. In frame 1 every DAC sample of
slots 0 to 6 equals the model bit for bit, except symbols 4 and 5 of slot 5,
which must be zero after the clk_weight reset and were. The data slots had
these shadowed registers (modulation 0 is QPSK, 1 is 16-QAM and 2 is 64-QAM).

.. list-table::
   :header-rows: 1
   :widths: 14 22 34 14 16

   * - Slot
     - Active users
     - Modulation of the active users
     - Beta
     - DAC check
   * - 2
     - 0, 2
     - 0, 1
     - 0
     - all symbols
   * - 3
     - 1, 2
     - 1, 0
     - 300
     - all symbols
   * - 4
     - 3
     - 2
     - 0
     - all symbols
   * - 5
     - 1, 3
     - 2, 1
     - 300
     - symbols 4 and 5 zero after the clk_weight reset
   * - 6
     - 0, 1
     - 1, 1
     - 0
     - all symbols

A temporary ``$display`` trace in ``barrage_core``, in an otherwise equal
run of the same case (``python3 tests/top/run.py --case short``), gave the
calibration window of frame 0, counted in clk_core cycles from its frame
start.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - window opens
     - 1
   * - burst of chain 7 summed, solve starts two cycles later
     - 201,701
   * - solve done, no pair flagged
     - 273,703
   * - pilot of slot 6 reaches the estimator
     - 283,177
   * - table swapped in, at the start of frame 1
     - 921,600

The solve took 72,000 cycles and ended 9,474 cycles before the pilot that
would have aborted it. Every engine pass took 5,684 clk_weight cycles
(ENGINE_STATUS.CYCLES and ENGINE_CYCLES_MAX). The symbol 4 stores were
complete 1,645 or 1,646 clk_core cycles before their symbol started, and the
symbol 5 stores 4,125 or 4,126 cycles before. The bench reports one margin
per symbol, not per chain.

Open points
-----------

* Crossings that the units use and the crossing table does not list: the
  engine's busy level and the write gate echo (clk_weight to clk_core), the
  supervisor's ready levels from clk_core, the RX_CONTROL fields (clk_sys to
  sclk_rx), FH_MAC and FH_ETHERTYPE to the parser (clk_sys to rgmii_rxc), and
  the fronthaul's payload FIFO, which replaces the user buffer EBR of row 17.
* ``fft_share`` relies on the frame table keeping receive windows at least
  1,365 samples apart and on passes starting after the flush. Neither is
  checked in hardware beyond the collision flag.
* The glue modules have no committed testbench of their own. The top-level
  run above is one seed, and its passing result depends on the two
  simulation changes it names.
* The core has not been placed and routed to completion. The first attempt
  is the run record "Full design place and route, first attempt,
  2026-12-21".
