FFT and IFFT cores
==================

Each of the four FFT cores is a streaming 2,048-point transform for two
chains (chain pairs 0/1, 2/3, 4/5 and 6/7) on clk_core. It is a radix-2^2
single-path delay feedback pipeline (R22SDF) with decimation in frequency:
five radix-2^2 stage pairs for the sub-transforms of 2,048, 512, 128, 32 and
8 points, a twiddle multiplier after each pair, and a final radix-2 stage.
The two chains are interleaved sample by sample, so every delay line is twice
the usual length and the core moves one sample per cycle. The inverse
transform is the forward one with the input and the output conjugated.

The bit-exact description is ``model/fft.py``. ``fft_fixed(x, scale_mask)``
and ``ifft_fixed(X, scale_mask)`` take int64 arrays of shape
``(..., 2048, 2)`` in natural order and return the same shape in natural
order. The RTL is ``rtl/fft/`` and must match the model bit for bit, including
the saturation counts.

Arithmetic
----------

All data are 18-bit two's complement rails. There are 11 butterfly stages,
numbered 0 to 10, where stage ``s`` combines samples ``1024 >> s`` apart
within a chain. Every stage computes ``a + b`` and ``a - b`` exactly, then,
if bit ``s`` of the scale mask is set, rounds both by one bit (round half up,
``(x + 1) >> 1``), and finally saturates symmetrically to ``+-(2^17 - 1)``.
The code ``-2^17`` never appears inside the core. An input of ``-2^17`` is
taken as ``-(2^17 - 1)`` before anything else. A scaled sum cannot saturate,
so only unscaled stages ever clip.

The odd stages 1, 3, 5, 7 and 9 are the second half of a radix-2^2 pair.
In the odd-numbered blocks of such a stage the second operand is first
multiplied by ``-j``, that is ``(re, im)`` becomes ``(im, -re)``. That is
exact, because the rails are symmetric.

After stage ``2p + 1`` (pair ``p`` from 0 to 4, block length
``L = 2048 / 4^p``) every sample is multiplied by a twiddle factor. Position
``q`` in its block (``0 <= q < L``) has ``n3 = q mod (L/4)`` and
``b = q div (L/4)``, and the twiddle is ``W^m`` with
``W = exp(-2 pi j / 2048)`` and

.. code-block:: text

   m = n3 * bitreverse2(b) * 2048 / L        bitreverse2 = (0, 2, 1, 3)

The twiddle rails are Q2.16, ``c = floor(cos(2 pi m / 2048) * 2^16 + 0.5)``
and ``s = floor(-sin(2 pi m / 2048) * 2^16 + 0.5)``, so ``+1.0`` is 65,536
and fits in 18 bits. The product ``(a + jb)(c + js)`` is formed exactly and
rounded once by 16 bits (round half up) and saturated to 18 bits. A twiddle of
1 or ``-j`` therefore passes the data unchanged or rotated. Pair 4 only uses
1, ``-j``, ``W8 = (46341, -46341)`` and ``W8^3 = (-46341, -46341)``.

After stage 10 the data are in bit-reversed order: stream position ``n`` of a
chain holds bin ``bitreverse11(n)``. The model returns natural order, and the
RTL sends every bin out with its index.

The inverse transform is ``conj(FFT(conj(X)))`` without the ``1/N``, with the
input saturation before the first conjugation. Both directions count the
operations that saturate: a butterfly counts once if any of its four output
rails saturates, and a twiddle product once if either rail does.
``count_saturation=True`` returns these counts per stage (11 butterflies,
then the 5 twiddle stages).

Operating points
----------------

The receive side passes the 12-bit ADC codes into the 18-bit input as
integers without a shift, and the default FFT mask ``0b11000000000`` scales
only stages 9 and 10. The six bits of headroom above the ADC codes let the
signal grow through nine unscaled stages, and unscaled butterflies add no
rounding noise. For the downlink the default IFFT mask ``0b00101010101``
scales the even stages 0, 2, 4, 6 and 8. Alternate scaling keeps the level
inside the pipeline close to the input level, so the rounding noise of each
stage stays small against the signal.

The IFFT output level follows from the input: an output rail has the rms
of an input rail times ``sqrt(1200) / 2^k``, with ``k`` the number of scaled
stages. For example, used bins at 18 dB below ``2^17 - 1`` come out about
17.3 dB below full scale, which lvds_tx then rounds by 6 bits to the DAC.

``python3 -m model.fft`` measures the SQNR of ``fft_fixed`` and
``ifft_fixed`` against ``numpy.fft`` on the same integer input, over 200
random symbols per row. The pilot rows are QPSK pilots on the 1,200 used
bins through a random 20-path channel, quantized to 12 bits with the rail rms
at the stated back-off from 2,047, and the SQNR is taken over the used bins.
The downlink rows are four users' 64-QAM symbols through random Gaussian
weights, with the rail rms of the used bins at the stated back-off from
``2^17 - 1``, and the SQNR is taken over all output samples. The figures
below are from that command on 2026-12-21 (seed 1).

==============  ===========  ===============  ========  ===========  ===========
Case            Back-off dB  Mask             SQNR dB   Saturations  Peak rail
==============  ===========  ===============  ========  ===========  ===========
pilot FFT       15           0b11000000000    69.9      0            20,043
pilot FFT       20           0b11000000000    65.0      0            11,078
pilot FFT       10           0b11000000000    74.9      0            36,125
pilot FFT       5            0b11000000000    79.3      0            58,292
downlink IFFT   18           0b00101010101    78.5      0            92,095
downlink IFFT   24           0b00101010101    72.5      0            49,323
downlink IFFT   15           0b00101010101    81.4      0            117,526
==============  ===========  ===============  ========  ===========  ===========

The requirement is at least 60 dB and no saturation at the nominal points,
a pilot at 15 dB and precoded bins at 18 dB of back-off. The command exits
non-zero when a nominal row misses it. Note that at 5 dB back-off the ADC
codes already clip, before the FFT does.

Ports
-----

=================  =====  ===  ====================================================================
Port               Width  Dir  Use
=================  =====  ===  ====================================================================
clk                1      in   clk_core, 92.16 MHz
rst                1      in   synchronous reset, active high (rst_core)
in_valid           1      in   a slot is offered
in_ready           1      out  ``!rst``, the core never stalls otherwise
in_start           1      in   with slot 0 of a frame, marks it as a symbol to transform
in_chain           1      in   chain of the slot, must equal the slot number mod 2
in_re, in_im       18     in   input sample, two's complement
inverse            1      in   IFFT when set, sampled with ``in_start``
scale_mask         11     in   bit s scales stage s, sampled with ``in_start``
out_valid          1      out  an output bin of a transformed frame
out_start          1      out  with the first output of a frame (chain 0, bin 0)
out_chain          1      out  chain of the output bin
out_bin            11     out  bin index 0 to 2,047 in natural numbering
out_re, out_im     18     out  output bin, two's complement
saturated_forward  5      out  saturating operations in forward frames, this cycle
saturated_inverse  5      out  saturating operations in inverse frames, this cycle
frame_error        1      out  one-cycle pulse for a misplaced ``in_start`` or a wrong ``in_chain``
=================  =====  ===  ====================================================================

Framing and timing
------------------

A slot is one accepted input (``in_valid && in_ready`` at a rising edge),
and 4,096 consecutive slots make a frame. Slot ``2n + c`` of a frame carries
sample ``n`` (0 to 2,047) of chain ``c``, so the chains alternate starting
with chain 0. Frames follow each other without gaps in the slot count, and
idle cycles between slots are allowed anywhere. After reset the next slot is
slot 0 of a frame.

A frame whose slot 0 comes with ``in_start`` is transformed with the
``inverse`` and ``scale_mask`` values present at that slot. A frame without
``in_start`` is a flush frame. It is never sent out, and it should carry
zeros so that it adds nothing to the saturation counts. ``in_start`` at any
other slot is ignored and raises ``frame_error``, as does an ``in_chain``
that differs from the slot number mod 2. ``frame_error`` is high in the cycle
that follows the edge that accepted the offending slot.

Every accepted slot pushes exactly one output through the pipeline, and
nothing comes out without an input. The output for slot ``p`` of a frame is
pushed by slot ``p + 4094`` counted from the same frame's slot 0, and it is on
the output ports from the 68th rising edge after the edge that accepted that
slot. Output slot ``p`` carries chain ``p mod 2`` and bin
``bitreverse11(p div 2)``, so the order starts chain 0 bin 0, chain 1 bin 0,
chain 0 bin 1024, chain 1 bin 1024, chain 0 bin 512. The outputs have no
ready, and the consumers write them by address.

A frame's outputs therefore need the next 4,094 slots. At one slot per cycle
the first output appears 4,162 cycles after the frame's first slot, and the
last output 4,162 cycles after the frame's last slot. For example, the
downlink feeds symbol 4 of both chains, then symbol 5 with ``in_start``
again, then a 4,096-slot flush of zeros. Symbol 4 is complete 4,162 cycles
after its last bin entered and symbol 5 4,162 cycles after its own. The pilot
enters at two slots every three cycles and is followed by a flush frame. The
next frame may start at once, so a calibration burst or the next symbol can
serve as the flush.

``saturated_forward`` and ``saturated_inverse`` give, each cycle, the number
of stages (0 to 16) that saturated an operation of a transformed frame in
that direction. Summed over a run whose flush frames carry zeros, they equal
the model's counts summed over the transformed frames. They trail the data by
a few cycles and are meant to be accumulated into the SAT_FFT and SAT_IFFT
counters.

Reset
-----

``rst`` is synchronous. While it is high ``in_ready`` is low, and the first
cycle after it can carry slot 0 of a new frame. Reset drops every frame in
flight, so no output of a frame accepted before the reset appears after it.
The delay lines are not cleared. That is safe because a frame's results never
depend on what the lines held before the frame began.

Micro-architecture
------------------

The stages are joined by links that carry the data, a valid bit, a two-bit
frame tag and a slot label. The label is the slot number of the input that
pushed the sample in, and a stage works out its own position from it, because
the stages before it delay by a fixed number of slots. Labels rise by exactly
one with every valid slot and hold in idle cycles. We use that in two ways. A
link carries only the label bits that the stages after it read (12 bits into
pair 0 and two fewer into each later pair), and the twiddle stages and the
output stage count their labels from the valid bit instead of receiving them.
The counters are only correct for valid slots. On idle cycles ``out_bin`` and
``out_chain`` may differ from the last valid output, so they must be read only
with ``out_valid``, as pilot_est and lvds_tx do.

Frame tags
~~~~~~~~~~

The frame attributes (transform flag, direction and scale mask) sit in a
four-entry table at the input, written when a frame's first slot is accepted.
Frames take the tags 0, 1, 2, 3, 0 and so on, and only the tag travels with
the samples. Each stage looks up its own scale bit, and the flags that qualify
its saturation count, by tag. At most three frames are in the pipeline at once,
because the last outputs of a frame are still inside the core when the frame
after next begins, so a tag is never reused while its old frame is inside. The tag of a butterfly output comes from the current
input in the second half of a block and from the last second-half input in the
first half, so frames of different kinds can follow each other directly.

Reset clears the transform flags of the table and sets the held tags of the
butterflies to 3. Tag 3 is first written by the fourth frame after reset, and
by then every held tag has been replaced, so nothing from before a reset can
come out after it.

Butterflies
~~~~~~~~~~~

A butterfly stage has two register stages. The first captures the delay line
output (``first``) and the stage input as it arrives (``input``). The second
adds, rounds and saturates, and the upper sum goes out while the lower sum goes
back into the line. With ``e`` the true value of the input, the four adders
compute:

.. code-block:: text

   first half     upper = first                 lower = e + s
   second half    upper = first + e             lower = first - e

Here ``s`` is the block's scale bit. The line keeps ``a + s`` rather than
``a``, so that the rounding increment of both sums comes with the stored
operand. A sum of three terms would otherwise be needed in the lower adder.
The value ``a + s`` reaches ``+2^17`` when ``a = 2^17 - 1`` in a scaled
block, and it is stored as the code ``18'h20000``, which is free because the
rails never hold ``-2^17``. The adders then see ``-2^17`` and get bit 18 of the
sum wrong, but only in a scaled block, where nothing saturates and bit 18 is
the sign of the result, so the stage flips that bit when ``first`` holds the
code. Lower sums of the first half are never saturated or counted.

Each adder is a chain of ten CCU2C cells placed by ``fft_adder``, and the LUTs
of those cells select the operands by the phase before the carry logic. The
choice between ``first`` and the input in the lower sum, the zeroed operand of
the upper sum and the inversion of ``e`` therefore cost no LUTs of their own.
We place the cells by hand because Yosys maps every adder with a plain sum in
its LUTs. The D input of every cell is tied high, which leaves three inputs
for the propagate function and frees the low nibble of INIT for the generate
term, which the carry logic reads from A and B alone. Position 0 of a chain
only launches the carry-in. Outside synthesis ``fft_adder`` evaluates the same
INIT values bit by bit, and Verilator simulates that model. For the four INIT
pairs in use, a Yosys SAT miter of the model against the CCU2C cells and
Yosys' own CCU2C simulation model found no difference (run record "FFT core
area, third pass, 2026-12-21"). The miter is not part of CI.

The even stages take their input as the complement, and the INIT values of
their adders absorb the inversion, so their input register has no LUT in
front. The input delay and the twiddle stages write the complement. The odd
stages turn ``b`` by ``-j`` in the second half of odd-numbered blocks. They
swap the rails on the way in and hold the new imaginary rail inverted, and
the carries complete the negation (``+1`` into the upper sum and none into the
lower). That swap is the only LUT in front of their input register.

Saturation works through the register resets, which saves a LUT level. A
result of exactly ``-2^17`` only needs bit 0 set, so the resets of bits 17 to
1 leave out the 17-bit zero test and only bit 0 and the saturation flag wait
for it. The count of a stage is qualified at capture time (valid, second
half, transformed frame).

The lines of 2,048 to 32 slots are block RAM. A block RAM read is registered,
so it takes the label that the stage input will carry in the next cycle. The
stage before supplies that label from its own capture register, and before
pair 0 and after each twiddle stage it is the next value of the label counter.
Since the label holds in idle cycles, the read always lands with its sample.
The 16-slot line is LUT RAM read asynchronously at the current label. In both
cases the write lands two cycles after its sample, which is safe because an
address is read again only a line length later. Lines of two to eight slots
are written from the adder directly, and Yosys maps them to 16x4 RAMs as well.

Twiddle stages
~~~~~~~~~~~~~~

The twiddle stages for pairs 0 to 3 fold ``m`` into the first octant and read
a 257-entry cos/sin table (``rtl/fft/fft_twiddle_octant.vh``, written by
``tools/gen_twiddle.py`` and checked by ``tests/model/test_fft.py``). One
dual-port block ROM serves pairs 0 and 1, and a 17-entry LUT table serves
pairs 2 and 3, whose exponents are multiples of 16. The octant symmetry gives
the same values as quantizing each of the 2,048 twiddles directly, which the
model test checks. The product uses three multipliers:

.. code-block:: text

   k1 = c (a + b)      k2 = a (s - c)      k3 = b (c + s)
   re = k1 - k3        im = k1 + k2

``c + s`` and ``s - c`` fit 18 bits. The pre-add ``a + b`` needs 19 bits, so
it is split as ``2h + o`` with ``h = (a + b) >> 1`` and ``o`` its low bit, and
``k1 = 2 c h + o c``. Every multiplier operand is then 18 bits and the
product stays exact.

A twiddle stage reads the label at the input of its pair, four cycles before
its data arrive. The exponent, the table read and the octant symmetry are then
done when the data come, and the data only wait for the products. ``k1`` needs
just the cosine, so it is formed a cycle before ``k2`` and ``k3``, and
``2ch + oc`` plus the rounding half is ready when they are. A general twiddle
stage is five registers deep.

The three multipliers of a general twiddle stage are MULT18X18D blocks that
use their own input and output registers (``rtl/fft/fft_multiplier.v``). Each
block takes as operands the values that a fabric register of the stage would
take at the same edge, and its output register is the product register, so
the stage keeps its depth. A multiplier that the placer puts far from its
stage then costs one route into the block and one route out of it, each in a
cycle of its own. Simulation uses the project's model of the block
(``sim/ecp5/MULT18X18D.v``), which describes only this configuration and the
unregistered one and stops elaboration for any other.
``tests/test_mult_model.py`` checks the block and the model in Icarus against
exact products, with extreme and random operands, and shows that a product
expected a cycle late and an unmodelled setting both fail. The model is not
checked against Lattice's own simulation library or silicon. The two
multipliers of pair 4 and those of the other units are still inferred
without registers.

Pair 4 turns the data by ``-j`` at positions 3 and 7 of each eight and
multiplies by ``W8`` at positions 5 and 7, with two multipliers. At the other
positions it multiplies by ``2^16``, so those samples come back exactly
through the same rounding and only the final sum and difference are switched.
It adds the rounding half after the product register, as an increment of bits
34 to 15 of the sum, and is four registers deep.

Latency
~~~~~~~

The stage chain is 47 registers deep: two per butterfly, five per general
twiddle stage, four for pair 4 and the output register. The other 21 cycles of
the 68 sit in one block RAM at the input, which is read 21 entries behind its
write counter through its own read register, and the first butterfly takes
that register in place of an input register. The valid bits of that delay go
through 21 registers, so reset clears them. For example, the sample that a
slot accepted at edge 0 pushes along is captured by the first butterfly at
edge 22, leaves pair 0 at edge 30 and reaches the output ports at edge 68.

Resources
---------

The area figures are from Yosys on ``rtl/fft`` alone with
``synth_ecp5 -top fft_core -noflatten``, counting LUT4 plus two per CCU2C,
and the placed figures from ``make -j2 ooc UNIT=fft_core
OOC_CLOCKS=clk=clk_core OOC_SEEDS="1 2 3"``. Both were run on 2026-12-21 on
the working tree over commit 82d8599, whose ``rtl/fft`` is that of e6e0f04.
The run record is "FFT core area, third pass, 2026-12-21" in ``runs/``.

==============================  ==========  =========  ========
Resource                        e6e0f04     One core   Target
==============================  ==========  =========  ========
LUT4 + 2 x CCU2C (Yosys)        5,393       5,053      4,500
Registers (Yosys)               4,496       4,101      4,500
16x4 RAMs                       72          36
DP16KD                          12          14
MULT18X18D                      14          14         14
TRELLIS_COMB, placed seed 1     6,062       5,532
Registers, placed seed 1        4,463       4,068
==============================  ==========  =========  ========

The register target is met. The LUT target is not, and the core is 12% over
it. The 11 butterflies hold 2,966 of the LUTs, of which 880 are their 44
adder chains. The rest of a butterfly, 160 to 230 LUTs, is one LUT per result
bit for each of the two saturating roundings, the rail swap of the odd stages,
and the overflow, ``18'h20000`` and saturation flag tests. The twiddle stages hold 1,407, and pair 4,
the core logic and the small table 680.

The delay lines of 2,048 to 32 slots take 11 EBRs, the input delay one and the
twiddle table 2. The 16-slot line and the short lines are 16x4 RAMs.

All three seeds meet 122.88 MHz, a third above 92.16 MHz, at 130.79, 124.78
and 125.69 MHz. On seeds 1 and 2 the worst path runs from the phase register
of butterfly 10 through its adders and overflow tests to its saturation flag,
and on seed 3 from the pre-add register of pair 3 into the ``k1`` multiplier.
