===========
Release 1.0
===========

Release 1.0 is the clean build of commit ``b27b50d``: a new checkout with an
empty ``build/`` and an empty ``HOME``, on which ``make signoff`` (sign-off
with ``--release``), ``make checks`` and ``make handoff`` ran in one command
with 8 threads, from synthesis to the hand-off in 68 minutes. The kit's extra
DRC rules then ran on the same build with ``make drc-extra`` (4 threads, 78
minutes). The record run before it, run 8, built commit ``ddf1bcd`` the same
way and renewed ``runs/signoff.csv`` with ``--record``; the two commits differ
only in documents and the record, and the release's layout gives the same
figures as run 8's to the last digit that the record keeps.

What changed since run 7
========================

* The outline is fixed in ``flow/settings.tcl`` (die 2641.92 x 1908.90 um,
  core 2577.60 x 1840.86 um); the floorplan stage prints the area estimate
  and fails outside 63% plus or minus 2 points.
* The crossing bounds name their launching registers (428 commit shadows,
  readback address and select registers into ``clk``, 65 response registers
  into ``hclk``, 20 BIST fail bits into ``tck``) instead of whole clocks.
* The ECO stage repairs hold at every SRAM input to at least 0.1 ns at the
  fast corner (target 0.13 ns, ``sg13g2_dlygate4sd2_1``): 576 inputs were
  under 0.13 ns before it.
* The slow and fast SPEF files hold the scaled capacitances under a unit of
  1 PF.

Sign-off
========

``signoff run signoff/ddma_sep.toml -j 8 --release``::

   SIGNOFF PASS ddma_sep: 31 passed; not applicable: frozen, levels, faults
   PASS  slack        63 of 63 items passed, 714 s
   PASS  power        5 of 5 items passed, 1167 s
   PASS  exceptions   3 of 3 items passed, 1351 s
   PASS  mutants      2 of 2 items passed, 2167 s
   PASS  drc          3 of 3 items passed, 2454 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          10 of 10 items passed, 2510 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  record       20 of 20 items passed, 0 s

Worst slack in ns, every mode at every corner, with TNS 0 everywhere:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.240
     - +2.341
     - +2.703
     - +0.291
     - +0.185
     - +0.097
   * - shift
     - +21.802
     - +22.625
     - +23.084
     - +0.291
     - +0.185
     - +0.097
   * - bist
     - +0.240
     - +2.341
     - +2.703
     - +0.291
     - +0.185
     - +0.097

The flow's own figures on the same database after the ECO: setup +0.221 ns
(func, slow), hold +0.102 ns (fast).

Other figures of the same run: 103,363 synthesized cells, 123,712 placed
cells (sign-off's count; the flow's summary counts 123,732, a difference of
20 that was not traced), utilization 63.98%, wire 6.387 m, 0 router violations, DRC 0 on
the main rules, LVS clean, full-load power 142.44 mW (28.22 clock network,
83.85 sequential, 26.98 combinational, 3.40 SRAM, 0.13 leakage), static IR
drop 0.511% at full load, 19 exceptions over 8,086 of 111,106 timed
endpoints, mutants 86.7% (26 of 30) and 90.0% (18 of 20) of the control
mutants caught.

Against run 7: setup +0.148 to +0.240 ns, hold +0.048 to +0.097 ns, power
138.2 to 142.4 mW, placed cells 122,217 to 123,712, excepted endpoints 8,140
of 111,427 to 8,086 of 111,106.

Extra DRC rules
===============

``make drc-extra`` (``signoff run --only drc`` into ``build/signoff_drc_extra``)
on the release build::

   PASS  drc          3 of 3 items passed, 4668 s
   deck: ran 862 KLayout rules
   drc_violations 0

No marker. Sign-off notes that density was not checked; the block holds no
fill, and density is left to the chip (*Integration notes*, Placement and
pins).

Project checks
==============

``make checks`` on the release build's final netlist and sign-off's
parasitics::

   CHECK clock_gating PASS 92.8% of 16483 flops behind a clock gate (at least 90%)
   CHECK utilization PASS 64.0% of the core (cells 43.1%, macros 20.9%), target 63 +/- 2 points
   CHECK reset_known PASS 0 unknown of 7655 samples on the RTL, 0 of 7655 on final.v
   CHECK scan_shift PASS 16 chains of 519 to 1060 flops (16410 in all) shifted in 3 s
   CHECK bist PASS bench bist run passes on final.v, 20 of 20 SRAMs with a whole March test
   CHECK sram_enables PASS 0 faults, accesses per run idle 0, partial_load 29952, full_load 39936, bist 139008
   CHECK power PASS idle 5.1% (at most 15%), partial_load 37.7% (at most 50%), bist 31.8% with
         SRAMs (below 100%) of full load, which is 125.8 mW of cells and 4.2 mW of SRAMs
   CHECK ir_margin PASS VDD 0.64%, VSS 0.61% at 1.25 times the full-load power of 142.4 mW (at most 2%)
   CHECK ir_sram PASS estimate: VDD 0.71%, VSS 0.64% at 1.25 times full_load with the SRAMs at
         their access-count power (25.9 mW) drawn at their own pins (at most 2% of 1.08 V)

Clock gating reads 92.8% against 95.4% on run 7. The cause of the drop was
not traced in this release; the figure stays above the 90% target.

SRAM power
==========

Sign-off and the power check take the SRAMs' power from their Liberty, which
the analysis reads at about a sixth of the access energy: it weights the
energy of ``A_CLK`` by the product of ``A_MEN``, ``A_WEN`` and ``A_REN``'s
duties over all cycles, while the clock gate lets an edge through only on
access cycles (*SRAM power in the full-load analysis*). At full load the
Liberty reading is 4.19 mW and the access counts give 25.93 mW. The cause is
in the analysis' reading, not in the Liberty or the activity, so sign-off's
power and IR figures rest on it; the project's IR check with the SRAMs at
their access-count power stands in (*IR drop with the SRAMs at their access
power*, release 1.0). With the access figure the full load would be about
165 mW, and the idle and partial-load shares fall, since idle has no access
and partial load has fewer.

Hand-off
========

``make handoff`` on the release build (sizes in bytes):

.. list-table::
   :header-rows: 1

   * - file
     - size
   * - ``ddma_sep.gds``
     - 143,849,520
   * - ``ddma_sep.lef``
     - 230,053
   * - ``ddma_sep.v``
     - 16,560,776
   * - ``ddma_sep_pg.v``
     - 20,273,358
   * - ``ddma_sep_slow_1p08V_125C.lib``
     - 1,410,815
   * - ``ddma_sep_typ_1p20V_25C.lib``
     - 1,412,762
   * - ``ddma_sep_fast_1p32V_m40C.lib``
     - 1,413,892
   * - ``ddma_sep_slow_1p08V_125C.spef``
     - 190,955,083
   * - ``ddma_sep_typ_1p20V_25C.spef``
     - 191,017,466
   * - ``ddma_sep_fast_1p32V_m40C.spef``
     - 191,038,086
   * - ``ddma_sep_func.sdc``, ``ddma_sep_bist.sdc``
     - 277,880 each
   * - ``ddma_sep_shift.sdc``
     - 277,265
   * - ``ddma_sep_clocks.txt``
     - 817
   * - ``power/full_load.txt``, ``partial_load.txt``, ``idle.txt``, ``bist.txt``
     - 8,680, 7,771, 7,726, 7,828
   * - ``ir/ddma_sep_VDD_ir.txt``, ``ir/ddma_sep_VSS_ir.txt``
     - 4,988, 5,009
   * - ``ir/ddma_sep_VDD_ir.png``, ``ir/ddma_sep_VSS_ir.png``
     - 295,024, 296,601

Sign-off's ``rebuilt`` check held the committed ``views/`` (abstract and the
three timing views) to those just built: 4 of 4 equal.

The power reports give full load as 129.95 mW from the power check's steady
window (9 gates of 512 cycles, 28.8 us) beside sign-off's 142.44 mW over its
own full-load window (45.7 us); each averages its own window, and the report
prints both.

Not run or open
===============

* Six mutants survive within the bars: 6 (``u_mbist.check_read`` never
  reset) and 12 (``u_capture.in_valid`` never reset), registers that the
  clock reloads while in reset; 20 (bit 15 of ``u_score_select.wait_number``),
  a count bit that the fixed schedule never reaches; 23 (``reading`` in
  ``u_score_select``), which matters only at 16 lanes; 98 (the readback
  address copy in ``u_ahb_regs``), which cannot differ while its source is
  frozen; 100 (one extra wait state of a commit, whose wait the specification
  gives only approximately). No better test was written in this release.
* The equivalence check proves the functional mode only (``scan_en`` and
  ``scan_mode`` low).
* Hold at SRAM inputs at the fast corner rests on the SRAM's -55 C view and
  is an estimate; the worst such pin is +0.1325 ns (run 8).
* Density and the inside of the SRAM macros were not checked by DRC.
* Sign-off's timed endpoint figure (111,106) and the sum of the audit's timed
  endpoints over the three modes at the slow corner (111,516) differ by 410;
  the difference was not traced.
