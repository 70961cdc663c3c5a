===========
Release 2.2
===========

Release 2.2 is ECO 2 on release 2.1's routed layout: gate header bit [29]
(gap) marks the first gate after any dropped ``din_first`` and the first
gate after a core reset, and both version fields are raised by their metal
revision pairs (ID 0xDD5A0308, IDCODE 0x2DD5A001). The change is built in
release 2.1's spare cells alone, so only metal and via layers differ.

What changed
============

* ``eco/eco2_gap_flag.patch`` on ``rtl/``, applied under ``build/eco2/rtl``
  by ``make eco2-rtl``. ``capture`` keeps a low-active record
  ``gate_gap_n`` beside ``count_dropped``: the core reset and a drop clear
  it, the registered ``gate_start`` sets it. ``out_builder`` takes it per
  gate parity beside ``gate_sets`` and at the handoff beside ``stream_set``,
  and puts its inverse in ``gate_word`` bit 29. Release 2.1 still builds
  from ``rtl/``.
* The record is kept low-active because the spare flops reset to 0, so the
  RTL has the same registers as the layout.
* ``flow/eco2.tcl`` starts from release 2.1's ``final.odb``, finds the
  anchor registers and nets by name and structure, and picks for each group
  of cells the nearest grid cluster that holds the kinds it needs. The
  parity select is read off the gate that loads ``stream_set``, so the gap
  bits are selected exactly as the set bits are. Shared procedures of the
  trial and ECO 2 stand in ``flow/metal_eco.tcl``.
* ``signoff/ddma_sep_2_2.toml``: the patched RTL for the bench and the RTL
  check, the patched RTL synthesized anew (``build/synth_2_2``) as the
  equivalence reference, ``[frozen]`` from release 2.1's final DEF keeping
  base layers, pins and outline, and goals of 0 cells added, removed,
  resized and moved, at most 43 nets rerouted and ``power_mw`` at most
  158.9 mW. The power goal was committed with the stage, before its first
  run (commit ``1773eca``); the rerouted-net goal came from that run.
* The top-level smoke unit bench runs on release 2.2's RTL, so its model
  call now expects the gap bit on the first gate after the reset.
* The project's checks take the stage's list of used spares
  (``build/eco2/used_spares.txt``) and count those as function; a spare in
  use that the list lacks fails each of them. The scan check holds the
  traced lengths to ``views/release_2_2/scan_chains.tsv``.

ECO stage
=========

The stage on commit ``1773eca`` (8 threads, about 4 minutes) used 11
spares and no delay cell, clock gate or clock buffer:

.. list-table::
   :header-rows: 1

   * - kind
     - used
     - cells
   * - ``sdfrbpq_1``
     - 4
     - ``r10c10_flop0`` (record), ``r09c13_flop0`` and ``flop1`` (parities), ``r08c13_flop0`` (stream)
   * - ``nor2_1``
     - 2
     - ``r10c10_nor0``, ``nor1``
   * - ``buf_4``
     - 1
     - ``r10c10_buf0``
   * - ``mux2_1``
     - 1
     - ``r08c13_mux0``
   * - ``inv_1``
     - 2
     - ``r05c15_inv0``, ``inv1``
   * - ``a21oi_1``
     - 1
     - ``r05c15_aoi0``

The record's cluster lies 588 um from the parity flops, not 2.6 mm as the
plan assumed, because the capture counters were placed near the block's
middle, so the record's own ``buf_4`` drives the net across and no
repeater was needed. Every new flop's neighbour leaf had room under the
fanout limit of 8 (``stream_set``'s leaf went from 7 to 8 sinks). The flops
joined clk chains 9 and 12 by location (integration notes, *Release 2.2*).
No new input or hop had less than 0.05 ns of hold in the stage's timing, so
no delay cell was placed.

From the stage's log::

    eco2: 0 router violations, 0 antenna violations, 0 cells changed, 42 nets rerouted, 11 spares used
    eco2: 0 slew, capacitance and fanout violations, 0 at the start
    slack func_slow   setup worst    0.280 total      0.000
    slack func_fast   hold  worst    0.080 total      0.000

Sign-off on the ECO layout
==========================

These are runs of parts of sign-off on the layout of commit ``1773eca``;
the whole run with ``--release`` from an empty build has not been made
yet (see Not run).

* ``--only lock,frozen,equiv`` (4 jobs): ``frozen`` PASS 3 of 3 (base
  layers, pins and outline, "0 changes" each), figures 0 cells added,
  removed, resized and moved, 43 nets rerouted. ``equiv`` PASS 6 of 6
  against the resynthesized patched RTL, compared with ``scan_en`` and
  ``scan_mode`` at 0.
* ``--only rtl,structure,crossings,placement,routing,antenna,slack,clocks,
  electrical,sdc,constrained,exceptions,power,ir`` (4 jobs, 2,283 s): 14
  checks passed, slack 63 of 63. The rtl check rests 117 of 52,730 compare
  points on random cycles, as before.
* ``make test`` (8 jobs) on the bench of commit ``595ed42`` and the patch
  of commit ``1773eca``: lock, design, bench (12 runs, 17 of 17), coverage (lines 99.8%,
  branches 99.3%) and mutants passed: 26 of 30 with mutant 7 proved
  equivalent, and 19 of 20.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - setup, func and bist, slow / typical / fast (ns)
     - +0.256 / +2.280 / +2.685
     - +0.256 / +2.280 / +2.685
   * - setup, shift, slow / typical / fast (ns)
     - +21.73 / +22.59 / +23.06
     - +21.73 / +22.59 / +23.06
   * - hold, slow / typical / fast (ns)
     - +0.284 / +0.148 / +0.077
     - +0.284 / +0.148 / +0.065
   * - ``power_mw``
     - 157.31
     - 157.32 (goal 158.9)
   * - IR at full load, VDD / VSS
     - 0.527% / 0.510%
     - 0.527% / 0.510%
   * - wire length (um)
     - 5,877,803
     - 5,881,241
   * - nets rerouted
     - none
     - 43 (goal 43)

The least hold slack of release 2.2 is on a new scan hop, from
``spare_r09c13_flop0/Q`` to ``u_candidate.tag_number[3]/SCD`` at the fast
corner, +0.065 ns in the functional, shift and BIST modes. The stage read
+0.106 ns there, 41 ps more than sign-off, so it placed no delay cell. The
hop still meets hold with 65 ps to spare.

Project checks
==============

``make checks`` on the netlist and parasitics of the sign-off run above,
with the list of used spares:

All of them passed (``build/checks_2_2``)::

    CHECK clock_gating PASS 96.8% of 16515 flops behind a clock gate, 93.8% of 17039 with the 524 spare flops still unused (each at least 90%), 4 used spare flops among the function
    CHECK utilization PASS 63.8% of the core with 3941 spare cells, 62.4% without them and 11 used spares among the cells
    CHECK reset_known PASS 0 unknown of 7655 samples on the RTL, 0 of 7655 on final.v
    CHECK scan_shift PASS 16 chains of 519 to 1064 flops (16442 in all) shifted in 6 s, 524 spare flops on no chain, 4 used spare flops on chains, lengths as views/release_2_2/scan_chains.tsv
    CHECK bist PASS bench bist run passes on final.v, 20 of 20 SRAMs with a whole March test
    CHECK sram_enables PASS 0 faults, accesses per run idle 0, partial_load 29952, full_load 39936, bist 139008, on final.v
    CHECK power PASS idle 4.3% (at most 15%), partial_load 36.8% (at most 50%), bist 33.3% with SRAMs (below 100%) of full load, which is 105.1 mW of cells and 4.2 mW of SRAMs
    CHECK ir_margin PASS VDD 0.66%, VSS 0.64% at 1.25 times the full-load power of 157.3 mW (at most 2%)
    CHECK ir_sram PASS estimate: VDD 0.60%, VSS 0.56% at 1.25 times full_load
    CHECK spare_map PASS 3941 spares unused, 68394 um2 (3.35% of the standard-cell area), 11 used, farthest register 119.0 um from a cluster with an unused spare

The reset check and the BIST run read ID 0xDD5A0308 and IDCODE 0x2DD5A001.
``make equiv`` on ``build/eco2/final.v`` against the patched RTL gave
EQUIVALENT (exit 0) with ``scan_en`` and ``scan_mode`` at 0.
``make checks-bad`` passed: every check failed on its bad input, the new
ones included (a used-spare list naming a cell that is no spare, a spare
that does not exist, a spare twice, a spare still tied off, the trial's
layout with no list, and a chain table one flop short). The bad cases that
simulate the placed netlist run release 2.1's bench, since that netlist is
release 2.1's.
``make abstract-compare`` found 0 differences from release 2.1's abstract in
outline, 455 pins, supply pins and 7 obstructions.

Extra DRC rules
===============

The kit's extra rules ran on release 2.1's final GDS (``make drc-extra-2.1``
on commit ``6e31028``'s layout, 8 threads, 5,995 s): PASS, 862 KLayout rules
and 0 markers, the GDS equal to the database in wires and cells, the SRAMs
taken as black boxes and density not checked. They have not run on release
2.2's GDS (``make drc-extra``, about two hours).

Local CI
========

``.ci/run`` on a clean clone of commit ``f637e01`` with an empty ``build/``
and ``HOME`` (about 37 minutes) rebuilt release 2.1 and ECO 2 from the
committed files: its ECO DEF equals the one above byte for byte, and
``make test``, ``make eco2``, the flow check and ``make equiv``
(EQUIVALENT) passed. Three steps failed and were mended after it, without
a second whole CI run: ``make unit`` (the smoke bench expected bit 29 at 0,
commit ``5e43c1e``) and ``make check-floorplan-bad`` and ``make
spare-map-bad`` (they read the trial layout, which a clean checkout lacks,
commit ``873c233``). All three pass in the working build.

Release run
===========

``make signoff`` on a clean clone of commit ``bd2ef1c`` with an empty
``build/`` and ``HOME`` (sign-off at 3 jobs, started 22:49 UTC on 24
December) rebuilt release 2.1's layout, ECO 2 (102 s) and the hand-off
views, and sign-off passed 25 checks before the kernel killed its main
process for lack of memory soon after the last of them at 2,516 s, while a second sign-off run and the
extra DRC rules of release 2.3 ran beside it. Every check that finished
passed::

    PASS  lock, rebuilt 4/4, design 14/14, size 2/2, structure 7/7,
          placement 3/3, antenna 1/1, equiv 6/6, frozen 3/3, crossings 11/11,
          grid 7/7, lvs 10/10, bench 17/17, parasitics 3/3, electrical 28/28,
          corners 15/15, slack 63/63, rtl 7/7, power 5/5, macros 7/7,
          drc 3/3, routing 6/6, coverage 3/3, ir 2/2, gatesim 24/24
    Killed

The project's checks that followed passed on the netlist that sign-off had
written (clock gating 96.8%, utilization 63.8% / 62.4%, reset_known, scan
with the lengths of the table, BIST 20 of 20, SRAM enables, power ratios
4.3% and 36.8%, SRAM figure 2.00 mW), and the IR margin check failed
because the killed run left no report. Mutants, levels, goals, faults and
record did not run, so the run gives no verdict. Release 2.3 replaces
release 2.2 as a new layout, and this run was not repeated.

Not run
=======

* A whole sign-off with ``--release`` that finished. The run above covers
  every check but mutants, levels, goals, faults and record.
* The kit's extra DRC rules on release 2.2's GDS.
* Power basis (``make power-basis``) on release 2.2. Release 2.1's
  comparison stands: sign-off reads sequential power 1.35 times the check's
  (73.20 against 54.29 mW on the check's window, run record *Release 2.1*,
  Power basis); the project's check is the basis of every share.
