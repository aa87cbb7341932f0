Transmit samples
================

This page describes what each chain's DAC words carry, sample by sample:
the downlink symbols after the IFFT, the cyclic prefix, the PN broadcast
symbol, the calibration bursts and the silence in between. The LVDS gearing
itself belongs to the I/O design. The bit-exact description is
``model/ofdm_tx.py``, ``model/pn.py``, ``model/frame.py`` and ``run_slot`` in
``model/slot.py``.

Downlink symbols
----------------

The precoder's 1,200 bins per chain go into the 2,048 IFFT bins with used
subcarrier ``u`` at bin ``1448 + u`` for ``u < 600`` and at bin ``u - 599``
otherwise. Bin 0 and bins 601 to 1,447 are zero. The IFFT runs with IFFT_MASK and
gives 18-bit samples, and each rail becomes a DAC word by

.. code-block:: text

   dac = sat12(rnd(x, 6))

that is, round half up on the top 12 bits, then symmetric saturation to
``+-2047``. The code -2048 is never sent.

Every symbol is written whole into its store before it is read, because the
cyclic prefix is the symbol's own tail. A symbol of CP length ``c`` is sent
as samples ``2048 - c`` to ``2047`` followed by samples 0 to 2,047, so it is
``2048 + c`` samples long. ``c`` is 160 for symbol 0 and 144 for symbols 1 to
6. Symbol ``n`` starts at the slot sample given below.

======  =====  =======================
Symbol  CP     Start sample in slot
======  =====  =======================
0       160    0
1       144    2,208
2       144    4,400
3       144    6,592
4       144    8,784
5       144    10,976
6       144    13,168
======  =====  =======================

In a data slot only symbols 4 and 5 carry samples. Every other sample of the
slot is zero on every chain.

PN broadcast symbol
-------------------

The PN symbol is BPSK on the 1,200 used subcarriers, with chip ``+1`` for bit
0 and ``-1`` for bit 1, and zero elsewhere. The bits are the first 1,200
outputs of PRBS11 (``x^11 + x^9 + 1``) from seed 0x55C, run as the
Fibonacci LFSR described for the pilot. Of all 2,047 seeds this one gives
the lowest time-domain peak, 64.0 against a rail rms of 24.5 for unit chips
(``tests/model/test_pn.py`` repeats the search).

``python3 -m model.pn`` computes the IFFT in double precision, scales it so
the largest rail is exactly 2,047 (a gain of 31.996 on the unnormalized
IFFT) and rounds half up. It refuses to write a ROM if any sample lies
within ``1e-6`` of a rounding boundary, so the contents cannot depend on
the FFT library. The ROM is ``rtl/tx/pn_rom.hex``: a comment line, then
2,048 words of 24 bits, ``{I[11:0], Q[11:0]}`` in hex, sample 0 first. The
ROM's rail rms is 784 (-8.3 dBFS). The rounding noise leaves the out-of-band
bins 71.1 dB below the in-band bins on average (``python3 -m model.pn
--report``, working tree of 2026-12-21). The unit test asserts 60 dB and
checks that the committed file equals the generator's output.

PN_AMPLITUDE scales the ROM word as

.. code-block:: text

   pn = sat12(rnd(rom * PN_AMPLITUDE, 8))

so 256 sends the ROM unchanged and 128 sends it 6 dB down. Values above 256
can saturate. The PN symbol goes out on the chains in PN_CHAIN_MASK and
the other chains send zeros with their T/R lines still in transmit.

Calibration bursts
------------------

A burst is the PN symbol scaled by CAL_AMPLITUDE with the same rule, on
the one chain named in the table entry. All other chains send zeros and
receive. The received bursts go to the pilot estimator's calibration
accumulator.

Frame table
-----------

The sequencer holds one 16-bit word per symbol for the 20 slots of a frame,
in two versions, the normal frame and the calibration frame.
``tools/gen_frame_table.py`` generates the RTL table from
``model.frame.table_words``.

=========  ==============================================================
Bits       Field
=========  ==============================================================
[7:0]      T/R state per chain, 1 = transmit
[10:8]     use: 0 pilot, 1 uplink data, 2 guard, 3 downlink data, 4 PN, 5 calibration burst, 6 idle
[13:11]    transmitting chain of a calibration burst
[15:14]    beam load: 0 none, 1 data beam set, 2 broadcast beam, 3 calibration beams
=========  ==============================================================

A guard's T/R field is the state it switches to, so every T/R edge falls at
the start of a guard and beam loads only happen in guards.

Normal frame
~~~~~~~~~~~~

Slot 0 and slot 1 symbols 0 to 5 carry the PN symbol with every chain in
transmit. Slot 1 symbol 6 is a guard that switches to receive and loads the
data beam set, so slot 2 begins with a full guard before its pilot. Slots 2
to 19 are data slots:

.. code-block:: text

   pilot, uplink data, uplink data, guard (to transmit), downlink, downlink, guard (to receive, data beams)

Slot 19 symbol 6 differs. It stays in transmit and loads the broadcast beam,
so the PN of the next frame leaves on the right beam.

Calibration frame
~~~~~~~~~~~~~~~~~

After a calibration request the next frame replaces slots 2 to 5 (subframes
1 and 2) with the window below. Each burst sits between two guards, and the
guard before a burst switches the next chain to transmit. The window uses 17
of its 28 symbols. The rest are idle in receive, and the last is the usual
symbol-6 guard that restores the data beam set before slot 6's pilot.

======  ======================================================================
Slot    Symbols 0 to 6
======  ======================================================================
2       guard (calibration beams, chain 0 to transmit), burst 0, guard, burst 1, guard, burst 2, guard
3       burst 3, guard, burst 4, guard, burst 5, guard, burst 6
4       guard, burst 7, guard (all to receive), idle, idle, idle, idle
5       idle, idle, idle, idle, idle, idle, guard (data beams)
======  ======================================================================

Muting
------

A muted slot sends zeros on every chain for every symbol, including PN
symbols and bursts. In the model this is the ``mute`` entry of the
registers given to ``run_slot``. The image mutes for stale or late weights,
for a beam set generation that differs from the pilot's, and for a PPS or
fronthaul loss. The last two act within a few samples in the image, while
the model only mutes whole slots. A group that overflows in the precoder is
zero in the bins, so it only shows as a gap in the spectrum, not in the
samples. Inactive users change the
samples only through their zero symbols.

Registers
---------

==============================  =================  ==================================================
Field (register)                Model              Use here
==============================  =================  ==================================================
IFFT_MASK (FFT_SCALE)           ``ifft_scale``     IFFT stage scaling, latched at the pilot
PN_AMPLITUDE (PN_CONTROL)       ``pn_amplitude``   PN scale, 256 sends the ROM value
PN_CHAIN_MASK (PN_CONTROL)      ``pn_chain_mask``  chains that send the PN symbol
CAL_AMPLITUDE (CALIBRATION)     ``cal_amplitude``  burst scale, 256 sends the ROM value
==============================  =================  ==================================================

Vectors
-------

``tests/cases/gen_vectors.py`` writes ``ofdm_tx_bins`` (precoded bins),
``ofdm_tx_ifft`` (the IFFT output) and ``ofdm_tx_dac`` (the DAC words of a
downlink symbol with its CP), ``pn_symbol_dac`` (a PN symbol with a 160-sample
CP at a PN_AMPLITUDE of 200), and the whole-slot set ``slot_adc`` to
``slot_dac`` with every intermediate from the pilot bins to the IFFT output.

RTL
---

The transmit side is ``rtl/tx/lvds_tx.v`` on clk_core. It takes the sample
strobe and the symbol counters of the frame timing, the IFFT outputs, and
the mute causes, and gives the 72 nibbles of the transmit lanes that the I/O
ring's ODDRX2F cells take.

Symbol stores
~~~~~~~~~~~~~

Each chain has one memory of 4,096 words of 24 bits, ``{I[11:0], Q[11:0]}``,
in six EBRs. Addresses 0 to 2,047 hold symbol 4 and 2,048 to 4,095 symbol 5.
The IFFT writes them by bin index as the bins come out, and each value is
rounded to its DAC word on the way in, with ``sat12(rnd(x, 6))`` as above.
The PN ROM is three more EBRs, so the unit has 51.

A pass opens both stores (``pass_begin``). After that the first IFFT frame
that begins on a core (``ifft_start``) goes to store 0 and the second to
store 1, and each core counts the 4,096 values of its frame. A store is
complete when all four cores have delivered their frame while it was open.
Each store closes at the first sample of its own symbol, complete or not, and
both close at the start of every slot. Writes to a closed store are dropped,
so a late frame can never change a store that is being read, and a store is
never sent twice. Outputs of the pilot and calibration FFTs are ignored
because no pass has opened the stores for them.

Symbol decisions
~~~~~~~~~~~~~~~~

At the strobe of every symbol's first sample we decide, from the frame table
word, what the chains send for the whole symbol:

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Use
     - Chains that send
     - Source
   * - downlink (3)
     - all in the T/R mask, if the store is complete, ``slot_mute`` is low
       and no mute holds
     - store 0 for symbol 4, store 1 for symbol 5
   * - PN (4)
     - those in PN_CHAIN_MASK and in the T/R mask, if no mute holds
     - PN ROM times PN_AMPLITUDE
   * - burst (5)
     - the table's transmitting chain, if no mute holds
     - PN ROM times CAL_AMPLITUDE
   * - any other
     - none
     - zeros

A downlink symbol whose store is not complete, while neither ``slot_mute``
nor a mute holds, is sent as zeros and gives one ``late_mute`` pulse, which
counts in LATE_MUTES. Stale weights, a beam generation mismatch and the other
per-slot causes arrive as ``slot_mute`` and count elsewhere. A data slot in
which no pass ran must also come with ``slot_mute``, or its two symbols count
as late. PN_AMPLITUDE, PN_CHAIN_MASK and CAL_AMPLITUDE are taken at the
first sample of each frame, including a frame start reached by a PPS jump,
and the first PN symbol of the frame already uses them. The register block
passes them on as written, so this is the only place where they are latched.
Bursts are sent only in a calibration frame, so CAL_AMPLITUDE is the value at
the frame boundary that starts the window.

``mute`` (PPS or fronthaul loss, CONFIG_VALID low, MUTE_FORCE) zeroes the
next DAC word that is loaded and every word after it up to the end of the
symbol, however short the pulse. The mute also clears the chain masks of
the two samples already in the pipeline, so nothing that was decided before
it can follow the zeros. The first zero word starts on ``tx_nibble`` four
cycles after the first cycle with ``mute`` high when ``mute`` rises in
phase 0, three cycles after in phase 1 and two in phase 2. The next symbol
is judged afresh at its first strobe, where ``mute`` high in that cycle or
the cycle before keeps the whole symbol silent. Losing ``timing_valid`` acts
like a mute and also stops the frame clocks.

A PPS jump (``jump`` high) always lands on the first sample of a frame. The
symbol that starts there is sent as zeros on every chain, because in that
cycle the frame table fields may still belong to the sample before the jump.
The symbols after it are decided as usual, with the registers taken at the
jump, so a frame reached by a jump loses only its first PN symbol. Samples
before the jump go out as they were decided. A jump does not close the
stores. They close at the next slot start, and slot 0 has no downlink
symbol to send from them.

Read-out and lanes
~~~~~~~~~~~~~~~~~~

Sample ``i`` of a symbol with prefix ``c`` reads address ``(i - c) mod
2048`` of its store or of the ROM, so the prefix is the symbol's own tail.
The ROM word is scaled by partial products in the fabric, since this unit has
no multiplier budget, and rounded as "PN broadcast symbol" gives.

The DAC word of slot sample ``n`` appears on ``tx_nibble`` in three cycles:
bits 11 to 8 in the cycle with ``sample_phase`` 1 of sample ``n + 3``, bits 7
to 4 in phase 2, and bits 3 to 0 in phase 0 of sample ``n + 4``. The PN
path needs those samples for its ROM read, partial products and rounding, and
the store words wait as long, so every source has the same latency. Within a
nibble bit ``4r`` goes out first, as "Top level" describes, so a word leaves
MSB first. The frame clock lanes carry 1111, 0011 and 0000 in the same three
cycles, so their rising edge marks the MSB. Lane ``2c`` carries chain ``c`` I
at ``tx_nibble`` bits ``8c + 3`` to ``8c``, lane ``2c + 1`` its Q, and lanes
16 and 17 the frame clocks. In reset every nibble is zero.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 6 64

   * - Port
     - Width
     - Dir
     - Use
   * - ``clk_core``, ``rst_core``
     - 1, 1
     - in
     - clock and synchronous reset
   * - ``timing_valid``, ``sample_phase``, ``jump``
     - 1, 2, 1
     - in
     - from the frame timing. Phase 0 is the strobe. A jump takes the
       registers and silences the symbol that starts with it.
   * - ``slot``, ``symbol``, ``symbol_sample``
     - 5, 3, 12
     - in
     - position of the present sample, stable through its three phases
   * - ``symbol_use``, ``symbol_tx_mask``, ``cal_chain``
     - 3, 8, 3
     - in
     - fields of the frame table word
   * - ``mute``
     - 1
     - in
     - silence within a few samples
   * - ``slot_mute``
     - 1
     - in
     - the slot's weights may not be used, judged at each downlink symbol start
   * - ``pn_amplitude``, ``pn_chain_mask``, ``cal_amplitude``
     - 9, 8, 9
     - in
     - register fields, taken at each frame start
   * - ``pass_begin``
     - 1
     - in
     - from the precoder, opens both stores
   * - ``ifft_valid``, ``ifft_start``, ``ifft_chain``
     - 4, 4, 4
     - in
     - ``out_valid``, ``out_start`` and ``out_chain`` of core ``c`` at bit ``c``
   * - ``ifft_bin``
     - 44
     - in
     - ``out_bin`` of core ``c`` at bits ``11c + 10`` to ``11c``
   * - ``ifft_re``, ``ifft_im``
     - 72, 72
     - in
     - ``out_re`` and ``out_im`` of core ``c`` at bits ``18c + 17`` to ``18c``
   * - ``store_complete``
     - 2
     - out
     - one-cycle pulse as store 0 or store 1 becomes complete
   * - ``deadline``
     - 2
     - out
     - one-cycle pulse at the first sample of symbol 4 or 5. ``deadline[1]``
       is the precoder's ``pass_abort``.
   * - ``late_mute``
     - 1
     - out
     - one-cycle pulse per downlink symbol muted because its store was late
   * - ``dac_clipped``
     - 4
     - out
     - rails clipped by the 12-bit rounding, counted over the pass's IFFT
       values that were on the ports two cycles earlier, for SAT_IFFT
   * - ``tx_nibble``
     - 72
     - out
     - four bits per transmit lane for the I/O ring

Resources
~~~~~~~~~

The figures are from ``make -j2 ooc UNIT=lvds_tx BUILD=build/tx_fix
OOC_SEEDS="1 2"`` on 2026-12-21, seed 1, on the working tree at commit
f145335 with the jump and mute handling described above. The unit reads no
other RTL.

===================  ========  =========
Resource             Measured  Plan
===================  ========  =========
LUT4 (TRELLIS_COMB)  1,701     4,000
Registers            1,378     not given
DP16KD               51        51
MULT18X18D           0         0
===================  ========  =========

Both seeds meet 122.88 MHz, at 148.28 and 144.68 MHz, with no hold
violations. The worst path on both runs from a store EBR's output through
one LUT that selects between the store's EBRs into the word's hold register.
The run record "Precoder, mapper and transmit side out of context,
2026-12-21" in ``runs/`` has the figures from before the jump and mute
changes (1,723 LUT4s, 139.76 and 151.56 MHz).

Deadlines
~~~~~~~~~

Symbol 4's deadline is the strobe of slot sample 8,784 (clk_core cycle
26,352 of the slot) and symbol 5's that of sample 10,976 (cycle 32,928).
Cycles count clk_core from the strobe of the slot's sample 0. A store
completes in the cycle in which its ``store_complete`` pulse is on the port,
because the same edge sets the flag that the decision reads. It is in time
when it completes no later than the deadline's strobe. For example, the last
IFFT value of symbol 4 at G = 186 is on the ports in cycle 24,657 and the
store completes two cycles later, in cycle 24,659.

The table gives when each store completed, with the pass started at cycle
11,124 (the pilot's end plus the 4,500-cycle budget of "Design description")
and each engine lane finishing one group every ``G`` clk_core cycles. ``G``
is 186 at the engine's target of 124 clk_weight cycles a group. The stores
were filled by the real precoder and four ``fft_core`` instances, with the
mapper's symbols taken from the model, and the DAC words of both symbols were
compared with ``model/ofdm_tx.py`` on all 16 lanes. The run was ``python3 -m
pytest tests/test_unit_tx.py -s -k test_downlink_chain`` on 2026-12-21, on
the working tree at commit 2df3413, in Verilator.

=====  ==========  ==========  ========  ==========  ========  ==========
G      Last group  Store 4     Margin    Store 5     Margin    LATE_MUTES
=====  ==========  ==========  ========  ==========  ========  ==========
186    20,424      24,659      1,693     28,755      4,173     0
200    21,124      25,359      993       29,455      3,473     0
219    22,074      26,309      43        30,405      2,523     0
220    22,124      late                  30,455      2,473     1
269    24,574      late                  32,905      23        1
270    24,624      late                  late                  2
=====  ==========  ==========  ========  ==========  ========  ==========

Store 4 completes 4,235 cycles after the last group is counted, against the
4,300 of the main path budget, and store 5 exactly 4,096 cycles after store
4. So symbol 4 goes out as long as the engine's last group is counted by
slot cycle 22,117, which is 10,993 cycles after the pass starts, or 18% over
the engine's target of 9,300. In every run the words of each symbol that was
in time matched the model on all 16 lanes, each late symbol went out as
zeros, and the FFT cores saw no frame error.
