============
First routes
============

The first routes of the block took the clock tree database of *First clock
trees on the placed block* through global route, repair, detailed route and
extraction, on scratch copies. The detailed router finished in under a
minute, with no violation left after six iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1033.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Two faults of our own scripts made the first timing figures worthless.

Ideal clocks after the tree
===========================

The global route stage read the constraints without ``::clock_tree_built``,
so the procedure that places port delays at the mean clock arrival did not
propagate the clocks, and every later stage timed ideal clocks. Hold repair
then padded the SRAM inputs against a 0.9 ns hold with no tree under it:

.. code-block:: text

   sram[18].u_sram.u_macro/A_DIN[6]   required 0.93   actual 0.40   slack -0.53
   clock network delay (ideal)

Every stage after the tree now sets ``::clock_tree_built`` before it loads the
database, and reads the constraints again once parasitics are known, so that
the reference register of the port delays is chosen on real arrivals.

Extraction that the timer never saw
===================================

After detailed routing, ``extract_parasitics`` alone left the timer without
wire parasitics. The clock latency fell from about 2.3 ns to 1.5 ns and hold
into the output pair read -0.65 ns. OpenROAD, reading the routed DEF and
extracting the same way, gave the same wrong figure, because it too needs
the SPEF written and read back. With the SPEF round trip the latencies agreed
with the estimates within 0.1 ns:

.. list-table::
   :header-rows: 1

   * - parasitics
     - SRAM 18 clock (ns)
     - its writer's clock (ns)
     - setup WNS (ns)
     - hold WNS (ns)
   * - none
     - 1.55
     - 1.44
     - 0.51
     - -0.65
   * - placement estimate
     - 2.31
     - 2.35
     - 0.40
     - 0.08
   * - global route estimate
     - 2.28
     - 2.30
     - 0.58
     - 0.05
   * - extraction, SPEF read back
     - 2.21
     - 2.23
     - 0.47
     - 0.04

The routed stages now extract, write the SPEF and read it back before they
time anything, and so does the clock report. With both fixes the scratch route
ended with setup slack of 0.47 ns and hold slack of 0.04 ns at the fast
corner, which the ECO stage raised to 0.08 ns with 245 more hold buffers on
434 rerouted nets.
