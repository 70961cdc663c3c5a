===================================
Timed endpoint count of release 1.0
===================================

Sign-off's report of release 1.0 gives 111,106 timed endpoints. The exception
table, written by ``scripts/exception_table.py`` from the timing audit of the
same run, sums the audit's timed endpoints of the three modes at the slow
corner to 111,516. We ran sign-off's timing group again on the release
layout::

   signoff run signoff/ddma_sep.toml -j 4 --only timing --out build/signoff_timing_d

All eight timing checks passed in 1,910 s, with the figures of the release
run (setup +0.240 ns, hold +0.097 ns, 19 exceptions over 8,086 endpoints,
111,106 timed endpoints). The table written from this run equals the
committed one, total row included.

Cause
=====

The audit writes one ``timed`` line for each path end that the timer reports
on the setup side (setup, recovery and output checks), and the timer reports
an endpoint once in each path group. A path under a ``set_max_delay`` bound
is reported in a group of its own. An endpoint that is reached both by a
bounded path and by an ordinary path of its own clock therefore has two
lines. Sign-off counts each endpoint once per
mode, and the table script counts lines, so the 410 are endpoints that the
audit lists twice.

.. list-table::
   :header-rows: 1

   * - mode
     - audit lines
     - distinct endpoints
     - listed twice
   * - func
     - 37,155
     - 37,025
     - 130
   * - shift
     - 37,206
     - 37,056
     - 150
   * - bist
     - 37,155
     - 37,025
     - 130
   * - sum
     - 111,516
     - 111,106
     - 410

The distinct endpoints of the setup paths in ``sta.tsv`` give the same counts
at all three corners of each mode. Their sum is sign-off's figure.

Each double-listed endpoint has its worst setup path under one of the bounds
below, and a second one from its own clock:

.. list-table::
   :header-rows: 1

   * - endpoints
     - bounded path from
     - ordinary path from
     - modes
   * - 67 ``hclk`` registers: ``hrdata`` 32, ``score_high`` 32, ``bus_state``,
       ``hreadyout``, ``hresp``
     - ``u_ahb_regs.response_error`` (line 157)
     - ``haddr`` or ``read_select``
     - all
   * - 43 ``clk`` registers: ``response_data`` 32, ``score_read_address`` 8,
       ``response_error``, ``read_ack``, ``score_read_request``
     - ``read_select`` or ``score_address`` (line 151)
     - ``u_ahb_regs.u_clk_sync``
     - all
   * - 20 ``u_tap.fail_held`` bits
     - ``u_mbist.bist_fail`` (line 163)
     - ``u_tap.bist_request``
     - all
   * - 20 clock gate enables: 8 lane gates, 4 SRAM group gates, 2 set store
       gates, and the pending, capture, fetch, score, output and BIST gates
     - ``rst_n`` (line 93)
     - their own enable logic
     - shift

Line numbers refer to ``constraints/ddma_sep.sdc`` at ``b27b50d``. The
``rst_n`` bound reaches the clock gates only in shift, where it covers 2,131
endpoints against 3 in the other modes.

Neither figure is wrong about what it counts. Sign-off counts endpoints, and
the table counts path ends. The excepted endpoints are counted per exception
line, so they are not affected, and the table's 8,086 already agrees with
sign-off.

Proposed fix
============

``scripts/exception_table.py`` should count the distinct names of the
``timed`` lines of each mode. Its total row would then read 37,025, 37,056 and
37,025 timed, which add up to sign-off's 111,106. The documents that cite the
difference of 410 can then drop it. The fix was made after this run: the
table generated again from run 9's audit reads those figures.

What was not checked
====================

* Run 7's audit was not repeated, so we do not know how many endpoints it
  listed twice under the bounds by clock. Its sign-off figure of 111,427 was
  not traced further.
* The audit is written at the slow corner only. The other corners were
  compared through ``sta.tsv`` alone.
