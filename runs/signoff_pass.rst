=======================
Whole sign-off of run 7
=======================

Run 7 built the block from synthesis to GDS at commit ``4548fca``, with the
flow of ``ae58259``, in 402 s, and ``make signoff`` then passed in 1,445 s:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       33 of 33 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS ddma_sep: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - flow
   * - setup WNS, slow corner
     - 0.148 ns (``u_sample_reg.step[0]`` to ``u_sample_reg.bc_i[0]``)
     - 0.146 ns
   * - hold WNS, fast corner
     - 0.048 ns (``u_capture.write_data[231]`` to SRAM 15 ``A_DIN[7]``)
     - 0.064 ns
   * - port register skew from the mean, clk, slow corner
     - 0.107 ns (at most 0.5)
     - 
   * - clock latency and skew, slow corner
     - 2.41 ns, 0.52 ns
     - 
   * - clock slew at registers, typical corner
     - 87 ps (at most 150)
     - 
   * - static IR drop, VDD and VSS
     - 0.51% and 0.50% (at most 1.6%)
     - 
   * - power, full load, slow corner
     - 138.2 mW
     - 
   * - router violations, DRC markers
     - 0, 0
     - 0
   * - placed cells, utilization
     - 122,197, 63.7%
     - 122,217, 63.7%
   * - wire length
     - 6.12 m, none on Metal1 or above Metal5
     - 

The flow's setup figure came within 2 ps of sign-off's and its hold figure
within 16 ps, against 0.43 ns for run 3.

Sign-off left out the kit's extra DRC rules and the density rules, as the
configuration asks, and looked only at the SRAMs' pins. IR drop is static,
and power comes from a bench run without cell delays, so glitches are not
counted.

The run also passed the bench (17 of 17 items), coverage, gate-level
simulation (24 of 24) and mutants (26 of 30 in the general draw and 18 of 20
in the control draw), after the fix of the commit race (``db827d3``), the open
reset gates of the BIST and configuration-set clocks (``9c131fb``) and the
second STATUS read of the freeze run (``579e0e4``).

Project checks
==============

The project's own checks on the final netlist of run 7, with sign-off's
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

What stays weak
===============

* The kit's extra DRC rules did not run on this layout. They passed on the
  layout of run 3.
* Six mutants survive: 6, 12, 20 and 23 of the general draw, 98 and 100 of
  the control draw. Mutant 8 survived until the freeze run read STATUS at
  both clock phases. No legal stimulus shows the rest at the ports with eight
  lanes: two are resets of registers that the clock reloads in reset, one
  sits in a hold path under the fixed schedule, one matters only at 16 lanes,
  one changes an address register only while nothing can change its source,
  and one adds a wait state to a commit whose wait the specification gives
  only approximately.
* The SRAMs' Liberty power reads low at full load in the power check
  (4.2 mW counted, against about 26 mW from accesses times the Liberty
  energy). BIST reads low by the same cause, so the BIST comparison does
  not err on the safe side (*SRAM power in the full-load analysis*).
