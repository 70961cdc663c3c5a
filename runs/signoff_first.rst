====================
First whole sign-off
====================

``make signoff`` ran on run 3 (commit ``13a937a``) in 65 minutes, with drc
alone taking 41 of them. The verdict was FAIL, but every check of the layout
passed:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       33 of 33 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL ddma_sep (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - flow
   * - setup WNS, slow corner
     - 0.027 ns
     - 0.455 ns
   * - hold WNS, fast corner
     - 0.099 ns
     - 0.102 ns
   * - port register skew from the mean, clk, slow corner
     - 0.141 ns (at most 0.5)
     -
   * - clock slew at registers, typical corner
     - 131 ps (at most 150)
     -
   * - static IR drop, VDD and VSS
     - 0.52% and 0.48% (at most 1.6%)
     -
   * - power, full load, slow corner
     - 137.9 mW
     -
   * - utilization
     - 63.4%
     - 63.4%

The failures of bench, coverage, mutants and gatesim are all one bench run,
``test=commit``, that fails on the RTL as well as on both netlists at cycle
11993. The layout does not cause it. The record check fails because
``runs/signoff.csv`` holds no row yet, and it needs a whole run with
``--record``.

Setup at sign-off
=================

The worst setup path at sign-off is the enable of the score pair's root clock
gate, from ``u_mbist.func_block`` through two ``or3_1`` gates that drive
163 fF with a 0.85 ns slew:

.. code-block:: text

   6.8619 v _087433_/X (sg13g2_or3_1)            cap 163.3 fF, slew 0.851 ns
   6.9093 v sram_group[2].u_sram_gate.u_cell/GATE
   0.0270   slack (MET)

The flow read 0.43 ns more slack. Sign-off's slow corner takes 12% more wire
resistance and capacitance than the flow's extraction, and a weak gate on a
long wire turns that into far more than 12% of its delay. The flow now
repairs setup to a margin of 0.3 ns in the clock tree and global route stages,
and the ECO stage reopens the routed layout below 0.15 ns.

Unchecked
=========

While sign-off ran, ``make picture`` found the settings file changed (a
comment) and rebuilt the layout from the floorplan on. The new
``final.def`` was byte for byte the one that the GDS had been streamed from,
which the GDS stage's hash confirmed, so every check read the same layout. A
check that had read the file while it was being written would have failed
on it rather than passed. We no longer run make while sign-off runs. Density and the kit's extra DRC rules were
not checked, as the configuration leaves them out.
