hpm_port whole sign-off run 2
=============================

The second whole run of the sign-off command on the partition, ``signoff run signoff/hpm_port.toml -j 6
--record``, started at 06:03 on 20 December on commit c476516 and took 44 minutes. It ended **SIGNOFF PASS**:
27 checks passed, and frozen, antenna (ASAP7 has no antenna rules), rebuilt, levels, goals, faults and record
had nothing to judge. It wrote ``runs/signoff.csv``, against which later runs are held.

The layout is that of the frozen RTL (commit ef8637a, which forwards dropped completions with payload) with
the outline fixed at 154.224 x 108 um and a hold margin of 20 ps on global routes (commits cdc2b0f and
415dc92). The bench of commit c476516 passed on the RTL and on the synthesized and final netlists, from
three random starts and from all ones, so the gate-level miss of run 1 is closed: the scoreboard now
accepts the FENCED state between a PF FLR's fence and its VF Enable clear, and the resets fall before the
first clock edge.

Figures from its report::

    period_ns=0.943 setup_slack_ns=0.036866 hold_slack_ns=0.009817
    clock_latency_ns=0.203 clock_skew_ns=0.022 port_skew_ns=0.009 clock_slew_ps=31.7
    synth_cells=34214 placed_cells=41306 utilisation_pct=58.62 router_violations=0 drc_violations=0
    power_mw=45.40 (macros 31.77, leakage 0.91) ir_drop_pct=0.572 ir_drop_mv=4.01
    lines_percent=99.6 branches_percent=98.7 mutants_percent=100.0 control_mutants_percent=90.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run 1
     - Run 2
   * - Setup slack, worst corner
     - 0 or more
     - +29.3 ps
     - +36.9 ps
   * - Hold slack, worst corner
     - 0 or more
     - +13.0 ps
     - +9.8 ps
   * - Clock insertion (mean arrival, SS), skew
     - 250 ps in the partition, 100 ps across the hierarchy
     - 198 ps, 30 ps
     - 203 ps, 22 ps
   * - Static IR drop
     - 1.0%
     - 0.57%
     - 0.57%
   * - Cells at synthesis, placed after routing
     - 48,000 ceiling
     - 33,239, 39,454
     - 34,214, 41,306
   * - Mutants caught, all and control logic
     - 85% of 30, 70% of 20
     - 90%, 85%
     - 100%, 90%

Not judged in this run: flat timing across the hierarchy (``make flat-timing``, on the sign-off outputs of
both levels), the scan shift and four-state runs (``make sim-checks``), and the partition's layout figures
(``make check-layout-port``).
