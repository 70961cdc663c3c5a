======================================
ddma_sep: Doppler-division separator
======================================

``ddma_sep`` sits between the Doppler FFT stage (west) and the angle stage
(east) of a cascaded imaging radar processor. Two cascaded front ends give
four transmitters and eight receivers. All four transmitters run at once with
per-chirp phase ramps, so every target appears as four copies 64 bins apart in
the 256-bin Doppler spectrum. Staggered chirps make the phase between the two
front ends depend on the unfolded velocity.

For each range gate the block finds up to eight candidate targets, decides for
each which copy belongs to which transmitter and which of four unfolded
velocities it has, and sends the 32-channel virtual-array vector, compensated
for that hypothesis, to the angle stage.

The block is one flat hardened level in IHP SG13G2. The core clock ``clk``
runs at 160 MHz. Configuration is an AHB-Lite slave on ``hclk`` (80 MHz), and
memory BIST is reached through an IEEE 1149.1 TAP on ``tck`` (20 MHz). The
three clocks are asynchronous to each other.

This document is the specification. Port and register behaviour that a
testbench needs is in the interface document (*ddma_sep interface*). The
architecture plan gives the intent, and where the two differ this document
rules.

Parameters
==========

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES``
     - 16 (8 accepted)
     - rotator lanes; each lane scores 16/``LANES`` hypotheses per candidate
   * - ``G``
     - 4096/``LANES``
     - shortest gate period in cycles (256 at 16 lanes, 512 at 8)
   * - ``L``
     - ``G``/8
     - candidate slot length in cycles (32 at 16 lanes, 64 at 8)
   * - ``LATENCY``
     - 304 + 2 ``L``
     - cycles from bin 0 to the gate header (368 at 16 lanes, 432 at 8)

``LANES`` is a parameter of the top module. The identification register
reports it.

Data flow
=========

Input and spectrum banks
------------------------

A gate is 256 Doppler bins on consecutive cycles. ``din_data`` carries one bin
of all eight receivers per cycle. Receiver ``r`` occupies bits
``[32r+31:32r]``, with I in the low 16 bits and Q in the high 16 bits, both
two's complement. Bin 0 is marked by ``din_first``.

The input register captures the port every cycle. Gate ``n`` (counted from 0
after a core reset) is written into spectrum bank ``n mod 2``: bank 0 (ping)
holds SRAMs 0 to 7, bank 1 (pong) SRAMs 8 to 15, one SRAM per receiver, with
the bin number as address. While a gate is written into one bank, the previous
gate is searched in the other.

Candidate search
----------------

For each receiver the approximate magnitude of a bin is

    m = max(\|I\|, \|Q\|) + floor(min(\|I\|, \|Q\|) / 2)

with \|−32768\| = 32768, so ``m`` fits 16 bits unsigned. The bin power
``P(n)`` is the sum of ``m`` over the eight receivers (19 bits). It is folded
into 64 base bins as ``F(b) = P(b) + P(b+64) + P(b+128) + P(b+192)``
(21 bits).

A base bin is a candidate when ``F(b)`` is strictly greater than the gate's
threshold. The candidate list holds the eight candidates with the largest
``F``, strongest first, and the lower base bin first on equal ``F``. A gate
can have zero to eight candidates. The fold runs as the bins arrive, and the
final ``F(b)`` of base bin ``b`` is known as bin ``192+b`` arrives, so the
list is complete a few cycles after bin 255.

Hypotheses
----------

A candidate at base bin ``b`` has copies ``i = 0..3`` at bins ``b + 64i``.
Hypothesis ``h = 4a + v`` (``h = 0..15``) combines an assignment
``a = 0..3`` and a velocity index ``v = 0..3``:

* Under assignment ``a``, copy ``i`` belongs to transmitter
  ``t = (i - a) mod 4``. Transmitters 0 and 1 are on the first front end,
  2 and 3 on the second.
* The unfolded Doppler bin is ``u = b + 64a + 256(v - 2)``, in the range
  -512 to 511.

Virtual channel ``n = 8t + r`` pairs transmitter ``t`` with receiver ``r``.
Each channel has a calibration angle ``cal[n]``. The stagger step ``s`` is the
phase between the front ends per unfolded bin. All angles are 12-bit unsigned
in units of one 4096th of a turn. The hypothesis angle of channel ``(t, r)`` is

    theta(t, r, h) = (cal[8t + r] + (t >= 2 ? s * u : 0)) mod 4096

and compensation rotates a sample by ``-theta``.

Rotator
-------

Every rotation in the block, in the lanes and on the output side, is the same
bit-exact CORDIC. Its input is a sample ``(I, Q)`` of 16-bit two's complement
and an angle ``theta``. Its output is an 18-bit signed pair that equals the
sample rotated by ``-theta`` and scaled by the CORDIC gain K = 1.64676.

1. ``phi = (4096 - theta) mod 4096``, the counter-clockwise rotation.
2. Sign-extend I and Q to 18 bits. The quadrant ``q = phi[11:10]`` rotates by
   exact multiples of 90 degrees: q = 0 gives ``(x, y) = (I, Q)``, q = 1 gives
   ``(-Q, I)``, q = 2 gives ``(-I, -Q)`` and q = 3 gives ``(Q, -I)``.
3. ``z = phi[9:0] * 16``, an 18-bit signed angle in units of 1/65536 turn.
4. For ``k = 0..11``: if ``z >= 0`` then ``x' = x - (y >>> k)``,
   ``y' = y + (x >>> k)``, ``z' = z - A[k]``; otherwise
   ``x' = x + (y >>> k)``, ``y' = y - (x >>> k)``, ``z' = z + A[k]``.
   ``>>>`` is an arithmetic shift (rounding toward minus infinity), and all
   three updates use the values before the step.
5. The result is ``(x, y)`` after step ``k = 11``.

``A[k] = round(atan(2^-k) / 2pi * 65536)`` gives
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5. Their sum (99.9
degrees) covers the 90-degree residue. No intermediate value leaves 18 bits
because the magnitude stays below K times 46341.

The result is not the exact scaled rotation. The shifts round toward minus
infinity and about 7/65536 of a turn is left after the last step, so the
result can differ from K times the exact rotation by about 10 LSB plus
7/65536 of a turn times its magnitude (up to about 50 LSB at full scale).
The bit-exact steps above are the definition, and the model follows them.

Lanes and scores
----------------

For each candidate the sample register holds 32 samples ``x[i][r]`` (four
copies by eight receivers). It broadcasts them to every lane in the order
``k = 0..31`` with ``i = k >> 3`` and ``r = k mod 8``. At 16 lanes this is one
pass and lane ``l`` scores hypothesis ``h = l``. At 8 lanes there are two
passes of 32 cycles, and lane ``l`` scores ``h = 8p + l`` in pass ``p``.

A lane rotates each sample by ``-theta(t, r, h)`` with ``t = (i - a) mod 4``
and sums the 18-bit results over the 32 samples into ``SI`` and ``SQ``
(23 bits signed). The score of the hypothesis is

    score = (SI >>> 7)^2 + (SQ >>> 7)^2

which is below 2^30 and is kept as 32 bits unsigned.

The best hypothesis is the one with the largest score, the lower ``h`` on
equal scores. The runner-up score is the largest score among the other 15
hypotheses.

Output vector
-------------

For each candidate 16 vector words follow its header. Word ``w`` (0..15)
holds virtual channels ``2w`` and ``2w+1``, which are transmitter
``t = w >> 2`` with receivers ``r0 = 2(w mod 4)`` and ``r0 + 1``. Under the
best hypothesis ``(a, v)`` the channel comes from copy ``i = (t + a) mod 4``.
Each sample ``x[i][r]`` is rotated by ``-theta(t, r, h)`` with the CORDIC above,
and each 18-bit component ``c`` becomes ``sat16(c >>> 1)``, saturating to
-32768..32767.

.. list-table:: Vector word
   :header-rows: 1

   * - bits
     - content
   * - [15:0]
     - I of channel 2w
   * - [31:16]
     - Q of channel 2w
   * - [47:32]
     - I of channel 2w+1
   * - [63:48]
     - Q of channel 2w+1

Output stream
-------------

Every accepted gate produces a gate header, then for each candidate one
candidate header and 16 vector words. A gate with no candidate, or one cut
short, still sends its gate header.

.. list-table:: Gate header
   :header-rows: 1

   * - bits
     - content
   * - [15:0]
     - gate number, counted from 0 after a core reset, modulo 65536
   * - [19:16]
     - candidate count, 0 to 8
   * - [20]
     - error: the gate was cut short and has no candidates
   * - [21]
     - index of the configuration set the gate used
   * - [28:22]
     - number of base bins above threshold, 0 to 64 (release 1.1, zero in
       release 1.0)
   * - [29]
     - gap: a ``din_first`` was dropped since the previous accepted gate, or
       this is the first gate after a core reset (release 2.2 on, zero in
       earlier releases)
   * - [63:30]
     - zero

In release 1.1 bits [28:22] count every base bin whose ``F(b)`` is strictly
greater than the gate's threshold, whether or not it is among the eight
candidates, so the angle stage can tell a gate with eight targets from one
with thirty. A gate cut short reports 0, whatever the gate before it
reported. Release 1.0 sends zero in these bits. Software tells the two
releases apart by the version field of the ID register, which is 0x01 in
release 1.0 and 0x02 in release 1.1. Nothing else at the ports, in the
registers, in the output schedule or in the latency differs between them.
Releases 2.0 and 2.1 keep release 1.1's function and version. In release 2.1
both version fields, ID [15:8] and IDCODE [31:28], come from tie pairs, so a
metal-only change can revise them (interface document, *Register map*).

In release 2.2 bit [29] is 1 when at least one ``din_first`` was dropped
(see Gate acceptance) after the previous accepted gate's ``din_first`` and
before this gate's own, and 0 otherwise. The gate number counts accepted
gates only, so the bit lets the angle stage tell that a range gate of the
upstream stage is missing between two consecutive numbers. The first gate
accepted after a core reset reports 1, because the gates in flight at the
reset are lost and the gate number's return to 0 would otherwise look like a
wrap after 65535. A gate cut short reports its own bit like any other gate,
and the restart that cut it is a drop that the next accepted gate reports.
Which gate a drop counts for, edge by edge, is in the interface document
(*Gate header*). Earlier releases send zero in this bit. Release 2.2 reads
ID version 0x03 and IDCODE version 0x2, both raised by the metal revision
pairs. Nothing else at the ports, in the registers, in the output schedule or
in the latency differs from release 2.1. Release 2.3 builds the same function
from the RTL in a new layout, reads ID version 0x04 and IDCODE version 0x3,
and keeps a BIST result through a core reset (see Memory BIST). Release 2.4
is release 2.3 with the supply bars 5 um apart, and reads as release 2.3.

.. list-table:: Candidate header
   :header-rows: 1

   * - bits
     - content
   * - [5:0]
     - base bin ``b``
   * - [9:6]
     - best hypothesis ``h``
   * - [12:10]
     - candidate index, 0 is the strongest
   * - [15:13]
     - zero
   * - [39:16]
     - best score, bits [29:6]
   * - [63:40]
     - runner-up score, bits [29:6]

The stream of a gate whose bin 0 is sampled at clock edge 0 is fixed in time,
whatever its candidate count:

.. list-table:: Output schedule
   :header-rows: 1

   * - word
     - on ``dout`` after edge
   * - gate header (``dout_first`` high)
     - ``LATENCY``
   * - header of candidate ``c``
     - ``LATENCY + 1 + c L``
   * - vector word ``j`` of candidate ``c``
     - ``LATENCY + 2 + c L + j``

``dout_valid`` is high exactly on those cycles. The last word of a gate comes
out at ``LATENCY + 7L + 17``, before the next gate's header can start, so
streams of consecutive gates never overlap.

Score store
-----------

All 16 scores of every candidate are written to the score store, one 64-bit
word each, at address ``{n mod 2, c, h}`` for gate ``n``, candidate ``c`` and
hypothesis ``h``. Each half of the store therefore holds one gate's 128
scores.

.. list-table:: Score word
   :header-rows: 1

   * - bits
     - content
   * - [31:0]
     - score
   * - [35:32]
     - hypothesis ``h``
   * - [41:36]
     - base bin ``b``
   * - [44:42]
     - candidate index ``c``
   * - [47:45]
     - zero
   * - [63:48]
     - gate number

The host can freeze one half and read it back (see the interface document).

Gate acceptance
===============

A ``din_first`` with ``din_valid`` high is accepted on a clock edge when all
of these hold:

* the core has a committed configuration (see Configuration),
* BIST is not running or fencing the datapath,
* at least ``G`` cycles have passed since the last accepted ``din_first``, or
  none was accepted since the core reset.

A ``din_first`` that is not accepted is dropped and counted in
``GATES_DROPPED``, and from release 2.2 on the next accepted gate shows the
drop in the gap bit of its header (see Output stream). Bins that are not part
of an accepted gate are ignored.
``din_first`` with ``din_valid`` low means nothing and is not counted.

An accepted gate expects bins 1 to 255 on the following 255 cycles with
``din_valid`` high and ``din_first`` low. It is cut short when ``din_valid``
is low on one of those cycles, or when ``din_first`` is high on one of them
(a restart of the upstream stage). A cut-short gate is counted in
``GATES_SHORT`` and produces only its gate header, with the error bit set, at
the normal time. A gate cut at bin ``k`` has written bins 0 to ``k-1`` into
its bank, and nothing else. Its bins and any bins that follow are ignored until the next
accepted ``din_first``. A ``din_first`` that cuts a gate short is itself
early, so it is dropped and counted in ``GATES_DROPPED``. The minimum spacing
is always measured from the last accepted ``din_first``.

Every accepted gate, complete or cut short, takes the next gate number and is
counted in ``GATES_TAKEN``.

Configuration
=============

The host writes shadow registers on ``hclk``: threshold (21 bits), stagger
step (12 bits) and 32 calibration angles (12 bits each). A commit copies the
shadows into a pending set in ``clk`` by a request and acknowledge handshake.
Writes to the shadows and writes of 1 to the commit register wait while a
commit is in flight (interface document, *Commit*).

The core keeps two per-gate sets. When a gate is accepted and a pending set
is waiting, the pending set is copied into the per-gate set that is not in
use, and the gate and all later gates use it, until the next commit. A
per-gate set is in use from the acceptance of the first gate that uses it to
edge ``LATENCY + 7L + 18`` of the last such gate. A set is free again from
that edge on. If the other set is still in use, the gate keeps the current
set and the pending set waits for a later gate. A gate carries its set index from capture to its last output word, so a
gate is processed with one configuration throughout. A second commit before
the pending set is taken replaces it. After a core reset the current set
index is 0, so the first commit goes into set 1.

After a core reset the core has no configuration. Gates are dropped and
counted until a commit completes, and ``STATUS.configured`` reads 0. A fabric
reset leaves the core's sets alone.

Timeline
========

Times are clock edges of ``clk`` after the edge that samples bin 0 of the
gate. The output schedule above is binding. The internal times below are the
reference design's and are given so that the units agree. They also show
the margins.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - n (0..255)
     - input register holds bin ``n``
   * - n + 2
     - bin ``n`` written into the bank (SRAM inputs registered at edge n+1)
   * - 264
     - candidate list and count valid
   * - ``S_c - 6 + k``
     - fetch of candidate ``c``: the four reads of copy ``k`` (0..3), with
       ``S_c = 272 + c L``
   * - ``S_c - 4 .. S_c - 1``
     - read data enters the free half of the sample register
   * - ``S_c .. S_c + L - 1``
     - slot ``c``: broadcast of the samples to the lanes, and the 16 output
       buffer writes of candidate ``c``
   * - ``S_c + 2 .. S_c + L + 1``
     - the phase generator passes each sample to the lanes two cycles later,
       with the angle of every lane's hypothesis
   * - ``S_c + L + 17``
     - the lanes issue their scores (16 cycles after the last sample; at 8
       lanes pass 0 scores at ``S_c + 49``)
   * - before ``S_c + 2L + 16``
     - best hypothesis and runner-up known, 16 score writes done
   * - ``S_c + 2L + 16 + j``
     - output buffer read for vector word ``j`` (0..15)
   * - ``LATENCY + 1 + c L``
     - candidate header on ``dout``

The fetch of candidate 7 reads at ``272 + 7L - 3`` (493 at 16 lanes, 717 at
8), before gate ``n+2`` can write the same bank at ``2G + 2`` (514 or 1026).
The read of word ``j`` reaches ``dout`` 18 cycles later, which covers the
SRAM read, its pin register, the 13-stage rotator and the output register
with two cycles to spare.

Output buffer
-------------

The output buffer is two SRAMs side by side (64-bit words, SRAM 18 the low
half and SRAM 19 the high half) with address
``{n mod 2, c, i, pair}``, where the word holds receivers ``2 pair`` and
``2 pair + 1`` of copy ``i``. Headers come from registers, never from the
buffer.

Reads follow the fixed schedule above: 16 consecutive cycles in every slot.
Writes of candidate ``c`` take 16 of the cycles of slot ``c`` on which no read
happens, while that candidate's half of the sample register is stable. They
go in address order, and word ``w`` (copy ``w/4``) is written no earlier than
edge ``S_c + w``, because copy 3 reaches the sample register only at
``S_c - 1``. A
window of ``L`` cycles never holds more than 16 reads, because the read bursts
of consecutive gates cannot overlap, so the writes always finish inside their
slot. No cycle reads and writes the buffer.

SRAM accesses
-------------

Every SRAM has ``A_MEN`` high only on a cycle that reads or writes it. Per
gate the accesses are exactly:

.. list-table::
   :header-rows: 1

   * - SRAMs
     - accesses per gate
   * - written bank, each SRAM
     - one write per bin received: 256 for a complete gate, ``k`` for a gate
       cut at bin ``k``
   * - searched bank, each SRAM
     - 4 reads per candidate
   * - score pair, each SRAM
     - 16 writes per candidate, unless its half is frozen; one read per host
       readback
   * - output pair, each SRAM
     - 16 writes and 16 reads per candidate

Memory BIST
===========

BIST tests all 20 SRAMs at speed on ``clk`` with one pass of a March C-
algorithm on solid backgrounds: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0), up(r0), where 0 and 1 are words of all zeros and all ones. Each
SRAM gets 1,280 writes and 1,280 reads per run. It runs in two
groups of ten, first SRAMs 0 to 7 with the score pair (16, 17), then SRAMs 8
to 15 with the output pair (18, 19).

Each SRAM's ``A_DOUT`` is captured by a register at its pins and compared one
cycle later. A mismatch sets that SRAM's sticky fail bit. The fail bits have
no core reset, and only the next start clears them, so a core reset after a
run has ended leaves its result for the TAP. The TAP copies the fail bits
one ``tck`` edge after it sees the synchronized done, and shows done and
pass from that copy while the request stays high. Busy is the synchronized
fence, held one ``tck`` edge longer and while the copy is due, so that no
capture at the end of a run shows neither busy nor done.

A start from the TAP first fences the datapath: no further ``din_first`` is
accepted (each is dropped and counted), the gates in flight finish and send
their output, and every functional ``A_MEN`` is held low for a cycle on each
side of each ``A_BIST_EN`` change. ``A_CLK`` and ``A_BIST_CLK`` of an SRAM
share one clock net. After BIST the datapath restarts empty: the gate number
continues, the freeze is cleared, and the configuration is kept.

Clocks, resets and gating
=========================

``clk`` reaches the datapath through root clock gates (``clock_gate``), one
each for capture with candidate search, fetch with the sample register, every
lane, the score path, the output path and BIST. A root gate is enabled while
its unit holds valid data anywhere in its pipeline. The lane gates open one
cycle before a slot that holds a candidate and stay open until that
candidate's score has left the lane. The input register, the output register
and the crossing logic stay on the free-running clock.

Below the root gates, every register that loads on few of the cycles where
its root gate is open has a register-level gate (``clock_gate``) enabled by
its own load condition, so that its flops see no edge on the other cycles.
The largest are the sample register (one gate for each half and copy, open on
4 of 512 cycles at full load), the fold table (one gate for each base bin,
open on 3 of 512), the output builder's queue, vector words and buffer data,
and each lane's products and score. Registers that hold an asynchronous reset
have ``!rst_n`` in their gate's enable, as the root gates do. The SRAM pin
registers, which reload ``A_DOUT`` on every cycle after a read of either port,
keep their SRAM's gate alone. Synthesis adds its own register-level gates on
the free-running clocks, among them those of the 428 ``hclk`` commit shadows
and readback registers. It reads the commit and readback bound on the whole
clock pair, since it infers no gate for a register that an exception names,
and the flow and sign-off read it on the launching registers; both forms
bound the same 533 paths by the same delays (``make check-handshake-bounds``).

``rst_n`` is asserted asynchronously and released through ``reset_sync``, a
two-flop synchronizer. The core is out of reset from the third rising edge of
``clk`` after ``rst_n`` rises. ``hresetn`` and ``trst_n`` reach their flops
directly. ``hresetn`` is timed for recovery and removal. ``trst_n`` may be
released asynchronously, with ``tms`` held high, so every TAP flop keeps its
reset value in Test-Logic-Reset on the edges after the release. In scan mode ``scan_mode``
selects the reset pins directly.

Every crossing uses ``sync_2ff`` or a level handshake built on it. A
handshake returns to idle on a reset of either side and never makes a request
when a reset ends. A core reset alone discards the configuration, the
counters, the freeze and every gate in flight.

Constraints
===========

The constraints in ``constraints/`` are arranged by clock and interface, with
one file per mode (``func``, ``shift`` and ``bist``) that sets the mode and
reads the common file. Timing is signed off at the slow corner (1.08 V,
125 C) for setup and at the slow, typical and fast (1.32 V, -40 C) corners
for hold, with 5% on-chip variation on cells and wires, 190 ps of setup and
50 ps of hold uncertainty. Port delays count from the mean clock arrival at
the block's registers.

The SRAM has no Liberty view at -40 C, so the fast corner times it with its
``fast_1p32V_m55C`` view. Hold at the SRAM inputs at the fast corner rests on
that view and is therefore an estimate. To keep the signed-off figure from
hanging on the substitution, the ECO stage repairs hold at every SRAM input
to at least 0.1 ns at the fast corner, where the rest of the block is
repaired to 0.05 ns.

Every path between two clocks is either synchronized or bounded:

* A path into the first stage of a ``sync_2ff`` is bounded by the
  destination period and has no hold check, since that stage may go
  metastable. The same holds for the reset pins ``rst_n`` and ``trst_n``.
* The data of a handshake is held still while its request crosses and is
  taken only after the request has arrived. It gets the request's bound, and
  no hold check, from the registers that launch it: the commit shadows, the
  readback address and the register select (``hclk`` into ``clk``), the
  readback response (``clk`` into ``hclk``) and the BIST fail bits (``clk``
  into ``tck``), which change only before the core raises done and are
  cleared only by a start after the TAP has copied them. Every other path between the clocks is timed as usual.
* A scan input reaches only the scan data pins, which pass nothing while
  ``scan_en`` is low, so it is a false path in ``func`` and ``bist``.

The table lists every exception with the endpoints it matches in each mode,
as sign-off's timing audit counts them at the slow corner. A bound and its
hold exception match the same endpoints. Sign-off counts the 17 lines as 19
exceptions, and 8,078 excepted endpoints in all on releases 2.3 and 2.4. The timed
columns count the distinct endpoints that the audit times in each mode at the
slow corner, and they add up to sign-off's own figure of 111,814. The audit lists an endpoint
once for each kind of path that reaches it, so the 130 to 150 endpoints per
mode that both a bounded path and a plain one reach appear twice in it (run
record *Timed endpoint count of release 1.0*).

.. include:: exceptions.rst

Floorplan
=========

The outline is a rectangle 1.4 times as wide as tall at 63% utilization
(standard cells after scan, clock tree and repair, plus macros, over the
core). It was fixed at RTL freeze: die 2641.92 x 1908.90 um, core
2577.60 x 1840.86 um. The SRAM is 416.64 um wide and 118.78 um tall with all pins on one long
edge.

* West: the sixteen spectrum SRAMs in two columns of eight rows. Rows are
  paired around horizontal channels of at least 150 um, the upper row in N
  with its pins facing down, the lower row in FS with its pins facing up.
  Channel ``k`` serves receivers ``2k`` and ``2k+1`` of both banks, and their
  input pins sit on the west edge at that channel.
* Middle: the sample register against the macro block, then the lanes
  spreading east with the phase generator and score selection at their
  centre.
* North edge, east half: the score pair in N, pins facing south, with the
  AHB slave, TAP and BIST controller between them and the north pins.
* South-east: the output pair in FS, pins facing north, with the output
  builder between them and the east pins.

No macro is turned by 90 degrees. Signals use Metal1 to Metal5. The grid uses
Metal5 straps (also across every SRAM), TopMetal1 vertical and TopMetal2
horizontal straps, with three TopMetal2 taps per rail on the north edge and
three on the south.
