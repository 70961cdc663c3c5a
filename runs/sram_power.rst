====================================
SRAM power in the full-load analysis
====================================

The power check and sign-off both take the SRAMs' power from OpenSTA and the
kit's SRAM Liberty at the slow corner. On run 7's routed netlist, with the
slow-corner SPEF and the activity of the check's full-load window (9 gates of
512 cycles, 28.8 us), the analysis gives 4.19 mW for the 20 SRAMs. Their
reads and writes in the same window times the Liberty's access energy give
25.93 mW. We traced the difference on one spectrum SRAM,
``sram[0].u_sram.u_macro``, which sees 1,280 writes and 144 reads in the
window.

Cause
=====

The Liberty books the access energy on the rising edge of ``A_CLK``, under a
``when`` condition of ``A_MEN``, ``A_WEN`` and ``A_REN``:

.. code-block:: text

   pin(A_CLK)  internal_power  when : "A_MEN  & A_WEN  & !A_REN";  rise_power 28.0075
   pin(A_CLK)  internal_power  when : "A_MEN  & !A_WEN & A_REN";   rise_power 21.9513
   (pJ per edge, fall_power 0; the other six conditions hold 0 to 1.08 pJ)

These are exactly the conditions of a real write and a real read. The
activity is right as well. ``A_CLK`` and ``A_BIST_CLK`` come from the group
clock gate of the spectrum bank (``sram_group[0].u_sram_gate``, through the
wrapper unchanged), which opens only on access cycles and the cycle after, so
the SAIF gives ``A_CLK`` 2,930 toggles (1,465 rising edges) in 4,608 cycles.
``A_MEN`` is high on 1,424 cycles, ``A_WEN`` on 1,280 and ``A_REN`` on 144.

The fault lies in how the analysis combines the two. OpenSTA charges the mean
of the rise and fall energy on every toggle of ``A_CLK`` and weights it by
the static probability of the ``when`` condition. That probability is the
product of each pin's time-averaged duty, as if the pins were independent of
each other and of the clock. The write condition therefore gets
0.309 x 0.278 x 0.969 = 0.083, where it holds on 1,280 of the 1,465 rising
edges (0.874). Two correlations are lost, so the write term is low by a
factor of 10.5:

* The clock gate makes edges happen only when the SRAM is accessed, but the
  duties are averaged over all cycles (factor 0.318).
* The wrapper drives ``A_WEN`` as ``men & wen`` and ``A_REN`` as
  ``men & ~wen``, so a write already implies ``A_MEN``, yet its duty is
  multiplied in again (factor 0.309).

Neither the Liberty nor the activity needs a change. The analysis reads them
as the Liberty format defines, and that reading cannot see enables that are
synchronous with a gated clock.

How it was shown
================

A one-SRAM netlist (the macro with its pins on ports) was timed in OpenSTA
3.1.0 (``sta``) with the activity of every pin of ``sram[0]`` from the check's
``pins.saif`` of the full-load window, set by ``set_power_activity -pins``
with its density and duty, and ``report_power -instances`` on the macro. It
gave 213.81 uW of internal power, equal to the check's own session on the
whole design with the same SAIF. The one-SRAM netlist has no clock defined,
because OpenSTA replaces a clock pin's own activity by two toggles per period
when the clock is defined at that pin (505.6 uW). In the design ``A_CLK`` sits
behind the clock gate, and the equal figures show that the SAIF's toggles
were used. With ``sta::set_debug power 3`` the session
prints each arc with its condition, activity, duty and power:

.. code-block:: text

   power:  A_CLK (!A_MEN*!A_WEN)*!A_REN  0.10  0.48  0.00e+00  0.00e+00
   power:  A_CLK (!A_MEN*A_WEN)*!A_REN  0.10  0.19  2.49e-13  4.71e-06
   power:  A_CLK (A_MEN*A_WEN)*!A_REN  0.10  0.08  1.40e-11  1.18e-04
   power:  A_CLK (A_MEN*A_WEN)*A_REN  0.10  0.00  1.52e-11  4.14e-06
   power:  A_CLK (A_MEN*!A_WEN)*A_REN  0.10  0.01  1.10e-11  7.79e-06
   power:  A_DIN[31] A_MEN  0.04  0.31  6.20e-14  7.70e-07

Moving one pin at a time shows what each pin's activity does to the ``A_CLK``
term. The debug lines print three digits, so the figures below are computed
by the same rule from the SAIF's figures and the Liberty's energies.

.. list-table::
   :header-rows: 1

   * - ``A_CLK`` activity and condition duties
     - ``A_CLK`` term
   * - as in the window (0.102 toggles/ns, duties 0.309, 0.278, 0.031)
     - 135.7 uW
   * - ``A_CLK`` at the free clock's rate (0.32 toggles/ns)
     - 426.8 uW
   * - ``A_MEN`` duty 1
     - 422.0 uW
   * - ``A_WEN`` duty 1, ``A_REN`` duty 0
     - 457.8 uW
   * - write edges only (0.089 toggles/ns, write condition duty 1)
     - 1,244.8 uW
   * - read edges only (0.010 toggles/ns, read condition duty 1)
     - 109.8 uW

The last two rows give the condition its duty at the clock edges, which is
what the Liberty means. Their sum equals the access count (1,280 x 28.0075 pJ
plus 144 x 21.9513 pJ in 28.8 us is 1,354.5 uW).

Before and after
================

Per pin of ``sram[0]`` in the full-load window. Before is the analysis as the
check runs it, after is the same analysis with the conditions taken at the
clock edges.

.. list-table::
   :header-rows: 1

   * - pins
     - toggles in the window
     - before
     - after
   * - ``A_CLK`` (write conditions)
     - 2,930
     - 118.5 uW
     - 1,244.8 uW
   * - ``A_CLK`` (read conditions)
     - 
     - 7.8 uW
     - 109.8 uW
   * - ``A_CLK`` (conditions that never occur)
     - 
     - 9.4 uW
     - 0
   * - ``A_DIN[31:0]``
     - 36,848
     - 77.1 uW
     - 77.1 uW
   * - ``A_ADDR[7:0]``
     - 3,014
     - 0.9 uW
     - 0.9 uW
   * - ``A_MEN``, ``A_WEN``, ``A_REN``
     - 82, 10, 72
     - 0.1 uW
     - 0.1 uW
   * - ``A_BIST_*`` (no BIST access)
     - 0 except the shared clock
     - 0
     - 0
   * - leakage
     - 
     - 0.7 uW
     - 0.7 uW
   * - total
     - 
     - 214.5 uW
     - 1,433.4 uW

The conditions that never occur are those with ``A_WEN`` or ``A_REN`` high
and ``A_MEN`` low, or both high. The product of duties gives them a probability of
0.21 together, because it knows nothing of the wrapper's logic.

For the whole block, with the access-count figures of ``scripts/sram_power.py``
(``make check-power`` writes them):

.. list-table::
   :header-rows: 1

   * - workload
     - SRAMs, power analysis
     - SRAMs, access count (estimate)
   * - full load
     - 4.19 mW
     - 25.93 mW
   * - partial load
     - 2.65 mW
     - 19.94 mW
   * - idle
     - 0.01 mW
     - 0.01 mW
   * - BIST
     - 8.43 mW
     - 33.65 mW

BIST is low by the same cause. The clock runs on 11,135 of the window's
14,137 cycles and ``A_BIST_MEN`` is high for 36% of it, so BIST is not
counted nearly in full, as the checks document had said. With access counts
the BIST comparison of the power check reads 44.1% of full load instead of
31.6%, still far below its limit. The idle and partial-load ratios are taken
on standard-cell power and do not move.

SRAM figure in sign-off
=======================

Sign-off's ``[power] macro_mw`` adds one figure to every instance of a
macro, on top of the analysis' own reading. We set it for the SRAM master to
the full-load access power of the busiest SRAM, rounded up to 10 uW, so that
no SRAM is counted below its access power: 2.00 mW, from 1.999 mW on each
output buffer SRAM (``sram[18]`` and ``sram[19]``). The spectrum SRAMs draw
1.355 mW and 1.106 mW, the score SRAMs 1.121 mW, so the twenty SRAMs are
counted at 40.00 mW above the Liberty reading, against 21.74 mW that their
access counts add. ``make check-sram-macro-power`` derives the figure again
on every build.

The whole sign-off run with ``--record`` on commit ``18aae71`` (release 1.0's
layout) gave:

.. code-block:: text

   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   power_mw=182.44 macro_power_mw=43.40 ir_drop_pct=0.600 (6.48 mV, VDD; VSS 0.554%)

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - with ``macro_mw``
   * - full-load power
     - 142.44 mW
     - 182.44 mW
   * - SRAM power
     - 3.40 mW
     - 43.40 mW
   * - drop at full load, VDD
     - 0.511%
     - 0.600%
   * - drop at 1.25 times, VDD and VSS (``check-ir``)
     - 0.64%, 0.61%
     - 0.75%, 0.69%

What was not checked
====================

* OpenSTA 3.1.0's ``read_saif`` annotated no pin from the check's SAIF files,
  so the one-SRAM sessions set the activity pin by pin. Their total matched
  the check's figure for ``sram[0]``, which is the only cross-check made.
* The access-count estimate leaves out the pin energy of ``A_DIN`` and
  ``A_ADDR`` (77 uW on each spectrum SRAM at full load) and the edges without
  an access, which the Liberty rates at 0 pJ.
* Only the slow corner was looked at.
* The static IR drop was not analysed again. The access count adds about
  22 mW at full load, mostly in the spectrum SRAMs on the west side.
* The power check still judges its ratios on the analysis figure. Idle and
  partial load are taken on standard-cell power and do not depend on it.
