================================
Timing the flow as sign-off does
================================

Run 3 met timing at sign-off by only 0.027 ns at the slow corner, where the
flow had read 0.455 ns (see *First whole sign-off*). Sign-off's timing
writes the extracted SPEF with its capacitance unit set to 1.12 pF for the
slow corner and 0.88 pF for the fast one, and leaves resistance alone. The
flow had timed every corner with the nominal extraction.

Run 4 only raised the setup margin of the clock tree and global route repairs
to 0.3 ns. Its flow figures stayed optimistic, and sign-off read setup 0.180
ns on a different path (``u_sample_fetch.phase[2]`` to
``u_out_builder.din[14]``). On run 4's routed database we then compared the
flow's ways of timing with sign-off:

.. list-table::
   :header-rows: 1

   * - parasitics in the flow
     - setup WNS, slow (ns)
     - hold WNS, fast (ns)
   * - extraction, nominal
     - 0.489
     - 0.056
   * - extraction, capacitance spread as sign-off does
     - 0.201
     - 0.039
   * - placement estimate, resistance and capacitance spread
     - -0.340
     -
   * - sign-off
     - 0.180
     - 0.050

With the capacitance spread the routed flow agrees with sign-off within about
20 ps, so the routed stages now write one SPEF per scene with the capacitance
unit of its corner, and the ECO stage repairs on those. The estimates of the
earlier stages spread the capacitance too, but they still miss single paths
by far more, so the clock tree and global route repairs keep a setup margin
of 0.2 ns. The ECO stage reopens the routed layout below 0.1 ns of setup or
0.05 ns of hold slack.

Run 5 routed with these settings. The route stage read setup -0.066 ns at the
slow corner on ``u_sample_reg.bc_q[0]``, which the ECO repaired to 0.175 ns
by resizing two cells, and hold 0.062 ns, which it raised to 0.078 ns with
598 delay cells on 1,163 rerouted nets. Its repairs also put inverter pairs
between two scan outputs and their port buffers, which sign-off's
``port_buffers`` item refuses, so placement now marks each scan output's
buffer and port net ``dont_touch``. Run 6 is run 5 with that change, and its
sign-off ``slack`` and ``electrical`` checks pass with setup 15 ps and hold
1 ps away from the flow's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4
     - run 5
     - run 6
   * - setup margin, tree and global route
     - 0
     - 0.3 ns
     - 0.2 ns, spread estimates
     - 0.2 ns, spread estimates
   * - setup WNS, flow, slow corner
     - 0.455
     - 0.489
     - 0.175
     - 0.103
   * - hold WNS, flow, fast corner
     - 0.102
     - 0.056
     - 0.078
     - 0.098
   * - setup WNS, sign-off
     - 0.027
     - 0.180
     - not run
     - 0.088
   * - hold WNS, sign-off
     - 0.099
     - 0.050
     - not run
     - 0.099
   * - global route over capacity
     - none
     - 3 edges
     - 2 edges
     - 2 edges
   * - cells, utilization
     - 120,840, 63.4%
     - 121,162, 63.6%
     - 122,262, 63.8%
     - 122,579, 63.9%
