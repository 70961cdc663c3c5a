=========
Floorplan
=========

The block is a rectangle 1.4 times as wide as it is tall, sized for 63%
utilization once the clock tree, repair and hold cells are in. Sixteen
spectrum SRAMs fill the west third in two columns, the score pair sits on the
north edge of the east half and the output pair on the south edge near the
east pins. The outline was fixed at RTL freeze and stands in
``flow/settings.tcl`` as two constants, the die and the core. The other
sizes below are computed by the layout scripts from the outline and the
settings.

Outline
=======

We sized the outline from the netlist at RTL freeze (LANES = 8). The
standard-cell area was summed with every flop counted at the size of its scan
twin, and what the later stages bring was added:

.. list-table::
   :header-rows: 1

   * - item
     - rule
     - area (um2)
   * - standard cells after scan swap
     - from the netlist
     - 1,867,079
   * - clock tree, repair and port buffers
     - 5% of the cells
     - 93,354
   * - hold delay cells
     - as measured
     - 37,000
   * - SRAMs
     - 20 x 416.64 x 118.78 um
     - 989,770
   * - core
     - sum over 0.63
     - 4,741,592

The height is the square root of the core area over 1.4, rounded up to whole
rows of 3.78 um, and the width is 1.4 times the height, rounded up to whole
sites of 0.48 um. This gave the frozen outline:

* core 2577.60 x 1840.86 um (487 rows, 5370 sites), 4.745 mm2
* die 2641.92 x 1908.90 um, 5.043 mm2, with 32.16 um at the west and east
  edges and 34.02 um at the south and north, the nearest whole sites and rows
  above 32 um

The margin holds the TopMetal1 and TopMetal2 ring (see below). The two
allowances are those that a routed build measured. The plan's 15% for the
tree and repair and 0.03 mm2 of hold cells left the routed block at 59.7%,
where the clock tree, repair and port buffers had added 4.4% of the cell
area and the hold cells 0.037 mm2. With the measured allowances the routed
block lands at 63.7%.

The floorplan script no longer derives the outline. It still makes the same
estimate from the netlist in hand and prints it, and it stops when the
estimate goes above 65%, because the netlist then no longer fits the frozen
outline as planned, or below 60%. Release 2.0's clock gates took out about
13,000 enable multiplexers, so its estimate is 60.7% and it routes at 62.0%
in the same outline; the lower bound was 61% until then. It also checks that
the core edges lie on the site and row grid. The floorplan check holds the
placed die and core to the two constants.

Every release after 1.0 keeps release 1.0's pins. The floorplan places each
signal pin with the layer and shape that the committed abstract of release
1.1 gives (``pin_reference`` in ``flow/settings.tcl``), which equals release
1.0's, and fails unless all 453 are placed. The placement from the data flow
below is what made them.

Spectrum block
==============

The sixteen spectrum SRAMs stand in two columns of eight rows, flush with the
west, south and north edges of the core. Rows are paired so that the upper
SRAM of a pair (N) and the lower one (FS) both face the channel between them.
Back-to-back rows of neighbouring pairs are 16 um apart, and that strip is
closed to cells.

The four channels share the height that the SRAMs leave:

    (1840.86 - 8 x 118.78 - 3 x 16) / 4 = 210.66 um

which is rounded down to 55 rows, 207.90 um, against the plan's least of
150 um. The stack is centred in the core.

The two columns stand 60 um apart. The vertical wires between the channels,
and those into the pins at the inner ends of both columns, all pass through
this gap on Metal2 and Metal4, because the SRAMs block Metal1 to Metal4. With
20 um the global route ended 935 tracks over the adjusted capacity there. With
60 um, a lighter cell density next to the gap and smaller layer adjustments it
ended 6 tracks over, at the corners of the SRAMs (see the run records). In
each channel, the 40 um on either side of the gap is held to 50% cell
density. The spectrum block is then 2 x 416.64 + 60 = 893.28 um wide,
about a third of the core width.

Every macro keeps a halo of 8 um free of rows, and row pieces shorter than
15 um beside macros are dropped.

East macros
===========

* The score pair sits on the north edge, centred at three quarters of the core
  width, 320 um apart, which leaves room between them for the AHB slave, the
  TAP and the BIST controller under the north pins.
* The output pair sits on the south edge, side by side with a 60 um gap, and
  220 um short of the east edge, which holds the output builder next to the
  east pins.

Pins
====

* ``din_*`` pins of receivers ``2k`` and ``2k+1`` sit on the west edge within
  channel ``k``, 5 um clear of the SRAMs above and below. ``din_valid`` and
  ``din_first`` sit with channel 1.
* ``dout_*`` pins sit on the east edge, in the lowest two SRAM heights of the
  core, beside the output builder.
* All other signal pins sit on the north edge, between the middles of the two
  score SRAMs.
* Horizontal pins are on Metal3 and vertical pins on Metal2.

Power grid
==========

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - use
   * - Metal1
     - horizontal
     - 0.44
     - 3.78
     - cell rails
   * - Metal5
     - horizontal
     - 2.0
     - 20
     - over each SRAM, across its Metal4 supply pins
   * - TopMetal1
     - vertical
     - 10
     - 100
     - core straps, one VDD and one VSS in each pitch
   * - TopMetal2
     - horizontal
     - 10
     - 100
     - core straps
   * - TopMetal1, TopMetal2
     - ring
     - 10
     -
     - two bars per edge, 5 um apart, 2 um from the core

A TopMetal1 strap of 10 um per rail in every 100 um covers 10% of the core
width for each rail, which the plan's estimate puts at about 6 mV of static
drop at full load against the 17 mV allowed. The ring takes 2 + 10 + 5 + 10 =
27 um of the 32 um margin. The bars are 5 um apart because the kit asks for
5 um beside TopMetal2 wider than 5 um over a run of more than 50 um (TM2.bR),
a rule that the platform's technology LEF leaves out. Metal5 is kept off the
standard-cell area, where its straps would only block the signal layers and
the west bus.

Supply enters at three TopMetal2 taps per rail on the north edge and three
on the south edge. Each tap is a 10 um wide TopMetal2 stub from its own bar
out to the die edge, where the chip's strap lands, and its pin covers the
stub and the 10 um of bar under it. A tap sits over its own rail's TopMetal1
strap nearest to one sixth, one half or five sixths of the core width, so
that its current runs straight down that strap, and the VDD and VSS taps of
one place are 50 um apart. These pins are the grid's only supply pins, and
the sign-off configuration feeds the grid at the outer end of each stub and
nowhere else:

.. list-table::
   :header-rows: 1

   * - rail
     - bar
     - x of the stub centre (um)
     - pin, y (um)
   * - VDD
     - outer
     - 507.16, 1307.16, 2207.16
     - 1891.88 to 1908.90 (north), 0 to 17.02 (south)
   * - VSS
     - inner
     - 457.16, 1357.16, 2157.16
     - 1876.88 to 1908.90 (north), 0 to 32.02 (south)

A VSS stub must cross the outer VDD bar, so the grid stage cuts that bar
20 um wide around it, which keeps the kit's 5 um spacing for wide TopMetal2
on each side, and joins the two ends by a 40 x 10 um TopMetal1 bridge under
the cut with one TopMetal1 to TopMetal2 via at each end. The VSS straps end
at the inner bar, 5 um short of the bridge. The abstract blocks TopMetal2
over the outline except for a channel from each pin to its edge, 5 um wider
than the pin on each side, so a chip strap as wide as the pin reaches it
from outside the outline without entering an obstruction or meeting the
other rail. ``make abstract-compare`` and the floorplan check hold every
supply pin to this.

Clock tree
==========

The SRAM's clock-to-output is up to 5.30 ns at the slow corner. With the late
derate of 5% that is 5.57 ns, against 6.25 - 0.19 = 6.06 ns of period less
uncertainty, and the read register's setup of about 0.2 ns leaves about
0.3 ns for wire and skew. We therefore let each SRAM's clock pin lead its own
read registers by at least 0.4 ns at the slow corner. The tree builder gives
most SRAMs that much on its own, and the clock tree stage adds a buffer ahead
of the read registers' clock pins, one leaf net at a time, for any SRAM that
leads by less. The same lead relieves the SRAM's input hold of about 0.9 ns.

Leaf clusters drive 8 sinks at most, the cells' fanout limit.

Spare cells
===========

Release 2.1 carries spare cells for metal-only changes after tapeout. The
placement stage creates them after global placement, each cluster around a
point of a regular grid, and detailed placement gives every cell a legal site
near its point. Every spare's name starts with ``spare_``, so that scripts
find them by query.

* The grid has 16 columns and 11 rows, 161.1 um by 167.4 um apart. A cluster
  then serves the rectangle around it, whose corners are 116 um away, within
  the reach of 120 um that we want for every register.
* 66 grid points fall into a macro, its 8 um halo, a closed strip or an SRAM
  pin zone. Each moves to the nearest free point on a 4 um lattice, where a
  cluster of 24 x 24 um fits.
* The zone in front of every SRAM's pin edge, 24 um deep beyond the halo,
  takes delay cells and buffers only. Hold repair at SRAM inputs needs them
  there, and the wires into the pins leave no room for logic.

We sized the mix from what ECO 1 added on release 1.0's layout: 28 flops,
134 gates, four ``buf_4`` clock leaves, 14 fanout buffers and 11 delay cells
at SRAM inputs, 191 cells in all. A cluster keeps about ECO 1's ratio of
flops to gates and holds one of each cell that a leaf, a gated register or a
hold repair needs.

.. list-table:: Spares per grid cluster
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``sg13g2_sdfrbpq_1``
     - 3
     - scan flop with reset, the scan twin that the chains use
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - logic
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - AND-OR-invert and OR-AND-invert
   * - ``sg13g2_inv_1``
     - 2
     - inversion, or a pair on a net
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
     - selection, comparison
   * - ``sg13g2_buf_4``
     - 1
     - clock leaf or fanout buffer
   * - ``sg13g2_slgcp_1``
     - 1
     - clock gate
   * - ``sg13g2_dlygate4sd2_1``
     - 1
     - hold delay cell, the one that the ECO stage uses at SRAM inputs
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1, 5 or 6
     - hold the inputs

Each SRAM pin zone holds two delay cells and one ``buf_4``. Every input is
tied, a flop's ``RESET_B`` high and all other pins low (``D``, ``SCD``,
``SCE`` and ``CLK``), so that no spare is a clock sink or toggles. One tie
drives at most eight pins, the cells' fanout limit, so a cluster has one
tie-high and five or six tie-lows, and an ECO can take a constant from any of
them. Outputs are open. Gates and ties are dont_touch from their creation,
flops from the clock tree on, because a held flop stops the tree builder.
Spares join no scan chain and no clock tree. Every stage from placement on
ends by finding each spare of the list that the placement stage wrote, and
stops the build when one is missing or changed.

``make spare-map`` counts the spares by kind on the routed layout and finds
the register farthest from a grid cluster. Release 2.1's layout (run record
*Release 2.1*):

.. list-table:: Spares of release 2.1
   :header-rows: 1

   * - cell
     - count
     - um2
   * - ``sg13g2_sdfrbpq_1``
     - 528
     - 33,530
   * - ``sg13g2_nand2_1``
     - 352
     - 2,555
   * - ``sg13g2_nor2_1``
     - 352
     - 2,555
   * - ``sg13g2_a21oi_1``
     - 176
     - 1,597
   * - ``sg13g2_o21ai_1``
     - 176
     - 1,597
   * - ``sg13g2_inv_1``
     - 352
     - 1,916
   * - ``sg13g2_mux2_1``
     - 176
     - 3,193
   * - ``sg13g2_xor2_1``
     - 176
     - 2,555
   * - ``sg13g2_buf_4``
     - 196
     - 2,845
   * - ``sg13g2_slgcp_1``
     - 176
     - 5,429
   * - ``sg13g2_dlygate4sd2_1``
     - 216
     - 3,135
   * - ``sg13g2_tiehi``
     - 176
     - 1,277
   * - ``sg13g2_tielo``
     - 900
     - 6,532
   * - all spares
     - 3,952
     - 68,715

The spares take 3.37% of the standard-cell area (2,038,611 um2 without fill)
and raise the utilization from 62.4% to 63.8%. The farthest register lies
119.0 um from a grid cluster.

.. image:: spares.png
   :width: 600
   :alt: Spare clusters (red), SRAM pin zone groups (green), registers (blue) and SRAMs (grey) of release 2.1

Spares used by ECO 2
--------------------

Release 2.3 has the gap record in its RTL, so every spare of its layout is
unused. ECO 2 (release 2.2, commit ``bd2ef1c``) built the record in spare
cells only. Its stage
picks, for each group of cells, the grid cluster nearest to the register
that the group sits beside and that still holds the kinds it needs, and
``make eco2-plan`` (at that commit) prints the choice without changing the
layout. On release 2.1's routed layout it gives the spares below. The record sits
588 um from the parity flops, not the 2.6 mm that the plan allowed for,
because the capture counters were placed near the middle of the block, so
the stage adds no repeater beyond the ``buf_4`` of the record's cluster.

.. list-table:: Spares of ECO 2
   :header-rows: 1

   * - cluster
     - spare
     - kind
     - drives
   * - r10c10
     - ``flop0``
     - ``sdfrbpq_1``
     - the gap record (low-active), clocked by the leaf of ``count_dropped``, reset by the core reset
   * - r10c10
     - ``nor0``
     - ``nor2_1``
     - NOR of the record and ``gate_start``
   * - r10c10
     - ``nor1``
     - ``nor2_1``
     - the record's next state, NOR of ``nor0`` and ``count_dropped``
   * - r10c10
     - ``buf0``
     - ``buf_4``
     - the record to out_builder
   * - r09c13
     - ``flop0``, ``flop1``
     - ``sdfrbpq_1``
     - the record per gate parity, clocked by the leaves of ``gate_sets[0]`` and ``gate_sets[1]``
   * - r08c13
     - ``mux0``
     - ``mux2_1``
     - the parity at the handoff, selected as ``stream_set`` is
   * - r08c13
     - ``flop0``
     - ``sdfrbpq_1``
     - the stream's record, clocked by the leaf of ``stream_set``
   * - r05c15
     - ``inv0``
     - ``inv_1``
     - the gap bit
   * - r05c15
     - ``aoi0``, ``inv1``
     - ``a21oi_1``, ``inv_1``
     - the new ``D`` of ``dout_data[29]``, its old ``D`` or the gap bit on a gate header

Every leaf has room for its new sink under the fanout limit of 8 (the
busiest, ``stream_set``'s, goes from 7 to 8 sinks), so no spare clock gate
or clock ``buf_4`` is used. The four flops join clk chains by location.
Where a new hop or a new input has less than 0.05 ns of hold at the fast
corner, the nearest free delay cell within 80 um goes before it, and the
stage lists it. Both version fields are raised by the revision pairs.

Metal revision
==============

The version fields of the AHB ID register (bits [15:8]) and of the IDCODE
(bits [31:28]) come from ``metal_revision`` instances, one per bit. Each holds
a tie-high and a tie-low cell, and only the one that gives the bit's value is
connected. Synthesis keeps both ties and the bit's net, the floorplan stage
sets them dont_touch, and the placement stage sets the free tie beside the
connected one, next to the register that reads the bit. A metal-only change
revises a bit by moving its loads to the other tie of the pair, one short
wire. Every stage ends by finding all 12 pairs with one tie connected each.

Margins
=======

Sign-off extracts the routed layout with the kit's nominal rules and reads
the slow corner with 12% more wire capacitance and the fast corner with 12%
less. The flow spreads its own estimates and its extraction in the same way,
scene by scene, and from the clock tree on it times the functional and the
shift mode at both corners together.

* Hold is repaired to 0.1 ns in the clock tree and global route stages. Most
  of the delay cells sit on SRAM inputs, which ask about 0.9 ns of hold at the
  slow corner, and on the input registers.
* Setup is repaired to 0.2 ns in the same stages, because estimates of
  single paths still miss the extraction by up to 0.4 ns, most of all on the
  long enable wires of the root clock gates.
* The ECO stage times the routed layout within about 20 ps of sign-off and
  repairs it again where setup slack is under 0.1 ns or hold slack under
  0.05 ns.
