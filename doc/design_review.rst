=====================
Design review record
=====================

The architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan. They worked concrete cases through it and
reported the faults they could show. A second round of cases (R2-1 to R2-3)
came later from a reading of the plan and the requirements. The change after
release 1.0 (ECO 1, the above-threshold count in the gate header, which makes
release 1.1) had the same review, in rows E1-1 to E1-5, whose make targets
stand at release 1.1's commit (``make release-1.1``). The power recovery of
release 2.0 had it too, in rows P2-1 to P2-5, and so did the spare cells and
metal revision of release 2.1, in rows S-1 to S-5. ECO 2, the gap flag in the
gate header, which makes release 2.2 as a metal-only change on release 2.1's
layout, had it in rows E2-1 to E2-4, rated medium and low. Release 2.3
mends three faults found in release 2.2, in rows B3-1 to B3-3, as a new
layout, and release 2.4 mends one fault of release 2.3's grid, in row B4-1.
The plan and the specification carry every fix below.

Each row names the failing case, its severity, the fix, and the test or run
that covers it. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The output buffer pair is single-port. At 16 lanes a gate needs 128
       writes and 128 reads in 256 cycles, and a contiguous 137-word stream
       leaves too few free cycles for the next gate's writes.
     - serious
     - Reads follow a fixed schedule of 16 consecutive cycles per slot, and
       each candidate's 16 writes take free cycles of its own slot. Headers
       come from registers.
     - ``full_load``, ``partial_load`` and ``drain`` at 16 lanes
       (``make bench16``), checked word by word against the model, with the
       assertion in ``out_builder`` that a candidate's writes end inside its
       slot and the per-SRAM access counters. A write schedule that passes
       every run at 8 lanes but starves at 16 fails there
       (``make bench16-bad``).
   * - DR-2
     - Lane clocks enabled only in occupied slots stop before the last
       candidate drains, so with two candidates the second one's header and
       vector go out stale.
     - serious
     - Each lane's root gate stays open until its score has left the lane.
     - ``partial_load``, and ``drain`` (a two-candidate gate followed by an
       empty gate and by the end of input), checked against the model at 8
       lanes and at 16 (``make bench16``).
   * - DR-3
     - A commit applied at a gate boundary lands inside a lane slot, so one
       candidate uses two calibration sets. Shadows can also change while
       they are copied.
     - serious
     - Commit handshake into a pending set, two per-gate sets taken at
       ``din_first`` and carried to the output, shadow writes wait while a
       commit is in flight.
     - ``commit``: new threshold, stagger and calibration committed while
       gates stream at full rate, every gate checked with the set it took,
       and a gate swept edge by edge across a commit copy.
   * - DR-4
     - Compensation from the sample register half leaves at most 12 cycles
       from the last broadcast sample to the best hypothesis, against a lane
       pipeline of about 13.
     - serious
     - Raw samples go to the output buffer during the candidate's slot and
       are compensated on the read side.
     - ``full_load`` at 8 lanes and at 16 (``make bench16``) with eight
       candidates in every gate, every vector word checked against the model.
   * - DR-5
     - A reset of one domain alone breaks toggle handshakes: a readback
       pending when ``rst_n`` falls locks the bus, and ``hresetn`` or
       ``trst_n`` alone after an odd number of commits or BIST runs makes a
       false request.
     - serious
     - Level handshakes that return to idle on either reset and ignore a
       request that was high through the other side's reset; AHB transfers
       that need the core end with ERROR while it is in reset.
     - ``reset_core``, ``reset_fabric`` and ``reset_tap``, each mid-traffic
       with an access in the first cycle after the reset ends.
   * - DR-6
     - Reset synchronizers on ``hresetn`` and ``trst_n`` drop the first
       transfer after reset.
     - serious
     - ``hresetn`` and ``trst_n`` reach their flops directly. ``hresetn``
       is timed for recovery and removal; ``trst_n`` may be released
       asynchronously with ``tms`` held high. The specification names the
       first cycle that takes ``din_first`` after ``rst_n``.
     - ``reset_fabric`` (AHB write and read in the first cycle after
       ``hresetn``), ``reset_tap`` (IDCODE from the first TCK after
       ``trst_n``) and ``reset_core`` (``din_first`` on the first allowed
       cycle after ``rst_n``).
   * - DR-7
     - BIST start and end are not fenced from traffic: ``A_BIST_EN`` changes
       while ``A_MEN`` is high, the output stops mid-gate, and a readback
       reads March data.
     - serious
     - A start drains the datapath, functional ``A_MEN`` is held low a cycle
       either side of each ``A_BIST_EN`` change, readback during BIST ends
       with ERROR, and the datapath restarts empty.
     - ``bist``, started mid-traffic, with the datasheet rule asserted in
       ``sram_256x32``; BIST on all 20 SRAMs in simulation of the final
       netlist (``make check-bist``).
   * - DR-8
     - With ``A_BIST_CLK`` on its own gated branch, the BIST read path is
       timed from the wrong pin, because the Liberty times ``A_DOUT`` from
       ``A_CLK`` only.
     - serious
     - ``A_CLK`` and ``A_BIST_CLK`` share one net; ``A_DOUT`` is registered
       at the pins and compared a cycle later.
     - Sign-off slack in mode ``bist`` at both corners; the floorplan check
       confirms that both pins of every SRAM are on one net.
   * - DR-9
     - SRAM input hold was budgeted for the fast corner only; the slow
       Liberty asks about 0.9 ns on ``A_DIN`` and ``A_ADDR``.
     - minor
     - Planned SRAM clock skew, hold repair at both corners, delay-cell area
       counted in the outline. The ECO stage keeps 0.1 ns of hold at every
       SRAM input at the fast corner, whose SRAM view is the -55 C one.
     - Sign-off hold slack at both corners; the placement run record gives
       the hold-buffer count and area; the ECO log lists any SRAM input
       under 0.1 ns.
   * - DR-10
     - BIST on all 20 SRAMs at once draws more than full load, and the IR
       check never runs that mode.
     - minor
     - BIST in two groups of ten.
     - ``make check-power`` runs the ``bist`` activity on the routed netlist
       and shows it below full load, with the SRAMs at their Liberty power
       and, in its SRAM figures, at their access counts.
   * - DR-11
     - The plan counted one buffer read per output word and a fetch deadline
       of cycle 512 at any lane count.
     - minor
     - 16 buffer reads per candidate; the fetch deadline is ``2G``.
     - Per-SRAM access counters in the bench against the specification, in
       every run.
   * - DR-12
     - A gate arriving early or cut short is undefined; at 8 lanes a gate
       after 256 cycles writes the bank still being fetched.
     - minor
     - An early ``din_first`` is dropped and counted; a short gate goes out
       as an error header and is counted.
     - ``gate_errors``, with early and cut-short gates among good ones.
   * - DR-13
     - A freeze at a gate boundary mixes two gates in one half, the host gets
       no done status, and readback against score writes is unstated.
     - minor
     - Freeze after the last score write of the next complete gate, with
       done, gate number and count; score writes win over readback.
     - ``freeze``: freeze and readback during full-rate traffic, checked
       against the model.
   * - R2-1
     - Gate A starts at cycle 0 and the upstream stage restarts with gate B's
       ``din_first`` at cycle 100. B's ``din_first`` is dropped as early,
       but A counts on to bin 255 and is sent as a good gate made of A's and
       B's bins.
     - serious
     - A ``din_first`` inside a gate cuts that gate short with the error
       flag. All bins are ignored until the next accepted ``din_first``, and
       the minimum spacing counts from the last accepted one.
     - ``gate_errors``, with a ``din_first`` inside a gate followed by a
       whole gate.
   * - R2-2
     - ``hresetn`` falls just after the core's synchronizer has captured a
       commit request. A reset of the shadows lets the core copy cleared or
       mixed values, and later gates use them although only the fabric was
       reset.
     - serious
     - The shadows have no asynchronous reset. They are cleared on ``hclk``
       only after the commit handshake has been seen idle, and the first
       transfer after the reset waits for that. The core gets the complete
       old set or nothing.
     - ``reset_fabric``: ``hresetn`` alone after an odd number of commits
       while gates stream, every later gate checked with the configuration
       it should have; the unit test of ``ahb_regs`` (``make unit``) sweeps
       ``hresetn`` across a commit in steps of 1.37 ns.
   * - R2-3
     - After ``rst_n`` alone the core's sets return to their reset values
       while the shadows keep the host's values, and gates are processed with
       default threshold and angles and no flag.
     - serious
     - A core reset discards the configuration. Gates are dropped and
       counted until a commit completes, and STATUS shows the block as not
       configured.
     - ``reset_core``: gates sent before the new commit are dropped and
       counted, and the first gate after it is accepted and checked.
   * - E1-1
     - The plan put the new flops under their unit's root gate. In
       ``out_builder``, ``gate_counts`` and ``stream_count`` are on the
       free-running ``clk``, and the output root gate is off between gates
       (about edges 258 to 270 of a gate at full load, when ``list_valid``
       comes at 264), so the total is never loaded. A short gate after a gate
       with nine then reports 9, and equivalence fails on the registers'
       clocks.
     - serious
     - Each new register takes the clock and load condition of its
       neighbour. In ``out_builder`` that is the free-running ``clk``, with
       the register-level gate of its enable.
     - ``gate_errors`` of release 1.1 (``make eco1-bench``): a gate
       cut short right after a gate with nine base bins above threshold must
       report 0. The patch with the ``out_builder`` total under the output
       root gate fails there (``make eco1-bad``). ``equiv`` in the ECO's
       sign-off and the gate-level runs of ``make checks`` for release 1.1.
   * - E1-2
     - Goals from a 28-flop estimate and repair of the touched paths only.
       Leaf buffers (fanout 8), hold cells on new scan hops and buffers on
       seven nets from mid-die to the south-east exceed the estimate, and
       the router moves neighbouring wires and clock trunks, which then go
       unrepaired against margins of +0.240 ns setup and +0.097 ns hold.
     - serious
     - Goals are set from a trial run of the ECO script. The whole design is
       timed after the ECO route, and every endpoint under the ECO margins
       is repaired.
     - The ECO's sign-off: ``[frozen]`` figures against its goals, and slack
       at every corner with ``--release``.
   * - E1-3
     - The hand-off, ``make checks`` and the IR input read the release 1.0
       layout, so release 1.1 would ship 1.0's GDS, netlist, SPEF and
       Liberty and measure the power and IR targets on 1.0. The committed
       views are held to 1.0's build.
     - serious
     - The ECO writes a full result set into a folder of its own, and the
       checks, IR and hand-off of release 1.1 read it. Each release's views
       stand under their own names with their own ``[[rebuilt]]``.
     - ``make checks`` and ``make handoff`` of release 1.1 on the ECO's
       folder, and ``rebuilt`` in the ECO's sign-off.
   * - E1-4
     - The host cannot tell eight targets from thirty (STATUS has six free
       bits), and software cannot tell release 1.1 from 1.0 because ID is
       unchanged.
     - minor
     - The count is meant for the angle stage only. The ID version goes to
       0x02.
     - The ID read at the start of every bench run, 0x01 in ``make bench``
       and 0x02 in ``make eco1-bench``, whose bench takes the release 1.1
       package. The released RTL fails on it there (``make eco1-bad``).
   * - E1-5
     - With the base design description, the ECO's sign-off would run the
       testbench and the RTL check on the unpatched RTL.
     - minor
     - The ECO has a design description of its own (``design_eco1.json``),
       pointing at the patched RTL and at the bench's release 1.1 package.
     - ``bench``, ``rtl`` and ``equiv`` in the ECO's sign-off.
   * - P2-1
     - The named causes cannot recover 14.65 mW (10.5%) at full load: the
       lane and fetch root gates never close, lane registers load on valid
       data, and the 428 ``hclk`` flops give under 1 mW. A realistic sum is
       3 to 6 mW.
     - serious
     - Analysis first, and a new layout only if the causes acting at full
       load reach 7.0 mW, with the goal set from the estimate before the
       first layout.
     - Run record *Power of release 1.1 by cause*: registers under open root
       gates that load rarely but keep an enable multiplexer (the sample
       register, the fold table and 17 more groups) give 19.97 mW at full
       load on the check's basis, so release 2.0 was laid out with
       ``power_mw`` capped at 170.0 mW. Release 2.0 reads 105.88 mW of cells
       at full load against 126.69 mW on that basis, and 157.93 mW of
       ``power_mw`` (run record *Release 2.0*).
   * - P2-2
     - Sign-off reads 139.04 mW of cells over the whole run, the power check
       125.8 mW over nine steady gates, and the longer window should read
       less.
     - serious
     - Each reading on the other's window, compared by class, and every
       estimate on one basis.
     - Run record *Power of release 1.1 by cause*: on the same window the
       two differ by 24.7 mW, all in the flops, because sign-off counts a
       flop's unconditional clock-pin table on top of its conditional ones.
       The check is the basis, and the hand-off power reports name it. No
       sign-off check fails on the difference, so it is listed as open
       rather than pending.
   * - P2-3
     - A clock gate on the SRAM pin registers would stop them in BIST, where
       the functional enable is low, and the March compare would fail.
     - serious
     - The SRAM pin registers and their gates are left as they are; no new
       gate sits in an SRAM clock path, so the SRAM lead is unchanged.
     - ``bist`` through the TAP on release 2.0's final netlist, 20 of 20
       SRAMs (``make checks``), and sign-off's slack on the SRAM read paths
       (+0.635 ns, the block's worst setup path), with every SRAM leading its
       read registers by 0.44 to 0.74 ns at the slow corner.
   * - P2-4
     - A smaller clock leaf raises SRAM input hold at the fast corner below
       the flow's floor and delays ``A_DOUT`` for a negligible saving.
     - minor
     - Leaf drivers are not resized in release 2.0; the analysis puts the
       saving at 1.4 mW at most.
     - Not applicable in release 2.0: no leaf driver was sized down.
   * - P2-5
     - A new route changes the abstract's antenna figures and the clock
       arrival at the port registers, so release 2.0 is not a drop-in for
       1.1.
     - minor
     - The chip takes release 2.0's views. A script compares pins, outline,
       obstructions and supply pins with release 1.1's abstract, and the
       integration notes give both clock arrival tables.
     - ``make abstract-compare`` on release 2.0's abstract, seen failing on
       a moved pin (it also caught the first release 2.0 build, whose pins
       were placed anew), and the arrival tables of both releases in the
       integration notes.
   * - S-1
     - The spares were sized from ECO 1's estimate of 28 flops and 60 gates,
       while its record shows 28 flops, 134 gates, four ``buf_4`` clock
       leaves, 14 fanout buffers and 11 delay cells at SRAM inputs. A cluster
       without a clock-capable buffer or a delay cell, and none in the SRAM
       channels, cannot make the leaf or hold repairs, and a trial of two
       inverters uses no flop, clock leaf, clock gate, scan hop or hold cell.
     - serious
     - The mix is sized from the 191 recorded cells, with a ``buf_4``, a
       clock gate and a delay cell in every cluster and delay cells and
       buffers in front of every SRAM's pins. The trial uses each kind of
       spare once.
     - The trial metal-only change (``make trial``, run record *Release
       2.1*) with ``[frozen]`` keeping ``base_layers``, ``pins`` and
       ``outline``, and the spare map (``make spare-map``) with counts by
       kind and the farthest register.
   * - S-2
     - Spare flops break the project's checks: the gating check fails on a
       flop clocked from a tie cell, a spare scan twin fails the chain trace
       and the floorplan check, and plain flops could not be stitched by a
       metal change.
     - serious
     - Spare flops are scan twins with ``SCD`` and ``SCE`` tied low. The
       checks report spares apart by their prefix, and the gating share is
       given with and without them.
     - ``make checks`` and CI on release 2.1. ``checks-bad`` and
       ``check-floorplan-bad`` fail on a tied flop without the prefix and on
       a spare renamed out of it.
   * - S-3
     - The layout can resize or remove spare flops with an open output, and
       the tie repair can merge the revision ties onto a shared net, so one
       wire per bit rests on cells that need not exist.
     - serious
     - Spare gates are dont_touch from creation and flops once the tree is
       built. Both revision ties and the bit's net are dont_touch, and every
       stage ends by finding each spare and pair.
     - The ``provisions:`` line at the end of every stage log of the release
       build (12 revision pairs and 3,952 spares present).
   * - S-4
     - 1% to 2% of the cell area gives 60 to 120 clusters, so the farthest
       register is 125 to 136 um from one, not 100 um, which needs 2.4% to
       3.7%.
     - minor
     - About 3.5% of the standard-cell area and a reach of 120 um, for a
       utilization of about 63% to 63.5%.
     - ``make spare-map``: 3.37% of the standard-cell area, farthest register
       119.0 um from a grid cluster. ``check-utilization``: 63.8% with the
       spares (62.4% without them).
   * - S-5
     - A revised IDCODE fails the reset check and the testbench, which fix
       ``1dd5a001``, and the AHB ID version stays a folded constant, so a
       metal change could not revise it.
     - minor
     - Both version fields come from ``metal_revision`` tie pairs, and the
       testbench and the reset check take each version from one constant of
       the release package.
     - The trial's bench run and ``check-reset-known`` on the trial netlist
       read ID 0xDD5A0308 and IDCODE 0x2DD5A001 (run record *Release 2.1*).
   * - E2-1
     - The plan's first wording, a record cleared when a gate starts, allows
       a clear by ``gate_accept``. A drop sampled at edge e and an acceptance
       at e+1 put ``count_dropped`` and ``gate_accept`` high in the same
       cycle. If the clear wins, the drop is never reported, and if the set
       wins, the next gate reports a false gap.
     - medium
     - The record is cleared by the registered ``gate_start``, on the edge at
       which ``out_builder`` first samples it. ``count_dropped`` and
       ``gate_start`` are never high together.
     - The bench cases of release 2.2 with a drop on the edge just before an
       acceptance and on the edge just after one. ``make bench16-bad``, where
       a record cleared by the acceptance must fail.
   * - E2-2
     - Four spare flops stitched into the scan chains lengthen them (release
       2.1 has 16 chains of 519 to 1,062 flops), so a pattern set made from
       release 2.1's netlist fails on every release 2.2 die, while the plan
       said that nothing else changes at the ports.
     - medium
     - The release 2.2 notes in the integration notes list each chain's new
       length and insertion points and say that patterns are made again from
       release 2.2's netlist. The scan check holds the traced lengths to that
       table.
     - The scan check of ``make checks`` on release 2.2, with the traced
       lengths held to the table of the integration notes (*Release 2.2*).
   * - E2-3
     - A core reset that clears the record loses the gates in flight
       unflagged. At 16 lanes, gate 0 accepted after gate 65535 is lost at a
       reset, the next gate is numbered 0 with gap 0, and the angle stage
       sees a normal wrap.
     - low
     - The core reset sets the record, so the first gate accepted after it
       reports gap 1.
     - ``reset_core``: the first header after each core reset has bit [29]
       set.
   * - E2-4
     - A cluster has one ``buf_4``, one clock gate and one delay cell,
       clusters are about 161 x 167 um apart, and the net from ``capture`` to
       ``out_builder`` (about 2.6 mm in one cycle) and a full clock leaf may
       both want the same ``buf_4``.
     - low
     - The floorplan document lists every spare to be used, by cluster and
       kind, with the net it drives, before the first run. The path stays
       single-cycle with no exception.
     - The ECO stage's list of used spares, and sign-off timing of release
       2.2 with no new exception.
   * - B3-1
     - A core reset at or after the end of a BIST run clears the core's done
       and fail bits. MBIST_STATUS then reads 0x000000 with the request
       still high, and a reset that falls between the second and third
       ``tck`` edge after done rises lets the TAP copy the cleared fail bits
       and read 0x000009 for a run in which every SRAM failed.
     - serious
     - The fail bits have no core reset and only a start clears them. Done
       and pass come from the TAP's own copy and the request. The crossing
       waiver and the ``tck`` bound on the fail bits state this reason.
     - ``reset_core`` cases A and B: a reset after a passing run must leave
       0x000009, and with every SRAM reading all ones a reset swept across
       the end of the run must never read a pass and, once the TAP has seen
       done, must keep 0xFFFFF1.
   * - B3-2
     - MBIST_STATUS reads 0x000000 for one capture at the end of a run,
       because busy falls on the ``tck`` edge on which the synchronized done
       rises and done waits one more edge for the copy. Busy and done also
       cross in separate flops, which can resolve a ``tck`` period apart.
     - medium
     - Busy is held one ``tck`` edge past the synchronized fence and while
       the copy is due, and is not shown together with done.
     - ``reset_core`` case C: one capture per run, moved one ``tck`` edge at
       a time across the end of the run, must read busy and then done.
   * - B3-3
     - The abstract blocks TopMetal2 over the whole outline and the taps are
       squares on the bars, the VSS bar behind the VDD bar on the same
       layer, so no chip strap can reach a tap. Sign-off's IR feeds ideal
       sources at the taps and cannot see it.
     - serious
     - Each tap is a TopMetal2 stub from its own bar to the die edge, the
       VDD bar is cut round each VSS stub and bridged on TopMetal1, and the
       abstract leaves a channel from each supply pin to its edge. IR is fed
       at the outer end of each stub.
     - ``make abstract-compare`` (every supply pin reachable from its edge,
       failing on release 2.1's abstract) and the floorplan check (no metal
       of the other rail in a channel, failing on an uncut VDD bar).
   * - B4-1
     - The two TopMetal2 bars of each edge are 10 um wide and 3 um apart
       over runs of up to 880 um, against the kit's 5 um beside TopMetal2
       wider than 5 um over a run of more than 50 um (TM2.bR). The
       technology LEF has no such rule, and no check of the flow or of
       sign-off reports it, so release 2.3's GDS has eight such gaps.
     - serious
     - The bars are 5 um apart. The outer bar and the ends of the straps
       that reach it move 2 um out, and every tap keeps its place.
     - The sign-off configuration's own TopMetal2 rule in its DRC
       (``own/topmetal2/TM2.bR``), which marks the eight gaps on release
       2.3's GDS, and ``make drc-own-bad``.
