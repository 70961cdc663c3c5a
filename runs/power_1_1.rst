=============================
Power of release 1.1 by cause
=============================

Release 1.1 meets every power target, but its full-load power had never been
taken apart by cause, and sign-off and the project's power check disagreed by
more than their windows explain. We first put both readings on one window, then
split the check's reading by unit, class, clock tree level and gate, and
estimated what each structural cause costs at full, partial and idle load. The
decision to lay out release 2.0 follows from those estimates.

Every figure here comes from release 1.1's sign-off run on commit ``86ac4ac``
(its netlist, its slow-corner parasitics and its power tables), from the
project's checks on that netlist (``make eco1-checks``, same commit), and from
the runs below on commit ``fc60249`` and ``d5cd280`` on the same build.

One basis for power
===================

Sign-off read 139.25 mW of standard cells over the whole ``full_load`` run,
and the power check 126.69 mW over its nine steady gates. A longer window
holds the fill and drain of the pipeline, so it should read less, not more.
We ran sign-off's power over the check's window (``[power] from_ns`` and
``to_ns`` in ``signoff/ddma_sep_eco1_window.toml``, its own ``--out``) and the
check over sign-off's whole run (``check_power.py --whole-run``), and split
all four readings into the same classes with ``scripts/power_causes.py``
(standard cells in mW, slow corner):

.. list-table::
   :header-rows: 1

   * - class
     - sign-off, check's window
     - check, check's window
     - sign-off, whole run
     - check, whole run
   * - clock network
     - 30.55
     - 30.92
     - 28.28
     - 28.63
   * - sequential
     - 91.17
     - 66.22
     - 83.98
     - 60.68
   * - combinational
     - 29.67
     - 29.55
     - 26.99
     - 26.89
   * - total
     - 151.38
     - 126.69
     - 139.25
     - 116.21

::

   PASS  power        5 of 5 items passed, 681 s
           note: activity is counted from 7228.12 to 36028.1 ns of the run's 45707.9
   figures: power_mw=195.57

The window accounts for 12.1 mW in sign-off and 10.5 mW in the check, in the
expected direction. On one window the two differ by 24.7 mW, and all but
0.4 mW of it is in the sequential class. The activities agree: the clock and
combinational classes match within 1.2%, and the switching power of single
flops is equal to the digit in both tables.

The cause is in how sign-off weights a flop's clock-pin energy. The kit's
scan flop ``sg13g2_sdfrbpq_1`` gives its ``CLK`` pin eight internal power
tables with ``when`` conditions and one without. The conditional ones differ
from the unconditional one by under 4%, so the Liberty energy of a clock edge
is about 8.5 fJ whatever the state. Sign-off adds the unconditional table to
the conditional ones, each weighted by the probability of its condition. For
``u_sample_reg.samples[1197]`` over the whole run, with a clock density of
2.927e8 per second, ``D`` and ``Q`` high 40.3% of the time and ``SCE`` low:

* The clock edges at the Liberty energy give 1.464e8 x (0.0084 + 0.0085) pJ,
  about 2.48 uW. The check reads 2.54 uW for the whole flop.
* The two conditions that can hold in the functional mode, ``D & Q`` and
  ``!D & !Q``, have a probability of 0.403 x 0.403 + 0.597 x 0.597 = 0.519.
  Counted on top of the unconditional table, the clock energy is weighted by
  1.519.
* Sign-off reads 3.857 uW of internal power for the flop, 1.52 times the
  check's reading.

So sign-off's sequential power is the flops' clock energy counted about 1.5
times. The weights of a pin's tables should add up to one. We list this in
``signoff/pending`` as a ``tool:`` row, and every share and estimate below is
on the check's basis. Sign-off's ``power_mw`` stays the figure that the
release 2.0 goal caps, since that is the figure that sign-off judges, and the
hand-off power reports and the integration notes say which basis each figure
has.

Power by cause
==============

The check's power at each load, on release 1.1's final netlist and sign-off's
parasitics (``make power-causes``), in mW. A flat netlist names no unit on
its gates, so each gate counts towards the first register or SRAM whose input
cone holds it:

.. list-table::
   :header-rows: 1

   * - unit
     - full load
     - partial load
     - idle
   * - rotator lanes (8)
     - 64.86
     - 16.94
     - 0.04
   * - clock tree
     - 30.92
     - 13.72
     - 3.66
   * - ``u_out_builder``
     - 7.35
     - 2.32
     - 0.53
   * - ``u_sample_reg``
     - 7.01
     - 1.93
     - 0.01
   * - SRAM pins and wrappers (20)
     - 6.20
     - 4.17
     - 0.01
   * - ``u_candidate``
     - 5.75
     - 5.46
     - 0.02
   * - ``u_capture``
     - 3.36
     - 3.34
     - 0.84
   * - ``u_phase_gen``
     - 2.60
     - 0.67
     - 0.00
   * - ``u_ahb_regs``
     - 1.37
     - 1.32
     - 1.27
   * - the rest
     - 1.47
     - 0.54
     - 0.12
   * - total
     - 130.88
     - 50.39
     - 6.48

The SRAM row holds the SRAMs' own Liberty power (4.19, 2.65 and 0.01 mW),
which the shares leave out. Of the sequential power at full load, 34.41 mW
is the flops' clock pins and 31.81 mW their data; at partial load 14.24 and
10.10 mW, at idle 2.61 and 0.15 mW. The clock network by tree level and by
root-gate domain, at full load (partial, idle):

.. list-table::
   :header-rows: 1

   * - tree level
     - mW
   * - 1 to 4, port to root gates
     - 1.08 (1.08, 1.08)
   * - 5 to 9, trunks
     - 3.99 (2.38, 0.69)
   * - 10 and 11
     - 18.74 (7.15, 0.50)
   * - 12 and 13, leaves
     - 7.02 (3.08, 1.39)

.. list-table::
   :header-rows: 1

   * - root-gate domain
     - mW
     - enable duty, full (partial)
   * - eight lane gates
     - 14.46 (4.16, 0.02)
     - 1.000 (0.287)
   * - ``u_fetch_gate``
     - 5.55 (1.53, 0)
     - 1.000 (0.275)
   * - ``u_out_gate``
     - 3.07 (0.81, 0)
     - 0.797 (0.209)
   * - ``u_capture_gate``
     - 2.76 (2.76, 0)
     - 0.516 (0.516)
   * - ``u_score_gate``
     - 0.44 (0.11, 0)
     - 0.625 (0.156)
   * - four SRAM gates
     - 1.01 (0.72, 0.01)
     - 0.262 to 0.516 (0.070 to 0.290)
   * - ``clk``, ``hclk``, ``tck`` without a gate
     - 2.80, 0.77, 0.03 (same at every load)
     - 

Every gate is closed at idle. The three register-level gates of
``u_ahb_regs``, the BIST gate and the 23 gates that synthesis inferred over
101 flops pass no edge at any load.

At full load the lane, fetch and output root gates stay open, as the plan
expected. Registers under them that load rarely keep an enable multiplexer,
because synthesis infers a register-level gate only on a free clock, so their
flops take every edge. The registers with the most clock power spent on
cycles where they load nothing, at full load:

.. list-table::
   :header-rows: 1

   * - register
     - flops
     - edges per cycle
     - loads per 512-cycle gate
     - clock pins and leaves (mW)
   * - ``u_sample_reg.samples``
     - 2,048
     - 1.00
     - 4 for each half and copy
     - 5.54 + 3.20
   * - ``u_candidate.fold``
     - 1,344
     - 0.52
     - 3 for each base bin
     - 1.87 + 1.02
   * - ``u_ahb_regs`` commit shadows, readback address and select
     - 428
     - 0.50 (``hclk``)
     - 0 except at a commit
     - 0.58 + 0.45
   * - ``u_out_builder`` queue, current, vector words, buffer data
     - 430
     - 0.80
     - 8 to 128
     - 0.93 + 0.56
   * - lane products and score, eight lanes
     - 1,008
     - 1.00
     - 16
     - 2.72 + 1.64
   * - ``u_ahb_regs`` counters and read response
     - 161
     - 1.00
     - 0 to 1
     - 0.44 + 0.24
   * - ``u_candidate`` strength and list
     - 216
     - 0.52
     - 64 (compare window)
     - 0.30 + 0.17

The clock leaf drivers hold 18.85 mW of sign-off's whole-run reading (9.13 mW
internal): 1,692 ``sg13g2_buf_4`` driving 11,821 flops, 504 ``sg13g2_buf_8``,
31 ``sg13g2_buf_16`` and 157 ``sg13g2_buf_2``.

Estimates
=========

Each cause's saving is its flops' clock-pin power and their share of the leaf
drivers, times the part of the edges that a gate on the register's own load
condition would stop, less the new gates. The partial-load figures use that
load's own edges and loads.

.. list-table::
   :header-rows: 1

   * - cause
     - full load
     - partial load
     - idle
   * - sample register, eight gates by half and copy
     - 8.67
     - 2.39
     - 0
   * - fold table, one gate per base bin
     - 2.87
     - 2.87
     - 0
   * - 428 ``hclk`` handshake registers, synthesis gates back
     - 1.02
     - 1.02
     - 1.02
   * - other registers clocked without loading (output builder, lane
       products and score, counters and read response, candidate list,
       fetch and job tags, capture and score store)
     - 7.41
     - 3.15
     - 1.12
   * - clock leaf drivers one size smaller where slew allows
     - 1.4 at most
     - 0.6 at most
     - 0.1 at most

The first three causes alone give 12.56 mW at full load, 9.9% of the check's
126.69 mW, and the registers together 19.97 mW, less about 0.4 mW for some
200 new gates. Partial-load power falls by about 9.4 mW and idle power by
about 2.1 mW, so neither rises. The clock
leaf drivers are not worth the risk: a smaller leaf raises SRAM input hold and
``A_DOUT`` delay at the fast corner for at most 1.4 mW, so they stay as they
are. The lane registers that load on valid data and the root gates that stay
open at full load are not causes, since their edges do work.

Decision
========

The causes acting at full load add up to well over 7.0 mW (5% of release
1.1's 139.25 mW of standard cells, as sign-off reads it, and more than 5% of
the check's 126.69 mW), and partial and idle power fall. Release 2.0 is
therefore laid out anew. On sign-off's reading, the sample register, the
fold table and the handshake registers save 15.7 mW of release 1.1's
whole-run power, so ``power_mw`` is expected at about 167.4 mW including
0.5 mW for the new gates. Its goal in ``signoff/ddma_sep_2_0.toml`` is
170.0 mW, set before the first layout, with 2.6 mW for the clock tree of a
new layout; the further causes are not counted in it.

Not done
========

* The sign-off reading of a single flop was checked by hand for one flop
  only. The ratio of the two readings by class is the evidence for the rest.
* Glitch power is counted by neither reading.
* The estimate for the lane registers assumes that all 126 product and score
  flops of each lane are clocked on every cycle; 64 of them were measured.
