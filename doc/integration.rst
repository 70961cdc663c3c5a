=================
Integration notes
=================

``ddma_sep`` is delivered as a hardened block with GDS, a LEF abstract,
Liberty views for the slow, typical and fast corners, the final netlist, SPEF
and the SDC of each mode. This page lists what the chip level must provide and
what it can rely on.

Seven releases exist. Release 1.1 is release 1.0's routed layout with a
functional ECO that puts the count of base bins above threshold into gate
header bits [28:22] and raises the ID version to 0x02, so its abstract equals
release 1.0's. Release 2.0 has release 1.1's function and a new layout with
register-level clock gates that cut full-load power (run record *Release
2.0*). Its outline, pins, supply taps, obstructions and macro placement are
release 1.0's, so a chip floorplanned for release 1.0 or 1.1 takes it without
a floorplan change, but it is not a drop-in: its route changes the
abstract's antenna figures and the clock arrival at the port registers, so
the chip must take release 2.0's own abstract, timing views, netlist and GDS
together (``views/release_2_0/``) and check its clock balance against the
table below. Release 2.1 has release 2.0's function and ID in a new layout
with 3,952 spare cells for metal-only changes and both version fields drawn
as tie pairs (floorplan document, *Spare cells* and *Metal revision*). Its
outline, pins, supply pins and obstructions equal release 2.0's (``make
abstract-compare``), but its route moves the clock arrival again, so the chip
takes release 2.1's views (``views/release_2_1/``) and the release 2.1 table
below. Release 2.2 is release 2.1's layout with a metal-only change that
adds a gap flag to the gate header and raises both version fields. Its
abstract equals release 2.1's, but the chip takes its timing views and makes
its scan patterns again (see Release 2.2). Release 2.3 has release 2.2's
function in a new layout that mends the BIST status through a core reset and
brings every supply tap out to the block's edge. Its outline and signal pins
equal release 2.1's, but its supply pins and TopMetal2 obstruction differ
(see Power), and its clock arrival and scan chains are its own, so the chip
takes release 2.3's views (``views/release_2_3/``) and the release 2.3
tables (see Release 2.3). Release 2.4 is release 2.3 with the two supply bars
of each edge 5 um apart, which the kit's spacing for wide TopMetal2 asks
(TM2.bR). The GDS of release 2.3 and of every earlier release breaks that
rule, so none of them is to be taped out. Release 2.4 keeps release 2.3's
outline, signal pins, taps, clock tree and scan chains, but its VDD pins end
2 um nearer the edge and its routing is its own, so the chip takes release
2.4's views (``views/release_2_4/``, see Release 2.4). Other figures below
are from release 2.0 unless a release is named.

Placement and pins
==================

* The spectrum input enters on the west edge, with the pins of receivers
  ``2k`` and ``2k+1`` grouped at channel ``k`` of the SRAM block. The Doppler
  FFT stage should sit west of the block.
* The candidate output leaves on the east edge towards the angle stage.
* Clocks, resets, AHB-Lite, scan and TAP pins are on the north edge.
* Signals use Metal1 to Metal5. Above the block only TopMetal1 and TopMetal2
  are free, and those carry the block's grid.
* The west and east pins are on Metal3 and the north pins on Metal2, each
  0.48 um wide on the cells' track grid.
* The block holds no metal fill. Density on every layer is the chip's to
  meet, with the chip's fill over and around the block, since the kit's
  density rules only hold on the full chip.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, with the SRAMs' array
supply tied to ``VDD``. The chip's core straps must feed the block at its
three TopMetal2 taps per rail on the north edge and three on the south edge.
Each tap is a 10 um wide TopMetal2 pin that runs from the block's edge in
over its own bar:

.. list-table::
   :header-rows: 1

   * - rail
     - x of the pin (um)
     - y of the pin (um)
   * - ``VDD``
     - 502.16 to 512.16, 1302.16 to 1312.16, 2202.16 to 2212.16
     - 1891.88 to 1908.90 (north), 0 to 17.02 (south)
   * - ``VSS``
     - 452.16 to 462.16, 1352.16 to 1362.16, 2152.16 to 2162.16
     - 1876.88 to 1908.90 (north), 0 to 32.02 (south)

The chip connects each tap by a TopMetal2 strap that comes in from outside
the outline across the edge where the pin ends, up to the pin's width plus
5 um on each side. The abstract leaves exactly that channel free of
obstruction from the pin to the edge, and no metal of the other rail lies in
it. Everything else on TopMetal2 and every lower layer is blocked over the
whole outline, so the chip's straps must stop at the block's edge and run
round it elsewhere, and they must keep the kit's 5 um spacing for wide
TopMetal2 from the other rail's strap beside each tap. Release 2.2 and
earlier had 10 x 10 um taps on the bars under a whole-outline obstruction,
which no chip strap could reach.

The block's static drop was signed off with the supply fed at the outer end
of each pin, where the chip's strap lands. The specification allows 2% per
rail at 1.25 times full-load power, and drop in the chip's grid adds to the
block's, so the chip must keep its own drop from the bumps to the taps
within the share that the block leaves. Sign-off of release 2.4 gives 0.563%
on VDD and 0.553% on VSS at full load, so 0.70% and 0.69% at 1.25 times,
which leaves 1.30% on VDD and 1.31% on VSS of the 2% to the chip's grid if
the chip holds the block's limit as its own. Sign-off counts every SRAM at
the access power of the busiest one (2.00 mW on top of the analysis'
reading, see the power reports), which is above each SRAM's own access
power, so the figures err on the safe side. The figures are from the
sign-off run with ``--record`` on release 2.4's layout, which its release
run repeats.

Full-load power is 157.93 mW at the slow corner by sign-off, of which
43.40 mW is in the SRAMs (182.65 mW in release 1.1). That reading counts part
of each flop's clock energy twice, since it adds the flop clock pin's
unconditional internal power table to its state-dependent ones, so the
standard cells read about a fifth more than the project's power check gives
on the same activity (run record *Power of release 1.1 by cause*). The shares
of idle and partial load, and any estimate of the block's power, are on the
power check's basis: 105.88 mW of standard cells at full load, 38.32 mW at
partial load and 4.66 mW at idle. The chip's supply and grid should be sized
from sign-off's larger figure. The power reports of the hand-off give
sign-off's figures first, say which basis each figure has, and then split
every workload by kind and by unit, with the SRAM power as the analysis gives
it and from the access counts.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
     - notes
   * - ``clk``
     - 160 MHz
     - 25 MHz
     - core; also times the SRAMs in BIST
   * - ``hclk``
     - 80 MHz
     - 25 MHz
     - AHB-Lite
   * - ``tck``
     - 20 MHz
     - 20 MHz
     - TAP

The three clocks are asynchronous to each other. Every crossing inside the
block is synchronized, so the chip needs no relation between them.

The block's clock trees start at the clock pins. The insertion delay from
the pin to the registers' clock pins is given below in ns (functional mode,
extracted layout, from ``make clock-report`` on release 2.0's build of commit
``a77bf52``, and for release 1.1 from the release 1.0 build of commit
``b27b50d``, whose tree release 1.1 keeps). The chip's tree must balance the
registers that talk to the block's ports against the mean arrival at the
block's port registers, because the port budgets of the constraints count
from that mean. The spread between the earliest and the latest register is
the block's own skew, which its timing already covers. In release 2.0 the
port registers of ``clk`` spread by 0.502, 0.302 and 0.202 ns about their
mean at the slow, typical and fast corners, and those of ``hclk`` and ``tck``
by 0.048 and 0.017 ns at most; sign-off's port budgets include that spread,
so the chip's tree balances to the mean only.

Against release 1.1, the mean arrival at the ``clk`` port registers is later
by 0.113, 0.082 and 0.063 ns, that of ``hclk`` by 0.270, 0.171 and 0.110 ns,
since the handshake registers are behind synthesis clock gates again, and that
of ``tck`` by 0.183, 0.117 and 0.080 ns. A chip balanced for release 1.1 loses
that much ``din`` and AHB input hold margin, or output setup margin, with
release 2.0 unless it balances its tree again to this table.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest
     - mean at port registers
     - latest
     - release 1.1, mean at port registers
   * - ``clk``
     - slow
     - 2.156
     - 2.300
     - 2.717
     - 2.187
   * - ``clk``
     - typical
     - 1.335
     - 1.427
     - 1.679
     - 1.345
   * - ``clk``
     - fast
     - 0.872
     - 0.940
     - 1.105
     - 0.877
   * - ``hclk``
     - slow
     - 1.001
     - 1.021
     - 1.051
     - 0.751
   * - ``hclk``
     - typical
     - 0.616
     - 0.638
     - 0.653
     - 0.467
   * - ``hclk``
     - fast
     - 0.396
     - 0.413
     - 0.424
     - 0.303
   * - ``tck``
     - slow
     - 1.226
     - 1.240
     - 1.251
     - 1.057
   * - ``tck``
     - typical
     - 0.766
     - 0.775
     - 0.784
     - 0.658
   * - ``tck``
     - fast
     - 0.506
     - 0.512
     - 0.516
     - 0.432

Sign-off's clocks check takes the mean over the registers that its port
budgets reach, a slightly different set, and gives for the two releases (ns,
from release 1.1's sign-off run on commit ``86ac4ac`` and release 2.0's):

.. list-table::
   :header-rows: 1

   * - clock
     - slow, 1.1 / 2.0
     - typical, 1.1 / 2.0
     - fast, 1.1 / 2.0
   * - ``clk``
     - 2.205 / 2.334
     - 1.404 / 1.480
     - 0.945 / 0.992
   * - ``hclk``
     - 0.770 / 1.039
     - 0.488 / 0.661
     - 0.325 / 0.440
   * - ``tck``
     - 1.087 / 1.258
     - 0.689 / 0.799
     - 0.462 / 0.536

Release 2.1's arrival at the port registers, in ns, from ``make
clock-report`` on the build of commit ``4c17961``, whose routed layout the
release build of commit ``025e939`` repeats byte for byte. The mean arrival
at the ``clk`` port registers is later than release 2.0's by 0.027, 0.013 and
0.004 ns, that of ``hclk`` earlier by 0.044, 0.032 and 0.023 ns, and that of
``tck`` earlier by 0.180, 0.116 and 0.079 ns. The ``clk`` port registers
spread by 0.372, 0.221 and 0.138 ns, less than in release 2.0.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest
     - mean at port registers
     - latest
     - release 2.0, mean at port registers
   * - ``clk``
     - slow
     - 2.245
     - 2.327
     - 2.618
     - 2.300
   * - ``clk``
     - typical
     - 1.393
     - 1.440
     - 1.614
     - 1.427
   * - ``clk``
     - fast
     - 0.913
     - 0.944
     - 1.052
     - 0.940
   * - ``hclk``
     - slow
     - 0.927
     - 0.977
     - 1.031
     - 1.021
   * - ``hclk``
     - typical
     - 0.571
     - 0.606
     - 0.644
     - 0.638
   * - ``hclk``
     - fast
     - 0.368
     - 0.390
     - 0.415
     - 0.413
   * - ``tck``
     - slow
     - 1.050
     - 1.060
     - 1.074
     - 1.240
   * - ``tck``
     - typical
     - 0.653
     - 0.659
     - 0.667
     - 0.775
   * - ``tck``
     - fast
     - 0.429
     - 0.433
     - 0.438
     - 0.512

Release 2.2 keeps release 2.1's clock tree. Its four used spare flops load
leaves of their neighbour registers' clocks, each with room under the fanout
limit, so no spare clock gate or clock buffer was used. The clock report
(``scripts/clock_skew.tcl``, as ``make clock-report`` runs it) on release
2.2's final database from the ECO stage run of commit ``1773eca`` gives the
same earliest, mean and latest arrival at the port registers as the release
2.1 table above, to the picosecond, at every corner and for every clock
(``clk`` at the slow corner: 2.245, 2.327 and 2.618 ns). The table above
therefore stands for release 2.2. Sign-off's clocks check on the same layout
reads mean ``clk`` arrivals of 2.333, 1.482 and 0.994 ns at the slow,
typical and fast corners.

Release 2.3 has a clock tree of its own. Its arrival at the port registers,
in ns, from ``make clock-report`` on the build whose routed layout the
release run of commit ``adccee2`` repeats byte for byte:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest
     - mean at port registers
     - latest
   * - ``clk``
     - slow
     - 2.633
     - 2.708
     - 2.903
   * - ``clk``
     - typical
     - 1.622
     - 1.657
     - 1.783
   * - ``clk``
     - fast
     - 1.044
     - 1.066
     - 1.153
   * - ``hclk``
     - slow
     - 0.955
     - 1.003
     - 1.035
   * - ``hclk``
     - typical
     - 0.593
     - 0.627
     - 0.646
   * - ``hclk``
     - fast
     - 0.387
     - 0.407
     - 0.416
   * - ``tck``
     - slow
     - 1.138
     - 1.143
     - 1.153
   * - ``tck``
     - typical
     - 0.714
     - 0.720
     - 0.728
   * - ``tck``
     - fast
     - 0.471
     - 0.476
     - 0.481

The mean arrival at the ``clk`` port registers is 0.381 ns later than
release 2.1's at the slow corner (2.708 against 2.327 ns), so a chip
balanced for release 2.1 or 2.2 must be balanced again. Sign-off's clocks
check reads mean ``clk`` arrivals of 2.705, 1.709 and 1.134 ns at the slow,
typical and fast corners.

Release 2.4 keeps release 2.3's clock tree. Its later repair and routing
move each figure of the table above by 6 ps at most (``make clock-report`` on
the build whose routed layout release 2.4's release run repeats). The mean
arrival at the ``clk`` port registers is 2.703, 1.654 and 1.064 ns at the
slow, typical and fast corners, and those of ``hclk`` and ``tck`` are release
2.3's.

The SRAMs' clock pins are clocked about 0.4 to 0.7 ns ahead of their read
registers at the slow corner on purpose (useful skew for the read paths), so
they are left out of the table.

``rst_n``, ``hresetn`` and ``trst_n`` are active low and may be asserted at
any time. ``rst_n`` is synchronized inside the block. ``hresetn`` must be
released synchronously to ``hclk`` (as AMBA requires), because it reaches
its flops directly and is timed for recovery and removal. ``trst_n`` may be
released asynchronously, with ``tms`` held high while it rises (IEEE
1149.1). The effect of each reset alone is given in
the interface document (Resets).

Timing budgets
==============

The block's constraints assume the following at its pins, measured from the
mean clock arrival at the block's port registers. Every port is assumed to be
driven by ``sg13g2_buf_2`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
   * - ``din_*``
     - ``clk``
     - 2.5 ns
     -
   * - ``dout_*``
     - ``clk``
     -
     - 2.8 ns
   * - AHB-Lite
     - ``hclk``
     - 6.0 ns
     - 6.0 ns
   * - scan
     - ``clk``, ``hclk``
     - 16 ns
     - 16 ns
   * - TAP
     - ``tck``
     - 25 ns
     - 25 ns

``tdo`` comes from a rising-edge register of ``tck``. The chip's TAP network
must retime it on the falling edge before the chip's ``TDO`` pin, as IEEE
1149.1 requires.

Test
====

* Scan uses 16 chains, each within ``clk`` or ``hclk``. In shift mode
  ``scan_en`` and ``scan_mode`` are high and both clocks run at 25 MHz. In
  functional and BIST use both must be held low. Release 2.2 lengthens the
  chains that take its new flops (see Release 2.2, Scan).
* Memory BIST is started and read through the TAP instructions MBIST_CTRL
  and MBIST_STATUS. A run fences the datapath first, so it can be started
  during traffic; the gates that arrive during the run are dropped and
  counted.

The BIST procedure through the TAP, with ``clk`` running and ``rst_n`` high:

#. Reset the TAP with ``trst_n`` or five TCK cycles with TMS high. IDCODE
   (see the interface document for each release's value) is then selected
   and can be read to check the scan path.
#. Load the instruction MBIST_CTRL (``1000``). A reset by TMS keeps a
   request left high by an earlier run, and no run starts while it stays
   high, so shift 0 and pass Update-DR first. Then shift 1 into its single data bit and pass Update-DR.
   This raises the start request if the core is ready. If the core is in
   reset, or has not seen the request low since its reset, the request is
   dropped and MBIST_STATUS bit 2 (refused) is set; repeat the start once
   ``rst_n`` is high.
#. Wait for the run. It drains the gates in flight first, which ends up to
   ``LATENCY + 7L + 17`` = 897 ``clk`` cycles after the last accepted
   ``din_first`` at eight lanes. March C- then takes 5,120 ``clk`` cycles
   (two groups of ten SRAMs, 2,560 cycles each, one access per cycle). A run
   with nothing to drain takes about 5,150 ``clk`` cycles from Update-DR
   until busy falls.
#. Load MBIST_STATUS (``1001``) and shift out its 24 bits, which Capture-DR
   takes: bit 0 done, bit 1 busy, bit 2 refused, bit 3 pass, bits 23 to 4 the
   fail bits of SRAMs 0 to 19. A passing run reads done and pass high and
   every fail bit low (0x000009). Poll until done is high.
#. Load MBIST_CTRL again and shift 0 to drop the request. Done and pass then
   read 0, and the fail bits are kept until the next run starts. A core
   reset after done has been read changes none of them.

SRAM numbering and the register fields are in the interface document (TAP
and memory BIST). The testbench's ``bist`` run follows these steps and passes
on the final netlist (*Project checks*, BIST through the TAP).

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff/`` from the final
database of the flow. It fails if any file is missing or empty, and it reads
the abstract and the three timing views back in a new session to compare
their pins with the block's ports. It then writes the power and IR reports
from the outputs of the project's checks, so ``make signoff`` (or ``make
checks``) must have run on the same layout first. Once the layout is built it
takes a few minutes on four threads.

``make release-1.0`` and ``make release-1.1`` write the earlier releases'
views the same way, each in a checkout of its release commit under
``build/releases/``.

The abstract and the three timing views of each release are also committed,
in one folder per release, from ``views/release_1_0/`` to
``views/release_2_2/``, each naming the script that wrote it in its first
line. Each release's sign-off configuration holds them to the views that
``make signoff`` builds again, so the committed copies are those of the
signed-off layouts. The GDS, the netlists and the
SPEF files are only built.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner
   * - ``ddma_sep.gds``
     - layout, with the cells and SRAMs merged in
     -
   * - ``ddma_sep.lef``
     - abstract
     -
   * - ``ddma_sep.v``
     - final netlist without supply pins or filler cells
     -
   * - ``ddma_sep_pg.v``
     - final netlist with supply pins
     -
   * - ``ddma_sep_slow_1p08V_125C.lib``
     - timing view of the functional mode
     - slow, max RC
   * - ``ddma_sep_typ_1p20V_25C.lib``
     - timing view of the functional mode
     - typical, nominal RC
   * - ``ddma_sep_fast_1p32V_m40C.lib``
     - timing view of the functional mode
     - fast, min RC
   * - ``ddma_sep_slow_1p08V_125C.spef``
     - parasitics
     - max RC
   * - ``ddma_sep_typ_1p20V_25C.spef``
     - parasitics
     - nominal RC
   * - ``ddma_sep_fast_1p32V_m40C.spef``
     - parasitics
     - min RC
   * - ``ddma_sep_func.sdc``, ``ddma_sep_shift.sdc``, ``ddma_sep_bist.sdc``
     - constraints of each mode
     - all
   * - ``ddma_sep_clocks.txt``
     - period and waveform of each clock in each mode
     -
   * - ``power/full_load.txt``, ``partial_load.txt``, ``idle.txt``,
       ``bist.txt``
     - sign-off's full-load figures, and the power of each workload by kind
       and by unit, with the SRAMs by their Liberty and by their access counts
     - slow
   * - ``ir/ddma_sep_VDD_ir.txt``, ``ir/ddma_sep_VSS_ir.txt`` and their
       ``.png`` pictures
     - static drop of each rail at full load and at 1.25 times, with the
       SRAMs as sign-off counts them and at their access power
     - slow

Abstract
--------

The signal pins are on Metal3 on the west and east edges and on Metal2 on
the north edge. ``VDD`` and ``VSS`` are pins only at the grid's six TopMetal2
taps per rail. Every layer from Metal1 to TopMetal2 is blocked over the whole
outline, so the chip routes nothing across the block and reaches the supply
only at the taps.

Timing views
------------

Each corner's view is written in a session of its own, with only that
corner's Liberty of the cells and the SRAM loaded, because with several
corners loaded the fast view takes the slow clock-to-output. The SRAM has no
fast view at -40 C, so the fast corner uses its ``fast_1p32V_m55C`` view.

* Clocks are propagated, so the arcs include the block's clock insertion
  delay.
* The views are written from a copy of the functional constraints without
  ``set_driving_cell``, which the model would otherwise add to every arc from
  an input.
* ``scan_en`` and ``scan_mode`` are held low, so the scan ports have no arcs.
  Shift and BIST are timed with the netlist, the SPEF and their own SDC.
* Exceptions with ``-to`` or ``-through``, which here are the bounds on the
  crossings, are left out of the model. It can therefore be tighter than the
  constraints on a path from a port into another clock's domain.

Parasitics
----------

The typical SPEF is extracted from the routed database with the kit's
reference rules. The slow and fast files are the same extraction with every
capacitance, to ground and coupling, multiplied by 1.12 and 0.88, the spread
of the kit's max and min rule sets about its nominal set, which is how
sign-off extracts its corners. The values themselves are scaled and all
three files have ``*C_UNIT 1 PF``, so no reader depends on the unit's
multiplier. Each scaled file is read back after it is written and its first
net is compared with the typical file's. Resistance is the nominal value in
all three.

Constraints
-----------

The mode SDC files are written by the layout tool after it has read the
constraints of ``constraints/`` at the slow and fast corners. They are flat
and need no other file. Port delays refer to the clock pin of the register
nearest the mean clock arrival of this layout (``-reference_pin``), and the
synchronizer bounds name their pins, so the files hold for this netlist only.
``set_driving_cell`` names no library, so that each corner takes its own
``sg13g2_buf_2``. The BIST mode has the functional clocks, and the shift mode
has the scan shift clocks of the table under Clocks and resets.

IR reports
----------

``make ir-reports`` writes one report and one picture per rail into
``build/handoff/ir/`` (``ddma_sep_VDD_ir.txt``, ``ddma_sep_VDD_ir.png`` and
the same for ``VSS``). It solves the routed grid as the project's IR check
does (*Project checks*, IR drop with SRAM access power), fed only at the six
taps of each rail, at full load and at 1.25 times. It gives two cases:

* every instance at the power of the full-load workload, the SRAMs at their
  Liberty power;
* the same with each SRAM at the power of its access counts, which is marked
  as an estimate.

Each report begins with the script and the database it came from, then gives
sign-off's full-load figure beside its own and explains a difference of more
than 10%. It lists the worst drop of each case with its place and the
nearest SRAM, the current through each tap and the drop at each SRAM's pins.
The picture shows the drop at every pin at 1.25 times over the die, both
cases on one colour scale, with the SRAMs, the taps and the worst pin drawn
in. The four solves take about 25 seconds once the inputs exist.

Release 2.2
===========

Release 2.2 is ECO 2 on release 2.1's routed layout. Bit [29] of every gate
header (gap) now shows that at least one ``din_first`` was dropped since the
previous accepted gate, or that the gate is the first after a core reset.
The ID version goes from 0x02 to 0x03 (ID 0xDD5A0308) and the IDCODE version
from 0x1 to 0x2 (IDCODE 0x2DD5A001), both by the metal revision pairs.
Nothing else changes at the ports, in the registers, in the output schedule
or in the latency. The exact rules for the bit, edge by edge, are in the
interface document (*Gate header*).

The change uses only release 2.1's spare cells and revision ties. No cell is
added, removed, resized or moved, and only metal and via layers differ from
release 2.1.

Angle stage
-----------

The gate number counts accepted gates only, so the gates on each side of a
drop carry consecutive numbers, and the drop itself shows only in
GATES_DROPPED, which the angle stage does not read. When a gate header has
gap 1, the angle stage should treat the range gate before it as missing:

* It must not assume that this gate and the one before it are consecutive
  ranges, whatever their numbers. One or more range gates of the upstream
  stage are missing between them, and the header does not say how many.
* It should reset any history that it keeps from gate to gate before it uses
  this gate.
* It must not read a gate numbered 0 with gap 1 as a wrap that continues
  the gate before. After a core reset the number starts again at 0 with
  gap 1.

The gate with gap 1 is itself a normal gate, and its candidates are valid. A
gate with the error bit set can also have gap 1. A step from 65535 to 0 with
gap 0 is an ordinary wrap.

Software
--------

Release 2.2 reads ID version 0x03 and IDCODE version 0x2. Software and test
programs that check the versions must accept both values. The register map
is release 1.1's, and GATES_DROPPED counts the same events as before.
Releases up to 2.1 send 0 in header bit [29], so software that serves several
releases reads the bit as the gap flag only from ID version 0x03 on.

Abstract and views
------------------

Pins, outline and every cell are kept, so the abstract equals release 2.1's
in pins, outline, obstructions and supply pins. A chip floorplanned for
release 2.1 takes release 2.2 without a floorplan change. The new wires do
change the timing, so the chip takes release 2.2's timing views, netlist and
GDS together (``views/release_2_2/``) and checks its clock balance against
the release 2.2 table under Clocks and resets.

Scan
----

The spare flops that the change uses are scan twins, and each joins the
scan chain of its clock by location, rewired in metal. The chains that take
them grow, so scan patterns made from release 2.1's netlist fail on release
2.2. Patterns must be made again from release 2.2's netlist. The chains of
release 2.2, with each chain's length and the place where each flop was
inserted:

.. list-table::
   :header-rows: 1

   * - chain
     - release 2.1
     - release 2.2
     - flops inserted (position in the chain, scan input first)
   * - 0
     - 1,062
     - 1,062
     - none
   * - 1
     - 1,061
     - 1,061
     - none
   * - 2
     - 1,061
     - 1,061
     - none
   * - 3
     - 1,062
     - 1,062
     - none
   * - 4
     - 1,061
     - 1,061
     - none
   * - 5
     - 1,061
     - 1,061
     - none
   * - 6
     - 1,061
     - 1,061
     - none
   * - 7
     - 1,062
     - 1,062
     - none
   * - 8
     - 1,061
     - 1,061
     - none
   * - 9
     - 1,061
     - 1,062
     - ``spare_r10c10_flop0`` (gap record) at 15, after ``u_ahb_regs.pending_cal[42]``
   * - 10
     - 1,061
     - 1,061
     - none
   * - 11
     - 1,062
     - 1,062
     - none
   * - 12
     - 1,061
     - 1,064
     - ``spare_r08c13_flop0`` (stream gap) at 928, after ``u_score_select.bin[5]``; ``spare_r09c13_flop1`` (odd parity) at 1,002, after ``u_score_select.candidate[0]``; ``spare_r09c13_flop0`` (even parity) at 1,003, after ``spare_r09c13_flop1``
   * - 13
     - 1,061
     - 1,061
     - none
   * - 14
     - 1,061
     - 1,061
     - none
   * - 15
     - 519
     - 519
     - none

The same lengths stand in ``views/release_2_2/scan_chains.tsv``. In all,
release 2.2 has 16,442 flops on its chains, four more than release 2.1, and
524 unused spare flops on none.

The scan check of the project's checks traces the chains of release 2.2 and
holds their lengths to this table.

Release 2.3
===========

Release 2.3 builds release 2.2's function from the RTL in a new layout. The
ID version is 0x04 (ID 0xDD5A0408) and the IDCODE version 0x3 (IDCODE
0x3DD5A001). The gate header, the register map, the output schedule and the
latency are release 2.2's.

* BIST: MBIST_STATUS keeps done, pass and the fail bits through a core
  reset once the TAP has seen done, and shows busy until done at the end of
  a run. Release 2.2 and earlier lose the result at such a reset, can report
  a failed run as a pass when the reset meets the end of the run, and can
  read 0 for one capture at the end of a run. Test programs for those
  releases should not assert ``rst_n`` between the start of a run and the
  read of its result.
* Supply: each tap is a pin that reaches the block's edge (see Power). The
  chip must connect its straps there.
* Views: the chip takes ``views/release_2_3/`` and release 2.3's GDS and
  netlist together, and balances its clocks against the release 2.3 table
  under Clocks and resets.
* Scan: a new layout stitches its own chains, so patterns are made from
  release 2.3's netlist. Its 16 chains hold 16,442 flops: chains 0, 1, 3, 5,
  7, 9, 11 and 13 have 1,062, chains 2, 4, 6, 8, 10, 12 and 14 have 1,061,
  and chain 15 (``hclk``) has 519. The 528 spare flops are on no chain. The
  same lengths stand in ``views/release_2_3/scan_chains.tsv``, which ``make
  scan-table`` writes and the scan check holds the netlist to.

Release 2.4
===========

Release 2.4 is release 2.3's RTL, function, ID (0xDD5A0408) and IDCODE
(0x3DD5A001) in a layout whose two supply bars on each edge are 5 um apart
instead of 3 um. Release 2.3's bars broke the kit's 5 um spacing beside
TopMetal2 wider than 5 um over a run of more than 50 um (TM2.bR) in eight
places, so its GDS is withdrawn. Releases 1.0 to 2.2 draw the same bars
3 um apart and break the rule too. The ID stays, because release 2.4
changes no logic.

* Supply: the taps keep their places and widths. The VDD pins run from the
  edge to 17.02 um (south) and from 1891.88 um (north), 2 um shorter than
  release 2.3's, and the VSS pins are unchanged (see Power). Both bars lie at
  least 7.02 um inside the north and south edges, so chip TopMetal2 outside
  the outline keeps the kit's 5 um from them.
* Views: the chip takes ``views/release_2_4/`` and release 2.4's GDS and
  netlist together. The outline and signal pins equal release 2.1's, antenna
  figures apart.
* Clocks: the tree is release 2.3's, within 6 ps (see Clocks and resets).
* Scan: placement and stitching are release 2.3's, so the chains and
  ``views/release_2_4/scan_chains.tsv`` are release 2.3's.

Known limits of the release
===========================

* Five mutants survive within the sign-off bars (26 of 30 and 19 of 20
  caught, in every release). No legal stimulus shows them at the ports with
  eight lanes in sign-off's runs. They are listed with their reasons in the
  README and the run records of release 1.0 and release 2.0.
* The equivalence check of the flow proves the functional mode only, with
  ``scan_en`` and ``scan_mode`` low. Glitches and the crossings are left to
  sign-off's crossing check and to the testbench.
* The kit's extra DRC rules are left out of a release at this size. They were
  run on the same layout of each release, by a DRC run of their own
  (``make drc-extra``) or by the sign-off run with ``--record``, with 0
  markers. The kit's recommended TopMetal2 rule TM2.bR runs in sign-off's
  DRC as a rule of the project's own from release 2.4 on.
* The SRAMs' power as the analysis reads their Liberty is about a sixth of
  their access energy, because the analysis weights the access energy by
  the product of the enable pins' duties over all cycles. Sign-off's power
  and IR figures rest on it. The project's IR check with the SRAMs at their
  access-count power stands in, and its figure is an estimate.
* Hold at the SRAM inputs at the fast corner rests on the SRAM's -55 C view,
  because the kit has none at -40 C. The ECO stage keeps at least 0.1 ns
  there.
* The timing views leave out the crossing bounds (see Timing views).
* The block holds no metal fill (see Placement and pins).
