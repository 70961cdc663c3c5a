======================================
Congestion at the spectrum column gap
======================================

Run 1 was the first full build through ``make gds`` (synthesis with the
handshake exceptions, commit ``ca5a1d1``, and the layout stages as committed
in ``5fcba31`` but with a 20 um column gap and the stock-like layer
adjustments of 0.55, 0.45, 0.15 and 0.15 on Metal2 to Metal5). It routed with
no violation and met timing in the flow and at sign-off's ``slack`` check, but
its global route ended well over the adjusted capacity:

.. code-block:: text

   [INFO GRT-9010] 511 gcell edges exceed the adjusted capacity by 935 tracks; all have free tracks.

Sorting the congestion report's gcells by place showed nearly all of them on
vertical edges at x = 400 to 500 um, in every channel, which is the 20 um gap
between the two spectrum columns, and a few at the channel mouths east of the
block. The SRAMs block Metal1 to Metal4, so every vertical wire between the
channels and every wire into the pins at the inner ends of both columns
shares this gap on Metal2 and Metal4, and the Metal2 adjustment of 0.55 left
under half of its tracks.

We widened the gap to 60 um, held the cells within 40 um on each side of the
gap in each channel to 50% density, and took the layer adjustments down to
0.2, 0.2, 0.1 and 0.1. The adjustments were set high to shorten detailed
routing, which here takes under a minute, so they bought nothing. A trial at
40 um with the old adjustments still ended 192 tracks over. At 60 um the
remaining overflow sat at the corners of the SRAMs, one or two tracks on six
gcell edges.

Sign-off's ``electrical`` check also failed on run 1:

.. code-block:: text

   fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_out[12], scan_out[15], ...

Each scan output is driven by its ``scan_mode`` gate, which is constant under
the functional case analysis, and ``buffer_ports`` leaves such ports out.
Placement now puts a buffer on every scan output that lacks one.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - column gap
     - 20 um
     - 60 um, 50% density beside it
   * - global route over adjusted capacity
     - 935 tracks on 511 edges
     - 6 tracks on 6 edges
   * - router violations
     - 0
     - 0
   * - setup WNS, flow, slow corner
     - 0.552 ns
     - 0.574 ns
   * - hold WNS, flow, fast corner
     - 0.062 ns
     - 0.059 ns
   * - setup WNS, sign-off
     - 0.250 ns
     - not run
   * - hold WNS, sign-off
     - 0.061 ns
     - not run
   * - cells, utilization
     - 119,850, 59.5%
     - 121,394, 59.7%

Sign-off read setup 0.30 ns worse than the flow, on the path from the read
register of SRAM 14 into the sample register. Its slow corner takes 12% more
wire resistance and capacitance than the flow's extraction, which the flow
does not model. Hold agreed within 1 ps.
