hpm_port whole sign-off run 3
=============================

The third whole run on the partition is the first step of ``make signoff`` on a clean clone of commit 4dba3df
(``signoff run signoff/hpm_port.toml -j 6 --record``, 13:21 to 14:01 on 20 December, beside the top's
layout). It ended **SIGNOFF PASS**: 27 checks passed, and lock (the clone has no locked folder beside it; the
``lock`` step of ``make ci`` compares the copies), frozen, antenna (ASAP7 has no antenna rules), rebuilt,
levels, faults and record had nothing to judge. The goals check held the new ``die_area_um2`` goal
(17,227 um2, between 17,200 and 17,230). Its figures equal those of run 2 in ``runs/signoff.csv``, so the
record did not change.

The partition's RTL, constraints and layout scripts are those of run 2, so the layout (run hpm_port-Q, built
again on this machine) is the same. The bench is that of commit 23b0eb2, with the ``rejected_stream`` step in
the registers run.

Figures from its report::

    period_ns=0.943 setup_slack_ns=0.036866 hold_slack_ns=0.009817
    clock_latency_ns=0.203 clock_skew_ns=0.022 port_skew_ns=0.009 clock_slew_ps=31.7
    synth_cells=34214 placed_cells=41306 utilisation_pct=58.62 router_violations=0 drc_violations=0
    power_mw=45.40 ir_drop_pct=0.572 ir_drop_mv=4.01
    lines_percent=99.6 branches_percent=98.7 mutants_percent=100.0 control_mutants_percent=90.0

The DRC deck found 17,493 markers in 11 rules that stock blocks break too, which are not judged, and none
elsewhere.
