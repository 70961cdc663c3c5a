=================
Integration notes
=================

``ddma_sep`` is delivered as a hardened block with GDS, a LEF abstract,
Liberty views for the slow, typical and fast corners, the final netlist, SPEF
and the SDC of each mode. This page lists what the chip level must provide and
what it can rely on.

Placement and pins
==================

* The spectrum input enters on the west edge, with the pins of receivers
  ``2k`` and ``2k+1`` grouped at channel ``k`` of the SRAM block. The Doppler
  FFT stage should sit west of the block.
* The candidate output leaves on the east edge towards the angle stage.
* Clocks, resets, AHB-Lite, scan and TAP pins are on the north edge.
* Signals use Metal1 to Metal5. Above the block only TopMetal1 and TopMetal2
  are free, and those carry the block's grid.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, with the SRAMs' array
supply tied to ``VDD``. The chip's core straps must feed the block at its
three TopMetal2 taps per rail on the north edge and three on the south edge.
The block's static drop at 1.25 times full-load power is at most 2% with the
feed at those points. Drop in the chip's own grid adds to it, so the chip must
budget its share separately.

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

``rst_n``, ``hresetn`` and ``trst_n`` are active low and may be asserted at
any time. ``rst_n`` is synchronized inside the block. ``hresetn`` must be
released synchronously to ``hclk`` (as AMBA requires) and ``trst_n``
synchronously to ``tck``, because both reach their flops directly and are
timed for recovery and removal. The effect of each reset alone is given in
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
  functional and BIST use both must be held low.
* Memory BIST is started and read through the TAP instructions MBIST_CTRL
  and MBIST_STATUS. A run fences the datapath first, so it can be started
  during traffic; the gates that arrive during the run are dropped and
  counted.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff/`` from the final
database of the flow. It fails if any file is missing or empty, and it reads
the abstract and the three timing views back in a new session to compare
their pins with the block's ports. Once the layout is built it takes a little
over a minute on four threads.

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
reference rules. The slow and fast files differ from it only in their
capacitance unit (``*C_UNIT 1.12 PF`` and ``0.88 PF``). This scales every
capacitance by the spread of the kit's max and min rule sets about its
nominal set, which is how sign-off extracts its corners. Resistance is the
nominal value in all three. A reader that ignores the unit gets the nominal
capacitance.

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
