===============================================
First equivalence check of the final netlist
===============================================

We ran ``make equiv`` and ``make equiv-bad`` on the final netlist of commit
``13a937a`` (``build/flow/final.v``, routed and through the ECO stage, with
scan flops swapped in and stitched into 16 chains). The RTL is written as one
flat reference without ``scan_out``, and a copy of the netlist loses the same
port. Both sides hold ``scan_en`` and ``scan_mode`` at 0, which is the
functional mode. The 20 SRAMs are compared at their pins.

Results
=======

.. list-table::
   :header-rows: 1

   * - run
     - result
     - proof
     - make target
   * - ``equiv``, final netlist
     - proved equal, no point left open
     - 43 s on 4 threads, 90 s of CPU, 0.8 GB
     - 44 s
   * - ``equiv-bad``, first NAND of the netlist turned into a NOR
     - difference found at ``hreadyout``, with the changed gate named as the
       cause
     - 82 s
     - 86 s

.. list-table::
   :header-rows: 1

   * - figure
     - RTL
     - netlist
   * - inputs
     - 336
     - 336
   * - outputs compared (without ``scan_out``)
     - 101
     - 101
   * - SRAM pins compared
     - 3,080
     - 3,080
   * - flop bits
     - 16,519
     - 16,483
   * - clock gates
     - 20
     - 150

The verdict lines are kept in ``tools/excerpts/equivalence_first.txt``.

Settings
========

The first job read the synthesis hints and, as they ask, treated library
clock gates as enables. The clock gate setting changed nothing in this job,
and the check refused it once it was told to drop or guess nothing. We
removed it, so the pass claims more. The hints decided none of the points on
the routed netlist and made the proof slower, so the job no longer reads them
(the run with hints was made before the no-guess setting was added):

.. list-table::
   :header-rows: 1

   * - job
     - proof
     - peak memory
   * - with the synthesis hints
     - 104 s
     - 1.7 GB
   * - without them
     - 43 s
     - 0.8 GB

Both passed. A job that still has ``scan_out`` on the netlist is refused, so a
change in the netlist writer's format fails the check.

What is not proved
==================

* Glitches on clocks and resets are not looked for, and the crossings between
  ``clk``, ``hclk`` and ``tck`` are not judged, because the check runs with its
  rule for several clocks turned off. Sign-off checks the crossings.
* Only the functional mode is compared. The scan path is covered by the scan
  shift simulation, and the SRAM macros, seen here only at their pins, by the
  BIST simulation.
* Registers are matched by behaviour, not one to one, and the RTL may start in
  any state that serves. The reset sequence itself is not compared.
* One netlist instance is dropped and six cells that only load a net (the
  antenna diodes) are let off. Both are within what the check allows when it
  is told to guess nothing.

Note that 36 register bits of the RTL have no flop in the netlist, although
synthesis is told to keep every register. The proof shows that no output
depends on them, but sign-off's own RTL check may still count them:

* ``iteration[10].residual.kept[2:0]`` in each of the ten rotators (the eight
  lanes and the two in ``u_out_builder``), 30 bits
* ``x[12][0]`` and ``y[12][0]`` of both rotators in ``u_out_builder``, and
  ``valid[12]`` of ``u_rotator_odd``
* ``u_out_builder.angle_transmitter[0]``
