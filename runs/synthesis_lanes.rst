===========================================
First synthesis and the choice of LANES
===========================================

The first full-size synthesis of the complete RTL (commit ``dfeda78``, 16
lanes) was run with the slow-corner Liberty, the technology LEF for wire
estimates, registers kept and clock gates inferred below the root gates.

.. code-block:: text

   cells 160320
   registers 22869
   area 3416274.535
   the clock of 6.25 ns is met with 0.16 ns to spare, by an estimate of the layout

The sixteen rotator lanes alone are about 98,000 cells, 6,200 each, of which
the 13-stage rotator is 4,200. At 160,000 cells the block is above what one
sign-off run at this node fits on the machine (about 150,000), and far from
the planned 100,000 instances.

With ``LANES`` set to 8 (commit ``b68508e``) the same script gives:

.. code-block:: text

   cells 105459
   registers 16481
   area 2638489.2
   the clock of 6.25 ns is met with 0.15 ns to spare, by an estimate of the layout

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area (mm2, with SRAMs)
     - cycles per gate
     - latency (cycles)
   * - 16
     - 160,320
     - 22,869
     - 3.42
     - 256
     - 368
   * - 8
     - 105,459
     - 16,481
     - 2.64
     - 512
     - 432

We set ``LANES`` to 8: it is the nearest to 100,000 instances, it fits one
sign-off run, and the specification accepts 8 to 16 lanes. A gate then takes
512 cycles, and the input may start a new gate at most once every 512 cycles.

What this leaves open:

* The share of flops behind clock gates falls from 91.2% at 16 lanes to about
  88% at 8, because the ungated registers (AHB shadows, configuration sets,
  port registers) do not scale with the lane count. The configuration
  registers need explicit gates to reach 90%.
