==============
Project checks
==============

Sign-off judges timing, power and static drop at full load, DRC, LVS, the
bench on every netlist and the rest. A few targets of the block are outside
what it measures: the power ratios of idle and partial load, the share of
gated flops, the SRAM enables, the drop at 1.25 times full-load power, the
utilization of the floorplan, unknown outputs after reset, the scan chains and
BIST through the TAP. We cover each with a short script under ``scripts/``.

Every check prints one summary line, ``CHECK name PASS figure`` or ``CHECK
name FAIL figure``, keeps its output in ``build/checks/name.log`` and exits
non-zero on a fail. A missing file, tool or report section, an unread line, a
crash or a time-out is a fail, never a pass.

Checks
======

.. list-table::
   :header-rows: 1

   * - check
     - target
     - runs
     - limit
   * - power ratios
     - ``check-power``
     - bench runs ``full_load``, ``partial_load``, ``idle`` and ``bist`` on the
       netlist, then power at the slow corner with the parasitics
     - standard-cell power of idle at most 15% and of partial load at most 50%
       of full load; BIST below full load, SRAMs included
   * - clock gating
     - ``check-clock-gating``
     - reads the netlist
     - at least 90% of flops behind a clock gate
   * - SRAM enables
     - ``check-sram-enables``
     - the same four bench runs on the netlist
     - no ``A_MEN`` or ``A_BIST_MEN`` high on a clock edge without a read or a
       write; accesses per run as in the specification's SRAM accesses table
   * - SRAM figure of sign-off
     - ``check-sram-macro-power``
     - reads the SRAM access power that ``check-power`` writes, and the
       sign-off configuration
     - ``[power] macro_mw`` equals the full-load access power of the busiest
       SRAM, rounded up to 10 uW
   * - IR drop margin
     - ``check-ir``
     - reads the sign-off report
     - at most 2% per rail at 1.25 times full-load power
   * - IR drop with SRAM access power
     - ``check-ir-sram``
     - solves the routed grid in the layout tool
     - at most 2% per rail at 1.25 times full-load power, as an estimate
   * - utilization
     - ``check-utilization``
     - reads the routed DEF
     - 63%, within two points
   * - known outputs
     - ``check-reset-known``
     - ``tests/checks/reset_known_tb.sv`` on the RTL and on the netlist
     - no unknown ``dout_valid``, ``dout_first``, ``hreadyout``, ``hresp``,
       ``tdo`` or ``scan_out`` once the resets have acted
   * - scan shift
     - ``check-scan``
     - ``tests/checks/scan_shift_tb.sv`` on the netlist
     - every bit out of every chain after exactly its length, and with a
       table of lengths every traced length equal to its row
   * - BIST
     - ``check-bist``
     - bench run ``bist`` on the netlist
     - the run passes, and every one of the 20 SRAMs sees a whole March test
   * - supply reach
     - ``abstract-compare`` and ``check-floorplan``
     - reads the abstract, and the placed DEF
     - every supply pin reachable from its edge in a channel as wide as the
       pin plus the layer's spacing on each side, with no obstruction, no
       other pin and no metal of the other rail in it; outline and signal
       pins equal to release 2.1's abstract
   * - TopMetal2 wide-metal spacing
     - ``signoff/rules/topmetal2.drc``, run by sign-off's DRC
     - reads the GDS
     - no TopMetal2 nearer than 5 um to a part wider than 5 um over a run of
       more than 50 um (TM2.bR)
   * - handshake bounds
     - ``check-handshake-bounds``
     - times the netlist twice, with the commit and readback bound on the
       launching registers and on the clock pair
     - both forms bound the same paths from ``hclk`` into ``clk`` by the same
       delays

Running them
============

``make checks`` runs all of them on the final netlist and the slow-corner
SPEF that sign-off writes under ``build/signoff/ddma_sep_2_4/``, on
``build/flow/final.def`` and ``final.odb`` and on sign-off's ``report.json``,
so it follows a sign-off run. The IR drop with SRAM access power also reads
the full-load instance power and the SRAM access figures that the power check
writes under ``build/checks/power/``. ``make checks-place`` runs all but the IR margin on a netlist
written from the placed DEF, without parasitics. Any one can be
pointed elsewhere, for example::

   make check-power CHECK_NETLIST=build/x.v CHECK_SPEF=build/x.spef

``make power-causes`` splits the power check's three loads by class, unit,
clock tree level and root-gate domain, with each clock gate's enable duty and
each register's clock edges and loads, into ``build/checks/power_causes.json``
(run record *Power of release 1.1 by cause*). ``make power-basis`` runs
sign-off's power over the check's full-load window and the check over
sign-off's whole runs, to compare the two readings.

``make checks-bad`` runs each check on its bad input in ``tests/cases/`` and
expects each to fail for the reason given in the Makefile.

``make power-reports`` writes one plain-text report per workload under
``build/handoff/power/`` from the files that the power check leaves in
``build/checks/power/``, so it follows ``make check-power`` on the same build
and gives exactly its figures. The full-load report sets sign-off's own
figures from ``report.json`` first, with the SRAM figure that the
configuration adds, and the check's own beside them. The writer fails on a missing file
or field, and ``make power-reports-bad`` shows it refusing a check output
without its macro group and a missing one.

How each works
==============

Bench runs on a netlist
-----------------------

The power, SRAM and BIST checks run the testbench (``design.json`` gives its
top and files) on the netlist with the kit's cell models, four-state and
without specify blocks. A probe module sits above the bench, dumps the ports
and the control pins of every SRAM, and can end the run at a given time. One
run of each test is shared by the three checks and is run again only when
the netlist, the bench or the models change. A run whose bench does not pass
on the netlist fails the check.

Power ratios
------------

We take the activity from the gate-level runs themselves, not from the RTL,
so that every net of the netlist, the clock tree and the gated clocks
included, carries simulated activity. The simulator writes the toggles of
every net in a window. Timing tools annotate pins rather than nets, so the
script writes each net's figures onto every pin on it, and the check fails if
less than 95% of the pins are annotated. Power is then reported at the slow
corner with the functional constraints and the extracted parasitics.

The windows are chosen from the probe:

* full and partial load: the whole gates between the third gate and the one
  before the last, which start at the steady rate, so that every unit works
  on a gate in flight all through the window;
* idle: the longest stretch without host transfers, less 64 cycles after the
  last transfer and 16 before the next, no longer than the full-load window;
* BIST: one window for each group of SRAMs that are tested together, and the
  higher of the two is compared.

Idle and partial load are judged on standard-cell power alone. BIST is judged
with the SRAMs, because the grid carries both.

Note that the SRAM Liberty books the energy of an access on the rising edge
of ``A_CLK`` under conditions of ``A_MEN``, ``A_WEN`` and ``A_REN``, and the
analysis weights it by the product of their duties over the whole window.
The SRAM clocks run only around accesses, and ``A_WEN`` and ``A_REN`` are
never high without ``A_MEN``, so the analysis counts about a sixth of the
access energy at full load and a quarter in BIST (*SRAM power in the
full-load analysis*). The check therefore also writes an estimate from the
accesses, and both SRAM figures are estimates. With the estimate the BIST
ratio is higher, so the Liberty figure does not err on the safe side there.

Sign-off uses the same analysis, so its configuration adds ``[power]
macro_mw`` to every SRAM instance on top of the Liberty reading. The figure is
the same for all twenty and comes from the busiest: its reads and writes in
the full-load window times the Liberty's read and write energy, plus leakage,
rounded up to 10 uW (2.00 mW, from 1.999 mW for each output buffer SRAM). No
SRAM is then counted below its own access power, and sign-off's full-load
power and drop include the SRAMs at that figure. ``check-sram-macro-power``
derives it again from each build and fails when the configuration differs.
``make checks-bad`` shows it failing on an SRAM that draws half a watt and on
a configuration without the setting.

Each power session also writes its breakdown under ``build/checks/power/``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``WORKLOAD.instances.tsv``
     - one line per instance with columns ``instance`` (the flat name, as
       OpenSTA prints it) and ``watts``, under a header line
   * - ``WORKLOAD.json``
     - the power groups (total, sequential, combinational, clock, macro, pad,
       each as internal, switching, leakage and total watts), standard-cell
       watts, the sum and count of instances per top-level unit, the window,
       the netlist and SPEF, and the ratio judged with its limit
   * - ``sram_access.json``
     - per workload the window in ns and each SRAM's reads, writes and mW, the
       total mW, the read and write energy in pJ and the Liberty read

The unit of an instance is its name up to the first part that begins with
``u_`` (``u_capture``, ``lane[3].u_rotator_lane``). Cells that synthesis and
the layout steps left without a hierarchical name are counted as top-level
clock tree, repair buffers, synthesis cells or other. The unit sums must add
up to the session's total within 0.1%, or the check fails.

The access estimate counts every read and write (BIST ones too) of each SRAM
in the window, times the energy of the ``A_CLK`` condition that a read or a
write meets, plus the cell leakage. It leaves out the pin energy of the data
and address inputs.

Clock gating
------------

Each flop's clock pin is followed back through buffers and inverters until it
meets a clock gate (``sg13g2_slgcp_1`` or ``sg13g2_lgcp_1``) or a port. Any
other cell on a clock path fails the check. Ungated flops are listed by their
place in the RTL hierarchy, with their register names, so that their owners
can act.

A flop whose clock pin is tied low is an unused spare if its name starts
with the spare prefix of ``flow/settings.tcl`` (``spare_``), and an error
otherwise. The share is given twice, without the unused spare flops and with
them counted as flops without a clock gate, and both must reach 90%. A used
spare flop (see *Spare cells after a metal change*) is judged like every
other flop, by the source of its clock net.

SRAM enables
------------

On every rising edge of each SRAM's clock the probe's values just before the
edge are taken. An enable of the port that ``A_BIST_EN`` does not select, an
enable with neither ``A_WEN`` nor ``A_REN`` (or their BIST twins), an unknown
enable and a read with a write all count as faults. The wrapper derives the
read and write enables from ``men`` by construction, so this shows on the
netlist what the RTL already implies.

The accesses are then held to the specification's table, from the gate
headers that the run sends: 256 writes per complete gate on each SRAM of its
bank and 4 reads per candidate, 16 score writes per candidate, and 16 writes
and 16 reads per candidate on the output pair. Score reads may not exceed the
host's ``SCORE_LO`` reads. Every SRAM must see the same number of whole March
tests (1,280 reads and 1,280 writes each).

IR drop margin
--------------

Sign-off computes the static drop of each rail at full-load power, fed at the
outer ends of the three TopMetal2 taps per rail on each of the north and
south edges. Static
drop is linear in the load current, so the drop at 1.25 times that power is
1.25 times the reported drop. The script reads each rail's drop from
``report.json`` and fails when the power or IR results are missing or did not
run.

Supply reach
------------

The chip's straps land on the supply pins from outside the outline, so every
supply pin must be reachable from the edge nearest to it. The abstract
comparison takes each supply pin shape of the abstract, draws its channel to
that edge, as wide as the pin plus the largest spacing of its layer in the
kit's technology LEF on each side, and fails on any obstruction or pin of
another net on that layer in the channel. The floorplan check draws the same
channels in the DEF and fails on any TopMetal2 shape of the other rail in
one. ``make abstract-compare-bad`` fails on release 2.1's abstract, whose
taps lie under the obstruction, and on a VDD pin widened over a VSS channel,
and ``make check-floorplan-bad`` fails on a VDD bar left uncut over a VSS
stub.

TopMetal2 wide-metal spacing
----------------------------

The kit lists TM2.bR among its recommended rules and the platform's
technology LEF leaves it out, so neither the grid stage nor the router keeps
it by itself. The sign-off configuration adds it to sign-off's DRC as a rule
of the project's own, reported as ``own/topmetal2/TM2.bR``. The rule takes
the parts of TopMetal2 wider than 5 um and marks every gap of less than 5 um
between such a part and any TopMetal2 over a run of more than 50 um. It is a
transparent check, because every edge of a wide part lies on an edge of the
metal it came from and would otherwise shield each pair. On release 2.3's
GDS it marks the eight gaps between the two bars of each edge. ``make
drc-own-bad`` runs it on four pairs of lines written by
``tests/cases/topmetal2_bars.py`` and expects exactly one marker, at the gap
of 3 um between two 10 um bars, and none for the pair 5 um apart, the narrow
pair or the run of 40 um.

IR drop with SRAM access power
------------------------------

The SRAMs' Liberty power at full load is low (see above), and the sixteen
spectrum SRAMs stand together in the west third, where their current does not
spread like that of the cells. Scaling sign-off's drop cannot show that, so
the script solves the routed grid with the layout tool's static solver:

* the grid is fed only at the TopMetal2 taps of the ``[power]`` sources in
  the sign-off configuration, and each tap must lie on a pin of its net in the
  layout;
* every instance draws the power of ``full_load.instances.tsv`` at its own
  supply pins, and an instance of the layout without a figure fails the check
  (fill, antenna and tap cells aside);
* each SRAM draws the power from its access counts (``sram_access.json``) in
  place of its Liberty power, at its own Metal4 supply pins (``VDD!``,
  ``VDDARRAY!``, ``VSS!``);
* every power is scaled by 1.25, and the worst pin of each rail is held to 2%
  of 1.08 V.

The layer and via resistances are set to the kit's technology LEF values
before the solve. The flow's database holds the fitted wire values of its
timing estimates instead, which put Metal1 at 1.37 ohm per square against the
kit's 0.135 and the vias at 2 ohm a cut against 20. With those, the VDD drop
of run 7 came out at 14.9 mV rather than 6.1 mV.

A solver error, an unconnected shape or pin, an unread line of an input or a
solved power other than the one given fails the check. The result is marked
as an estimate, because the SRAM figures rest on the bench's access counts and
the Liberty's access energy.

``make ir-reports`` runs the same solve for the hand-off reports, at full
load and at 1.25 times, once with the SRAMs counted as sign-off counts them
(Liberty reading plus ``macro_mw``) and once with the access figures (see the
integration notes).

Utilization
-----------

Utilization is the area of every cell except fill and decap, plus the SRAMs,
over the core, as the floorplan defines it. The outline was sized for 63%, and
the check allows two points either way. Spare cells count, and the figure
without the unused ones is printed beside it. Used spares are counted as
cells of the function. Its bad inputs are a placed layout judged
against a band that only the figure without spares meets, and the routed
layout with every spare cell written twice, which reads 65.3% with spares and
62.4% without them.

Known outputs
-------------

The bench asserts all three resets from the start, releases them, reads ID
and STATUS through AHB and IDCODE through the TAP, then asserts and releases
each reset alone and reads again. Each control output is judged on the
falling edge of its own clock from the time its reset has acted. The run also
needs the right ID and IDCODE, so that a run which never reached the
registers cannot pass.

Scan shift
----------

The stitch step writes no chain list, so the chains are traced in the netlist
from each ``scan_in`` through buffers to ``SCD`` pins and on to the
``scan_mode`` gate in front of each ``scan_out``. Every scan flop must be on
exactly one chain, except unused spare flops, which are counted apart. A used
spare flop must be on a chain, and the check prints its chain, its place and
the flop before it. The gate-level runs count the unused spare cells apart
from the function, and their open outputs are no fault. The bench then shifts
a random pattern into all 16 chains at once with ``scan_en`` and
``scan_mode`` high and ``clk`` and ``hclk`` at 25 MHz, and each output must
repeat its input exactly one chain length later.

A metal change that stitches spare flops into chains lengthens them, so the
check can hold the traced lengths to a table (``--lengths``). The table is
tab-separated, begins with the header line ``chain`` ``flops`` and has one
row per chain, for example::

   chain	flops
   0	1062
   9	1062

The check fails before the shift when a traced length differs from its row,
when a chain has no row or when a row names a chain that the netlist lacks,
and it names the chain with both lengths. ``make checks-bad`` shows it
failing on release 2.1's placed netlist with a table in which chain 3 is one
flop short.

Spare cells after a metal change
--------------------------------

A metal change puts some spares to use and keeps their names. Its stage
writes their names to a list, one a line, in which ``#`` starts a comment.
The clock gating, scan, utilization, floorplan, BIST and spare map checks
take that list (``--used-spares``, or ``USED_SPARES`` for the make targets)
and count a listed spare as function and only the others as spares. Without
a list no spare may be in use. Every name on the list must carry the spare
prefix, be present in the netlist or DEF judged, and appear once.

The same rule decides, on a netlist and on a DEF, whether a spare is in use:

* a spare flop whose clock pin is on a net that is not tied low;
* any spare whose output drives a cell input or a port;
* a spare tie that drives a cell outside the spares, because ties feed the
  inputs of the spares by design.

A spare in use that the list lacks, and a listed spare that is still tied
off, fail the check with their names, so that the list cannot fall behind
the layout. The floorplan check judges the placement, which comes before
every metal change, so ``make check-floorplan`` passes no list.

The spare map then gives, per cell kind, the unused spares with their area
and the used ones apart, and the farthest register's distance to a grid
cluster that still holds an unused spare other than its ties.
``make checks-bad``, ``make spare-map-bad`` and ``make check-floorplan-bad``
show the checks failing on a list that names a cell outside the spares, a
spare that does not exist, a spare twice and a spare still tied off, and on
a spare in use without a list: the placed layout with a revision tie-high
renamed into the spare prefix, which drives its version bit.

BIST
----

The bench's ``bist`` run starts BIST through the TAP pins in mid-traffic,
waits for done and checks the status and the fail bits. The check needs that
run to pass on the netlist, and the probe to show a whole March test on each
of the 20 SRAMs.

Limits of the method
====================

* The runs have no delays, so they show function, not timing. Sign-off judges
  timing.
* Power is Liberty power at the slow corner and leaves out glitches.
* The four bench runs are those of the testbench. Their data is the bench's
  own random-phase data, and partial load is two candidates per gate.
