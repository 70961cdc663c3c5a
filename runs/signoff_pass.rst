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
