=======================
First passing sign-off
=======================

The whole sign-off ran on run 7 (commit ``4548fca``), after the fix of the
commit race (``db827d3``), the open reset gates of the BIST and
configuration-set clocks (``9c131fb``) and the second STATUS read of the
freeze run (``579e0e4``). It took 29 minutes with the kit's extra DRC rules
left out, as a release does at this size. Those rules passed on the layout of
run 3 in the first whole sign-off.

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        63 of 63 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ddma_sep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run wrote ``runs/signoff.csv`` with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - first whole sign-off (run 3)
     - this run (run 7)
   * - setup WNS, slow corner, every mode
     - 0.027 ns
     - 0.148 ns
   * - hold WNS, fast corner
     - 0.099 ns
     - 0.048 ns
   * - static IR drop, VDD, full load
     - 0.52%
     - 0.51%
   * - power, full load, slow corner
     - 137.9 mW
     - 138.2 mW
   * - placed cells, utilization
     - 120,820, 63.4%
     - 122,197, 63.7%
   * - mutants caught, general and control draws
     - not run (bench failed)
     - 26 of 30, 18 of 20

The project's own checks on the final netlist of this run, with sign-off's
slow-corner parasitics (``make checks``):

.. code-block:: text

   CHECK clock_gating PASS 95.4% of 16483 flops behind a clock gate (at least 90%)
   CHECK utilization PASS 63.7% of the core (cells 42.8%, macros 20.9%), target 63 +/- 2 points
   CHECK reset_known PASS 0 unknown of 7655 samples on the RTL, 0 of 7655 on final.v
   CHECK scan_shift PASS 16 chains of 519 to 1060 flops (16410 in all) shifted in 2 s
   CHECK bist PASS bench bist run passes on final.v, 20 of 20 SRAMs with a whole March test
   CHECK sram_enables PASS 0 faults, accesses per run idle 0, partial_load 29952, full_load 39936, bist 139008
   CHECK power PASS idle 4.5%, partial_load 37.3%, bist 31.6% with SRAMs of full load (122.0 mW of cells)
   CHECK ir_margin PASS VDD 0.64%, VSS 0.62% at 1.25 times the full-load power of 138.2 mW

What was not run or stays weak:

* The kit's extra DRC rules did not run on this layout.
* Six mutants survive: 6, 12, 20 and 23 of the general draw, 98 and 100 of
  the control draw. Mutant 8 survived until the freeze run read STATUS at
  both clock phases. No legal stimulus shows the rest at the ports with eight
  lanes: two are resets of registers that the clock reloads in reset, one
  sits in a hold path under the fixed schedule, one matters only at 16 lanes,
  one changes an address register only while nothing can change its source,
  and one adds a wait state to a commit whose wait the specification gives
  only approximately.
* Power and IR drop rest on the bench's activity and the SRAMs' Liberty
  power, which the project's power check finds low at full load (4.2 mW
  counted, against about 26 mW from accesses times the Liberty energy).
