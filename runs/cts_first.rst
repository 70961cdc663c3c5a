=====================================
First clock trees on the placed block
=====================================

These runs took the placed block (105,459 synthesized cells, LANES = 8) through
the clock tree and its timing repair, on scratch copies of the flow's
databases. All figures are from placement estimates, at the slow corner
unless named.

Tree depth
==========

The first tree was built with a buffer distance of 100 um, as the stock flow
sets it for this kit. The tree builder raised it to 151 um and still could not
keep it:

.. code-block:: text

   [WARNING CTS-0945] -distance_between_buffers is not kept: rows lie too far apart ...
   [INFO CTS-0102]  Path depth 37 - 43
   [INFO CTS-0901]  Latency 4634.6 - 5349.7 ps, skew 715.1 ps

With a 5 ns insertion delay the 5% derates alone cost half a nanosecond on
every path. We dropped the distance and left the tree builder its own. The
depth fell to 8 to 13 levels and the latency to 1.65 to 2.40 ns, with 2,855
buffers in place of 4,238.

Modes and crossings
===================

The repair after the tree lifted the case analysis on ``scan_en`` and
``scan_mode``, as placement does, so that the scan paths would get hold
repair. In the functional mode that exposed the scan outputs, with their
16 ns output delay, to the 6.25 ns clock:

.. code-block:: text

   [INFO LPN-0116] The worst path runs from scan_mode to scan_out[0], with slack -29.601.
   [INFO RSZ-9930] The repair is taken back (WNS -28.377, TNS -231542.1, area +0.5%)

From the clock tree on, the flow now loads the functional and the shift mode
as two modes, each at the slow and the fast corner, and repairs all four
scenes at once. Case analysis is lifted only while the design rules are
repaired.

The hold report then showed 460 endpoints in ``clk`` that ``hclk`` registers
reached (the commit shadows and the readback word), timed as synchronous
paths, with hold misses of up to 0.76 ns. These are handshake data, held
still while the request crosses a ``sync_2ff``. The constraints now give them
the same bound as the request (``set_max_delay -ignore_clock_latency`` of the
destination period with ``set_false_path -hold``), in all three directions
where handshakes cross.

SRAM clock lead
===============

The tree builder spent skew on the SRAMs by itself, but unevenly: the output
pair led its read registers by 0.02 ns and the others by 0.23 to 0.67 ns. The
clock tree stage now adds a buffer ahead of the read registers' clock pins of
any SRAM that leads by less than 0.4 ns, one leaf net at a time, and measures
again. After four rounds every SRAM led by 0.41 to 0.67 ns.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - hold WNS (ns)
     - clock buffers
     - hold buffers
     - utilization
   * - distance 100 um, before repair
     - -1.85
     - -3.25
     - 4,452
     -
     - 
   * - own distance, before repair
     - -0.93
     - -0.76
     - 3,129
     -
     -
   * - one mode, scan case lifted, after repair
     - -29.68
     - 0.10
     - 3,129
     - 6,928
     - 60.7%
   * - two modes, two corners, after repair
     - 0.28
     - 0.10
     - 3,129
     - 1,626
     - 59%
   * - with the SRAM lead, after repair
     - 0.57
     - 0.10
     - 3,271
     - 1,580
     - 59%

The estimates were not checked against extraction here. The lead was
measured again on the routed layout (see *First routes*).
