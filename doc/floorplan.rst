Floorplan
=========

The image has a fixed ring and a free core. The pins, the I/O cells behind
them, the three PLLs and the two marker capture flops are placed by
constraint, and nextpnr's own rules put the edge clock path of each side on
fixed sites. Everything else, which is the whole of ``barrage_core``, the
reset sequencer and the clock buffers, is left to nextpnr. No region, group
or bounding box constrains any of it.

Sites are given as nextpnr names them. X is the tile column, from 0 on the
left edge to 126 on the right, and Y is the tile row, from 0 at the top to
95 at the bottom. The left side pins sit at X0, the right side pins at X126,
banks 0 and 1 at Y0, and bank 4 at Y95.

Placed by constraint
--------------------

The I/O cells of a pin (IDDRX2F and DELAYF of an ADC lane, ODDRX2F of a DAC
lane, the RGMII DDR cells) sit in the tile of that pin, so the pin plan places
them as well. The pin plan itself is in "Pin and bank plan", and
``constraints/barrage.lpf`` (generated from ``constraints/pins.csv``) holds
a LOCATE for every pin except the complement legs of the LVDS pairs, which
follow their true legs. The table gives where each interface lands on the
die.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Interface
     - Bank
     - Pin sites
     - Cells behind the pins
   * - ADC group 0 (chains 0 to 3), frame clock on Y20
     - 7
     - X0, Y20 to Y44
     - DELAYF, IDDRX2F
   * - ADC group 1 (chains 4 to 7), frame clock on Y71
     - 6
     - X0, Y47 to Y71
     - DELAYF, IDDRX2F
   * - DAC group 0, chains 0 to 2 and frame clock
     - 2
     - X126, Y14 to Y44
     - ODDRX2F
   * - DAC group 0 chain 3, DAC group 1
     - 3
     - X126, Y47 to Y89
     - ODDRX2F
   * - ``ref_rx_clk``, ``tr_tx``, beam bus
     - 0
     - Y0, X4 to X54
     - plain outputs
   * - ``osc_clk`` (PCLKT0_0)
     - 0
     - Y0, X65
     - primary clock input
   * - RGMII with ``rgmii_rxc`` (PCLKT1_0), MDIO, PHY reset
     - 1
     - Y0, X71 to X98
     - IDDRX1F, ODDRX1F
   * - ``pa_en``, ``dac_tx_en``
     - 1
     - Y0, X101 to X112
     - plain outputs
   * - ``ref_tx_clk``
     - 1
     - Y0, X121
     - dedicated PLL input
   * - Host SPI, ``pps_in``, ``host_irq_n``
     - 4
     - Y95, X107 to X114
     - plain pins, sampled in the fabric

The PLLs and the marker capture flops are placed by BEL attributes in
``rtl/clocking/barrage_clocks.v``. We pin the capture flops next to their
PLLs so that the marker route, and with it the sampling margin, is the same
in every build.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Cell
     - Site
     - Fed by
   * - PLL_RX
     - ``X1/Y4/EHXPLL_UL``
     - ``ref_rx_clk`` on ULC_GPLL1T_IN (A2)
   * - PLL_TX
     - ``X125/Y4/EHXPLL_UR``
     - ``ref_tx_clk`` on URC_GPLL1T_IN (A24)
   * - PLL_SYS
     - ``X124/Y94/EHXPLL_LR``
     - ``osc_clk`` over the primary clock network
   * - PLL_RX marker capture (``capture_rx``, sclk_rx)
     - ``X2/Y5/SLICEA.FF0``
     - PLL_RX marker output
   * - PLL_TX marker capture (``capture_tx``, clk_core)
     - ``X124/Y5/SLICEA.FF0``
     - PLL_TX marker output

The edge clock bridges, ECLKSYNCB and CLKDIVF cells carry no constraint.
The device has one bridge a side, and nextpnr puts the ECLKSYNCB and CLKDIVF
that it drives beside it, so all three land at Y46 of their side (``X0/Y46``
on the left, ``X126/Y46`` on the right). "Pin and bank plan", section "Edge
clock bridges", lists the sites, and the I/O ring run
(``runs/2026-12-21-io-ring``) read every one of them back after routing.

The FFT adders are CCU2C carry cells that ``rtl/fft/fft_adder.v``
instantiates by hand, so that their LUTs also select the operands ("FFT and
IFFT cores" explains the mapping). Note that they are placed by hand only in
that sense and carry no location. Each adder is one chain of ten cells,
which nextpnr keeps together in consecutive slices, and the placer chooses
where every chain goes. Four adders a butterfly, eleven butterflies a core
and four cores give 176 chains (1,760 CCU2C cells).

Left to the placer
------------------

The full-size run gives nextpnr the flattened netlist and the LPF and
nothing else that places cells. The LPF has no REGION, UGROUP or BBOX
statement, and the flow runs no placement script. So every unit of the core
is free to go anywhere on the die, and only its connections to the pins and
to the fixed cells above pull it toward an edge.

Placement in the last full-size run
-----------------------------------

The last full-size place and route is ``runs/2026-12-21-full-pnr-2``, built
from commit a457c68 with the static placer. Its record carries a placement
image of seed 3 (``placement.png``) and its colour key, in which each tile
takes the colour of the unit that owns most of its cells. The figures below
were read from that image. A unit's centre is the mean of its tiles, and its
span is the middle 80% of its tiles in each direction.

The later runs ``runs/2026-12-23-full-pnr-3`` and ``runs/2026-12-23-full-pnr-4``
(commits f19ec39 and 2eaf6cc, the same sources) were not measured this way.
Their placement images show the units in other areas: on seed 3 the engine
holds the lower right, the estimator the upper middle and right, the
precoder the left and three FFT cores the lower left. Their worst clk_core
paths run through the same sharing logic and ``rst_core``.

In ``runs/2026-12-23-full-pnr-5`` (commit 593030e) the sharing logic
registers its decisions and each unit has its own reset copy. The one flop
that drives ``rst_core`` now feeds only the 17 copies, all between X55 and
X81, where at commit 2eaf6cc it fed 2,397 loads, 192 of them at the
right-hand DAC pins. No worst clk_core path of that run passes through the
sharing logic or a copy of ``rst_core``. The FFT cores are still spread, and on two seeds a
rotator's multiplier sits 40 to 55 columns from the rest of its core. The rotators' products now
use the multipliers' own input and output registers, so such a distance costs a route into the
block and a route out of it in separate cycles; the FFT core alone meets its out-of-context target
on all three seeds with no worst path through a multiplier (``runs/2026-12-24-fft-ooc``), and no
routed layout of the whole image with this change exists yet (``runs/2026-12-24-full-pnr-6``).

.. list-table:: Seed 3 of runs/2026-12-21-full-pnr-2 (commit a457c68)
   :header-rows: 1
   :widths: 26 10 14 16 16 18

   * - Unit
     - Tiles
     - Centre (X, Y)
     - X span
     - Y span
     - Area of the die
   * - ``core.engine``
     - 2,368
     - 98, 26
     - 71 to 120
     - 7 to 48
     - upper right
   * - ``core.estimator``
     - 1,357
     - 87, 69
     - 67 to 113
     - 42 to 90
     - lower right
   * - ``core.precode``
     - 1,174
     - 24, 48
     - 5 to 47
     - 27 to 69
     - left, middle
   * - ``core.fft[0]``
     - 950
     - 47, 45
     - 16 to 85
     - 23 to 68
     - centre, in several pieces
   * - ``core.fft[1]``
     - 927
     - 50, 62
     - 9 to 100
     - 38 to 85
     - centre, spread across
   * - ``core.fft[2]``
     - 914
     - 62, 71
     - 29 to 109
     - 60 to 81
     - lower middle
   * - ``core.fft[3]``
     - 889
     - 50, 82
     - 19 to 82
     - 63 to 92
     - bottom
   * - ``core.fronthaul``
     - 683
     - 47, 14
     - 28 to 64
     - 4 to 26
     - top, left of the RGMII pins
   * - ``core.receive``
     - 392
     - 10, 33
     - 3 to 18
     - 6 to 73
     - left edge, beside the ADC pins
   * - ``core.transmit``
     - 367
     - 109, 62
     - 84 to 123
     - 46 to 78
     - right edge, beside the DAC pins
   * - ``core.timing``
     - 246
     - 42, 11
     - 13 to 69
     - 2 to 25
     - top left, near the beam and T/R pins
   * - ``core.mapper``
     - 174
     - 17, 23
     - 7 to 24
     - 17 to 28
     - upper left

The units that own a side of pins sit beside them, as expected. The receive
lanes hug the left edge and the transmit side the right. The rest of the
core spreads to fill the die. The weight engine takes the upper right
quarter, the estimator the lower right, the precoder the left middle, and the
four FFT cores fill the centre and bottom between them. No FFT core is
compact. ``core.fft[0]`` and ``core.fft[1]`` are each spread over about 70 to
90 columns.

Note that the clk_core paths between the FFT cores and the estimator cross
the die in this run. The FFT cores sit around X47 to X62 and the estimator
around X87, and the worst clk_core path of seed 3 goes from an FFT core's
output valid through the sharing logic into the estimator's control and back
across:

.. code-block:: text

   clk-to-q  0.46  0.46 Source core.fft[0].transform.out_valid_TRELLIS_FF_Q.Q
   routing   2.94  3.40 Net core.core_out_valid[0] (47,67) -> (105,67)
   routing   1.92  5.53 Net core.estimator.start_taken_LUT4_Z_D[2] (105,67) -> (71,67)
   routing   2.16  7.90 Net core.share.known_LUT4_Z_D[2] (71,67) -> (110,67)
   routing   1.18 10.53 Net core.estimator.start_taken_LUT4_Z_D[3] (110,67) -> (95,67)
   routing   3.32 14.06 Net core.estimator.lane_slot_LUT4_C_Z[3] (95,67) -> (52,47)
   routing   2.02 16.29 Net core.estimator.swap_now (52,47) -> (67,62)
   setup     0.36 17.13 Source core.estimator.swap_pending_TRELLIS_FF_Q.LSR
   2.48 ns logic, 14.65 ns routing

That path limits seed 3 to 58.39 MHz against 92.16 MHz. Only seed 3 was
drawn. The worst paths of seeds 2 and 4 cover the same logic, entered from
``rst_core``. The downlink also crosses the die, from the precoder on the
left through the FFT cores in the middle to the transmit side on the right,
but the run record names none of its paths among the worst.
