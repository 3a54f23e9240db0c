hpm_port whole sign-off run 4 (release run)
===========================================

The fourth whole run on the partition is the first step of ``make signoff`` on a clean clone of commit
b763cb1, the release commit (``signoff run signoff/hpm_port.toml -j 6 --record``, ``make signoff``
started 16:46 on 20 December with ``build/`` empty, and this run ended at about 17:30). The ``lock`` check
found the locked limits and compared them this time, and passed. It ended **SIGNOFF PASS**: 28 checks passed, and
frozen, antenna (ASAP7 has no antenna rules), rebuilt, levels, faults and record had nothing to judge. The
goals check held ``die_area_um2`` at 17,227 um2 (goal 17,200 to 17,230). The figures equal those of runs 2
and 3, so ``runs/signoff.csv`` did not change.

The partition's RTL, constraints and layout scripts are those of runs 2 and 3 (layout run hpm_port-Q, built
again from the clean clone); the final DEF, SPEF and netlist are byte-equal to those of run 3's clone.

Excerpt of the run's output::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 758 s
    PASS  electrical   13 of 13 items passed, 755 s
    PASS  ir           2 of 2 items passed, 1783 s
    PASS  drc          3 of 3 items passed, 1991 s
            note: the deck ran on 39 of the die's 192 windows; --seed draws others
            note: 17493 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2320 s
            note: survivor 99 (control): rtl/hpm_flr_engine.sv:177: ...
            note: survivor 101 (control): rtl/hpm_downstream.sv:201: ...
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS hpm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report::

    period_ns=0.943 setup_slack_ns=0.036866 hold_slack_ns=0.009817
    setup SS/TT/FF 36.9/123.3/168.1 ps, hold SS/TT/FF 32.2/18.8/9.8 ps (func; scan the same for hold)
    clock_latency_ns=0.203 clock_skew_ns=0.022 port_skew_ns=0.009 clock_slew_ps=31.7
    synth_cells=34214 placed_cells=41306 utilisation_pct=58.62 router_violations=0 drc_violations=0
    power_mw=45.40 ir_drop_pct=0.572 ir_drop_mv=4.01
    lines_percent=99.6 branches_percent=98.7 mutants_percent=100.0 control_mutants_percent=90.0

The DRC deck ran on the 39 of the die's 192 windows that the sign-off command draws; the others were not run.

Release run
-----------

With run 4 passed and its record unchanged, ``signoff run signoff/hpm_port.toml -j 6 --release --out
build/signoff-release/hpm_port`` ran on the same clone and build (commit b763cb1, working tree clean), 17:30
to 18:19, beside the top's whole run. The sign-off command refuses ``--release`` together with ``--record``
("CI and releases compare figures with the record; write it in a run of your own"), which is why the release
run comes second. It ended **SIGNOFF PASS** with the release bars applied (``"release": true`` in its
report, nothing left unrun): 29 checks passed, among them ``lock`` and ``record`` (19 of 19 figures within
the record's bar), and frozen, antenna, rebuilt, levels and faults had nothing to judge::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 807 s
    PASS  drc          3 of 3 items passed, 2413 s
    PASS  mutants      2 of 2 items passed, 2918 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hpm_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
