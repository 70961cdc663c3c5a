===========
Release 2.0
===========

Release 2.0 has the function of release 1.1 and a new layout with less
power. The run record *Power of release 1.1 by cause* found 19.97 mW of
full-load power in registers clocked on cycles where they load nothing, so
the registers got clock gates on their own load conditions, the 428 ``hclk``
handshake registers got their synthesis gates back, and the block was laid
out again in release 1.0's outline, with its pins, macro placement and grid
taps.

What changed
============

* ``rtl/`` took ECO 1 in as one change (commit ``cca5b8f``), the ECO 1 patch
  as it stood, and the bench's release package became release 1.1's. Every
  bench run and the 16-lane runs passed on it.
* 108 register-level gates in the RTL (commits ``8bd2e61`` to ``723f346``):
  eight on the sample register, 64 on the fold table, and the rest on the
  output builder, the lanes' products and score, the register slave's
  counters and read response, and the tags of fetch, capture and the score
  store. Each enable is the register's old load condition, so the enable
  multiplexers went, and synthesis gives 90,447 cells against 103,601.
* Synthesis reads the commit and readback bound on the clock pair
  (``constraints/ddma_sep_synth.sdc``) and infers 130 gates over 529 bits
  again, those of the 428 handshake registers among them. The flow and
  sign-off keep the bound on the launching registers.
* The floorplan places every signal pin from the committed abstract of
  release 1.1, which equals release 1.0's, and the utilization estimate may
  fall to 60% in the frozen outline (it gave 60.7%).

The first build placed the pins anew from the data flow, as release 1.0's
flow did, and ``make abstract-compare`` found 352 of the 453 signal pins
moved (``pin din_data[0]: shapes ... 327.08 ... against ... 317.84``). The
pins now come from the abstract, and the second build's abstract equals
release 1.1's in outline, pins, supply pins and obstructions::

   CHECK abstract PASS 0 differences in outline, 455 pins (2 supply pins) and 7 obstructions, antenna figures left out

Layout
======

The flow's own figures on the second build (commit ``a77bf52``, 8 threads,
about 12 minutes from synthesis to GDS), against release 1.0's run R1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 2.0
   * - setup WNS after the clock tree, slow (ns)
     - 0.365
     - 0.561
   * - setup WNS after the ECO stage, slow (ns)
     - 0.221
     - 0.625
   * - hold WNS after the ECO stage, fast (ns)
     - 0.102
     - 0.103
   * - overflow after global route
     - 3
     - 1
   * - router violations
     - 0
     - 0
   * - cells
     - 123,732
     - 109,245
   * - utilization
     - 64.0%
     - 62.0%

The clock tree stage derives each SRAM's lead over its read registers again,
as it does on every build: all 20 SRAMs lead by 0.435 to 0.690 ns at the slow
corner, against the floor of 0.4 ns. No new gate sits in an SRAM's clock path
or on the SRAM pin registers. The write-data registers of the output builder
and the score store now sit behind a second gate, which launches ``A_DIN``
later; that helps the SRAM input hold and costs setup margin on those paths.

Power by fix
============

The gain of each fix was measured after the clock tree, before routing, on
the power check's basis: the check's bench runs and windows on the netlist of
each build's clock tree stage, without parasitics. The before column is
release 1.0's clock tree database, rebuilt from commit ``b27b50d`` (release
1.1 differs by the ECO's 28 flops). Each row is the flops' clock-pin power and
their share of the leaf drivers, in mW:

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - full load, before / after
     - partial load, before / after
     - idle, before / after
   * - sample register and its job tags
     - 2,075
     - 8.19 / 0.07
     - 2.26 / 0.02
     - 0 / 0
   * - fold table, strength and list
     - 1,560
     - 3.12 / 0.15
     - 3.12 / 0.15
     - 0 / 0
   * - 428 ``hclk`` handshake registers
     - 428
     - 0.95 / 0.00
     - 0.95 / 0.00
     - 0.95 / 0.00
   * - output builder
     - 502
     - 1.63 / 0.33
     - 0.62 / 0.11
     - 0.26 / 0.04
   * - lane products and score
     - 1,008
     - 4.05 / 0.13
     - 1.16 / 0.03
     - 0 / 0
   * - counters and read response
     - 161
     - 0.62 / 0.00
     - 0.62 / 0.00
     - 0.62 / 0.00
   * - fetch, capture and score store tags
     - 162
     - 0.55 / 0.07
     - 0.24 / 0.02
     - 0.13 / 0.00
   * - all of them
     - 5,896
     - 19.11 / 0.74
     - 8.97 / 0.33
     - 1.96 / 0.04

The whole standard-cell power of the two clock tree databases, without
parasitics: full load 105.28 to 87.83 mW, partial load 39.03 to 31.21 mW and
idle 5.36 to 3.79 mW. The clock network class fell from 23.53 to 17.25 mW at
full load, although it now holds 258 clock gates against release 1.0's 43,
and the flops' clock pins from 34.35 to 21.87 mW.

On the routed layouts, with sign-off's slow-corner parasitics, the power
check reads (standard cells, mW, release 1.1's final netlist against release
2.0's):

.. list-table::
   :header-rows: 1

   * - class
     - full load, 1.1 / 2.0
     - partial load, 1.1 / 2.0
     - idle, 1.1 / 2.0
   * - clock network
     - 30.92 / 22.65
     - 13.72 / 10.21
     - 3.66 / 3.18
   * - sequential, clock pins
     - 34.41 / 21.87
     - 14.24 / 8.33
     - 2.61 / 1.33
   * - sequential, data
     - 31.81 / 32.74
     - 10.10 / 10.59
     - 0.15 / 0.10
   * - combinational
     - 29.55 / 28.63
     - 9.69 / 9.19
     - 0.05 / 0.04
   * - standard cells
     - 126.69 / 105.88
     - 47.75 / 38.32
     - 6.47 / 4.66

Full load fell by 20.81 mW (16.4%), partial load by 9.43 mW and idle by
1.81 mW, close to the analysis' estimates of 19.97, 9.43 and 2.14 mW less
the new gates. Idle and partial load are 4.4% and 36.2% of the new full load.
Sign-off's own reading fell further, from 182.65 to 157.93 mW, under the
goal of 170.0 mW, since its extra weight on flop clock energy goes with the
edges that the gates remove.

Sign-off
========

A run with ``--record`` and the checks that give the recorded figures
(design, bench, size, placement, routing, power, slack, constrained,
exceptions, goals) renewed ``runs/signoff.csv`` first (commit ``b463028``).
Three release runs then read every check on the same layout from that
commit. The first (``make signoff``, 8 jobs) and the second (6 jobs) failed
only their mutants item (see Mutants); the third passed:

.. code-block:: text

   signoff run signoff/ddma_sep_2_0.toml -j 3 --release     (third run)
   PASS  drc          3 of 3 items passed, 3289 s
   PASS  slack        63 of 63 items passed, 3661 s
   PASS  power        5 of 5 items passed, 3706 s
   PASS  ir           2 of 2 items passed, 3998 s
   PASS  mutants      2 of 2 items passed, 4624 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ddma_sep_2_0: 31 passed; not applicable: frozen, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 1.1
   * - setup WNS, func and bist, slow / typical / fast (ns)
     - +0.635 / +2.161 / +2.607
     - +0.240 / +2.372 / +2.721
   * - setup WNS, shift, slow / typical / fast (ns)
     - +21.98 / +22.70 / +23.11
     - +21.80 / +22.63 / +23.08
   * - hold WNS, func and bist, slow / typical / fast (ns)
     - +0.318 / +0.181 / +0.081
     - +0.289 / +0.150 / +0.075
   * - worst setup path
     - ``sram[9]`` ``A_DOUT[2]`` to its read register
     - 
   * - worst hold path, fast corner
     - ``u_sample_fetch.slot_bins[32]`` to ``u_candidate.count[2]/SCD``
     - ``set_threshold[9]`` to ``strength[138]/SCD``
   * - clock latency, skew and slew at registers
     - 2.33 ns, 0.557 ns, 91.7 ps
     - 
   * - static IR drop, VDD / VSS at full load
     - 0.533% / 0.499%
     - 0.601% / 0.554%
   * - ``power_mw`` (goal 170.0)
     - 157.93
     - 182.65
   * - timed endpoints, exceptions, excepted endpoints
     - 111,841, 19, 8,110
     - 111,295, 19, 8,100

The SRAM read paths set the setup figure, as in every release, with the
SRAM leads of 0.44 to 0.74 ns that ``make clock-report`` gives on this
layout. The kit's extra DRC rules ran on the same layout with ``make
drc-extra`` (6 threads, 7,001 s): ``PASS drc 3 of 3 items passed``, no marker.
The early sign-off on the placed layout (``make early``) passed as well.

Sign-off's ``rtl`` check, which compares the routed netlist with the RTL,
passes with a note that part of it is not proved::

   note: not a full proof: 542 of 52718 compare points rest on 20000 random cycles (lane[0].u_rotator_lane.cross_i[10], lane[0].u_rotator_lane.cross_i[11], lane[0].u_rotator_lane.cross_i[12] and 539 more)

That is the third release run. On the same netlist the release run from an
empty build (below) left 118 such points, again starting with the lanes'
``cross_i`` registers, so the count differs from run to run. The project's
equivalence check (``make equiv``) on the same final netlist closes them in
the functional mode. It ended with exit 0, ``EQUIVALENT``, and its checker
accepted the certificate for the 101 outputs and the 3,080 SRAM inputs
with registers left free rather than paired, with 0 compare points open and
0 broken, and ``scan_en`` and ``scan_mode`` held at 0. Because no register
pairing is assumed, the registers behind sign-off's unproved points are
covered wherever they reach an output or an SRAM pin. Scan mode is proved
by neither check, as listed under open items.

Project checks
==============

``make checks`` on the final netlist and sign-off's parasitics, after the
first release run:

.. code-block:: text

   CHECK clock_gating PASS 96.8% of 16511 flops behind a clock gate (at least 90%)
   CHECK utilization PASS 62.0% of the core (cells 41.1%, macros 20.9%), target 63 +/- 2 points
   CHECK reset_known PASS 0 unknown of 7655 samples on the RTL, 0 of 7655 on final.v
   CHECK scan_shift PASS 16 chains of 519 to 1062 flops (16438 in all) shifted in 4 s
   CHECK bist PASS bench bist run passes on final.v, 20 of 20 SRAMs with a whole March test, 120 us simulated in 5 s
   CHECK sram_enables PASS 0 faults, accesses per run idle 0, partial_load 29952, full_load 39936, bist 139008, on final.v
   CHECK power PASS idle 4.4% (at most 15%), partial_load 36.2% (at most 50%), bist 33.0% with SRAMs (below 100%) of full load, which is 105.9 mW of cells and 4.2 mW of SRAMs, on final.v with extracted parasitics
   CHECK sram_macro_power PASS macro_mw 2.00 mW per SRAM, derived 2.00 from sram[18].u_sram.u_macro (1.999 mW at full load)
   CHECK ir_margin PASS VDD 0.67%, VSS 0.62% at 1.25 times the full-load power of 157.9 mW (at most 2%), scaled from the sign-off drop
   CHECK ir_sram PASS estimate: VDD 0.61%, VSS 0.59% at 1.25 times full_load with the SRAMs at their access-count power (25.9 mW) drawn at their own pins (at most 2% of 1.08 V)
   CHECK handshake_bounds PASS 533 paths from hclk into clk in the register form and 533 in the clock form, 0 bounded differently; bounds 5.8776, 5.8779, 5.878, 5.8792 ns

BIST through the TAP passes on all 20 SRAMs of the final netlist, so the SRAM
pin registers, which keep their SRAM's gate alone, still load the read data
that the March compare needs.

Mutants
=======

The draw on release 2.0's RTL catches 26 of 30 mutants and 19 of 20 of the
control draw, as on release 1.1. Survivors 20, 22 and 96 are caught by the
unit benches (``make unit-bad``: ``number_bit_15_inverted``,
``candidate_tag_when_idle``, ``readback_address_every_edge``), which
sign-off's draw does not count. No legal input shows 5
(``u_mbist.check_read`` never reset): a core reset lasts at least two edges,
which shift zeros in, the BIST root gate is shut from the first edge after
it, and the next start clears the fail bits before the flag can matter. Nor
13 (``u_capture.in_valid`` never reset): its readers are all masked by
``in_first`` or ``capturing``, which are held in reset and low on the first
edge after it.

Mutant 7 changes the fold enable of base bin 5 from
``fold_read_index < 192`` to ``< 196``. The indices 192 to 195 belong to
base bins 0 to 3, so the enable of bin 5 never changes, and sign-off sets the
mutant aside once its model checker shows that the difference dies. The
checker runs under a CPU limit of 20 s (``prlimit --cpu=20`` in
``mutants/proofs/proof7.log.cmd``) and needs about 17 s on a quiet machine.
In the first two release runs, with the kit's extra DRC rules and more of
sign-off's own checks running beside it, it was stopped at the limit, the
mutant counted as a survivor, and the draw gave 25 of 30 (83.3%, under the
bar of 85%)::

   FAIL  mutants      1 of 2 items passed, 2632 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 7 (all): rtl/candidate.sv:169: bit 2 of a constant inverted in 'fold_read_index < 8'd192', in the logic of u_candidate.base_bin[5].fold_enable

The third run had the machine to itself with three jobs, and every other
item gave the same figures in all three runs.

Sign-off's ``patience`` multiplies its tools' time-outs, so it was set to 3
and tried under load. Each ``make test`` below ran with 8 jobs in a clean
clone of commit ``68322c2`` (empty ``build/`` and ``HOME``), the first one
beside the kit's extra DRC rules and the others beside a whole sign-off run
with 8 jobs and its own ``--out`` on the release layout. Runs B to D had
``patience = 3`` and the mutants row taken out of ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - run
     - beside it
     - ``patience``
     - draw over all modules
     - control draw
     - mutant 7
   * - A
     - extra DRC rules
     - none
     - 26 of 30
     - 19 of 20
     - set aside
   * - A2
     - whole sign-off run
     - none
     - 25 of 30
     - 19 of 20
     - survivor
   * - B
     - whole sign-off run
     - 3
     - 26 of 30
     - 19 of 20
     - set aside
   * - C
     - whole sign-off run
     - 3
     - 25 of 30 (FAIL, so ``make test`` failed)
     - 19 of 20
     - survivor
   * - D
     - whole sign-off run
     - 3
     - 26 of 30
     - 19 of 20
     - set aside
   * - E
     - nothing: its own release run with 8 jobs, from an empty build
     - 3
     - 25 of 30
     - 19 of 20
     - survivor

Run E is the release run from an empty build below, with the mutants row
back in ``signoff/pending`` (a release takes no row). The load run's own draw
also left mutant 7 a survivor. In runs A2 to E the
checker's command lines read ``prlimit --cpu=20`` or ``--cpu=22``, with
``patience`` and without it, so the setting does not reach this limit, and
whether the mutant is set aside depends on what else runs on the machine,
sign-off's own checks included. ``make signoff`` therefore runs sign-off with
3 jobs, as in the third release run, whatever the flow's thread count, and
``signoff/pending`` keeps the mutants item over all modules as a
``tool:`` row with these results. The control draw has no row, so ``make
test`` and CI still fail on it. ``make check-fold-enable`` (in CI) shows the
mutated enable equal to the RTL's on all 512 inputs of valid bit and read
index, and fails on a bound of 200, which differs at index 197. The
``patience`` setting stays, as sign-off advises for a design of this size.

Release run from an empty build
===============================

The release build was then repeated as a new user would run it: a clean
clone, an empty ``build/`` and ``HOME``, and ``make signoff``, which builds
synthesis to GDS with 8 threads and the hand-off views, runs sign-off with
``--release`` and then ``make checks``. The first such run (commit
``1420ce3``, sign-off with 8 jobs, 60 minutes) failed only its mutants item
(run E above). ``make signoff`` then took 3 jobs for sign-off, and the second
run passed:

.. code-block:: text

   make signoff     (commit 194e93e, empty build/ and HOME, 91 minutes)
   PASS  mutants      2 of 2 items passed, 4677 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ddma_sep_2_0: 31 passed; not applicable: frozen, levels, faults

Both runs rebuilt ``8_eco.def`` with the SHA-256 of the earlier release
build (``5c69cba7...``), and every figure of ``report.json`` equals the
third release run's except the bench's simulation time. The project's checks
gave the same lines as listed under Project checks.

.. list-table::
   :header-rows: 1

   * - figure
     - third release run (``b463028``)
     - empty build, 8 jobs (``1420ce3``)
     - empty build, 3 jobs (``194e93e``)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (mutants only)
     - SIGNOFF PASS
   * - setup WNS, slow / typical / fast (ns)
     - +0.635 / +2.161 / +2.607
     - +0.635 / +2.161 / +2.607
     - +0.635 / +2.161 / +2.607
   * - hold WNS, slow / typical / fast (ns)
     - +0.318 / +0.181 / +0.081
     - +0.318 / +0.181 / +0.081
     - +0.318 / +0.181 / +0.081
   * - ``power_mw``
     - 157.93
     - 157.93
     - 157.93
   * - static IR drop at full load
     - 0.533%
     - 0.533%
     - 0.533%
   * - mutants, all / control
     - 26 of 30, 19 of 20
     - 25 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - ``rtl`` compare points left to random cycles
     - 542
     - 118
     - 118
   * - idle, partial load (project check)
     - 4.4%, 36.2%
     - 4.4%, 36.2%
     - 4.4%, 36.2%

Not run or open
===============

* Hold at the SRAM inputs at the fast corner rests on the SRAM's -55 C view
  and is an estimate, as in every release.
* The clock leaf drivers were not sized down (run record *Power of release
  1.1 by cause*), so no clock net's slew was compared with release 1.1's.
* The typical corner was timed by sign-off only; the flow repairs at the
  slow and fast corners.
* The equivalence check and sign-off's ``rtl`` check compare the functional
  mode only (``scan_en`` and ``scan_mode`` at 0). The chains are exercised
  by the shift simulation through every chain (``make checks``), which is a
  simulation, not a proof.
* Sign-off's draw over all modules stays open under a ``tool:`` row outside
  a release (see Mutants), so CI does not fail on it.
