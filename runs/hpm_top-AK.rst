hpm_top run AK: the top on the partition views of run Y
======================================================

Run AK is run AJ's top flow, unchanged, on the views of partition run hpm_port-Y, whose clock tree draws
0.21 mW less than run U's (``runs/hpm_port-Y.rst``). It was built in the working build with 8 threads on
21 December (07:56 to 08:05), and judged by sign-off ``--only slack,electrical,power`` (08:05 to 08:19) and
by ``make flat-timing`` on the sign-off outputs of partition run Y and of this run (211 s).

Run Y's partition reaches its registers about 10 ps earlier than run U's once routed (the SS view's
``max_clock_tree_path`` reads 163 to 204 ps against 173 to 213 ps). The top's tree builder nevertheless
built the top's tree about 55 ps later than in run AJ: after the tree stage the partitions' clock pins
are reached at 366 to 381 ps late at SS against 301 to 311 ps, and the top's registers at 494 to 601 ps
against 445 to 545 ps (``reports/4_cts_partition_clocks.rpt`` and ``4_cts_clock.rpt`` of both runs). The
cause was not traced. It took 872 clock buffers against 925, and flat insertion at SS rose from 514.4 to
558.1 ps, under the specification's 600 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AJ (views of U)
     - Run AK (views of Y)
   * - Placed cells besides taps and partitions
     - 29,607
     - 29,572
   * - Hold, repair, slew, clock buffers
     - 1,252, 3,173, 996, 925
     - 1,287, 3,290, 1,054, 872
   * - Setup SS, hold FF (flow's final report)
     - +54.7, +11.9 ps
     - +45.3, +15.0 ps
   * - Sign-off ``--only``: setup, hold
     - +51.1, +9.3 ps
     - +59.4, +13.9 ps
   * - Sign-off power at TT of the top's own cells
     - 4.28 mW
     - 4.12 mW
   * - Flat timing: setup SS, hold FF
     - +33.2, +1.5 ps
     - +41.5, +10.6 ps
   * - Flat timing: insertion at SS, skew without derates at SS, TT, FF
     - 514.4 ps; 68.4, 50.0, 42.7 ps
     - 558.1 ps; 72.8, 46.9, 41.3 ps

The electrical group passed (13 of 13 items). Flat timing of run AK (``make flat-timing
FLAT_PORT_RUN=... FLAT_TOP_RUN=...``)::

    mode corner setup_wns_ps hold_wns_ps insertion_ps nominal_insertion_ps skew_ps derated_bound_ps unannotated seconds
    func SS 41.5 29.8 558.1 531.5 72.8 122.3 0 106
    func TT 207.6 21.9 410.2 390.7 46.9 83.6 0 108
    func FF 275.3 10.6 334.8 318.9 41.3 71.1 0 110
    scan SS 644.7 29.8 558.1 531.5 72.8 122.3 0 97
    scan TT 747.9 21.9 410.2 390.7 46.9 83.6 0 97
    scan FF 804.5 10.6 334.8 318.9 41.3 71.1 0 95
    flat timing: all checks passed

Flat hold at FF is +10.6 ps where run AJ had +1.5 ps on the ``qm_in_data`` paths: with the top's registers
later against the partitions, the port budgets that count from the mean arrival of every register sit
further from the partitions' own. With eight partitions at run Y's 45.29 mW the top's total comes to about
366.4 mW by our sum (release 1.0: 367.7 mW); the whole sign-off run gives the command's own figure.

The whole design places 8 x 37,401 + 29,572 = 328,780 cells besides taps (run Y and run AK), under the
target of 330,000. The partition has 211 cells more than run U, mostly its 118 more clock buffers and 100
more hold buffers. The top has 35 fewer than run AJ: 53 fewer clock buffers and 195 fewer repair inverters
against 35 more hold, 117 more repair and 58 more slew buffers.

The later tree, traced
----------------------

Run AJ was built again from commit 4ff99d1 on 21 December (14:25 to 14:33, partition run U and then the top,
in a scratch build) to compare the tree stages; its partition clock pins after the tree stage are reached at
301.0 to 310.5 ps late, as recorded for run AJ. The tree builder's own summary (``logs/4_cts.log``) differs
between the two runs in the tree's shape, not in its inputs other than the partition views:

.. list-table::
   :header-rows: 1

   * - ``core_clk`` at the tree stage
     - Run AJ (views of U)
     - Run AK (views of Y)
   * - Clock buffers, leaf buffers
     - 918, 697
     - 859, 685
   * - Path depth
     - 6 to 15
     - 7 to 14
   * - Latency at the sinks (partition pins with their models' insertion)
     - 286.7 to 519.0 ps
     - 348.7 to 573.3 ps
   * - Partition clock pins, early (SS)
     - 170.1 to 183.1 ps
     - 201.8 to 207.6 ps
   * - Builder's note
     - the tree is deep, so cells that lie far apart are joined in twos to fours
     - none

For run AJ the builder found the tree deep and built it with cells that lie far apart joined in twos to
fours, which by its note loses less on long paths; for run AK, on views whose insertion is about 10 ps
shorter, it did not, and the shallowest paths to the partitions came out about 30 ps later at the pins and
the whole tree about 55 to 60 ps later. The choice is the builder's own, with no option that sets it in its
help (``clock_tree_synthesis``), so the tree was left as built: flat insertion of 558.1 ps stays under the
specification's 600 ps, and setup and hold at every level meet release 1.1's targets.
