===========
Release 2.4
===========

Release 2.4 is release 2.3 with the two TopMetal2 supply bars of each edge
5 um apart instead of 3 um. Its RTL, function, ID (0xDD5A0408) and IDCODE
(0x3DD5A001) are release 2.3's.

Fault
=====

The grid stage draws two 10 um bars on each of the north and south edges,
the outer VDD bar cut round each VSS stub. With 3 um between the bars, each
of the four pieces of the outer bar on an edge ran beside the inner bar over
440 to 880 um. The kit asks for 5 um beside TopMetal2 wider than 5 um over a
run of more than 50 um (TM2.bR), one of its recommended rules. The
platform's technology LEF has no such rule, so neither the grid stage nor
the router kept it, and no DRC run of the project reported it. Release 2.3's
GDS has eight such gaps::

    ddma_sep_2_3:drc:rule/TM2.bR: 8 of 'Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um' at (233.66, 20.52) in ddma_sep, (907.16, 20.52) in ddma_sep, (1757.16, 20.52) in ddma_sep and 5 more

The grid settings already kept 5 um round each tap (``tap_clearance``), but
not between the bars. Every earlier release has the same bars, uncut before
release 2.3, so they break the rule too. That follows from their settings,
and the rule was not run on their GDS.

What changed
============

* ``flow/settings.tcl``: ``bar_spacing`` is 5.0. The outer bar moves 2 um
  out, to 7.02 um from the north and south edges, and the straps that end
  on it reach 2 um further. The taps keep their places, so the VDD pins end
  at 17.02 um (south) and start at 1891.88 um (north), and the IR sources of
  the sign-off configuration, 5 um in from the edges, stay on the stubs.
* ``signoff/rules/topmetal2.drc``: TM2.bR as a DRC rule of the project's
  own, which the release 2.4 configuration adds to sign-off's DRC
  (``own/topmetal2``). It takes the parts of TopMetal2 wider than 5 um and
  marks each gap under 5 um to any TopMetal2 over a run of more than 50 um,
  as a transparent check, merging the two edge pairs of a gap into one
  marker. ``make drc-own-bad`` (in CI) runs it on four written pairs of
  lines and expects one marker, at the 3 um gap between the 10 um bars.
* The bad inputs of the floorplan check and the abstract comparison (an
  uncut VDD bar and a VDD pin over a VSS channel) follow the new outer bar
  and VDD pins.
* Build: ``signoff/ddma_sep_2_4.toml``, ``views/release_2_4/`` and the
  Makefile's release. ``make release-2.3`` rebuilds release 2.3 from commit
  ``a3524e2``.

The rule run alone (KLayout in batch mode, 12 s) on the GDS of release 2.3,
built again from commit ``a3524e2``, gives eight markers, the first three at
the places above::

    polygon: (16.16,19.02;20.16,22.02;451.16,22.02;447.16,19.02)
    polygon: (467.16,19.02;463.16,22.02;1351.16,22.02;1347.16,19.02)
    polygon: (1367.16,19.02;1363.16,22.02;2151.16,22.02;2147.16,19.02)

and none on release 2.4's. Sign-off's DRC alone (``--only drc``, main
rules, 957 s) on release 2.3's DEF and GDS, with a configuration that adds
the rule to release 2.3's and is not committed, fails on it alone::

    FAIL  drc          4 of 5 items passed, 957 s
            fail own/topmetal2/TM2.bR: 8 of 'Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um' at (233.66, 20.52) in ddma_sep, (907.16, 1888.38) in ddma_sep, (1757.16, 1888.38) in ddma_sep and 5 more

Without ``transparent`` the same rule gives no marker on release 2.3's GDS,
because the edges of each wide part lie on the edges of the metal it was
taken from.

Layout
======

Only TopMetal1 and TopMetal2 shapes differ between the grids of release 2.3
and release 2.4. The placement and clock tree stages, run on both grids,
give equal DEFs. The repair in the global route stage moves cells away from
the rails with the most static drop, which it takes from the grid itself, so
the move depends on the bars. It moves 229 cells in both, to places that
differ (HPWL 5,309,310.8 against 5,309,317.3 um after it), and the routes
and the later repairs follow from there. The flow's own figures after its
ECO stage::

    slack func_slow setup 0.5861    func_slow hold 0.2347
    slack func_fast setup 2.5159    func_fast hold 0.0761
    slack shift_fast hold 0.0637
    router_violations 0
    cells 114385    utilization 0.6351

Global route ends with 4 tracks of overflow on 4 gcell edges, as in release
2.3. The grid stage prints each tap::

    supply tap VDD north x 507.16 y 1891.88 to 1908.90
    supply tap VDD south x 507.16 y 0.00 to 17.02
    supply tap VSS south x 457.16 y 0.00 to 32.02

Record run
==========

``make signoff SIGNOFF_FLAGS=--record`` (3 jobs) on the working build of
commit ``0c96f2d``: **SIGNOFF PASS**, 30 checks passed, ``frozen``,
``levels``, ``faults`` and ``record`` not applicable, in 5,938 s. Without
``--release`` it also ran the kit's extra DRC rules, with the project's
rule::

    PASS  drc          4 of 4 items passed, 5501 s
          own/topmetal2: 1 rules ran; deck: ran 862 KLayout rules
    PASS  ir           drop/VDD 0.56269 % (at most 1.6), drop/VSS 0.55306 %
    PASS  mutants      26 of 30 caught, 1 set aside; control 19 of 20 caught
    SIGNOFF PASS ddma_sep_2_4: 30 passed; not applicable: frozen, levels, faults, record

Every project check and the abstract comparison passed after it::

    CHECK power PASS idle 4.4% (at most 15%), partial_load 36.3% (at most 50%), bist 32.8% with SRAMs (below 100%) of full load, which is 105.7 mW of cells and 4.2 mW of SRAMs
    CHECK ir_margin PASS VDD 0.70%, VSS 0.69% at 1.25 times the full-load power of 158.1 mW (at most 2%)
    CHECK scan_shift PASS 16 chains of 519 to 1062 flops (16442 in all), lengths as views/release_2_4/scan_chains.tsv
    CHECK abstract PASS 12 of 12 supply pin shapes reachable from the edge, 0 differences in outline and 453 signal pins

Its rows were committed as ``09b8cb0``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3 (release run)
     - release 2.4 (record run)
   * - TM2.bR markers
     - 8 (the rule run alone)
     - 0 (in sign-off's DRC)
   * - setup, slow / typical / fast
     - +0.443 / +2.220 / +2.638 ns
     - +0.539 / +2.087 / +2.563 ns
   * - hold, slow / typical / fast
     - +0.300 / +0.164 / +0.089 ns
     - +0.243 / +0.134 / +0.064 ns
   * - power_mw (goal)
     - 158.07 (160.5)
     - 158.08 (160.5)
   * - IR at full load, VDD / VSS
     - 0.582% / 0.553%
     - 0.563% / 0.553%
   * - placed cells, utilization
     - 114,659, 63.5%
     - 114,385, 63.5%
   * - wire length
     - 5.865 m
     - 5.866 m
   * - mutants
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The worst setup path is the same one as in release 2.3, from
``u_sample_fetch.phase[3]`` into ``u_out_builder``. The worst hold path is
the scan input of ``u_sample_reg.samples[814]`` from
``lane[2].u_rotator_lane.rotator.x[0][17]`` at the fast corner, +0.064 ns in
every mode. The drop on VDD falls by 0.02 points. The VDD stubs are 2 um
shorter and the repair's moves differ, and the two causes were not
separated.

Release run
===========

``make signoff`` on a clean clone of commit ``09b8cb0`` with an empty
``build/`` and ``HOME``, started 03:11 UTC on 26 December with sign-off at 3
jobs, after the record run had ended: 74 minutes in all, 61 of them in
sign-off. Its routed DEF, abstract and timing views equal the working
build's byte for byte, and every figure equals the record run's::

    PASS  rebuilt 4, design 14, size 2, structure 7, placement 3, equiv 6,
          antenna 1, crossings 11, grid 7, lvs 10, drc 4, rtl 7, coverage 3,
          macros 7, bench 17, power 5, parasitics 3, electrical 28,
          corners 15, slack 63, routing 6, gatesim 24, ir 2, exceptions 3,
          constrained 26, clocks 33, sdc 31, mutants 2, goals 9, record 20
    N/A   lock         no locked limits beside the clone to compare with
    SIGNOFF PASS ddma_sep_2_4: 30 passed; not applicable: lock, frozen, levels, faults

Its DRC ran the kit's 590 main rules and the project's TopMetal2 rule, with
no marker, and left out the extra rules, as at every release of this size.
Every project check and the abstract comparison passed after it, with the
record run's figures.

Local CI
========

``.ci/run`` on a clean clone of commit ``4f81b4a`` with an empty ``HOME``
and the checkout's own ``build/``, beside the release run and at lower
priority: every step passed, rc 0, in about 19 minutes. ``make test`` gave
SIGNOFF PARTIAL with design, bench, coverage and mutants passed (26 of 30
and 19 of 20, the same survivors), and ``make drc-own-bad`` passed in 3 s.
A second run on commit ``141e40c``, after the records and the README,
passed every step too (rc 0, about 21 minutes).

Bad inputs
==========

``make check-floorplan-bad`` and ``make abstract-compare-bad`` pass on
release 2.4 with their cases moved to the new outer bar and VDD pins, and
``make drc-own-bad`` passes: the rule marks the one gap that breaks TM2.bR
in its case. Before the cases were moved, both targets stopped at their
check that the edit had changed the file.

Not run
=======

* The project's TopMetal2 rule was not run on the GDS of releases 1.0 to
  2.2. Their bars have the same width and spacing, so they break TM2.bR too.
* The kit's other recommended rules (npn13G2.bR, Pad.fR and MIM.gR, on
  bipolar emitters, bond pads and MIM area) were not run alone. The block
  has no bipolar device, bond pad or MIM capacitor.
