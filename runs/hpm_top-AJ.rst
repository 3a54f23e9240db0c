hpm_top runs AH to AJ: the top on the new partition views
=========================================================

Runs AC to AG were made against the partition views of release 1.0 (run hpm_port-Q). Runs AH to AJ run
the same top flow against the views of the partitions of this release: AH against run hpm_port-T, AI and
AJ against run hpm_port-U, the partition that ships.

AH put 946 hold buffers on the ``host_rx_data`` and ``host_rx_valid`` pins of the partitions, where run AG
had none. The partition of run T pads its input paths only to the margin of its new hold repair on
extracted wires, 13 ps, where run Q's global-route margin of 20 ps had padded them further, so its timing
view asks about 22 ps more hold at those pins (77.7 ps against 55.6 ps for ``host_rx_data[5]`` at FF).
The host ports' minimum input delay of 0 is the specification's, so that padding has to stand on one side
of the pin or the other. Against run Q, the partition of run U has 284 fewer hold buffers a copy on the
spine inputs and 155 fewer on the host inputs (435 to 280), 3,512 for the eight copies, and the top took
946 on the host pins and none on the spine pins.

The partition of run U has 10 ps more clock insertion than run T (the views' ``max_clock_tree_path`` reads
213 ps against 203 ps at SS), and the top's tree, which balances its registers against the leaves behind
the partition pins, took 925 clock buffers against 621. Flat timing across both levels (``make
flat-timing`` on the sign-off outputs of run U's partition and run AI's top) passed, but with little
hold in hand::

    mode corner setup_wns_ps hold_wns_ps insertion_ps nominal_insertion_ps skew_ps derated_bound_ps
    func SS 33.2 27.0 514.4 489.9 68.4 114.0
    func FF 269.4 0.8 319.3 304.1 42.7 71.0
    scan FF 797.1 0.8 319.3 304.1 42.7 71.0

The worst hold end is a ``qm_in_data`` port path into the completion return. Flat timing counts the port
budgets from the mean arrival of every register, partitions included, and sign-off of the top counts them
from the top's own registers, whose mean lies about 7 ps later here, so flat timing read 0.8 ps where
sign-off read +8.0 ps. Run AJ raises the margin of the hold repair on extracted wires from 5 to 9 ps
(``flow/hpm_top/route.tcl``), which put 229 more buffers in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AG (views of Q)
     - Run AH (views of T)
     - Run AI (views of U)
     - Run AJ (views of U)
   * - Placed cells besides taps and partitions
     - 28,573
     - 29,925
     - 29,378
     - 29,607
   * - Hold, repair, slew, clock buffers
     - 652, 3,994, 502, 624
     - 1,780, 3,238, 507, 621
     - 1,023, 3,173, 996, 925
     - 1,252, 3,173, 996, 925
   * - Setup SS, hold FF (flow's final report)
     - +78.2, +9.2 ps
     - +78.1, +11.0 ps
     - +55.9, +10.0 ps
     - +54.7, +11.9 ps
   * - Sign-off ``--only slack,electrical``: setup, hold
     - +78.1, +7.9 ps
     - +76.5, +7.1 ps
     - +56.9, +8.0 ps
     - +51.1, +9.3 ps
   * - Flat timing (``make flat-timing``): setup SS, hold FF
     - not run
     - not run
     - +33.2, +0.8 ps
     - +33.2, +1.5 ps
   * - Flat timing: insertion at SS, skew without derates
     - not run
     - not run
     - 514.4, 68.4 ps
     - 514.4, 68.4 ps

The electrical group passed on every run in the table (13 of 13 items). Flat timing of run AJ, with the
partition of run U (the sign-off outputs of both runs, ``make flat-timing FLAT_PORT_RUN=... FLAT_TOP_RUN=...``,
188 s)::

    func SS 33.2 26.6 514.4 489.9 68.4 114.0 0 96
    func FF 268.8 1.5 319.3 304.1 42.7 71.0 0 96
    scan FF 797.1 1.5 319.3 304.1 42.7 71.0 0 88
    flat timing: all checks passed

The larger margin moved the worst flat hold end by only 0.7 ps, to ``qm_in_data[114]`` at +1.5 ps, with
``host2_rx_data[111]`` next at +2.6 ps. These ends meet the top's own margin of 9 ps over 14 ps of hold
uncertainty in the flow, so the difference lies in the reference register of the flat budgets, and a larger
margin at the top would pad every port path to buy a few ps there. Run AJ is the top of release 1.1: its
flat setup and hold meet the targets (+30 ps and 0), with the hold close to its bound, and its sign-off
hold is +9.3 ps.

The top's own clock tree has 300 more buffers than in run AG because the partition of run U reaches its
registers 10 ps later than those of runs Q and T, and the top's tree delays the top's registers to match.
That costs clock power, which the whole sign-off run reports.

Not run on runs AH to AJ before the release run: ir, drc, lvs, routing, power and the other sign-off
checks, and the own checks. The scan shift and four-state runs passed on run AG's top (``runs/hpm_top-AG.rst``)
and were not repeated here.
