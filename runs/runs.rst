===========
Layout runs
===========

Every layout run from placement on, in order. Slack is the flow's own
figure after extraction (placement estimates for the clock tree runs), in ns,
with sign-off's figure in parentheses where sign-off ran. Setup is the slow
corner and hold the worst corner, which was always the fast one. Overflow is
the count of gcell edges over the adjusted capacity at the end of global
route, and DRC the router's own count. Runs L1 to L6 ran on scratch copies with scripts that
were not yet committed, on top of the commit named, and runs 4 and 5 with
settings that the next commit holds.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - utilization, cells
     - commit
     - record
   * - L1
     - clock tree, before repair
     - -1.85
     - -35.03
     - -3.25
     -
     -
     -
     - db1f5e3
     - *First clock trees on the placed block*
   * - L2
     - clock tree
     - -29.68
     - -279,091
     - 0.10
     -
     -
     - 60.7%, 126,622
     - db1f5e3
     - *First clock trees on the placed block*
   * - L3
     - clock tree
     - 0.28
     - 0
     - 0.10
     -
     -
     - 59%
     - db1f5e3
     - *First clock trees on the placed block*
   * - L4
     - clock tree
     - 0.57
     - 0
     - 0.10
     -
     -
     - 59%
     - db1f5e3
     - *First clock trees on the placed block*
   * - L5
     - detailed route
     - not valid
     - not valid
     - not valid
     - 110
     - 0
     -
     - db1f5e3
     - *First routes*
   * - L6
     - ECO
     - 0.467
     - 0
     - 0.077
     - 50
     - 0
     - 60.1%, 125,962
     - db1f5e3
     - *First routes*
   * - 1
     - GDS
     - 0.552 (0.250)
     - 0
     - 0.062 (0.061)
     - 565
     - 0
     - 59.5%, 119,850
     - ca5a1d1
     - *Congestion at the spectrum column gap*
   * - 2
     - GDS
     - 0.574
     - 0
     - 0.059
     - 6
     - 0
     - 59.7%, 121,394
     - 5fcba31
     - *Congestion at the spectrum column gap*
   * - 3
     - GDS, whole sign-off
     - 0.455 (0.027)
     - 0
     - 0.102 (0.099)
     - 0
     - 0
     - 63.4%, 120,840
     - 13a937a
     - *Outline from measured growth*, *First whole sign-off*
   * - 4
     - GDS
     - 0.489 (0.180)
     - 0
     - 0.056 (0.050)
     - 3
     - 0
     - 63.6%, 121,162
     - 13a937a
     - *Timing the flow as sign-off does*
   * - 5
     - GDS
     - 0.175
     - 0
     - 0.078
     - 2
     - 0
     - 63.8%, 122,262
     - 13a937a
     - *Timing the flow as sign-off does*
   * - 6
     - GDS
     - 0.103 (0.088)
     - 0
     - 0.098 (0.099)
     - 2
     - 0
     - 63.9%, 122,579
     - ae58259
     - *Timing the flow as sign-off does*
   * - 7
     - GDS, whole sign-off (PASS)
     - 0.146 (0.148)
     - 0
     - 0.064 (0.048)
     - 1
     - 0
     - 63.7%, 122,217
     - 4548fca
     - *Whole sign-off of run 7*
   * - 8
     - GDS, whole sign-off (PASS) with the extra DRC rules
     - 0.221 (0.240)
     - 0
     - 0.102 (0.097)
     - 3
     - 0
     - 64.0%, 123,732
     - ddf1bcd
     - *Release 1.0*
   * - R1.0
     - GDS, sign-off ``--release`` (PASS), extra DRC rules, hand-off
     - 0.221 (0.240)
     - 0
     - 0.102 (0.097)
     - 3
     - 0
     - 64.0%, 123,732
     - b27b50d
     - *Release 1.0*
   * - 9
     - whole sign-off (PASS) with the extra DRC rules and ``--record``, SRAMs
       at ``macro_mw``, on release 1.0's layout
     - 0.221 (0.240)
     - 0
     - 0.102 (0.097)
     - 3
     - 0
     - 64.0%, 123,732
     - 18aae71
     - *SRAM power in the full-load analysis*
   * - E1
     - functional ECO 1 on release 1.0's routed database, sign-off with
       ``--record`` (all but DRC, LVS, mutants, coverage, gate-level runs,
       equivalence)
     - 0.221 (0.240)
     - 0
     - 0.103 (0.075)
     - incremental
     - 0
     - 64.0%, 123,891
     - b2c5f4f
     - *ECO 1 and release 1.1*
   * - R1.1
     - ECO 1 on release 1.0, sign-off ``--release`` (PASS), checks, hand-off;
       extra DRC rules 0 (run of its own on ``c6c1f3f``)
     - 0.221 (0.240)
     - 0
     - 0.103 (0.075)
     - incremental
     - 0
     - 64.0%, 123,891
     - 86ac4ac
     - *ECO 1 and release 1.1*
   * - 10
     - GDS of release 2.0 with the pins placed anew; the abstract comparison
       found 352 pins moved, so it was not signed off
     - 0.265
     - 0
     - 0.070
     - 2
     - 0
     -
     - 675e95c
     - *Release 2.0*
   * - R2.0
     - GDS of release 2.0, pins from the abstract, sign-off ``--record``
       (main figures) and ``--release``, checks, hand-off, extra DRC rules
     - 0.625 (0.635)
     - 0
     - 0.103 (0.081)
     - 1
     - 0
     - 62.0%, 109,245
     - a77bf52
     - *Release 2.0*
   * - R2.0b
     - release 2.0 from an empty ``build/`` (``make signoff``, sign-off with
       8 jobs): routed DEF byte for byte R2.0's, sign-off failed on the
       mutants item alone, checks pass
     - 0.625 (0.635)
     - 0
     - 0.103 (0.081)
     - 1
     - 0
     - 62.0%, 109,245
     - 1420ce3
     - *Release 2.0*
   * - R2.0c
     - release 2.0 from an empty ``build/`` (``make signoff``, sign-off with
       3 jobs): SIGNOFF PASS with ``--release``, checks pass
     - 0.625 (0.635)
     - 0
     - 0.103 (0.081)
     - 1
     - 0
     - 62.0%, 109,245
     - 194e93e
     - *Release 2.0*
   * - R2.1
     - GDS of release 2.1 with spares and revision ties, sign-off
       ``--record`` (main figures), checks, hand-off
     - 0.280 (0.256)
     - 0
     - 0.080 (0.077)
     - 4
     - 0
     - 63.8%, 117,057
     - 4c17961
     - *Release 2.1*
   * - T2.1
     - trial metal-only change on R2.1's routed database (``make trial``):
       21 nets rerouted, no cell changed, ``[frozen]`` with base layers
       passes
     - 0.280 (0.256)
     - 0
     - 0.080 (0.077)
     -
     - 0
     - 63.8%, 117,057
     - b36ea63
     - *Release 2.1*
   * - R2.1b
     - release 2.1 from an empty ``build/`` (``make signoff``, sign-off with
       3 jobs): routed DEF byte for byte R2.1's, sign-off failed on the
       mutants item alone (mutant 7 at the model checker's CPU limit),
       checks pass
     - 0.280 (0.256)
     - 0
     - 0.080 (0.077)
     - 4
     - 0
     - 63.8%, 117,057
     - 025e939
     - *Release 2.1*
   * - R2.1c
     - release 2.1 from an empty ``build/`` again (``make signoff``, sign-off
       with 3 jobs, machine otherwise idle): the same DEF and figures, and
       the same failure of the mutants item
     - 0.280 (0.256)
     - 0
     - 0.080 (0.077)
     - 4
     - 0
     - 63.8%, 117,057
     - 2dc43cf
     - *Release 2.1*
   * - R2.1d
     - release 2.1 from an empty ``build/`` with sign-off at 2 jobs: the same
       DEF and figures, and the same failure of the mutants item, 53 minutes
       later
     - 0.280 (0.256)
     - 0
     - 0.080 (0.077)
     - 4
     - 0
     - 63.8%, 117,057
     - eaa0391
     - *Release 2.1*
   * - R2.2
     - ECO 2 on release 2.1's routed layout, 11 spares, 42 nets rerouted by
       the stage (43 by sign-off), 0 cells changed; parts of sign-off and
       every project check passed, no whole release run yet
     - 0.280 (0.256)
     - 0
     - 0.080 (0.065)
     -
     - 0
     - 63.8%, 117,057
     - 1773eca
     - *Release 2.2*
   * - R2.2b
     - release 2.2 from an empty ``build/`` (``make signoff``, 3 jobs): 25
       sign-off checks passed, then the run was killed for lack of memory
       beside other runs; no verdict
     - 0.280 (0.256)
     - 0
     - 0.080
     -
     - 0
     - 63.8%, 117,057
     - bd2ef1c
     - *Release 2.2*
   * - R2.3
     - release 2.3, new layout from ``rtl/`` with the BIST mends and the
       supply taps at the edges; sign-off with ``--record``: SIGNOFF PASS
     - 0.473 (0.443)
     - 0
     - 0.092 (0.089)
     - 4
     - 0
     - 63.5%, 114,659
     - 9dab18d
     - *Release 2.3*
   * - R2.3b
     - release 2.3 from an empty ``build/`` (``make signoff``, 3 jobs): the
       same DEF, SIGNOFF PASS at the release bars, every project check
       passed
     - 0.473 (0.443)
     - 0
     - 0.092 (0.089)
     - 4
     - 0
     - 63.5%, 114,659
     - adccee2
     - *Release 2.3*
   * - R2.4
     - release 2.4, the supply bars 5 um apart; sign-off with ``--record``:
       SIGNOFF PASS
     - 0.586 (0.539)
     - 0
     - 0.064 (0.064)
     - 4
     - 0
     - 63.5%, 114,385
     - 0c96f2d
     - *Release 2.4*
   * - R2.4b
     - release 2.4 from an empty ``build/`` (``make signoff``, 3 jobs): the
       same DEF, SIGNOFF PASS at the release bars, every project check
       passed
     - 0.586 (0.539)
     - 0
     - 0.064 (0.064)
     - 4
     - 0
     - 63.5%, 114,385
     - 09b8cb0
     - *Release 2.4*
