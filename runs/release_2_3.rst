===========
Release 2.3
===========

Release 2.3 has release 2.2's function in a new layout. It mends three
faults of release 2.2: a core reset at the end of a BIST run lost the result
and could report a failed run as a pass, MBIST_STATUS read 0 for one capture
at the end of a run, and no chip strap could reach the supply taps. It reads
ID 0xDD5A0408 and IDCODE 0x3DD5A001.

Faults
======

* A core reset at or after the end of a BIST run. ``mbist`` cleared its done
  and fail bits on ``rst_n``, and the TAP's done was the live, synchronized
  done of the core, so a reset after a passing run made MBIST_STATUS read
  0x000000 with the request still high. The TAP copies the fail bits on the
  edge after it first sees done, up to two ``tck`` periods after the core
  raised it, so a reset in that window gave the TAP the cleared bits with
  the result marked valid. With every SRAM failing, a reset between the
  second and third ``tck`` edge after done read 0x000009, a pass.
* A capture at the end of a run. Busy was the synchronized fence, which
  fell on the ``tck`` edge on which the synchronized done rose, while done
  also needed the copy, one edge later. A capture on that edge read
  0x000000. Busy and done also cross in separate flops, which can resolve a
  ``tck`` period apart.
* Supply taps. The abstract blocked every layer over the whole outline, and
  the 10 x 10 um taps sat on the TopMetal2 bars inside it, with the inner
  VSS bar behind the outer VDD bar on the same layer. No chip strap could
  reach a tap without entering an obstruction or crossing the other rail.
  Sign-off's IR analysis feeds ideal sources at the taps, so it passed.

What changed
============

* ``rtl/``: the gap flag of ECO 2 is in the RTL, the ID version is 0x04 and
  the IDCODE version 0x3. ``mbist``'s fail bits have no core reset and only
  a start clears them. ``tap`` shows done and pass from its own copy and the
  request, and holds busy one ``tck`` edge past the synchronized fence and
  while the copy is due.
* The ``bist_fail`` crossing waiver of the sign-off configuration and the
  ``tck`` bound of the constraints state the reason that holds now.
* Testbench: three cases in the ``reset_core`` run (sign-off allows twelve
  runs, so they could not be a run of their own). Case A resets the core
  after a passing run, case B sweeps the fall of ``rst_n`` across the end of
  a run in which every SRAM reads all ones, and case C moves one capture per
  run across the end of a run. The TAP unit bench had expected done to fall
  at a core reset after the run, against the interface document, and now
  expects it kept.
* Grid: each tap is a 10 um TopMetal2 stub from its own bar to the die
  edge, over its own rail's TopMetal1 strap nearest one sixth, one half or
  five sixths of the core width. The VDD bar is cut 20 um wide round each
  VSS stub and bridged on TopMetal1 under the cut (floorplan document,
  *Power grid*). The abstract blocks TopMetal2 except a channel from each
  supply pin to its edge, and sign-off's IR sources sit at the outer end of
  each stub.
* Checks: the abstract comparison checks the reach of every supply pin and
  holds the outline and signal pins to release 2.1's abstract. The
  floorplan check fails on other-rail metal in a channel.
* Build: make builds, judges and hands off release 2.3 alone. ECO 2's patch
  and stage, and the trial metal change, stay in ``eco/``, ``flow/`` and
  ``signoff/``, out of the build and CI; they run at commit ``bd2ef1c``
  (``make release-2.2``).

Tests before and after
======================

The three bench cases ran in one run on release 2.2's RTL and bench
package, and on release 2.3's (simulator, 8 lanes):

.. list-table::
   :header-rows: 1

   * - case
     - release 2.2
     - release 2.3
   * - A, core reset after a passing run
     - 3 of 5 captures wrong, 0x000000 after a 2.75-cycle reset
     - 5 checks, 0 wrong, 0x000009
   * - B, reset swept across the end of a failing run
     - 22 of 56 wrong; 0x000009 (a pass) with ``rst_n`` between e2 and e3
     - 56 checks, 0 wrong; 0xFFFFF1 for every reset after e1
   * - C, one capture per run across the end
     - 1 of 139 wrong; ``000002 000002 000000 000009`` at edges 642 to 645
     - 141 checks, 0 wrong; ``000002 000002 000002 000009``

From the release 2.2 run::

    FAIL cycle 5905: case A, core reset after the run has ended: capture 28.7 clk cycles after rst_n low for 2.75: expected 000009, seen 000000
    FAIL cycle 31185: case C, capture at the end of a run: capture 644 tck edges after the start: expected 000002 or 000009, seen 000000
    case B rst_n between e2 and e3: e4 000009 e33 000000 e62 000000 e91 000000 e169 000000

The abstract comparison on release 2.1's abstract::

    supply pin VSS at 456.76 1876.88 466.76 1886.88 on TopMetal2 cannot be reached from the north edge: its channel 451.76 1876.88 471.76 1908.9 meets the obstruction 0 0 2641.92 1908.9 and 1 more
    CHECK abstract FAIL 0 of 12 ...

and on release 2.3's::

    CHECK abstract PASS 12 of 12 supply pin shapes reachable from the edge, 0 differences in outline and 453 signal pins, supply pins and obstructions left out, antenna figures left out

The floorplan check on the grid before the mend reports 6 failures such as
``FAIL: VDD has TopMetal2 at 7.16 1889.88 2634.76 1899.88 in the channel of
supply pin VSS at x 457.16 to the north edge``, and ``supply channels: 12
pin shapes, 0 crossed by another net`` after it.

One window is left. The TAP sees done through two flops, so a core reset
that falls less than two ``tck`` cycles after the core raised done, before
the TAP has sampled it, leaves the run reading as abandoned (done and pass
0). This was seen with probes in a scratch copy, with ``rst_n`` 35 ns after
the core's done, and is allowed by the interface document. It never reads
as a pass. Case B's fixed phase puts the reset of that period before done
rises, so the bench accepts either outcome there and does not reach the
window.

Layout
======

The flow from synthesis (8 threads) gives 91,081 synthesized cells and
114,659 placed cells, 3,952 of them spares, at 63.5% utilization. Global
route ends with 4 tracks of overflow on 4 gcell edges, and the router with 0
violations. The flow's own timing after its ECO stage::

    slack func_slow setup 0.4729    func_slow hold 0.3115
    slack func_fast setup 2.5798    func_fast hold 0.0919
    router_violations 0

The grid stage prints each tap::

    supply tap VDD north x 507.16 y 1889.88 to 1908.90
    supply tap VSS north x 457.16 y 1876.88 to 1908.90
    supply tap VSS south x 457.16 y 0.00 to 32.02

Record run
==========

Release 2.3 is a new layout, so its figures were first written to
``runs/signoff.csv`` by a whole sign-off with ``--record`` (``make signoff
SIGNOFF_FLAGS=--record``, 3 jobs, on the working build at commit
``9dab18d``, whose layout the release run repeats, beside release 2.2's
release run): **SIGNOFF PASS**, 30
checks passed, ``frozen`` not applicable. Without ``--release`` it also ran
the kit's extra DRC rules. Its mutant draw set mutant 7 aside by rule and
drew another, and caught 26 of 30 and 19 of 20. Every project check and the
abstract comparison passed after it. The rows were committed as
``adccee2``.

Release run
===========

``make signoff`` on a clean clone of commit ``629fd2f`` with an empty
``build/`` and ``HOME``, started 00:53 UTC on 25 December with sign-off at 3
jobs, while the record run above was still in its last checks. Its routed
DEF, abstract and timing views equal the working build's byte for byte. When
the record run had finished, its rows were committed as ``adccee2`` and the
clone was moved to that commit, which changes only ``runs/signoff.csv``,
before sign-off reached its record check. The whole run took 67 minutes::

    PASS  lock 1, rebuilt 4, design 14, size 2, structure 7, equiv 6,
          crossings 11, antenna 1, placement 3, parasitics 3, electrical 28,
          corners 15, slack 63, rtl 7, grid 7, macros 7, lvs 10, bench 17,
          power 5, coverage 3, drc 3, ir 2, routing 6, gatesim 24,
          exceptions 3, constrained 26, clocks 33, sdc 31, mutants 2,
          goals 9, record 20
    SIGNOFF PASS ddma_sep_2_3: 31 passed; not applicable: frozen, levels, faults

Every project check passed after it, the abstract comparison too::

    CHECK power PASS idle 4.4% (at most 15%), partial_load 36.3% (at most 50%), bist 32.8% with SRAMs (below 100%) of full load
    CHECK ir_margin PASS VDD 0.73%, VSS 0.69% at 1.25 times the full-load power of 158.1 mW (at most 2%)
    CHECK bist PASS bench bist run passes on final.v, 20 of 20 SRAMs with a whole March test
    CHECK scan_shift PASS 16 chains of 519 to 1062 flops (16442 in all), lengths as views/release_2_3/scan_chains.tsv
    CHECK abstract PASS 12 of 12 supply pin shapes reachable from the edge, 0 differences in outline and 453 signal pins

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (parts of sign-off on its ECO layout)
     - release 2.3 (release run)
   * - setup, slow / typical / fast
     - +0.256 / +2.280 / +2.685 ns
     - +0.443 / +2.220 / +2.638 ns
   * - hold, slow / typical / fast
     - +0.284 / +0.148 / +0.065 ns
     - +0.300 / +0.164 / +0.089 ns
   * - power_mw (goal)
     - 157.32 (158.9)
     - 158.07 (160.5)
   * - IR at full load, VDD / VSS
     - 0.527% / 0.510%, fed at unreachable taps
     - 0.582% / 0.553%, fed at the stub ends
   * - supply pins reachable from the edge
     - 0 of 12
     - 12 of 12
   * - utilization with / without spares
     - 63.8% / 62.4%
     - 63.5% / 62.1%
   * - mutants
     - 26 of 30, 19 of 20 (``make test``)
     - 26 of 30, 19 of 20
   * - exceptions, excepted endpoints
     - 19, 8,110
     - 19, 8,078

The IR drop rises by about 0.05 points because the supply now enters at the
stub ends instead of on the bars, and the VDD current of each cut passes a
TopMetal1 bridge. The worst points are near the centre of the block, far
from the taps.

Extra DRC rules
===============

``make drc-extra`` on the working build's GDS, which equals the release
run's: PASS, 862 KLayout rules, 0 markers, 3,369 s, the SRAMs taken as black
boxes and density not checked. The record run ran the same rules again
(PASS, 0 markers).

Local CI
========

``.ci/run`` on a clean clone of commit ``adccee2`` with an empty ``build/``
and ``HOME``, beside the release run and at lower priority: every step
passed, rc 0, in about 17 minutes. ``make test`` passed mutants 2 of 2 and
noted that nothing failed under the ``tool:`` row of ``signoff/pending``,
which was then removed. A second run on commit ``531ce67``, after the row
was removed, with the checkout's own ``build/`` as CI has it, passed every
step too (rc 0, about 17 minutes); ``make test`` gave 5 checks passed with
mutants 26 of 30 and 19 of 20.
A third run on commit ``c9a1679``, after the corrections of the core read
waits, the BIST drain and the commit row, passed every step (rc 0, 15
minutes 26 s).
A fourth run on commit ``00db502``, after the faster-clock waits, passed
every step (rc 0, about 17 minutes).

Bad inputs
==========

``make checks-bad``, ``make abstract-compare-bad``, ``make
check-floorplan-bad`` and ``make spare-map-bad`` pass on release 2.3: every
check fails on its bad input. One bad input had to be made stronger. The
routed layout with every spare written twice reads 65.0% on release 2.3
(63.5% with the spares once), which is inside the band of 63 +/- 2 points,
so the utilization check rightly passed it; on release 2.1 it had read
65.3%. The case now writes every spare three times and reads 66.4%, which
fails.

Core read waits
===============

The interface document gave a core read "about six" ``hclk`` cycles and
SCORE_LO 6 to 11 (eight lanes) or 6 to 15 (sixteen), with no wait for a core
read behind another. The slave answers a core read only once the previous
read's acknowledge has been seen low, as it does for a commit behind a
commit. A probe run of release 2.3's RTL measured it. The probe was a scratch
copy of the bench with one extra run, outside the tree: gates of eight
targets at the full rate, then 50 rounds of a core read, ``k`` reads of ID
and a second core read for every pair of STATUS, GATES_TAKEN and SCORE_LO,
with 0 to 11 idle ``hclk`` cycles between lists, and then the same behind a
SCORE_LO read that ends with ERROR under BIST. Waits of the second read:

.. list-table::
   :header-rows: 1

   * - ``k``
     - STATUS, counters
     - SCORE_LO, 8 lanes
     - SCORE_LO, 16 lanes
     - behind an ERROR
   * - 0
     - 7
     - 9 to 13
     - 9 to 17
     - 6
   * - 1
     - 6
     - 8 to 12
     - 8 to 16
     - 5
   * - 2
     - 5
     - 7 to 11
     - 7 to 15
     - 4
   * - 3 to 6
     - 4
     - 6 to 10
     - 6 to 14
     - 4

So, at the bench's one clock phase (``clk`` at exactly twice ``hclk``, each
``hclk`` edge 1.425 ns before a ``clk`` edge), the request rises on the third
``hclk`` edge after the edge that completed the earlier read, or the second
after an ERROR, as the RTL's decision on the synchronized acknowledge gives.
The interface document (*Transfers* and *Waits*) now states this rule and the
figures, and the integration notes' BIST procedure and the shared-resources
table state the end of the drain and of a commit in flight as the design has
them. The RTL is unchanged.

Core read waits with a faster clk
=================================

A second probe run, on a new scratch copy of the bench outside the tree, ran
``clk`` at periods from 6.235 to 6.245 ns against ``hclk`` at 12.5 ns, so
that the phase between the clocks sweeps a whole ``clk`` period every 210 to
620 ``hclk`` cycles. It did the same rounds with gates of 8, 10 and 12
targets at eight and sixteen lanes, two rounds behind a SCORE_LO ERROR in
each of 1 to 150 BIST runs, and on an idle datapath two writes of 1 to
COMMIT with ``k`` ID reads between them. The same runs at 6.25 ns gave the
figures of the section above, and 7, 6, 5 and 5 cycles for the second
COMMIT. Waits of the second transfer at 6.235 to 6.245 ns, from 1,272 to
38,280 samples a cell:

.. list-table::
   :header-rows: 1

   * - ``k``
     - STATUS, counters
     - SCORE_LO, 8 lanes
     - SCORE_LO, 16 lanes
     - behind an ERROR
     - COMMIT behind COMMIT
   * - 0
     - 6 to 7
     - 8 to 13
     - 8 to 17
     - 5 to 6
     - 6 to 7
   * - 1
     - 5 to 6
     - 7 to 12
     - 7 to 16
     - 4 to 5
     - 5 to 6
   * - 2
     - 4 to 5
     - 6 to 11
     - 6 to 15
     - 3 to 4
     - 4 to 5
   * - 3 to 6
     - 3 to 4
     - 5 to 10
     - 5 to 14
     - 3 to 4
     - 4 to 5

A STATUS or counter read alone waited 3 to 4 cycles, SCORE_LO alone 5 to 10
and 5 to 14, and a COMMIT alone 4 to 5. Every upper figure is the one at
6.25 ns and every lower one is one cycle less. The acknowledge rises, and
falls, on the third ``clk`` edge after the request changes, ``d + 2 T_clk``
after it with 0 < ``d`` <= ``T_clk``. With ``T_clk`` below ``T_hclk / 2`` and
``d < T_hclk - 2 T_clk`` that comes before the next ``hclk`` edge, and the
slave sees it one edge early. That takes under 0.5% of the phases at
6.235 ns. The interface document (*Transfers* and *Waits*) now gives the
lower figures for core reads and for a commit behind a commit. The runs
without the COMMIT pairs ended with BENCH PASS. The runs with them failed
the bench's STATUS check at the end, because the bench's model does not
follow commits that the probe writes directly.

Not run
=======

* No bench run checks the waits of core reads beyond "more than none", and
  no bench run has ``clk`` at a period other than 6.25 ns. The figures above
  come from the probe runs alone.
* Power basis (``make power-basis``) on release 2.3.
* The window in which a core reset within two ``tck`` cycles after done
  leaves the run abandoned is not reached by the bench.
