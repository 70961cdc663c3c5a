=================================
Clock-gating share of release 1.0
=================================

The clock-gating check gave 95.4% of 16,483 flops behind a clock gate on the
final netlist of run 7 and 92.8% on that of release 1.0, although the RTL did
not change between them. We rebuilt run 7 (commit ``4548fca``) from synthesis
to GDS in a checkout of its own. The rebuild gave the recorded figures again
(setup 0.1457 ns, hold 0.0636 ns, 122,217 cells). We then ran the check of
the main branch on both builds, at every stage from the synthesized netlist to
the final one.

Cause
=====

In release 1.0, 428 flops are on a free clock that were behind a gate in
run 7. All of them are ``hclk`` registers in ``u_ahb_regs``:

.. list-table::
   :header-rows: 1

   * - register
     - flops
   * - ``cal_shadow``
     - 384
   * - ``threshold_shadow``
     - 21
   * - ``stagger_shadow``
     - 12
   * - ``score_address``
     - 8
   * - ``read_select``
     - 3

These are the launching registers that the handshake bound from ``hclk`` into
``clk`` has named since commit ``9269768`` (``constraints/ddma_sep.sdc``,
lines 151 and 152 at ``b27b50d``). Before that commit the bounds named whole
clocks. Synthesis reads the functional constraints, and it infers no clock
gate for a register whose pins a timing exception names. It keeps the enable
multiplexer instead. Run 7's synthesis inferred 130 clock gates over 529
register bits, and release 1.0's inferred 23 over 101. The 107 gates that went
are the ones that served these 428 flops, and the synthesized netlist grew
by 636 cells.

No layout stage changed a clock path. Each build gives one share at every
stage: 95.4% for run 7 and 92.8% for release 1.0, on the synthesized netlist
and on the netlists written from ``2_scan``, ``4_place``, ``5_cts``,
``7_route`` and ``8_eco`` as well as ``final.v``. For example
``u_ahb_regs.cal_shadow[107]`` hangs on ``clockgate$_39`` in run 7 from
synthesis on (leaf net ``clknet_leaf_0__000712_`` after the clock tree), and on
``hclk`` itself in release 1.0 (``clknet_leaf_47_hclk``). ``threshold_shadow[0]``,
``stagger_shadow[0]``, ``score_address[0]`` and ``read_select[0]`` behave in
the same way.

The two other register-level bounds cost no gate. The 65 response registers
had no gate in run 7 either. The 20 BIST fail bits sit behind the instantiated
gate ``u_mbist.u_clock_gate``, which synthesis keeps.

Check output, run 7 and then release 1.0::

   CHECK clock_gating PASS 95.4% of 16483 flops behind a clock gate (at least 90%)
      247  u_ahb_regs  (clock clk, hclk): response_data 64, gates_dropped 32, gates_short 32, ...
   CHECK clock_gating PASS 92.8% of 16483 flops behind a clock gate (at least 90%)
      675  u_ahb_regs  (clock clk, hclk): cal_shadow 384, response_data 64, gates_dropped 32, ...

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - release 1.0
   * - flops behind a clock gate
     - 15,718 (95.4%)
     - 15,290 (92.8%)
   * - flops on a free clock
     - 765
     - 1,193
   * - of them in ``u_ahb_regs``
     - 247
     - 675
   * - inferred clock gates, register bits
     - 130, 529
     - 23, 101
   * - synthesized cells
     - 102,747
     - 103,383

How it was shown
================

We synthesized commit ``b27b50d`` five times and changed only the constraints.
Synthesis is deterministic here, so each netlist could be compared with those
of the two builds byte for byte.

.. list-table::
   :header-rows: 1

   * - constraints
     - inferred gates, bits
     - netlist
   * - as committed
     - 23, 101
     - equal to release 1.0's
   * - the handshake bounds of run 7, by clock
     - 130, 529
     - equal to run 7's
   * - line 151 alone (the maximum delay)
     - 23, 101
     -
   * - line 152 alone (the hold false path)
     - 23, 101
     -
   * - lines 151 and 152 from ``hclk`` by clock, the other bounds as committed
     - 130, 529
     - equal to run 7's

Either line of the pair is enough to take the gates away. Naming the clock in
place of the registers brings them back, and leaves the synthesized netlist
unchanged by the other two register-level bounds.

Proposed fix
============

Synthesis should read the ``hclk`` to ``clk`` bound by clock, as in run 7,
while the layout stages and sign-off keep the register-level bound. A
constraint file for synthesis alone could set a variable under which
``ddma_sep.sdc`` writes lines 151 and 152 with ``-from [get_clocks hclk]``.
The last experiment above is that change. It gives back run 7's synthesized
netlist, which passed sign-off in run 7. The register-level bound still
matches once the flops are gated, because it names their own clock pins.

The fix changes the synthesized netlist of a frozen release, so it was not
applied to release 1.0. It needs a whole rebuild and sign-off in the release
that takes it.

What was checked and what was not
=================================

* The check script and its netlist reader are unchanged since before run 7.
  The check reads no activity, and it takes its gate cells from the kit's
  Liberty, which did not change.
* Both builds were checked on the flow's ``final.v``. Release 1.0 was also
  checked on the netlist that sign-off writes from ``final.def``, with the
  same result. Run 7's sign-off netlist was not written again.
* Not measured: the power of the 428 ungated flops. Idle rose from 4.5% to
  5.1% of full load between the two runs, and full-load cell power from 122.0
  to 125.8 mW, but the hold repair at the SRAM inputs and the fixed outline
  changed at the same time.
* The proposed fix was only synthesized. No layout, equivalence or sign-off
  was run on it, and run 7's netlist was never signed off under the
  register-level bounds.
