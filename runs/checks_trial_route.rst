===========================================
Project checks on a trial routed netlist
===========================================

Once a first routing of the placement existed (clock tree, hold repair and
detailed routing, with the router's own extracted SPEF), we ran the project's
checks on its netlist to see them work on a routed design before sign-off.
The IR margin needs sign-off's report and was not run. The figures stand until
the checks run on sign-off's final netlist and parasitics.

The bench builds in the repository's simulator only with the ambiguous
``SRAMS`` import resolved (see *First results of the project's checks*), so
the BIST, SRAM and power rows come from the same copy of the bench with that
one change.

.. list-table::
   :header-rows: 1

   * - check
     - placed
     - trial routed
     - run time routed
   * - clock gating
     - 87.8% (FAIL)
     - 87.8% (FAIL)
     - 4 s
   * - utilization
     - 57.9%
     - 60.1% (FAIL, 63 +/- 2)
     - 1 s
   * - known outputs
     - PASS
     - PASS, 0 unknown of 7,655 samples
     - 1 s
   * - scan shift
     - PASS
     - PASS, 16 chains, 16,408 flops
     - 5 s
   * - BIST
     - PASS
     - PASS, 20 of 20 SRAMs
     - 3 s
   * - SRAM enables
     - PASS
     - PASS, 0 enables without access
     - 6 s
   * - idle / full load
     - 6.4%
     - 8.8% (at most 15%)
     - 
   * - partial / full load
     - 37.3%
     - 40.4% (at most 50%)
     - 
   * - BIST / full load, SRAMs included
     - 43.4%
     - 38.3% (below 100%)
     - 139 s for the power check
   * - full-load cell power
     - 90.5 mW, no parasitics
     - 129.4 mW, extracted
     - 

From the full-load power report:

.. code-block:: text

   Group                  Internal  Switching    Leakage      Total
   Sequential             6.05e-02   7.72e-03   5.29e-05   6.83e-02  51.1%
   Combinational          1.10e-02   1.78e-02   5.56e-05   2.88e-02  21.6%
   Clock                  1.53e-02   1.69e-02   7.69e-06   3.23e-02  24.2%
   Macro                  4.17e-03   7.63e-06   1.31e-05   4.19e-03   3.1%
   Total                  9.10e-02   4.25e-02   1.29e-04   1.34e-01 100.0%

All 446,674 pins carried simulated activity, and the SPEF was read without a
warning. The clock tree and the extracted wires raise full load by 43%, and
idle more than that (5.8 to 11.4 mW), since the free-running part of the tree
toggles whatever the load. The ratios stay well inside their limits.

Utilization rose by 2.2 points through tree and repair, less than the 15% of
cell area that the outline allowed for, so the routed block sits at 60.1%,
about three points under the planned 63%.

Each gate-level bench run took 1 to 2 s in full and 4 to 18 s with activity
over its window, so the windows are whole runs of 9 gates and need no
shortening.

Open:

* the IR margin, which needs sign-off's report;
* clock gating, since this layout was made before the configuration sets
  were gated in the RTL (a synthesis of the current RTL gives 95.4%);
* utilization, which is to be read on the signed-off layout.
