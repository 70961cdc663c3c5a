=======================
ECO 1 and release 1.1
=======================

Release 1.1 adds the count of base bins above threshold to gate header bits
[28:22] and raises the ID version to 0x02. It was made as a functional ECO on
release 1.0's routed database, rebuilt from the committed files, and not by a
new layout. ``rtl/`` stays as released; the change is
``eco/ddma_sep_1_1.patch``, applied to a copy under ``build/eco1/rtl``.

The patch
=========

The patched RTL adds 28 flops: ``u_candidate.total`` (7, beside ``count``),
``u_out_builder.gate_totals`` (14, beside ``gate_counts``, on the free-running
``clk``) and ``u_out_builder.stream_total`` (7, beside ``stream_count``).
Synthesis of the patched RTL with release 1.0's script gave 103,601 cells
against 103,383, but it rebuilt most unnamed logic differently, so it serves
as the source of the new logic only.

``scripts/eco1_patch.py`` compares the two syntheses with release 1.0's final
netlist. It matches nets by structure through buffers, delay cells and
inverter pairs, and where synthesis rebuilt a cone differently, by random
simulation with each match proved by ABC. Nine points change: the D inputs of
``dout_data[28:22]`` and of ``hrdata[9:8]``. The patch is then applied to the
routed netlist, and every register, macro and port input is proved equal to
the patched synthesis with ``scan_en`` and ``scan_mode`` at 0:

.. code-block:: text

   CHECK eco1_patch PASS 162 cells added, 32 removed, 36265 points compared, 12521 of them by proof

The 162 cells are the 28 flops and 134 gates, about twice the plan's estimate
of 60 gates, because synthesis builds the new registers' enables as
multiplexers and the header and ID cones follow the patched synthesis. The 32
removed cells fed only the replaced logic: 11 in the D cones of
``hrdata[8]`` and ``hrdata[9]`` and 21 in those of ``dout_data[22]`` to
``dout_data[28]``. No tie cell held those bits in release 1.0.

The layout script
=================

``flow/eco1.tcl`` reads release 1.0's ``final.odb`` and:

* adds the patch's cells, removes the 32, and places the new cells in free
  sites near their logic with every start cell locked (the largest move of a
  new cell was 76 um);
* makes the new flops scan flops (``sg13g2_sdfrbpq_1``) on their neighbours'
  ``scan_en`` and joins each to the chain of its clock between the two
  nearest hops (chains 7, 8 and 11 grow by 1, 20 and 7 flops);
* hangs each group of new flops from the net above its neighbour's leaf
  through a leaf buffer of its own (four ``sg13g2_buf_4``), since each
  neighbour's leaf already drives 8 sinks;
* routes the touched nets incrementally, times the whole design, and repairs
  every endpoint under the ECO margins of ``flow/settings.tcl`` (0.1 ns setup,
  0.05 ns hold) and every SRAM input under 0.13 ns of hold, then routes again.

The route after the patch left 11 SRAM inputs under 0.13 ns of hold and 18
slew, capacitance and fanout misses from the new loads. The repair added 14
fanout buffers and 11 ``sg13g2_dlygate4sd2_1`` and rerouted 47 nets. No cell
of release 1.0 was moved or resized. The whole ECO takes about four minutes.

.. code-block:: text

   eco1: 7 flops on eco1_clock_leaf_0 (sg13g2_buf_4), beside clkbuf_leaf_333__000666_ on clknet_6_49__f__000666_
   eco1: 8 flops on eco1_clock_leaf_1 (sg13g2_buf_4), beside clkbuf_leaf_28_clk on clknet_10_6__f_clk
   eco1: 6 flops on eco1_clock_leaf_2 (sg13g2_buf_4), beside clkbuf_leaf_28_clk on clknet_10_6__f_clk
   eco1: 7 flops on eco1_clock_leaf_3 (sg13g2_buf_4), beside clkbuf_leaf_57_clk on clknet_10_12__f_clk
   eco1: 0 router violations, 0 antenna violations
   eco1: 191 cells added, 32 removed, 313 nets rerouted

The first trial failed sign-off's netlist reader, because each leaf buffer
and its output net shared a name; the nets now end in ``_out``.

Trial run and goals
===================

Sign-off's ``frozen`` check on the trial layout against release 1.0's final
DEF:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           note: placement: frozen.except allows 32 changes
   figures: cells_added=191 cells_removed=32 cells_resized=0 cells_moved=0 nets_rerouted=440

Sign-off counts 440 rerouted nets where the script counts 313, because it
also counts the nets of the 191 new and 32 removed cells and every net that
the router moved. The goals of ``signoff/ddma_sep_eco1.toml`` are these
figures, set from this trial and not to be raised: at most 191 cells added,
32 removed, 0 resized, 0 moved and 440 nets rerouted.

Two runs with ``--record`` on the trial layout then renewed the record of
``ddma_sep_eco1``. In the first, power and IR could not find the locked
workload run ``test=full_load``, because every bench run of the ECO's design
description carried ``+release=1.1``; the bench now takes the release from a
package file, and the second run gave power and IR.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 trial
   * - setup WNS, slow corner
     - +0.240 ns
     - +0.240 ns
   * - hold WNS, fast corner
     - +0.097 ns
     - +0.075 ns
   * - placed cells
     - 123,712
     - 123,871
   * - utilization
     - 63.98%
     - 64.05%
   * - wire length
     - 6.387 m
     - 6.415 m
   * - timed endpoints, excepted
     - 111,106, 8,086
     - 111,295, 8,100
   * - full-load power
     - 182.44 mW
     - 182.65 mW
   * - IR drop at full load, VDD and VSS
     - 0.600%, 0.554%
     - 0.601%, 0.554%

The worst hold path of release 1.1 is a scan hop at the fast corner, into
``u_candidate.strength[138]/SCD`` from ``u_ahb_regs.set_threshold[9]``, at
+0.075 ns, above the ECO's 0.05 ns hold margin, so the repair left it. The
abstract LEF of release 1.1 equals release 1.0's line for line, so the pins
are unchanged.

Release run
===========

``make eco1-signoff`` on commit ``86ac4ac`` ran sign-off with ``--release``
on ``signoff/ddma_sep_eco1.toml`` and then the project's checks on the ECO's
netlist and parasitics:

.. code-block:: text

   SIGNOFF PASS ddma_sep_eco1: 32 passed; not applicable: levels, faults
   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        13 of 13 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 6, 12, 20, 23 (all), 98 (control)
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rebuilt      4 of 4 items passed
   PASS  record       20 of 20 items passed
   CHECK clock_gating PASS 92.6% of 16511 flops behind a clock gate (at least 90%)
   CHECK scan_shift PASS 16 chains of 519 to 1079 flops (16438 in all) shifted in 5 s
   CHECK bist PASS bench bist run passes on final.v, 20 of 20 SRAMs with a whole March test
   CHECK power PASS idle 5.1% (at most 15%), partial_load 37.7% (at most 50%), bist 31.8% with SRAMs
   CHECK sram_macro_power PASS macro_mw 2.00 mW per SRAM, derived 2.00 from sram[18].u_sram.u_macro
   CHECK ir_margin PASS VDD 0.75%, VSS 0.69% at 1.25 times the full-load power of 182.6 mW (at most 2%)
   CHECK ir_sram PASS estimate: VDD 0.72%, VSS 0.64% at 1.25 times full_load with the SRAMs at their access-count power

Worst slack in ns, with TNS 0 everywhere:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func and bist
     - +0.240
     - +2.372
     - +2.721
     - +0.289
     - +0.150
     - +0.075
   * - shift
     - +21.80
     - +22.63
     - +23.08
     - +0.289
     - +0.150
     - +0.075

Equivalence proves the ECO'd netlist equal to the resynthesized patched RTL
in functional mode, and ``rtl`` compares it with the patched RTL. The
mutants run on the patched RTL with the bench of release 1.1 and give the
same figures as on release 1.0 (26 of 30 and 19 of 20). Of the 28 new flops,
21 sit on the free-running ``clk`` as their neighbours do, so the gated share
falls from 92.8% to 92.6%.

A clean checkout of commit ``94c0ddc`` (empty ``build/`` and ``HOME``, 8
threads) rebuilt release 1.0 and the ECO with ``make eco1``. Its
``final.def``, ``final.v`` and ``final_pg.v`` of both releases equal the
signed-off build's byte for byte; the ECO's GDS has the same size and differs
only in the time stamps of its structures.

Hold on the scan hop into u_candidate
=====================================

The worst hold path of release 1.1 is the scan hop from
``u_ahb_regs.set_threshold[9]`` into ``u_candidate.strength[138]/SCD`` in the
shift mode at the fast corner. Its slack fell from +0.097 ns to +0.075 ns,
although the ECO changed neither flop. We timed the hop again with OpenSTA in
openroad on both databases, with the fast Liberty views, the shift-mode
constraints, propagated clocks and sign-off's fast parasitics. Release 1.1's
figures come from the database of its sign-off run on commit ``86ac4ac``, and
release 1.0's from run 9 on commit ``18aae71``. Both reports equal sign-off's
hold reports to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - release 1.0, run 9
     - release 1.1
   * - launch clock arrival at ``set_threshold[9]/CLK``
     - 0.8916
     - 0.8916
   * - capture clock arrival at ``strength[138]/CLK``
     - 1.0122
     - 1.0340
   * - clock to Q and the data wire
     - 0.1438
     - 0.1438
   * - library hold time
     - -0.0955
     - -0.0954
   * - clock uncertainty, reconvergence pessimism
     - 0.0500, -0.0284
     - 0.0500, -0.0284
   * - hold slack
     - +0.0970
     - +0.0752

The launch clock and the data are unchanged, and so is every stage of the
capture clock down to the input of ``clkbuf_6_49__f__000666_`` (0.8417 ns in
both). The loss of 21.8 ps comes from that buffer's output net. The ECO hung
``eco1_clock_leaf_0``, the leaf buffer of the seven new ``u_candidate.total``
flops, from ``clknet_6_49__f__000666_``, since their neighbour ``count`` takes
its clock below that net. The new flops and their leaf buffer were placed near
their logic, about 180 um east and 105 um south of the net's driver, so the
router added a branch of 266 um on Metal4 and Metal5 and left the old wires of
the net as they were.

The net's wire capacitance went from 16.0 fF to 37.5 fF, and its whole load
from 44.8 fF to 70.4 fF, on an ``sg13g2_buf_4``. That buffer became 12.9 ps
slower and its output slew rose from 40 ps to 57 ps. The slower edge added
7.9 ps in ``clkbuf_leaf_337__000666_``, the leaf of ``strength[138]``, and
1.0 ps on the wire between the two. The capture clock of the hop is now later
by 21.8 ps while its launch clock is not, so the hold slack fell by the same
amount. The capture clock at the changed net, release 1.0 first (cap in pF,
times in ns):

.. code-block:: text

   Fanout       Cap      Slew     Delay      Time   Description
        7    0.0448    0.0403    0.0867    0.9284 ^ clkbuf_6_49__f__000666_/X (sg13g2_buf_4)
                       0.0407    0.0034    0.9318 ^ clkbuf_leaf_337__000666_/A (sg13g2_buf_4)
        7    0.0292    0.0305    0.0788    1.0106 ^ clkbuf_leaf_337__000666_/X (sg13g2_buf_4)
                                           0.0970   slack (MET)

        8    0.0704    0.0573    0.0996    0.9412 ^ clkbuf_6_49__f__000666_/X (sg13g2_buf_4)
                       0.0578    0.0044    0.9457 ^ clkbuf_leaf_337__000666_/A (sg13g2_buf_4)
        7    0.0292    0.0312    0.0867    1.0324 ^ clkbuf_leaf_337__000666_/X (sg13g2_buf_4)
                                           0.0752   slack (MET)

The same later edge, 21.8 ps to 23.3 ps, reaches all seven of the net's old
leaves, so every hold check into their flops lost about as much. The hop into
``strength[138]`` is the worst of them, and it stays above the ECO's hold
margin of 0.05 ns, so nothing was changed. Only the shift mode at the fast
corner was timed here. The other modes and corners were not looked at beyond
sign-off's own figures.

Extra DRC rules
===============

A release at this size leaves the kit's extra DRC rules out, so they ran once
on the same layout by ``make THREADS=8 eco1-drc-extra`` on commit
``c6c1f3f``, as a DRC-only sign-off run with its own output folder. Every
stage of ``make eco1`` hashed its inputs equal to the committed files before
the run, and the DEF and GDS that it read are those of the release run's
report (SHA-256 ``6c3edbc6...`` and ``1fee805f...``). The deck ran in nine parts, at most four at a time, and
took 7,966 s of wall time.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7966 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

.. list-table::
   :header-rows: 1

   * - part
     - run time (s)
     - markers
   * - back-end tables
     - 1,278
     - 0
   * - front-end tables
     - 1,421
     - 0
   * - well tables
     - 910
     - 0
   * - extra parts 0 to 5
     - 7,275, 1,047, 2,449, 3,134, 3,480, 2,093
     - 0

Each extra part's log ends with ``Number of DRC errors for maximum rule set:
0``, and none of the nine marker databases holds an item. The SRAM macros are
checked as black boxes, as on release 1.0, and density is not checked at
block level.

Not run or open
===============

* The ECO's patch proof and equivalence hold ``scan_en`` and ``scan_mode``
  at 0; the new scan hops are covered by the scan shift check only.
* Typical-corner timing was not looked at by the ECO script; sign-off times
  all three corners.

Hand-off
========

``make eco1-handoff`` wrote release 1.1's views into ``build/eco1/handoff/``
and read the abstract and the three timing views back (455 LEF pins for 455
ports, 453 Liberty pins for 453 signal ports). Sizes in bytes:

.. list-table::
   :header-rows: 1

   * - view
     - bytes
   * - ``ddma_sep.gds``
     - 144,160,496
   * - ``ddma_sep.lef``
     - 230,053 (equal to release 1.0's)
   * - ``ddma_sep.v``, ``ddma_sep_pg.v``
     - 16,587,196, 20,304,548
   * - Liberty slow, typical, fast
     - 1,410,938, 1,412,307, 1,413,647
   * - SPEF slow, typical, fast
     - 191,634,381, 191,696,593, 191,717,014
   * - SDC func, bist, shift
     - 277,168, 277,168, 276,553
   * - power reports full load, partial load, idle, BIST
     - 8,971, 7,806, 7,761, 7,863
   * - IR reports VDD, VSS (text, picture)
     - 5,268 and 284,615, 5,287 and 286,170

The IR report's own solve with the SRAMs counted as sign-off counts them
gives 0.606% at full load on VDD, within 1% of sign-off's 0.601%, and 0.758%
at 1.25 times; with each SRAM at its own access power it gives 0.716%.
