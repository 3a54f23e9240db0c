hpm_top whole sign-off run 3 (release run)
==========================================

``make signoff`` on a clean clone of commit b763cb1 (``build/`` empty, the tools' environment
cleared to PATH, HOME, FLOW_HOME, PYTHON_EXE, TMPDIR and TERM) ran from 16:46 to 19:48 on 20 December and
**exited 0**: every step passed. It synthesised and laid out both levels, ran the partition's whole run with
``--record`` (``hpm_port-signoff-4.rst``: SIGNOFF PASS), then the top's whole run with ``--record`` beside the own
checks, and flat timing last. This is the first ``make signoff`` that ran through in one piece; the rule's race
of run 2 is gone (commit c8a1e05).

The layout is that of run AB (703.35 x 359.10 um, M7 pairs at the partitions' centre lines, M8 1.6 um, M9
every 10.8 um, east region 40 um), built again from the clean clone; its final DEF, SPEF and netlist are
byte-equal to those of run 2's clone of 4dba3df. The ``lock`` check found the locked limits and compared them this time.

The top's whole run (``signoff run signoff/hpm_top.toml -j 6 --record``, about 17:27 to 19:46) ended **SIGNOFF
PASS**: 29 checks passed, and frozen, antenna (ASAP7 has no antenna rules), rebuilt, faults and record had
nothing to judge. It wrote 18 figures to ``runs/signoff.csv`` (commit ea94567), replacing those of run 1.
Excerpt::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 1105 s
    PASS  slack        42 of 42 items passed, 1112 s
            note: timed by the project's Liberty views as given, not flat: hpm_port
    PASS  ir           2 of 2 items passed, 3248 s
            note: static, with ideal supplies: VDD at the 320 points of power.sources; VSS at the 320 points of power.sources
    PASS  mutants      2 of 2 items passed, 5390 s
            note: survivor 3 (all): rtl/hpm_flr_engine.sv:102: the arm 'SAMPLE: begin' is never taken, ...
            note: survivor 8 (all): rtl/hpm_ring_node.sv:88: u_port7.u_ring_node.hop_index[1] stuck at 1 ...
    PASS  drc          3 of 3 items passed, 8327 s
            note: the deck ran on 512 of the die's 2556 windows; --seed draws others
            note: 523555 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS hpm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The new grid (M7 pairs 0.6 um either side of every partition's centre line, 1.6 um M8, M9 every 10.8 um) went
through the DRC deck for the first time in this run, on the 512 windows that the sign-off command drew, with
no marker outside the 16 rules that stock blocks break too. The other 2,044 windows were not run.

Figures from its report::

    period_ns=0.943 setup_slack_ns=0.076993 hold_slack_ns=0.009226
    setup func SS/TT/FF 77.0/208.9/280.1 ps; hold func SS/TT/FF 31.7/19.5/9.2 ps; scan setup SS 579.2 ps
    clock_latency_ns=0.421 (core_clk, SS) clock_skew_ns=0.029 port_skew_ns=0.011 clock_slew_ps=34.0
    synth_cells=18323 placed_cells=32685 utilisation_pct=57.5 router_violations=0 drc_violations=0
    die 703.35 x 359.10 um = 252,573 um2 (goal 266,950 or less)
    power_mw=367.69 (363.16 in the eight partitions) ir_drop VDD 1.848% (12.94 mV), VSS 1.76% (12.3 mV), against 2.0%
    lines_percent=99.7 branches_percent=99.0 mutants_percent=90.0 (27 of 30) control_mutants_percent=100.0

The power line was first written with the 363.16 mW "in the 56 SRAMs". It is the eight partitions' power,
each at its own run's 45.4 mW, as the power check's note says; the 56 SRAMs draw 87.2 mW at the
specification's figures for IR analysis.

The own checks of the same ``make signoff``, beside the top's run: ``make ir-top`` (the flow's estimate,
1.05% on VDD and 0.94% on VSS), ``make check-layout`` on both final DEFs, ``make sim-checks`` (scan shift
through every chain and the four-state run on both final netlists, with their planted twins),
``make checks-fail`` and ``make stops-fail`` (10 groups passed, 906 s), and ``make flat-timing`` last (161 s):

::

    mode corner setup_wns_ps hold_wns_ps insertion_ps nominal_insertion_ps skew_ps derated_bound_ps
    func SS 41.6 26.5 464.4 442.3 59.2 100.4
    func TT 213.1 15.2 352.0 335.2 39.5 71.1
    func FF 281.7 9.2 292.9 278.9 33.5 59.7
    scan SS 579.2 26.5 464.4 442.3 59.2 100.4
    scan TT 707.5 15.2 352.0 335.2 39.5 71.1
    scan FF 776.7 9.2 292.9 278.9 33.5 59.7
    flat timing: all checks passed

.. list-table:: Top whole runs
   :header-rows: 1

   * - Figure
     - Run 1 (layout run Y)
     - Run 3 (layout run AB)
   * - Verdict
     - SIGNOFF FAIL (electrical, ir)
     - SIGNOFF PASS
   * - Setup, hold
     - +67.9, +7.9 ps
     - +77.0, +9.2 ps
   * - Slew on every net at SS
     - 17 pins over 0.32 ns, worst 0.42 ns
     - none over
   * - Static drop, VDD / VSS
     - 3.64% / 3.03%
     - 1.85% / 1.76%
   * - Power at TT
     - 367.4 mW
     - 367.7 mW
   * - Die
     - 743.364 x 359.10 um (266,942 um2)
     - 703.35 x 359.10 um (252,573 um2)
   * - Wire length
     - 767,159 um
     - 740,149 um

Release run
-----------

``signoff run signoff/hpm_top.toml -j 8 --release --out build/signoff-release/hpm_top`` ran on the same clone
and build, 19:01 to 20:43. It started while the recording run was still in its DRC deck; its ``record`` check,
which runs last, read ``runs/signoff.csv`` after the recording run had rewritten the top's rows (the clone's
working tree held the release commit plus that record, the same file as commit ea94567). The sign-off command
refuses ``--release`` together with ``--record``, which is why the release run is a run of its own. It ended
**SIGNOFF PASS** with the release bars applied (``"release": true`` in its report, nothing left unrun): 30
checks passed, among them ``lock`` and ``record`` (20 of 20 figures within the record's bar), and frozen,
antenna, rebuilt and faults had nothing to judge::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 784 s
    PASS  ir           2 of 2 items passed, 2171 s
    PASS  mutants      2 of 2 items passed, 3602 s
    PASS  drc          3 of 3 items passed, 6112 s
            note: the deck ran on 512 of the die's 2556 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
