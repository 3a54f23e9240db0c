hpm_top-AG: hold repair behind the tree in two steps
====================================================

In run AE the 160 ``qm_in_data`` paths still carried 709 hold buffers, about four a bit, and read +25 to +27 ps
of hold at the fast corner on extracted wires, far above the tree stage's 5 ps margin. Probes around that
stage's hold repair on AE's placement showed where the surplus comes from::

    before hold repair   qm_in_data[0]  fast -31.9 ps  slow -35.3 ps
    after hold repair    qm_in_data[0]  fast +25.2 ps  slow +89.4 ps   (five BUFx2 in series)

The port's budget counts from the mean clock arrival, and the completion return's registers take their clock
about 43 ps (fast) later than the reference register, so these paths miss hold at both corners. One round of
repair from that wide miss pads far past its margin. Neither aiming the repair at the margin alone nor
limiting it to one pass changed that (the latter left 31.3 ps unmended). A first round to -15 ps and then the usual round to +5 ps left
``qm_in_data[0]`` at +7.8 ps (fast) and +51.8 ps (slow), with 535 hold buffers in the tree stage against 784.

``flow/hpm_top/cts.tcl`` now repairs hold behind the tree in those two steps. Global routes then put in 100 hold
buffers to reach their 10 ps margin (AE: 59), so the two stages together saved 208, and the ``qm_in_data`` paths
end with 518 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AB
     - Run AE
     - Run AG
   * - Placed cells besides taps and macros, after placement, tree, global route, final
     - 28,802 / 30,421 / 32,275 / 32,685
     - 27,375 / 28,703 / 28,792 / 28,806
     - 27,375 / 28,454 / 28,556 / 28,573
   * - Final hold buffers (scan inputs, data)
     - 2,558 (1,983, 575)
     - 857 (130, 727)
     - 652 (126, 526)
   * - Final repair buffers, repair inverters, port buffers, clock buffers
     - 8,314 / 8 / 2,853 / 634
     - 4,087 / 2,336 / 2,854 / 624
     - 3,994 / 2,384 / 2,854 / 624
   * - Setup SS, hold FF (flow's final report)
     - +76.5, +10.4 ps
     - +78.3, +10.2 ps
     - +78.2, +9.2 ps
   * - Flat timing (flow's report), SS setup, FF hold
     - +36.8, +10.4 ps
     - +36.8, +10.2 ps
     - +36.8, +7.3 ps
   * - Clock pins at SS: latest with derates, spread without derates
     - 461.1, 59.6 ps
     - 476.9, 60.2 ps
     - 478.5, 61.4 ps
   * - Static test nets, worst slew on extracted wires
     - 82.2 ps
     - 199.6 ps
     - 198.7 ps
   * - Overflow (last round of the placement estimate, global route), router violations
     - 3, 0, 0
     - 8, 0, 0
     - 8, 0, 0
   * - Sign-off slack (setup, hold), electrical
     - +77.0, +9.2 ps, pass
     - +78.5, +7.5 ps, pass
     - +78.1, +7.9 ps, pass (13 of 13 items)
   * - Stage times (place, tree, route, ECO, final)
     - 26, 26, 376, 12, 12 s
     - 34, 44, 202, 14, 12 s
     - 43, 45, 179, 16, 13 s (4 threads)

Repair buffers count ``rebuffer``, ``load_slew`` and ``max_length``; port buffers count ``input``, ``output`` and
the two of ``scan_en`` and ``test_mode``. The placement stage is the same as AE's, cell for cell.

Sign-off ran ``--only slack,electrical`` on a copy of the configuration that names this run's files, twice with
the same figures (01:43 to 01:52 and 01:53 to 02:03)::

    PASS  electrical   13 of 13 items passed, 545 s
    PASS  slack        42 of 42 items passed, 546 s
    figures: period_ns=0.943 setup_slack_ns=0.078064 hold_slack_ns=0.007942

On this run's files the scan shift run (``make sim-scan-top``, all 72 chains), the four-state run
(``make sim-xcheck-top``), the top's layout check and the floorplan and scan check passed. Not run: the other
sign-off checks (ir, routing, drc, lvs, power, equiv and the rest) and the router's grid analysis
(``make ir-top``).
