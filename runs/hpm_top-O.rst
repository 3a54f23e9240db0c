hpm_top-O: first clock tree of the top
======================================

The top was synthesized again for the four-stage reset synchronizers (18,334 cells) and placed against the
routed partition views of 04:15 (copies in ``build/pnr4/port``). From this run on the top reads the routed
abstract and its SS and FF timing views, and the clock tree, the repair and the reports run at both corners in
one session. The tree builder took the partitions' clock pins as sinks with the insertion that their views
state (``max_clock_tree_path``, about 205 ps at SS) and balanced the top's flops against the leaves behind
those pins.

The tree itself came out as planned. The partitions' clock pins were reached after 271 to 288 ps at SS (late
derate), inside the top's 300 ps, and the top's flops after up to 505 ps. Hold repair with a 15 ps margin then
inserted 5,227 buffers, almost all on scan shift paths. About 4,800 flop-to-flop SI paths meet hold at the fast
corner by 5 to 15 ps, and the repair also padded the ends that met the margin narrowly::

    [INFO RSZ-0046] Found 5233 endpoints with hold violations.
    final |     205 |    5227 |            0 |    +0.3% |  15.001 |   0.000 | u_port3/host_rx_data[67]
    [INFO RSZ-0032] Inserted 5227 hold buffers.

That left 33,769 cells besides the taps and partitions, over the specification's ceiling of 32,000, so the run
stopped after the tree and the hold margin was lowered (run P).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run N (placement)
     - Run O (tree, placement parasitics)
   * - Setup slack, slow / fast
     - +29.9 ps (ideal clocks)
     - +28.7 / +229.0 ps
   * - Hold slack, slow / fast
     - +40.4 ps (ideal clocks)
     - +32.2 / +14.8 ps
   * - Partition clock pins (SS, late)
     -
     - 271 to 288 ps
   * - Hold buffers, cells without taps
     -
     - 5,227, 33,769

Not run: routing and everything after it.
