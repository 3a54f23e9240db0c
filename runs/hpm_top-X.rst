hpm_top-X: more hold uncertainty for the round on extracted wires
=================================================================

Run W's flow with the hold round on extracted wires given 14 ps of hold uncertainty instead of the SDC's
8 ps (``flow/hpm_top/route.tcl``), back at its margin of 5 ps. The round found 396 endpoints under the
raised bar and inserted 413 hold buffers, and rerouting stayed clean. Started at 06:58, 7 minutes 41 seconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run V
     - Run X
   * - Setup, SS (final report, partition views)
     - +83.9 ps
     - +84.5 ps
   * - Hold, FF
     - +4.2 ps
     - +10.9 ps
   * - Flat timing (flow's report), SS setup, FF hold
     - not kept
     - +36.8 ps (inside ``u_port1``), +10.9 ps
   * - Router violations, after the repair round
     - 0, 0
     - 0, 0

Its whole sign-off run is recorded in ``hpm_top-Y.rst``.
