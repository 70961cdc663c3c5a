=====================================
First results of the project's checks
=====================================

We ran the project's own checks (see *Project checks*) for the first time
before the block was routed. They ran on a netlist written from the placed
DEF (``build/flow/4_place.def``, scan flops swapped and stitched, no clock
tree, no hold repair) with ``make checks-place``, so power is without
parasitics. Nothing here is a sign-off figure: the checks must run again on
the final netlist and SPEF after sign-off.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
     - run time
   * - clock gating
     - FAIL
     - 87.8% of 16,481 flops behind a clock gate
     - 3 s
   * - utilization
     - FAIL
     - 57.9% of the core at placement, before tree and repair
     - 1 s
   * - known outputs
     - PASS
     - 0 unknown of 7,655 samples on the RTL and on the netlist
     - 1 s
   * - scan shift
     - PASS
     - 16 chains of 519 to 1,060 flops, 16,408 in all
     - 5 s
   * - BIST
     - not run
     - the bench does not build
     - 
   * - SRAM enables
     - not run
     - the bench does not build
     - 
   * - power ratios
     - not run
     - the bench does not build
     - 
   * - IR drop margin
     - not run
     - no sign-off report yet
     - 

Clock gating
============

The synthesized netlist and the placed one give the same share. The largest
groups of flops on a free clock are:

.. code-block:: text

   1496  u_ahb_regs  (clock clk, hclk): set_cal 768, pending_cal 384, response_data 64,
         set_threshold 42, gates_dropped 32, gates_short 32, gates_taken 32, hrdata 32, ...
    297  u_capture  (clock clk): bin_data 256, gate_number 16, since 10, next_bin 8, ...
    162  u_out_builder  (clock clk): dout_data 64, gate_numbers 32, gate_time 18, ...
     28  u_score_store  (clock clk): freeze_gate 16, freeze_count 4, ...

The input register (``bin_data``) and the output register (``dout_data``) are
ungated by design. The per-gate and pending configuration sets in
``u_ahb_regs`` (about 1,250 flops of calibration angle, threshold and stagger)
change only at a commit or at a gate start, yet synthesis gave them no clock
gate. The placed netlist predates the RTL change that gates these sets with
explicit clock gates. A synthesis of the RTL with that change, by the same
script into ``build/checks/synth``, gives:

.. code-block:: text

   16483 flops, 15718 behind a clock gate, 765 on a free clock
   CHECK clock_gating PASS 95.4% of 16483 flops behind a clock gate (at least 90%)

The figure that counts is the one on the signed-off netlist.

Utilization
===========

The placed layout holds 1.95 mm2 of cells and 0.99 mm2 of SRAMs in a core of
5.08 mm2. The outline allows for 15% of tree and repair and 0.03 mm2 of hold
cells on top of the placed cells, so the figure that counts is the one on
``build/flow/final.def``.

Bench runs
==========

The committed testbench does not build yet: two imported packages both give
``SRAMS``, and ``design.json`` lists only ``tb/ddma_sep_tb.sv`` as the bench's
files, while the bench also needs the model, its packages, the AHB and TAP
hosts and its SRAM model. The power, SRAM and BIST checks therefore fail with
that error, as they must.

To try the scripts we built a copy of the bench outside the repository with
that one import resolved and every bench file listed. On the placed netlist
it gave:

.. code-block:: text

   CHECK bist PASS bench bist run passes on 4_place.v, 20 of 20 SRAMs with a whole March test
   CHECK sram_enables PASS 0 faults, accesses per run idle 0, partial_load 29952,
         full_load 39936, bist 84736
   full_load: cells 90.46 mW, SRAMs 4.18 mW, over 9 gates of 512 cycles
   idle: cells 5.80 mW, SRAMs 0.01 mW, over 3974 cycles
   partial_load: cells 33.73 mW, SRAMs 2.65 mW, over 9 gates of 512 cycles
   bist: cells 8.94 mW, SRAMs 32.17 mW, over 10 SRAMs over 2559 cycles and 10 SRAMs over 2559 cycles
   CHECK power PASS idle 6.4% (at most 15%), partial_load 37.3% (at most 50%),
         bist 43.4% with SRAMs (below 100%) of full load

These took 3 s, 5 s and 86 s. Every gate-level bench run took 2 s or less, so
no shortened window was needed. The scan, known-output, BIST and full-load
SRAM runs also passed on a netlist written from a trial clock-tree database,
so the zero-delay runs keep every bit behind the clock tree.

The SRAM figures are estimates (see *Project checks*, Power ratios). Counted
from the accesses instead, at the Liberty's 28.0 pJ a write and 22.0 pJ a
read, a full-load gate of 2,560 writes and 512 reads in 512 cycles draws about
26 mW of SRAM power, not 4.2 mW, and a BIST group of ten SRAMs about 40 mW.
BIST then stays at about 42% of full load, SRAMs included.

Bad inputs
==========

``make checks-bad`` passed with the same copy of the bench: each check failed
on its case in ``tests/cases/`` for the stated reason. Without it the SRAM,
BIST and power cases fail at the bench build instead, so the target fails.

Open
====

* Every figure above must be taken again on the routed netlist with the
  extracted parasitics, and the IR margin on the sign-off report.
* The bench must build from ``design.json`` before the power, SRAM and BIST
  checks can give a result in the repository.
* Clock gating misses 90% by 2.2 points on the placed netlist and passes with
  95.4% on a synthesis of the current RTL.
