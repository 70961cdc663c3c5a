============================
Outline from measured growth
============================

Run 2 routed clean and met timing, but at 59.7% utilization, where the
requirements ask for 63%. The floorplan had sized the core for the plan's
allowances: 15% of the synthesized cell area (flops at their scan size) for
the clock tree and repair, and 0.03 mm2 of hold delay cells. We sorted the
cells of the routed DEF by the names that the steps give them:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - area (um2)
   * - synthesized logic and flops, after sizing
     - 94,344
     - 1,774,298
   * - repair and port buffers
     - 16,682
     - 117,386
   * - clock tree, with the SRAM lead buffers
     - 3,166
     - 55,746
   * - hold delay cells
     - 4,271
     - 37,052

Against 1,865,379 um2 after the scan swap, the tree, repair and port buffers
added 4.4%, and the hold cells 0.037 mm2. We set the allowances to 5% and
37,000 um2, which shrinks the core from 2656.8 x 1897.6 um to
2577.6 x 1840.9 um.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - core (um)
     - 2656.8 x 1897.6
     - 2577.6 x 1840.9
   * - spectrum channel height
     - 223.0 um
     - 207.9 um
   * - global route over adjusted capacity
     - 6 tracks on 6 edges
     - none
   * - router violations
     - 0
     - 0
   * - setup WNS, flow, slow corner
     - 0.574 ns
     - 0.455 ns
   * - hold WNS, flow, fast corner
     - 0.059 ns
     - 0.102 ns
   * - cells, utilization
     - 121,394, 59.7%
     - 120,840, 63.4%
   * - hold buffers (tree, global route, ECO)
     - 1,303, 1,456, 270
     - 1,604, 2,203, 400

The smaller core routed without any overflow, because its spectrum block is
shorter while the column gap stays 60 um. The outline moves with every
synthesis until it is frozen, so the sign-off configuration's supply taps
must follow it.
