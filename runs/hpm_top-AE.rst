hpm_top-AE: shift paths by clock leaf, crosstalk cures off, port buffers kept
=============================================================================

Run AE keeps what runs AC and AD showed to pay and drops what sign-off refused. The top's buffers stay on the
ports that run straight to a partition pin, since sign-off wants a buffer at every port that switches (run AC),
and a setting in ``tools/layout_hooks_top.tcl`` keeps repairs from taking out a
lone input buffer. The scan chains are ordered by clock leaf behind the tree (``flow/hpm_top/cts.tcl``), and
the router's crosstalk cures stay off (run AD). Hold repair on global routes
now runs twice in ``flow/hpm_top/route.tcl``: once keeping the 25 ps setup margin, so that no hold buffer lands
at the root of a setup-critical net such as ``qm_out_ready``, then once without it for the ends that still
miss. The second round found nothing to mend in this run.

Most of the gain is in hold. The chains hopped between leaves at 6,766 steps and at 711 once ordered, and the
hold buffers on scan inputs went from 1,983 to 130. With the cures off the placer's repair builds with inverter
pairs where it used buffers (2,336 repair inverters), and no static net gets buffers for sharper edges on
global routes (2 buffers in 2 nets, against 691 in 558 nets in AB).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AB
     - Run AE
   * - Placed cells besides taps and macros, after placement, tree, global route, final
     - 28,802 / 30,421 / 32,275 / 32,685
     - 27,375 / 28,703 / 28,792 / 28,806
   * - Final repair buffers and inverters (``rebuffer``, ``load_slew``, ``max_length``, inverters)
     - 7,428 / 878 / 8 / 8
     - 3,585 / 502 / 0 / 2,336
   * - Final hold buffers (scan inputs, data)
     - 2,558 (1,983, 575)
     - 857 (130, 727)
   * - Final port buffers (``input``, ``output``, own)
     - 1,535 / 1,316 / 2
     - 1,535 / 1,317 / 2
   * - Clock buffers
     - 634
     - 624
   * - Setup SS, hold FF on global routes (flow)
     - +65.8, +6.3 ps
     - +59.7, +10.5 ps
   * - Setup SS, hold FF on extracted wires (flow's final report)
     - +76.5, +10.4 ps
     - +78.3, +10.2 ps
   * - Flat timing (flow's report), SS setup, FF hold
     - +36.8, +10.4 ps
     - +36.8, +10.2 ps
   * - Clock pins at SS: latest with derates, spread without derates
     - 461.1, 59.6 ps
     - 476.9, 60.2 ps
   * - Static test nets, worst slew on extracted wires
     - 82.2 ps
     - 199.6 ps
   * - Overflow (last round of the placement estimate, global route), router violations
     - 3, 0, 0
     - 8, 0, 0
   * - Sign-off slack (setup, hold) and electrical
     - +77.0, +9.2 ps, pass
     - +78.5, +7.5 ps, pass (13 of 13 items)
   * - Stage times (place, tree, route, ECO, final)
     - 26, 26, 376, 12, 12 s
     - 34, 44, 202, 14, 12 s (4 threads)

The flat figures of both runs come from the worst path inside a partition (``u_downstream.r0_header``), which
the top does not touch. Sign-off ran ``--only slack,electrical`` on a copy of the configuration that names this
run's files (01:18 to 01:28)::

    PASS  electrical   13 of 13 items passed, 605 s
    PASS  slack        42 of 42 items passed, 607 s
    figures: period_ns=0.943 setup_slack_ns=0.078532 hold_slack_ns=0.007547

Run AF, the same flow with the crosstalk cures left on, ended at 29,312 cells, so the cures cost 506 cells, and
AE keeps them off (``hpm_top-AF.rst``).

The scan shift run (``make sim-scan-top`` on this run's netlist) shifted every one of the 72 chains, 1,313 or
1,314 flops in chains 64 to 70 and 98 in chain 71, and the top's layout check (``scripts/check_layout.py``) and
floorplan and scan check (``scripts/check_floorplan.py``) passed. Not run on this layout: the other sign-off
checks (ir, routing, drc, lvs, power, equiv and the rest) and the four-state run. The ordered chains come from
``restitch_scan_chains_by_leaf`` in ``flow/common/scan_stitch.tcl``, and the top's tree stage reaches that file's
changes only through the placement stamp.
