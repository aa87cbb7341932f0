Fronthaul
=========

The fronthaul unit takes user bits from the distributed unit over RGMII,
judges each frame against the slot that clk_core is collecting, and hands
the payload to the user map in clk_core through one ordered FIFO. It also
sends one status frame per slot back to the distributed unit and holds the
register block (see "Register block"). The framing and the receive rules are
those of "Ports and registers", section "Fronthaul". This document says how
the unit meets them, which rules the protocol needs beyond them, and the
interface timing.

The RTL is ``rtl/fronthaul/``, and the unit's top is ``fronthaul``.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Module
     - Clock
     - Contents
   * - ``rgmii_receive``
     - rgmii_rxc
     - preamble and SFD, one byte a cycle, CRC-32 check
   * - ``frame_parser``
     - rgmii_rxc
     - address filter, header checks, duplicate flags, FIFO records, results
   * - ``payload_fifo``
     - both
     - 1,024 entries of 36 bits in two EBRs, Gray-coded pointers
   * - ``fronthaul_core``
     - clk_core
     - acceptance targets, buffer half owners, the gate into the user map,
       fronthaul counters
   * - ``status_transmit``
     - clk_sys
     - one status frame per slot on RGMII
   * - ``crc32_byte``
     - none
     - Ethernet CRC-32 over one byte

Receive path
------------

``rgmii_io`` hands us each RGMII byte as two nibbles captured by IDDRX1F,
with the rising-edge nibble in the low half, and RX_DV and RX_DV xor RX_ER.
``rgmii_receive`` skips any number of 0x55 bytes, starts the frame at 0xD5
and runs the CRC over every byte after it. A frame is good when the CRC
register after the last byte is 0xDEBB20E3, the residue of a correct FCS,
and RX_ER was never set.

The parser counts the bytes after the SFD. Bytes 0 to 5 must match FH_MAC
and bytes 12 and 13 FH_ETHERTYPE, or the frame is ignored without a count.
Every byte is compared with the value held in rgmii_rxc when the byte
arrives. The expected first byte is prepared while the parser waits for a
frame, so a change of FH_MAC_HIGH applies to the next frame that starts after
it.
Bytes 14 to 25 are the header. The checks run over bytes 22 to 24 and the
verdict is ready at byte 25. That is possible because the parser takes a
new target only between frames and its duplicate flags change only at the
end of a frame. The order is that of the receive rules:

#. version not 1, type not 0 or 1, a reserved bit or byte 5 not zero, slot
   above 19, modulation code above 2, or a length that does not match the
   code (300, 600 or 900 bytes), or a keep-alive whose length is not 0:
   FH_DROP_FORMAT,
#. a keep-alive: no counter,
#. the frame and slot whose deadline has just passed: FH_DROP_LATE,
#. not the target, or a target slot without downlink data:
   FH_DROP_UNSCHEDULED,
#. the same user and symbol already received for the target:
   FH_DROP_DUPLICATE,
#. no room in the FIFO for the payload and two records: FH_DROP_LATE,
#. otherwise accepted.

An accepted frame that then fails its FCS counts in FH_DROP_CRC, and one
whose payload is not exactly its length followed by the 4-byte FCS counts in
FH_DROP_FORMAT. A frame that ends before its header is complete counts in
FH_DROP_FORMAT. A frame judged late, unscheduled or duplicate counts there
whatever its FCS, because the rules are applied in order, but restarts the
watchdog only with a good FCS. We do not check bytes 1 to 5 of a keep-alive
or its padding, which is the lenient reading of the receive rules.

Each frame that passes the address filter sends a 41-bit result to clk_core
when it ends: its counter, whether it restarts the watchdog, its slot and its
sequence number. The results cross by ``cdc_bundle`` with a one-deep queue
behind it, and clk_core takes a result straight from the crossing's held
word in the cycle it is valid. Frames with a header end at least 46
rgmii_rxc cycles apart and a crossing takes under 20, so legal traffic never
finds the queue full.

FIFO records
~~~~~~~~~~~~

Everything that must reach clk_core in order goes through the payload FIFO,
one 36-bit entry per cycle at most.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Entry
     - Bits 35:34
     - Content
   * - payload
     - 0
     - four payload bytes, the first in bits 31:24
   * - start
     - 1
     - user (1:0), symbol (2), frame (10:3), slot (15:11) of an accepted
       frame, written in the cycle after its byte 25
   * - end
     - 2
     - 1 if the frame is good (0), modulation code (2:1), frame (10:3), slot
       (15:11), written in the cycle after the frame ends
   * - take
     - 3
     - valid (0), frame (8:1), slot (13:9), generation (21:14) of a target
       that the parser has just taken and that differs from its last

The take, start, payload and end entries come from different cycles of a
frame, so they never collide. A frame cut by an rgmii_rxc reset has a start
and no end, and clk_core treats the next start or take as its end.

The write side reports its free entries from a read pointer three cycles
late, so it never over-reports by more than the parser's own last three
entries. A frame is accepted only if the free count at byte 23 covers its
payload words and two records, and a target is taken only with more than
three free entries.

clk_core side
-------------

Targets
~~~~~~~

At the deadline of slot ``c + 2``, sample 14,720 of slot ``c``, slot ``c + 2``
becomes the acceptance target and ``c + 1`` the late slot, with frame
numbers carried over the frame boundary. The target has downlink data
unless its slot is 0 or 1, or 2 to 5 of a calibration frame. clk_core
resends its present target whenever the last has been taken, so the parser
holds one at most a round trip old, and a target is taken only between
frames. The target word is 37 bits: valid, frame, slot, scheduled, late
valid, late frame, late slot and the generation.

The generation steps once as each clk_core reset ends and has no reset
itself. After a reset, clk_core sends its target as invalid and discards
every FIFO record until it pops a take of its present generation. That take
cannot come before any record that the parser made from an older target,
because the FIFO keeps order and the parser takes targets only between
frames. A changed generation also clears the parser's duplicate flags, so
a slot number that comes back after the reset can be filled again.

The gate
~~~~~~~~

Slot ``n`` owns buffer half ``n mod 2`` from the deadline that makes it the
target to its pilot. clk_core pops the FIFO in order and decides:

* a start opens the frame if its slot owns the half and its region (user and
  symbol) of that half is not yet filled,
* the payload of an open frame goes to the user map one byte a cycle, at
  byte addresses 0, 1, 2 and so on,
* an end that is good, of the open frame, with its slot still the owner,
  fills the region and sends the user map a descriptor with the frame's
  modulation code,
* at the pilot of slot ``n`` the owner is released, and a frame still open
  in that half is closed,
* at a deadline the half of the new target is given its owner and its
  filled flags are cleared.

So no byte is written into a half after its pilot or into a region after it
was filled, whatever the parser believes. FH_STATUS.BUFFER_STATE shows the
filled flags of the target's half, bit ``2k + s`` for user ``k`` and symbol
``4 + s``.

The user map decides at its pilot which users go out and clears the half's
descriptors. Its ``users_missing`` and ``users_mismatched`` give FH_MISSING
as the number of users per slot that go out as zeros, and
``users_mismatched`` also counts in FH_DROP_FORMAT. The register map speaks
of missing user symbols, and the user map reports users, so FH_MISSING
counts users. The user map must pulse ``users_valid`` only at pilots of
slots with downlink data.

Sequence numbers and keep-alives
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every result with a good FCS and a good format pulses ``frame_valid`` for
one clk_core cycle, with the frame's slot on ``frame_valid_slot``, for the
timing unit's 300 us (9,216-sample) watchdog. It also updates the last
sequence number. A forward step of 1 to 255 missing frames adds them to FH_SEQUENCE_GAPS,
and any larger jump or a step back counts one, as a restart of the
distributed unit. A repeated number is a step back. For example, good
frames numbered 7, 7, 8 and 10 count two, one for the repeat and one for
the missing 9. The first frame after a clk_core reset counts nothing.

FIFO sizing
~~~~~~~~~~~

The worst case that the sending rules allow is all eight frames of four
64-QAM users sent back to back and ending at the deadline. Each frame is
950 bytes on the wire (7.6 us), of which 900 are payload, and the gate
drains one byte a clk_core cycle (92.16 MB/s) against 125 MB/s arriving.
One frame therefore leaves 900 - 7.6 us x 92.16 MB/s = 200 bytes, or 50
entries, and eight leave 400 entries. The room check at the eighth header
needs 350 entries in use plus 227 for the frame, so 577 of the 1,024. The
backlog drains 17.4 us after the deadline, before the pilot 20.83 us after
it. At 512 entries the check dropped the seventh frame of the burst in
the self-test below, which is why the FIFO has two EBRs.

256-QAM does not fit this. A 1,200-byte payload leaves about 280 bytes per
frame, and eight frames drain 24.2 us after the deadline, past the pilot.
The user map's write port would need two bytes a cycle, or the distributed
unit would have to finish earlier.

Status frames
-------------

At each slot start clk_core takes the frame and slot that begin,
MUTE_STATUS, CAL_STATUS, FH_STATUS and the last sequence number received,
and sends them to clk_sys by ``cdc_bundle``. Only the 83 bits that the
register map defines cross, and the transmitter puts zeros in the others.
If STATUS_ENABLE is 1,
``status_transmit`` sends:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bytes
     - Content
   * - 0 to 7
     - seven 0x55 and 0xD5
   * - 8 to 21
     - FH_PEER, FH_MAC and FH_ETHERTYPE, taken when the frame starts
   * - 22 to 33
     - header: 0x12, frame, slot, 0, 0, 0, length 16, sequence number
   * - 34 to 49
     - MUTE_STATUS, CAL_STATUS, FH_STATUS, last sequence received, each
       big-endian
   * - 50 to 67
     - zero padding to the Ethernet minimum
   * - 68 to 71
     - FCS
   * - 72 to 83
     - interframe gap

The sequence number is the count of status frames sent since the last
clk_sys reset, the value STATUS_FRAMES_SENT reads before the frame.
MUTE_STATUS bits 0 to 2 come from clk_sys as in the register read.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect on the unit
   * - rst_rgmii
     - the frame in progress is dropped with no result and no end record.
       The target, the duplicate flags, the result queue, the FIFO pointers
       and the fields copied from clk_sys have no reset, so every frame that
       has ended reaches clk_core and complete buffers are kept. A frame
       whose ``rgmii_rx_ctl`` rises in the first cycle after the reset is
       taken.
   * - rst_core
     - owners, filled flags and counters are cleared, the FIFO reader stops,
       and after the reset the records are discarded up to the sync.
       Results that wait at the crossing are counted after the reset.
   * - rst_sys
     - a status frame in progress is cut, and the I/O cell drops
       ``rgmii_tx_ctl``, so the far end sees a bad FCS.

Acceptance rules
----------------

Four rules keep a frame from landing in the wrong place. Each closes a case
that otherwise writes payload into a half being read, into a filled region,
or into the wrong slot.

#. A descriptor made from a target older than a clk_core reset can arrive
   after the parser has cleared its duplicate flag, so a duplicate would
   overwrite a filled region. Targets therefore carry an 8-bit generation,
   and after a clk_core reset records are discarded up to the sync.
#. With the parser a whole wrap of slot identities behind, a stale target
   equal to the new one would confirm a frame into the wrong half. clk_core
   is the gate for every write, so the parser's view no longer matters.
#. A take record made before a clk_core reset could confirm an owner after
   it. Only records after the sync are used.
#. Without the release at the pilot, a fill that arrives after its pilot
   leaves a descriptor for slot ``n + 2``, and that slot would go out with
   slot ``n``'s data.

The owner check on starts is kept as well, although the filled check covers
it, so that frames for other slots never touch a half. The generation is
8 bits, which holds while no record outlives 256 clk_core resets, and the
FIFO drains in microseconds. The unit testbench should drive each of the
four cases.

Timing at the pins
------------------

The receive and transmit timing relies on the PHY's internal delays in
RGMII-ID mode, as "Ports and registers" states. rgmii_rxc reaches the
IDDRX1F through the primary clock network, and the setup and hold margin at
the capture has not been measured from a routed design.

Implementation
--------------

The figures below are from ``flow/ooc.tcl`` and nextpnr with
``flow/ooc_clocks.py`` (``make ooc UNIT=fronthaul``, seeds 1 to 3), and from
a Yosys run with ``synth_ecp5 -noflatten`` on the same sources for the split
by module.
Both read the working tree on commit 5014aee on 2026-12-21. A LUT is a LUT4,
and a CCU2C counts as two. The EBRs are the payload FIFO (two) and the status
RAM (two). The LUT RAMs (``TRELLIS_DPR16X4``) hold the clk_core counters and
the read copy of the configuration words, 16 each.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 10

   * - Module, with what it contains
     - LUTs
     - Flip-flops
     - LUT RAMs
     - EBRs
   * - ``register_core``
     - 1,292
     - 741
     - 16
     - 0
   * - ``register_bank``
     - 943
     - 1,115
     - 16
     - 0
   * - ``registers``, all of the register block
     - 2,537
     - 2,277
     - 32
     - 2
   * - ``fronthaul_core``
     - 564
     - 251
     - 0
     - 0
   * - ``status_transmit``
     - 547
     - 250
     - 0
     - 0
   * - ``frame_parser``
     - 497
     - 355
     - 0
     - 0
   * - ``fronthaul``, the whole unit
     - 4,444
     - 3,697
     - 32
     - 4

Placed alone, the unit takes 4,423 logic cells (``TRELLIS_COMB``), 3,696
flip-flops, 32 ``TRELLIS_RAMW`` and 4 EBRs. The plan gave it 2,500 LUTs and
6 EBRs, and the unit's own area target of 3,000 LUTs and 3,000 flip-flops is
not met either. Most of the LUTs are selects that put many words on one
port: the status and lane words on the status RAM's write port, the 22
counter accumulators on their read-modify-write, the status frame's 15 words
and the register reads.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Seed
     - clk_sys (MHz)
     - rgmii_rxc (MHz)
     - clk_core (MHz)
   * - 1
     - 166.64
     - 169.41
     - 139.90
   * - 2
     - 168.86
     - 174.79
     - 144.65
   * - 3
     - 169.32
     - 172.95
     - 137.61

The targets are 166.67 MHz for clk_sys and rgmii_rxc and 122.88 MHz for
clk_core, a third above nominal. Seeds 2 and 3 meet all three, and seed 1
misses clk_sys by 0.03 MHz on the path from the SPI write address into the
write checks. sclk_rx and clk_osc pass on every seed.

The latest out-of-context run, ``make -j3 ooc UNIT=fronthaul OOC_SEEDS="1 2 3"``
on 2026-12-24 over commit b7a1b0f (the bank's shadow-copy group enables,
its TX_SCALE write enables and the FIFO's held read pointer included), gave
4,468 logic cells on seed 1 and, on seeds 1 to 3, clk_sys 175.25, 165.73 and
172.98 MHz, rgmii_rxc 175.59, 169.61 and 177.05 MHz and clk_core 139.55,
129.94 and 120.53 MHz. Seed 1 meets every clock. Seed 2 misses clk_sys on
the window acknowledge into the window request's reset, and seed 3 misses
clk_core on the parser target into the status write data.

Ports
-----

The register block's ports are in "Register block". The unit adds these.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 14 44

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``rgmii_rxc``, ``rst_rgmii``
     - 1, 1
     - in
     - rgmii_rxc
     - PHY receive clock and its reset
   * - ``rgmii_rx_data``, ``rgmii_rx_control``
     - 8, 2
     - in
     - rgmii_rxc
     - from ``rgmii_io``, rising-edge nibble and RX_DV in the low bits
   * - ``rgmii_tx_data``, ``rgmii_tx_control``
     - 8, 2
     - out
     - clk_sys
     - to ``rgmii_io``, the same layout
   * - ``timing_valid``, ``sample_strobe``, ``slot_sample``
     - 1, 1, 14
     - in
     - clk_core
     - slot timing. Samples 0, 13,168 and 14,720 with the strobe mark the
       slot start, the shadow copy and the deadline.
   * - ``frame``, ``slot``, ``calibration_frame``
     - 8, 5, 1
     - in
     - clk_core
     - present frame and slot, and whether the frame is a calibration frame
   * - ``frame_valid``, ``frame_valid_slot``
     - 1, 5
     - out
     - clk_core
     - a one-cycle pulse per good frame, for the watchdog
   * - ``write_valid``, ``write_user``, ``write_slot``, ``write_symbol``,
       ``write_address``, ``write_data``
     - 1, 2, 1, 1, 11, 8
     - out
     - clk_core
     - the user map's byte write port
   * - ``write_ready``
     - 1
     - in
     - clk_core
     - the user map's ready
   * - ``fill_valid``, ``fill_user``, ``fill_slot``, ``fill_symbol``,
       ``fill_modulation``
     - 1, 2, 1, 1, 2
     - out
     - clk_core
     - the user map's descriptor, held until ``fill_ready``
   * - ``fill_ready``
     - 1
     - in
     - clk_core
     - the user map's ready
   * - ``users_valid``, ``users_missing``, ``users_mismatched``
     - 1, 4, 4
     - in
     - clk_core
     - the user map's decision at its pilot

Self-test
---------

A self-test in Icarus (``build/fronthaul/tb_fronthaul.v``, not committed)
runs the unit with ``rgmii_io`` and the project's IDDRX1F and ODDRX1F models,
an RGMII frame generator with its own CRC, an SPI master, a behavioural user
map that follows "User buffers and mapper", and slot timing compressed to
3,000 samples, with the pilot 640 samples after the deadline as on the air.
It checks the payload of every user that goes out byte by byte, every
counter, the status frames decoded from the pins with their FCS, and these
cases: a bad FCS followed by a good copy, a duplicate, unscheduled, late and
malformed frames, another MAC, keep-alives, a sequence gap, a 16-QAM frame
against a QPSK shadow, an rgmii_rxc reset in mid-frame and a frame in the
first cycle after it, a clk_core reset that brings the same slot numbers
back, a clk_sys reset in mid status frame, the eight-frame 64-QAM burst of
the sizing above, and a clk_core reset during such a burst. All passed on
2026-12-21 with and without ``SIM_SYNC_JITTER`` (seeds 1 and 2), on the
working tree of commit 51c84f4.

A copy of the parser without the duplicate check failed it on FH_ACCEPTED
and FH_DROP_DUPLICATE. The buffer stayed intact, because clk_core's gate
refused the duplicate's bytes. An earlier design without the gate failed the
same copy on the buffer contents.
