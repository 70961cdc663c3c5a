==============================================
IR drop with the SRAMs at their access power
==============================================

The IR margin check only scales sign-off's full-load drop by 1.25, and that
drop rests on the SRAMs' Liberty power, which reads low at full load (see
*Whole sign-off of run 7*). The sixteen spectrum SRAMs also stand together in
the west third, so their current does not spread like that of the cells. We
therefore solve the grid of run 7's routed database ourselves with the layout
tool's static solver (``make check-ir-sram`` and ``make ir-reports``, see
*Project checks*, IR drop with SRAM access power).

Inputs
======

* ``build/flow/final.odb`` of run 7 (commit ``4548fca``).
* The taps of the ``[power]`` sources in the sign-off configuration.
* Instance power of the full-load workload. The first solves took sign-off's
  own per-instance power of run 7, cut to the two columns the check reads
  (138.19 mW, 3.40 mW of it in the SRAMs), and spread 26 mW of SRAM access
  power as a stand-in, 1.5 mW on each spectrum SRAM and 0.5 mW on each of
  the other four. The release 1.0 build (commit ``b27b50d``, below) takes
  the power check's own file instead, ``build/checks/power/full_load.instances.tsv``
  (129.95 mW, 4.19 mW of it in the SRAMs), and the access power of each SRAM
  from ``build/checks/power/sram_access.json`` (25.93 mW in all).

Resistance of the database
==========================

The first solve gave 14.9 mV on VDD and 9.2 mV on VSS at full load, against
sign-off's 5.54 and 5.37 mV, and the worst VDD pin sat on a Metal1 rail of
the east edge, 10 mV below the TopMetal1 strap that feeds it. The flow's
database carries the fitted values of the timing estimates in its technology,
and the solver takes its resistances from there:

.. list-table::
   :header-rows: 1

   * - layer
     - database
     - kit LEF
   * - Metal1 (ohm per square)
     - 1.367
     - 0.135
   * - Metal2 to Metal5 (ohm per square)
     - 0.126 to 0.507
     - 0.103
   * - Via1 to Via4 (ohm per cut)
     - 2
     - 20
   * - TopVia1, TopVia2 (ohm per cut)
     - 0.4, 0.22
     - 4, 2.2

The check now sets the kit LEF's values before the solve. The feed model
made no difference worth the name. With the database's values, the six taps
as 10 um sources and the block's own supply pins gave the same drop, and
sources of 400 um took only 2.4 mV off.

Results on run 7
================

With the kit's resistances both rails agree with sign-off at sign-off's own
worst pins within 1%. The worst VDD pin found here is another one,
``u_out_builder.dout_data[24]`` at (2576.69, 936.95) on the east edge, 121 um
from sign-off's. It sits on a Metal1 rail beyond the last TopMetal1 strap,
which is fed from one end only and carries the output builder's registers and
a clock buffer. Sign-off names a pin on a lighter rail of the same edge, and
its report does not say why.

.. list-table::
   :header-rows: 1

   * - case
     - VDD (mV)
     - VDD (%)
     - VSS (mV)
     - VSS (%)
   * - sign-off, full load
     - 5.54
     - 0.513
     - 5.37
     - 0.497
   * - here, sign-off's worst pin, full load
     - 5.51
     - 0.510
     - 5.34
     - 0.494
   * - Liberty SRAM power, full load
     - 6.14
     - 0.568
     - 5.50
     - 0.509
   * - Liberty SRAM power, 1.25 times
     - 7.67
     - 0.710
     - 6.88
     - 0.637
   * - access-count stand-in, full load (estimate)
     - 6.46
     - 0.598
     - 5.87
     - 0.543
   * - access-count stand-in, 1.25 times (estimate)
     - 8.07
     - 0.747
     - 7.33
     - 0.679

The limit is 2% (21.6 mV) at 1.25 times, so both rails keep more than half of
it with the access-count figures. Those add 21.6 mW at full load in the west
third, but the worst pins stay where the cells draw most, at the east edge on
VDD and in the middle of the block on VSS. The spectrum SRAMs' pins rise from
at most 5.3 to at most 6.4 mV on VDD at 1.25 times.

Release 1.0
===========

On the release 1.0 build of commit ``b27b50d`` (a clean build, the layout
that passed ``signoff run --release``), with each SRAM at its own access
power: 1.355 mW on each of spectrum SRAMs 0 to 7, 1.106 mW on 8 to 15,
1.121 mW on 16 and 17, and 1.999 mW on 18 and 19.

.. list-table::
   :header-rows: 1

   * - case
     - VDD (mV)
     - VDD (%)
     - VSS (mV)
     - VSS (%)
   * - sign-off, full load
     - 5.52
     - 0.511
     - 5.31
     - 0.492
   * - Liberty SRAM power, full load
     - 5.82
     - 0.539
     - 5.13
     - 0.475
   * - Liberty SRAM power, 1.25 times
     - 7.28
     - 0.674
     - 6.41
     - 0.593
   * - access counts, full load (estimate)
     - 6.15
     - 0.570
     - 5.50
     - 0.509
   * - access counts, 1.25 times (estimate)
     - 7.69
     - 0.712
     - 6.87
     - 0.636

The worst VDD pin is ``rebuffer5742`` at (2607.91, 1201.76) on the east edge
and the worst VSS pin ``clkbuf_0__000665_`` at (1799.76, 1008.87), in every
case; the access power of the SRAMs does not move them. At 1.25 times the
spectrum SRAMs' own pins reach at most 5.85 mV on VDD (``sram[3]``) with the
access power, against 4.91 mV with the Liberty power. Sign-off's full-load
figure is 5.5% below this analysis on VDD and 3.4% above it on VSS; at
sign-off's own worst pins the two differ by 4.9% and 8.8%.

From the release build's ``make checks`` and ``make handoff``::

   CHECK ir_sram PASS estimate: VDD 0.71%, VSS 0.64% at 1.25 times full_load with the SRAMs
         at their access-count power (25.9 mW) drawn at their own pins (at most 2% of 1.08 V)

   case                             times  power mW      mV       %
   Liberty SRAM power                1.25    162.43    7.28   0.674
   SRAM access counts, estimate      1.25    189.61    7.69   0.712

``make check-ir-sram-bad`` (7 s) fails the check on an SRAM at 500 mW (VDD
7.99%, VSS 8.27%) and on a configuration without taps, as it should (run 7's
database).

Not checked
===========

* The instance power is the power check's, averaged over its steady window
  of whole gates (28.8 us), not sign-off's window (45.7 us, 142.4 mW in
  all); the hand-off's power report gives both side by side.
* The SRAM current is spread evenly over the Metal4 pin nodes of each SRAM.
  How it divides between ``VDD!`` and ``VDDARRAY!``, or over the macro, is not
  known from its views.
* Why sign-off does not name the worst pin found here is open.
* The drop is static only. No dynamic or electromigration limit was judged.
