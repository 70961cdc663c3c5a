====================
ddma_sep interface
====================

This is what is seen at the ports and registers of ``ddma_sep``. The data
formats, the candidate search, the hypothesis model and the output schedule
are in the specification (*ddma_sep: Doppler-division separator*).

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 160 MHz (25 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - north
     - fabric clock, 80 MHz (25 MHz in scan shift)
   * - ``hresetn``
     - in
     - 1
     - async
     - north
     - fabric reset, active low, released synchronously to ``hclk``
   * - ``tck``
     - in
     - 1
     -
     - north
     - TAP clock, 20 MHz
   * - ``trst_n``
     - in
     - 1
     - async
     - north
     - TAP reset, active low
   * - ``din_valid``
     - in
     - 1
     - ``clk``
     - west
     - a bin is on ``din_data``
   * - ``din_first``
     - in
     - 1
     - ``clk``
     - west
     - the bin is bin 0 of a gate
   * - ``din_data``
     - in
     - 256
     - ``clk``
     - west
     - one bin of eight receivers, receiver ``r`` in ``[32r+31:32r]``
   * - ``dout_valid``
     - out
     - 1
     - ``clk``
     - east
     - a word is on ``dout_data``
   * - ``dout_first``
     - out
     - 1
     - ``clk``
     - east
     - the word is a gate header
   * - ``dout_data``
     - out
     - 64
     - ``clk``
     - east
     - header or vector word
   * - ``hsel`` ... ``hresp``
     - 
     - 
     - ``hclk``
     - north
     - AHB-Lite slave, 32-bit data, 12-bit address
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - north
     - TAP inputs
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - north
     - TAP output, from a rising-edge register of ``tck``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - 
     - north
     - scan control, low in functional use
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``hclk``
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``hclk``
     - north
     - scan chain outputs, low unless ``scan_mode`` is high

All inputs are sampled and all outputs are driven on the rising edge of their
clock. There is no backpressure on either data port. ``dout_*`` is low while
the core is in reset. ``dout_data`` has no meaning while ``dout_valid`` is
low.

``tdo`` is the last stage of the selected shift register itself and changes
after the rising edge of ``tck``. The chip's TAP network retimes it on the
falling edge as IEEE 1149.1 requires at the chip's pins.

Scan ports exist in the RTL with ``scan_out`` tied low. The chains are
stitched in layout. In functional and BIST use ``scan_en`` and ``scan_mode``
must be held low.

Gate header
===========

Every gate header on ``dout_data`` (the word with ``dout_first`` high) holds
the fields below. How the fields are found, the candidate words that follow
and their schedule are in the specification (*Output stream*).

.. list-table::
   :header-rows: 1

   * - bits
     - content
     - releases
   * - [15:0]
     - gate number, counted from 0 after a core reset, modulo 65536
     - all
   * - [19:16]
     - candidate count, 0 to 8
     - all
   * - [20]
     - error: the gate was cut short and has no candidates
     - all
   * - [21]
     - index of the configuration set the gate used
     - all
   * - [28:22]
     - number of base bins above threshold, 0 to 64, and 0 in a gate cut
       short
     - 1.1 on, zero in 1.0
   * - [29]
     - gap, as defined below
     - 2.2 on, zero in earlier releases
   * - [63:30]
     - zero
     - all

Gap flag
--------

We call a drop every ``din_first`` sampled with ``din_valid`` high that is
not accepted. These are exactly the events that GATES_DROPPED counts: a
``din_first`` that comes early, one before a commit has completed after a
core reset, one while BIST fences the datapath or runs, and one inside an
accepted gate, which cuts that gate short (specification, *Gate
acceptance*). A ``din_first`` with ``din_valid`` low is no drop, and neither
is a gate cut short by ``din_valid`` low.

Bit [29] of a gate header is 1 when at least one drop was sampled after the
edge that sampled the previous accepted gate's ``din_first`` and before the
edge that samples this gate's own. It is also 1 in the first gate accepted
after a core reset, and 0 in every other case. Edges here are the ``clk``
edges that sample ``din_first`` at the port.

* A drop on the edge just before an accepted ``din_first`` counts for that
  gate.
* A drop on any edge after an accepted ``din_first`` counts for the next
  accepted gate, even when it comes before the first gate's header has left.
  A drop on the edge just after the acceptance is the earliest such case. At
  16 lanes the next gate can be accepted ``G`` = 256 edges after a gate, before
  that gate's header at ``LATENCY`` = 368, so two headers with different gap
  bits can be pending at once.
* Several drops between two acceptances set the bit once. Their number is
  only in GATES_DROPPED.
* A gate cut short reports its own bit, from the drops before its
  ``din_first``. The ``din_first`` that cut it is a drop, so the next
  accepted gate reports 1.
* The first gate accepted after a core reset reports 1, whether or not a drop
  came, because the gates in flight at the reset are lost and its number is
  0, which after 65535 would look like a wrap. The drops before the first
  commit after the reset therefore add nothing.
* A fabric reset (``hresetn``) and a TAP reset (``trst_n``) change nothing
  here. A drop before either still counts for the next accepted gate.
* A BIST run acts on the bit only through the drops under its fence, so the
  first gate after a run reports 1 if a ``din_first`` with ``din_valid``
  came while BIST fenced the datapath or ran.

AHB-Lite slave
==============

Transfers
---------

The slave takes an address phase when ``hsel``, ``hready`` and
``htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY transfers get a
zero-wait OKAY. Every register is 32 bits wide. A transfer with ``hsize``
other than 2 (word), with ``haddr[1:0]`` not zero, to an unmapped address, or
in a direction that the register does not allow, ends with a two-cycle ERROR
response and changes nothing.

A transfer to an ``hclk`` register completes with no wait state, except as
listed under Waits. A read of a core register (STATUS, the counters,
SCORE_LO) goes to the core by a request and acknowledge handshake and waits
with ``hreadyout`` low until the data returns. At 160 and 80 MHz a STATUS or
counter read waits 4 ``hclk`` cycles, or 3 if ``clk`` runs slightly faster
than twice ``hclk``. A SCORE_LO read is served only on a ``clk`` cycle with
no score write, and score writes come in bursts of up to ``LANES``, so under
continuous gates it waits 6 to 10 ``hclk`` cycles at eight lanes and 6 to 14
at sixteen (5 to 10 and 5 to 14 with such a ``clk``). A core read close
behind another core read waits up to 3 cycles more (see Waits), so SCORE_LO
waits up to 13 cycles at eight lanes and 17 at sixteen.

GATES_TAKEN, GATES_DROPPED, GATES_SHORT and STATUS change on the second
``clk`` edge after the edge that samples the ``din_first`` that changes them.
A core read returns their state on the ``clk`` edge at which the core sees
the synchronized read request, so a read that meets a change within those
edges may return the value before it or after it.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - reset
     - content
   * - 0x000
     - ID
     - R
     - hclk
     - 0xDD5A01xx to 0xDD5A04xx
     - [31:16] 0xDD5A, [15:8] version (0x01 in release 1.0, 0x02 in
       releases 1.1, 2.0 and 2.1, 0x03 in release 2.2, 0x04 in releases
       2.3 and 2.4), [7:0] ``LANES``
   * - 0x004
     - THRESHOLD
     - RW
     - hclk
     - 0
     - [20:0] candidate threshold (shadow)
   * - 0x008
     - STAGGER
     - RW
     - hclk
     - 0
     - [11:0] stagger step ``s`` (shadow)
   * - 0x00C
     - COMMIT
     - RW
     - hclk
     - 0
     - write with [0] = 1 starts a commit; read gives [0] commit in flight
   * - 0x010
     - FREEZE
     - RW
     - hclk
     - 0
     - [0] freeze request
   * - 0x014
     - SCORE_ADDR
     - RW
     - hclk
     - 0
     - [7:0] score store address for readback
   * - 0x018
     - SCORE_LO
     - R
     - core
     - 
     - bits [31:0] of the score word at SCORE_ADDR; also loads SCORE_HI
   * - 0x01C
     - SCORE_HI
     - R
     - hclk
     - 0
     - bits [63:32] of the word read by the last SCORE_LO read. A SCORE_LO
       read that ends with ERROR leaves SCORE_HI unchanged.
   * - 0x020
     - STATUS
     - R
     - core
     - 
     - see below
   * - 0x024
     - GATES_TAKEN
     - R
     - core
     - 0
     - accepted gates, complete or cut short
   * - 0x028
     - GATES_DROPPED
     - R
     - core
     - 0
     - ``din_first`` not accepted
   * - 0x02C
     - GATES_SHORT
     - R
     - core
     - 0
     - accepted gates that were cut short
   * - 0x100 + 4n
     - CAL[n]
     - RW
     - hclk
     - 0
     - [11:0] calibration angle of virtual channel ``n`` = 0..31 (shadow)

Unused bits read as zero and are ignored on write. The counters are 32 bits
and wrap.

Release 1.1 differs from release 1.0 at the ports and registers in two places
only. ID reads version 0x02, and bits [28:22] of every gate header on
``dout_data`` carry the number of base bins of the gate above threshold, 0 to
64, or 0 for a gate cut short (see *Output stream* in the specification).
Release 1.0 reads version 0x01 and sends zero in those bits. The host sees the
count only in the stream.

Releases 2.0 and 2.1 have release 1.1's function. From release 2.1 on, the
version fields of ID ([15:8]) and of the IDCODE ([31:28]) are drawn as tie
cells that a metal-only change can rewire bit by bit (floorplan document,
*Metal revision*). A later metal revision of release 2.1 raises the ID
version, and the IDCODE version with it, so that software and the TAP tell
the silicon apart. Software must therefore accept any ID version from 0x02
on as release 1.1's register map, unless the release notes of that revision
say otherwise.

Release 2.2 is the first such revision. It reads ID 0xDD5A0308 at eight lanes
(version 0x03) and IDCODE 0x2DD5A001 (version 0x2), and its register map is
release 1.1's. Bit [29] of a gate header may be 1 in release 2.2 (see Gate
header), while earlier releases always send 0 there. Software and test
programs must accept ID version 0x03 and IDCODE version 0x2. Software that
serves several releases reads bit [29] as the gap flag from ID version 0x03
on.

Release 2.3 is a new layout with release 2.2's function and register map. It
reads ID 0xDD5A0408 at eight lanes (version 0x04) and IDCODE 0x3DD5A001
(version 0x3). Its MBIST_STATUS keeps a run's result through a core reset
once the TAP has seen done, and shows busy until done (see TAP and memory BIST);
release 2.2 and earlier lose the result at such a reset and can read 0 for
one capture at the end of a run. Release 2.4 moves supply metal alone and
reads as release 2.3.

.. list-table:: STATUS
   :header-rows: 1

   * - bits
     - content
   * - [0]
     - configured: a commit has completed since the core reset
   * - [1]
     - BIST is fencing the datapath or running
   * - [2]
     - freeze done
   * - [3]
     - frozen half (gate number modulo 2)
   * - [7:4]
     - candidate count of the frozen gate
   * - [8]
     - index of the current per-gate configuration set
   * - [9]
     - a committed set is pending, not yet taken by a gate
   * - [15:10]
     - zero
   * - [31:16]
     - gate number of the frozen gate

Bits [3], [7:4] and [31:16] have no meaning while bit [2] is 0.

Commit
------

Writing 1 to COMMIT[0] copies all shadows (THRESHOLD, STAGGER, CAL) into the
core's pending set. The write completes when the core has taken the copy, so
any ``din_first`` on the first edge after that write has completed, or
later, is accepted with a configuration. One that comes between the commit's
address phase and the end of its write may be accepted or dropped, because
the copy happens in ``clk`` a few edges before the acknowledge returns. How the pending set is taken by gates is in the specification
(Configuration). Writing 0 to COMMIT[0] completes with OKAY, does nothing and
needs no core. A commit is in flight from its write until its acknowledge has
fallen again, and COMMIT[0] reads 1 for that time. The request falls on the
edge on which ``hreadyout`` rises, and the acknowledge falls 12.5 to 18.75 ns
later, so the commit stops being in flight on the second ``hclk`` edge after
the edge that completes the write. Only a ``clk`` running faster than twice
``hclk`` can make it the first edge. The testbench sees the second.

Freeze and readback
-------------------

Writing 1 to FREEZE[0] asks for a freeze. The target is the first complete
gate whose ``din_first`` is sampled on or after the first edge at which the
core sees the request. The freeze takes effect after the target's last score
write, or at its edge ``LATENCY`` if it has no candidate. STATUS
then shows freeze done, the frozen half, that gate's number and its candidate
count. While a half is frozen, gates of that parity write no scores, and
gates of the other parity write theirs as usual. Writing 0 releases the
freeze and clears freeze done. A cut-short gate is not complete and is never
frozen. A BIST run and a core reset also release the freeze. After either, a
new freeze needs FREEZE[0] written 0 and then 1, because a request that was
high through them is ignored until it has been seen low.

A SCORE_LO read returns bits [31:0] of the word at SCORE_ADDR and loads bits
[63:32] into SCORE_HI. Any address can be read. Only a frozen half is
guaranteed to hold one gate's scores.

Waits
-----

* Writes to THRESHOLD, STAGGER and CAL wait while a commit is in flight.
* A write of 1 to COMMIT waits for the commit handshake, as derived below. A
  write of 0 waits exactly one cycle, in which the slave reads ``hwdata``.
* Reads of core registers wait for the readback handshake.
* After ``hresetn`` rises, the first transfer waits until the slave has
  cleared its shadows, which takes at most 8 ``hclk`` cycles (see Resets).
  Every transfer waits, ID reads and malformed ones included.

The commit request rises on the ``hclk`` edge after the address phase. The
``clk`` synchronizer takes it on the first ``clk`` edge after that edge, a
time ``d`` later (0 < ``d`` <= ``T_clk``). A first stage that resolves late
takes it one edge later, which is possible only when that edge follows
within the flop's setup time, so ``d`` stays at about ``T_clk``. The core
copies the shadows and raises the acknowledge two ``clk`` edges later,
unless a gate takes the pending set on that edge. The copy then waits while
the set is taken and loaded, one ``clk`` edge each (``b`` = 0, 1 or 2 edges
held back). The acknowledge crosses back through two ``hclk`` stages, and
``hreadyout`` rises one edge after the slave sees it. With
``t_ack = d + (2 + b) T_clk`` the data phase waits

``W = 4 + floor(t_ack / T_hclk)`` ``hclk`` cycles.

At 160 and 80 MHz this gives:

.. list-table::
   :header-rows: 1

   * - copy held back
     - ``t_ack``
     - wait
   * - no edge
     - 12.5 to 18.75 ns
     - 5 cycles, or 4 if ``clk`` runs slightly faster than twice ``hclk``
   * - one edge
     - 18.75 to 25 ns
     - 5 cycles, 6 with ``t_ack`` at 25 ns
   * - two edges
     - 25 to 31.25 ns
     - 6 cycles

The synchronizers therefore allow 4 to 6 wait cycles, and 4 to 5 for a
commit that meets no gate taking the pending set. In the testbench ``hclk``
rises 1.425 ns before a ``clk`` edge, so ``t_ack`` is 13.925, 20.175 or
26.425 ns and every commit waits exactly 5, 5 or 6 cycles.

A write of 1 to COMMIT that finds another commit in flight raises its
request only on the third ``hclk`` edge after the edge that completed the
earlier write. Only a ``clk`` running faster than twice ``hclk`` can make it
one edge earlier. The write waits the cycles up to that edge in addition.
Directly behind the earlier write it waits 7 cycles, or 6 with such a
``clk``.

A core read waits in the same way for the acknowledge of the core read
before it to fall. It raises its request on the edge that ends its address
phase, but no earlier than the third ``hclk`` edge after the edge that
completed the earlier core read, or the second if that read ended with
ERROR. Only a ``clk`` running faster than twice ``hclk`` can make it one
edge earlier. The read waits the cycles up to that edge in addition.
Directly behind the earlier read, a STATUS or counter read waits 7 cycles,
or 6 with such a ``clk``.

Errors
------

* A read of a core register, or a write of 1 to COMMIT, ends with ERROR when
  the core is in reset, or when ``rst_n`` is asserted while the transfer
  waits. The core's state crosses to ``hclk`` through a synchronizer, so such
  a transfer can still end with ERROR if its address phase comes less than
  eight ``hclk`` cycles after ``rst_n`` rises, and one that meets the fall of ``rst_n`` within about two
  ``hclk`` cycles of its acknowledge can end either way. STATUS.configured
  shows whether a commit took effect.
* A SCORE_LO read ends with ERROR while BIST fences the datapath or runs.
* The malformed transfers listed under Transfers.

TAP and memory BIST
===================

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register. It
has no boundary-scan register, because the block has no pads.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0001
     - 32 bits, 0x1DD5A001 up to release 2.1, 0x2DD5A001 in release 2.2 and
       0x3DD5A001 in releases 2.3 and 2.4 ([31:28] version, revised by a metal
       change); selected after Test-Logic-Reset
   * - MBIST_CTRL
     - 1000
     - 1 bit: [0] start request
   * - MBIST_STATUS
     - 1001
     - 24 bits, captured in Capture-DR
   * - BYPASS
     - 1111
     - 1 bit; every other code selects it too

Capture-IR loads 0001. Data registers shift in at ``tdi`` towards bit 0 and
out at ``tdo`` from bit 0.

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - bits
     - content
   * - [0]
     - done: the run has ended and the start request is still high. A core
       reset after the TAP has seen it does not clear it.
   * - [1]
     - busy: fencing or running, as seen through a two-flop synchronizer
       and held one ``tck`` cycle longer, and until done shows at the end of
       a run
   * - [2]
     - refused: the last start came while the core was in reset or had not
       yet seen the request low since its reset
   * - [3]
     - pass: done and no fail bit set
   * - [23:4]
     - fail bit of SRAM 0 to 19

Update-DR of MBIST_CTRL with bit 0 high raises the start request if the core
is ready, and otherwise drops the request and sets refused. The core is ready
once it is out of reset and has seen the request low since its reset.
Update-DR with bit 0 low drops the request. MBIST_CTRL captures the current
request. A run starts when the core sees the request rise. Done stays high
while the request stays high. The fail bits are kept until the next run
starts, and a core reset after the TAP has seen done changes neither them,
done nor pass. The TAP sees done through a two-flop synchronizer, so a core
reset that falls less than two ``tck`` cycles after the core raised done can
instead leave the run abandoned, reading done and pass 0. It never shows a
pass that the run did not give. A run always goes to its end, even if the request drops. If the
request falls and rises again while a run is under way, no second run
starts, and done shows at the end of the run if the request is high then. A
run cut by ``rst_n`` is abandoned, and done and pass then read 0 until
another run ends. From the first capture that shows busy until the request
drops, every capture shows busy or done, unless ``rst_n`` cuts the run.

Only ``trst_n`` clears the start request and refused. Test-Logic-Reset
reached by five ``tck`` cycles with ``tms`` high keeps both.

SRAM numbering: 0 to 7 are the ping bank (receiver 0 to 7), 8 to 15 the pong
bank, 16 and 17 the score pair (low and high half of the word), 18 and 19 the
output pair.

Shared resources
================

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - score write and score readback on one cycle
     - the write goes first; the readback waits one cycle
   * - commit and shadow writes
     - shadow writes wait while the commit is in flight (see Commit), so
       the copy never sees a shadow change
   * - commit and a gate taking the pending set on one edge
     - the gate takes the old pending set; the new one stays pending
   * - two commits before a gate takes the pending set
     - the second replaces the first
   * - freeze request and score writes of the target gate
     - all 16 writes of every candidate of the target gate land; the freeze
       starts after them
   * - BIST start and traffic
     - ``din_first`` is dropped and counted from the cycle the core sees the
       start; gates in flight finish; the SRAMs switch to BIST only when all
       output has left
   * - BIST and score readback
     - SCORE_LO ends with ERROR
   * - output buffer read and write
     - never on one cycle; reads follow the fixed schedule and writes take
       other cycles
   * - a ``din_first`` inside a gate
     - the gate is cut short and the ``din_first`` is dropped
   * - a dropped and an accepted ``din_first``, for the gap bit
     - They never meet on one edge. A drop counts for the first gate
       accepted on a later edge (see Gate header).

Resets
======

Each reset is asserted asynchronously. The table gives what each one does
alone.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
     - first cycle after it ends
   * - ``rst_n``
     - Datapath, per-gate and pending sets, counters, freeze and gate number
       cleared; gates in flight lost; ``dout_valid`` low. STATUS.configured
       becomes 0 and gates are dropped until a commit completes. Core reads
       and commits that wait when it falls end with ERROR. A BIST run in
       progress is abandoned, a run that has ended keeps its result, and a
       start during the reset is refused. ``hclk`` and
       ``tck`` registers keep their values. From release 2.2 the first gate
       accepted after the reset reports a gap (Gate header).
     - The core is out of reset from the third rising edge of ``clk`` after
       ``rst_n`` rises. A ``din_first`` on that edge or later is dropped and
       counted until a commit completes, and is accepted on the first edge
       after the commit's AHB write has completed.
   * - ``hresetn``
     - AHB slave idle, with ``hreadyout`` high and ``hresp`` OKAY while
       ``hresetn`` is low. Commit request dropped, FREEZE, SCORE_ADDR and
       SCORE_HI cleared, so the core sees the freeze released. The core keeps
       its configuration and goes on processing. A commit in flight either
       completes with the shadows as they were before the reset or not at
       all. The shadows are cleared once the commit handshake is idle. This
       holds while ``clk`` runs at least 0.75 times as fast as ``hclk``,
       which every mode meets.
     - The first address phase is taken on the first rising edge of ``hclk``
       with ``hresetn`` high. Its data phase waits (``hreadyout`` low) until
       the shadows are cleared, then completes normally.
   * - ``trst_n``
     - TAP in Test-Logic-Reset with IDCODE selected; start request and
       refused cleared. A BIST run in progress goes to its end in the core.
       ``trst_n`` may rise asynchronously to ``tck``, with ``tms`` held high
       while it rises.
     - The TAP follows ``tms`` from the first rising edge of ``tck``, so
       IDCODE can be shifted from the first cycle.

No handshake makes a request when a reset ends. A request that was high
while the other side was in reset is ignored by that side until it has been
seen low.
