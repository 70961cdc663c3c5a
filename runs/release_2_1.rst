===========
Release 2.1
===========

Release 2.1 has the function of release 2.0 in a new layout that carries
spare cells and a metal revision, so that a change after tapeout needs only
metal masks and the silicon can still be told apart. Both version fields are
drawn as tie pairs, 3,952 spare cells stand in 196 clusters, and a trial
metal-only change on the routed database used each kind of spare once.

What changed
============

* ``rtl/metal_revision.sv`` holds one version bit as a tie-high and a
  tie-low cell, both kept with their nets, only one connected. The AHB ID
  version field (bits [15:8], 0x02) and the IDCODE version field (bits
  [31:28], 0x1) take 8 and 4 instances. Release 2.1 reads ID 0xDD5A0208 and
  IDCODE 0x1DD5A001, as release 2.0.
* ``flow/spares.tcl`` places the spares after global placement and scan
  stitching: 176 clusters on a 16 by 11 grid and a group of two delay cells
  and a ``buf_4`` in front of each SRAM's pin edge (floorplan document,
  *Spare cells*). Gates and ties are dont_touch from creation, flops from
  the clock tree on, and the revision ties and their nets from the
  floorplan on.
* Every stage ends with ``check_provisions``, which finds the 12 revision
  pairs and every spare of ``build/flow/spares.txt`` and stops the build on
  a missing or changed cell.
* The clock gating, scan, floorplan, utilization and gate-level checks count
  spares apart by their prefix. The testbench and the reset check take each
  version from one constant of the release package.
* Outline, pins (from release 1.1's abstract, which equals release 2.0's),
  macro placement, grid and taps are release 2.0's. The power goal of
  161.1 mW (release 2.0's 157.93 mW plus 2%) was committed before the first
  layout (commit ``fd61852``).

Layout
======

The flow's own figures (commit ``4c17961``, 8 threads, about 13 minutes from
synthesis to GDS), against release 2.0's run R2.0:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup WNS after the clock tree, slow (ns)
     - 0.561
     - 0.353
   * - setup WNS after the ECO stage, slow (ns)
     - 0.625
     - 0.280
   * - hold WNS after the ECO stage, fast (ns)
     - 0.103
     - 0.080
   * - overflow after global route
     - 1
     - 4
   * - router violations
     - 0
     - 0
   * - cells
     - 109,245
     - 117,057 (3,952 spares)
   * - utilization
     - 62.0%
     - 63.8% (62.4% without spares)

Every stage log from placement on ends with the presence line::

   provisions: 12 revision pairs present, 2 bits on the tie-high, 3952 spares present

The spares push logic aside by their area at each grid point, and the worst
setup path moved from an SRAM read path (+0.635 ns in release 2.0) to
``u_sample_reg.step[4]`` into ``u_sample_reg.bc_i[7]`` (+0.256 ns by
sign-off). It still meets with margin. The ECO stage put delay cells on 77
SRAM inputs that had less than 0.13 ns of hold at the fast corner.

Spare map
=========

``make spare-map`` on the routed layout::

   clusters: 176 on the grid, 20 in SRAM pin zones
   standard-cell area 2038611 um2, spares 3.37% of it
   farthest register: lane[6].u_rotator_lane.rotator.y[6][13]$_DFFE_PP_ at 119.0 um from a grid cluster
   CHECK spare_map PASS 3952 spares, 68715 um2 (3.37% of the standard-cell area), farthest register 119.0 um from a cluster (at most 120)

The counts by kind are in the floorplan document (*Spare cells*), with the
picture ``doc/spares.png``. 66 of the 176 grid points fell into a macro, a
halo, a closed strip or an SRAM pin zone and moved to the nearest free
point; the farthest register is still within the 120 um reach.

Equivalence
===========

``make equiv`` on the final netlist (commit ``4c17961``)::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0, scan_mode=0; ... cells of the candidate that only load a net let off: 14

It compared 3,565 points (101 outputs, 3,080 SRAM pins, 384 register
inputs), with 0 open, 0 broken and 0 one-sided, and found no difference. The
candidate holds 17,473 stores against the reference's 16,675: the 528 spare
flops and the spare clock gates are registers that reach no compare point,
so they stand in no mismatch list. The unused revision ties drive nothing and
are compared nowhere either. Sign-off's ``equiv`` check passed on the same
netlist (6 of 6 items).

Sign-off
========

A run with ``--record`` on the checks that give the recorded figures
(design, bench, size, placement, routing, power, slack, constrained,
exceptions, goals) wrote release 2.1's rows of ``runs/signoff.csv`` (commit
``025e939``). An earlier whole run on the same layout, with the kit's extra
DRC rules in it, was stopped after its first 19 checks had passed, because
the extra rules alone take about 5.3 core-hours.

The release run is ``make signoff`` on a clean clone of commit ``025e939``
with an empty ``build/`` and ``HOME``: synthesis to GDS with 8 threads, the
hand-off views, sign-off with ``--release`` and 3 jobs, then ``make
checks``. It took 7,120 s. Its routed DEF is the first build's byte for byte
(SHA-256 ``6a0e399e...``), and so are the committed views (``rebuilt`` 4 of
4). Every check but one passed::

   PASS  equiv        6 of 6 items passed, 735 s
   PASS  slack        63 of 63 items passed, 3628 s
   PASS  rtl          7 of 7 items passed, 3982 s
   PASS  drc          3 of 3 items passed, 3989 s
   PASS  power        5 of 5 items passed, 4162 s
   PASS  lvs          10 of 10 items passed, 4890 s
   PASS  gatesim      24 of 24 items passed, 5092 s
   PASS  ir           2 of 2 items passed, 5208 s
   FAIL  mutants      1 of 2 items passed, 5874 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 7 (all): rtl/candidate.sv:169: bit 2 of a constant inverted in 'fold_read_index < 8'd192', in the logic of u_candidate.base_bin[5].fold_enable
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL ddma_sep_2_1 (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The model checker's proof of mutant 7 ran under ``prlimit --cpu=20`` and
left an empty log, so it was stopped at the limit, as in the failed release
runs of release 2.0. Three sign-off jobs were not enough this time, and the
trial's sign-off (2 jobs) had run beside the release run until about 15
minutes before that proof started. ``make check-fold-enable`` proves the
mutant equal to the RTL on all 512 inputs. Release 2.1 is therefore not
signed off; the ``tool:`` row in ``signoff/pending`` names the cause.

On the same clean clone and commit, with the machine otherwise idle, a run of
``--only lock,design,bench,coverage,mutants`` with 2 jobs then set mutant 7
aside and passed (``PASS  mutants  2 of 2 items passed, 1090 s``: 26 of 30
over all modules, 19 of 20 in the control draw, survivors 5, 13, 20, 22 and
96). ``--release`` refuses ``--only``, so this run cannot stand in for the
release verdict, and sign-off noted that nothing failed under the pending
row in it. Whether the proof of mutant 7 finishes depends on the load.

A second release run, ``make signoff`` on a clean clone of commit ``2dc43cf``
with an empty ``build/`` and ``HOME``, with nothing else running on the
machine until its proofs of mutant 7 had ended, took 7,226 s and gave the same
layout (SHA-256 ``6a0e399e...``), the same figures and the same verdict: 30
checks passed, every project check passed, and the mutants item failed with 25
of 30. The proof logs show where mutant 7 is lost. For mutant 7 the
checker first tries a spread proof (``pdr`` under ``prlimit --cpu=22``),
started at 04:43:24 and stopped 22 s later with an empty log, and then
``dprove`` under ``--cpu=20``, which also ended with an empty log. In the
mutants run alone with 2 jobs the same spread proof printed ``Property proved.
Time = 15.26 sec`` 21 s after it started, so it finishes within the limit only
by about a second. In the release run two other proofs and a timing audit ran
beside it.

A third release run, on commit ``eaa0391`` with sign-off at 2 jobs, reached
the proofs of mutant 7 141 minutes into sign-off, against 81 minutes with 3
jobs. Only one timing audit ran beside them, and nothing else ran on the
machine. The spread proof started at 07:32:41 and was again stopped at 22 s
with an empty log, and the ``dprove`` after it at its limit::

   cd .../mutants/proofs && prlimit --cpu=22 --core=0 yosys-abc -c 'read_blif spread7.blif; strash; scleanup; &get; &lcorr; &scl; &put; pdr'
   cd .../mutants/proofs && prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof7.blif; strash; miter proof.aig; scleanup; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'

The whole run took 10,419 s, of which sign-off took 9,195 s against 6,005 s
with 3 jobs. It gave the same layout (SHA-256 ``6a0e399e...``) and figures,
every project check passed, and sign-off again passed 30 checks and failed
only the mutants item, with 25 of 30.

Fewer jobs did not save the proof, so ``make signoff`` keeps the three jobs
of release 2.0 (commit ``356451b``). The proof needs about 21 s of a 22 s
limit on this machine, and whether it ends in time does not follow from the
load that we can control. Release 2.1 is not signed off, and the ``tool:``
row in ``signoff/pending`` gives these runs.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.0
   * - setup WNS, func and bist, slow / typical / fast (ns)
     - +0.256 / +2.280 / +2.685
     - +0.635 / +2.161 / +2.607
   * - setup WNS, shift, slow / typical / fast (ns)
     - +21.73 / +22.59 / +23.06
     - +21.98 / +22.70 / +23.11
   * - hold WNS, func and bist, slow / typical / fast (ns)
     - +0.284 / +0.148 / +0.077
     - +0.318 / +0.181 / +0.081
   * - worst setup path
     - ``u_sample_reg.step[4]`` to ``u_sample_reg.bc_i[7]``
     - ``sram[9]`` ``A_DOUT[2]`` to its read register
   * - worst hold path, fast corner
     - ``u_score_select.best[7]`` to ``u_out_builder.queue[25]``
     - ``u_sample_fetch.slot_bins[32]`` to ``u_candidate.count[2]/SCD``
   * - static IR drop, VDD / VSS at full load
     - 0.527% / 0.510%
     - 0.533% / 0.499%
   * - ``power_mw`` (goal 161.1 for 2.1, 170.0 for 2.0)
     - 157.31
     - 157.93
   * - synthesized cells, placed cells, utilization
     - 90,933, 117,037 (3,952 spares), 63.8%
     - 90,427, 109,225, 62.0%
   * - timed endpoints, exceptions, excepted endpoints
     - 111,841, 19, 8,110
     - 111,841, 19, 8,110

The spares add 3,952 cells, whose inputs are tied and which never switch,
and full-load power still fell by 0.62 mW. Sequential power reads 67.31 mW
against release 2.0's 67.64 mW, and leakage 0.13 mW. We did not trace the
rest of the difference, which is within the spread that a new placement and
clock tree give. The kit's extra DRC rules were not run on this layout.

Power basis
-----------

Sign-off 1.6d still notes that nothing fails under the ``tool:`` row on its
power reading, so we compared the two readings again on release 2.1 with
``make power-basis`` (commit ``eaa0391``, on the release runs' routed layout):
sign-off's power over the check's nine steady full-load gates, and the check
over sign-off's whole runs, in mW of standard cells at the slow corner:

.. list-table::
   :header-rows: 1

   * - class
     - sign-off, check's window
     - check, check's window
     - sign-off, whole run
     - check, whole run
   * - clock network
     - 21.31
     - 21.61
     - 19.78
     - 20.06
   * - sequential
     - 73.20
     - 54.29
     - 67.31
     - 49.65
   * - combinational
     - 29.49
     - 29.37
     - 26.83
     - 26.74

::

   PASS  power        5 of 5 items passed, 703 s
           note: activity is counted from 7228.12 to 36028.1 ns of the run's 45707.9
           note: nothing fails under the pending row ddma_sep*:power in signoff 1.6d: remove the row if its fault is mended
   figures: power_mw=168.19

The clock and combinational classes agree within 0.3 mW, and sequential
power reads 1.35 times the check's on both windows, as on release 1.1
(run record *Power of release 1.1 by cause*). The fault is not mended, so
the row stays with these figures.

Project checks
==============

``make checks`` on the release run's final netlist and sign-off's parasitics,
all passing::

   CHECK clock_gating PASS 96.8% of 16511 flops behind a clock gate, 93.8% of 17039 with the 528 spare flops (each at least 90%)
   CHECK utilization PASS 63.8% of the core with 3952 spare cells, 62.4% without them (cells 43.0% of which spares 1.4%, macros 20.9%), target 63 +/- 2 points
   CHECK reset_known PASS 0 unknown of 7655 samples on the RTL, 0 of 7655 on final.v
   CHECK scan_shift PASS 16 chains of 519 to 1062 flops (16438 in all) shifted in 4 s, 528 spare flops on no chain
   CHECK bist PASS bench bist run passes on final.v, 20 of 20 SRAMs with a whole March test, 120 us simulated in 5 s
   CHECK sram_enables PASS 0 faults, accesses per run idle 0, partial_load 29952, full_load 39936, bist 139008, on final.v
   CHECK power PASS idle 4.3% (at most 15%), partial_load 36.7% (at most 50%), bist 33.3% with SRAMs (below 100%) of full load, which is 105.3 mW of cells and 4.2 mW of SRAMs, on final.v with extracted parasitics
   CHECK sram_macro_power PASS macro_mw 2.00 mW per SRAM, derived 2.00 from sram[18].u_sram.u_macro (1.999 mW at full load)
   CHECK ir_margin PASS VDD 0.66%, VSS 0.64% at 1.25 times the full-load power of 157.3 mW (at most 2%), scaled from the sign-off drop
   CHECK ir_sram PASS estimate: VDD 0.60%, VSS 0.56% at 1.25 times full_load with the SRAMs at their access-count power (25.9 mW) drawn at their own pins (at most 2% of 1.08 V)
   CHECK handshake_bounds PASS 533 paths from hclk into clk in the register form and 533 in the clock form, 0 bounded differently; bounds 5.8776, 5.878, 5.8794, 5.8796 ns
   CHECK spare_map PASS 3952 spares, 68715 um2 (3.37% of the standard-cell area), farthest register 119.0 um from a cluster (at most 120)

``make abstract-compare`` against release 2.0's abstract::

   CHECK abstract PASS 0 differences in outline, 455 pins (2 supply pins) and 7 obstructions, antenna figures left out

Trial metal-only change
=======================

``make trial`` (``flow/trial.tcl``) starts from release 2.1's routed
database and writes its results into ``build/trial``, so that no file of the
release changes. It uses each kind of spare once, all but the revision ties
from cluster ``spare_r04c10`` in the lanes' area:

.. list-table::
   :header-rows: 1

   * - change
     - cells and nets
   * - ID version 0x02 to 0x03
     - bit 0: ``_121694_/A2`` moves from the tie-low to the tie-high of
       ``u_ahb_regs.g_id_version[0].u_revision``
   * - IDCODE version 0x1 to 0x2
     - bit 0: ``_133172_/B1`` from the tie-high to the tie-low of
       ``u_tap.g_idcode_version[0].u_revision``; bit 1: ``_133174_/A2`` from
       the tie-low to the tie-high of ``g_idcode_version[1]``
   * - clocked, gated and stitched spare flop
     - ``spare_r04c10_gate0`` takes ``CLK`` from leaf ``clknet_leaf_58__000683_``
       (7 sinks, now 8, 6 um away), ``GATE`` from the cluster's tie-high and
       ``SCE`` from the scan enable; ``spare_r04c10_buf0`` drives the clock of
       ``spare_r04c10_flop0``, whose ``D`` loads the data of
       ``lane[1].u_rotator_lane.rotator.y[8][17]``; the flop sits in the scan
       chain between ``rotator.x[8][6]`` and ``rotator.y[8][17]``, and its
       ``Q`` drives nothing else
   * - hold delay cell
     - ``spare_r04c10_delay0`` before ``spare_r04c10_flop0/SCD``, the worst
       hold endpoint after the first round (0.068 ns at the fast corner, 0.218
       ns after)
   * - gate pair
     - ``spare_r04c10_inv0`` and ``inv1`` in series on ``_055236_``, into
       ``rotator.x[8][7]/D`` (2.65 ns of setup slack after)

The nets were routed incrementally in two rounds, the second after the delay
cell was chosen from the first round's timing. The stage log ends::

   trial: 0 router violations, 0 antenna violations, 0 cells changed, 21 nets rerouted
   trial: flop data spare_r04c10_flop0/D, setup 1.245 ns slow, hold 0.292 ns fast
   trial: flop scan input spare_r04c10_flop0/SCD, setup 5.116 ns slow, hold 0.218 ns fast
   provisions: 12 revision pairs present, 3 bits on the tie-high, 3952 spares present

No diode was added, because ``base_layers`` allows no new cell. Two runs of
the stage gave the same ``final.def``. The stage refused an output folder
equal to the release's and a start database in which a spare had moved.

Mutants 20 and 22
=================

The draw on release 2.1's RTL is release 2.0's. Mutant 20 inverts the
output of ``u_score_select.wait_number[15]`` (``rtl/score_select.sv:50``).
Its load enable is a feedback multiplexer, so the bit toggles on every score
clock edge that does not load it. The score root gate stays open from
``job_strobe`` until the candidate's first scores, and the lane pipeline puts
exactly 18 edges between the two, at 8 and at 16 lanes. Bit 15 toggles 17
times and reads right when ``number`` takes it. No input changes that
distance, because the lanes take no stall and a core reset clears the
candidate before its scores arrive, so no legal input sequence shows the
mutant. The unit bench (``number_bit_15_inverted``) catches it because it
alternates even and odd waits on purpose.

Mutant 22 loads ``write_candidate`` while ``reading`` is low
(``rtl/score_select.sv:110``). Its only reader is the frozen count in
``score_store``, taken on the last score write of a gate. At 8 lanes a
candidate is read out in two passes 11 edges apart, and the register takes
the candidate's own tag on the idle edges between them, so the bench at 8
lanes, which sign-off runs, cannot show it. At 16 lanes a candidate has one
pass, and the register keeps the tag from before the readout. The freeze run
then fails (``FAIL cycle 1507: STATUS with a freeze held: expected 0003018d
under mask ffffffff, seen 0003017d``, a count of 7 for 8), so ``make bench16``
now runs ``freeze`` too and ``make bench16-bad`` holds the mutant. Copies of
both mutant registers beside the real ones over all twelve runs at both lane
counts differed only for 22 at 16 lanes.

A ``make test`` run of the draw on release 2.1's RTL, beside a layout run,
gave 25 of 30 over all modules with mutant 7 stopped at its CPU limit, and
19 of 20 in the control draw, so the ``tool:`` row stays, now under release
2.1's configuration.

Sign-off of the trial
---------------------

``make trial-signoff`` (commit ``b36ea63``, 2 jobs) ran sign-off on the
trial's configuration ``signoff/ddma_sep_2_1_trial.toml``, whose ``[frozen]``
table starts from release 2.1's ``build/flow/final.def`` and keeps
``base_layers``, ``pins`` and ``outline``. The bench ran on the patched RTL
(``eco/trial_2_1.patch``) with the trial's release package::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  antenna      1 of 1 items passed, 339 s
   PASS  frozen       3 of 3 items passed, 404 s
   PASS  bench        17 of 17 items passed, 1036 s
   PASS  parasitics   3 of 3 items passed
   PASS  slack        63 of 63 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF PARTIAL ddma_sep_2_1_trial (not signed off): 14 passed

``frozen`` gave ``base_layers``, ``pins`` and ``outline`` each ``0 changes``,
with the figures 0 cells added, removed, resized and moved and 22 nets
rerouted (sign-off counts one net more than the stage's 21).
Every bench run printed ``release 2.1 trial: ID dd5a03xx, IDCODE 2dd5a001,
feature level 2``. Setup is +0.256 ns and hold +0.077 ns, the same worst
paths as the release, which lie away from the trial's nets. ``make
trial-checks`` ran the reset check and the BIST bench on the trial's
netlist::

   CHECK reset_known PASS 0 unknown of 7655 samples on the RTL, 0 of 7655 on final.v
   CHECK bist PASS bench bist run passes on final.v, 20 of 20 SRAMs with a whole March test, 120 us simulated in 8 s

The reset check's netlist run read ``ID dd5a0308`` and IDCODE ``2dd5a001``
after every reset. Not run on the trial: sign-off's ``goals``, which would
hold those figures to the configuration's goals, equivalence, DRC, LVS, power, IR
and mutants, because the trial is recorded and not released.

What failed or went unchecked
=============================

* All three release runs failed sign-off's mutants item alone, on the
  equivalent mutant 7 at the model checker's CPU limit (see Sign-off), so
  release 2.1 is not signed off.
* The kit's extra DRC rules did not run on release 2.1's layout.
* The trial was not checked for equivalence, DRC, LVS, power or IR, and
  sign-off's ``goals`` did not run on it.
* Scan mode is proved by no equivalence check; the scan shift check covers
  the chains.
* Hold at SRAM inputs at the fast corner rests on the SRAM's -55 C view.
