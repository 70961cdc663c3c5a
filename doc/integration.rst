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
