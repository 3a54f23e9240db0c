hpm_top whole sign-off run 1
============================

The first complete whole run of the sign-off command on the top, ``signoff run signoff/hpm_top.toml -j 10
--record``, started at 07:44 on 20 December on commit b767519 (layout run hpm_top-Y, against the partition of
run hpm_port-Q and its sign-off run 2) and took 94 minutes, 56 of them in the DRC deck. It ended **SIGNOFF
FAIL**: 27 checks passed, ``electrical`` and ``ir`` failed, and frozen, antenna (ASAP7 has no antenna rules),
rebuilt and faults had nothing to judge. Both failures were added to ``signoff/pending`` with their figures
while the run was going, so they do not count as listed in its verdict. The run wrote the top's rows of
``runs/signoff.csv``. Three earlier whole runs were stopped once they had shown a fault (runs hpm_top-V, X and
Y record what they found: the reset pin's path through the folded test mux, four crossing entries, a port
hold path, and the first slew miss).

Misses::

    fail slew/func/SS: 17 pins over; worst rebuffer583/A 0.4217 ns (at most 0.32), g_spine[0].u_up.u_gate.u_icg/SE 0.4215 ns
    fail slew/func/TT: 3 pins over; worst rebuffer583/A 0.3374 ns (at most 0.32)
    fail drop/VDD: 3.6351 % (at most 2), 25.4 mV at u_port0 (79.272, 68.58)
    fail drop/VSS: 3.0267 % (at most 2), 21.2 mV at u_port5 (247.536, 289.98)

* electrical. Every pin over the limit is on the tree of ``test_mode``, which the func SDC holds at 0, so the
  flow's repair leaves its nets alone. A second repair pass with the ports freed after placement (run Y)
  brought the worst slew from 0.68 to 0.42 ns, and a pass on global routes rebuffered 10,404 long nets and lost
  380 ps of setup, so it was not kept. The next step is an ECO on the routed database that resizes or buffers
  the drivers of these nets alone.
* ir. The drop is highest inside the partitions' footprints, at the joins between the top grid and the
  partitions' pins, with 340 feed points a rail under the bumps (``signoff/hpm_top.bumps.toml``). The flow's
  own estimate had given 1.2%, and it has not been traced why sign-off reads three times more.

Figures from its report::

    period_ns=0.943 setup_slack_ns=0.067926 hold_slack_ns=0.007905
    clock_latency_ns=0.469 clock_skew_ns=0.030 port_skew_ns=0.014 clock_slew_ps=31.8
    synth_cells=18323 placed_cells=30310 all_levels_cells=291617 router_violations=0 drc_violations=0
    power_mw=367.4 (partitions 363.2) ir_drop_pct=3.64 ir_drop_mv=25.4
    lines_percent=99.7 branches_percent=99.0 mutants_percent=86.7 control_mutants_percent=95.0

The DRC deck ran on 540 of the die's 2,700 windows and found nothing outside the 16 rules that stock blocks
break too (422,791 markers there). Clock latency and skew here count the top's own registers only; the flat
figures across the hierarchy come from ``make flat-timing`` on this run and the partition's run 2 (setup
+42.4 ps at SS, hold +7.6 ps at FF, latest clock pin 516.6 ps, skew 45.1 ps; ``runs/own_checks.rst``). The
check ``levels`` passed on the partition's run 2.
