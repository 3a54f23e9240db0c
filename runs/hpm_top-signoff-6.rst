hpm_top whole sign-off run 6 (release 1.2)
==========================================

``make signoff`` on a clean clone of commit 3161d7a (``build/`` empty, the tools' environment cleared to
PATH, HOME, FLOW_HOME, PYTHON_EXE, TMPDIR and TERM, ``SIGNOFF_JOBS=8``) ran from 02:11 to 03:33 on
22 December and **exited 0** in 4,938 s: every step passed. It synthesised and laid out both levels
(final DEFs byte-equal to layout runs hpm_port-AA and hpm_top-AM), ran the partition's whole run with
``--record`` (``hpm_port-signoff-7.rst``: SIGNOFF PASS), then this run beside the own checks, and flat
timing last.

The top's whole run (``signoff run signoff/hpm_top.toml -j 8 --record``, 02:31 to 03:31) ended **SIGNOFF
PASS**: 29 checks passed, and frozen, antenna (the kit has no antenna rules), rebuilt, faults and record had
nothing to judge. It wrote the top's 18 figures to ``runs/signoff.csv``, replacing those of release 1.1.
Its crossing check passed with the static entry that names bits 158:128 of the host transmit buses alone.
Excerpt::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  crossings    12 of 12 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 244 s
    PASS  bench        16 of 16 items passed, 247 s
    PASS  electrical   13 of 13 items passed, 399 s
    PASS  slack        42 of 42 items passed, 403 s
    PASS  power        4 of 4 items passed, 602 s
            note: each hpm_port counts with the 45.28 mW of its own run
    PASS  lvs          7 of 7 items passed, 829 s
    PASS  ir           2 of 2 items passed, 1170 s
    PASS  clocks       16 of 16 items passed, 1269 s
    PASS  routing      6 of 6 items passed, 1365 s
    PASS  mutants      2 of 2 items passed, 2073 s
            note: survivor 3 (all): rtl/hpm_flr_engine.sv:102: the arm 'SAMPLE: begin' is never taken, ...
            note: survivor 16 (all): rtl/hpm_reset_sync.sv:23: u_ring_ctrl.u_core_reset_seen.first_stage_n stuck at 1
    PASS  drc          3 of 3 items passed, 3592 s
            note: the deck ran on 512 of the die's 2556 windows; --seed draws others
            note: 527534 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS hpm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures from its report (``build/signoff/hpm_top/report.json`` in the clone)::

    period_ns=0.943 setup_slack_ns=0.091696 hold_slack_ns=0.011683
    setup func SS/TT/FF 91.7/208.0/272.7 ps; hold func SS/TT/FF 27.8/18.9/11.7 ps; scan setup SS 599.3 ps
    clock_latency_ns=0.406 (core_clk, SS) clock_skew_ns=0.034 port_skew_ns=0.010 clock_slew_ps=32.0
    synth_cells=18323 placed_cells=30254 utilisation_pct=57.4 wire_length_um=757090
    power_mw=366.60 (macro_power_mw=362.28; the top's own cells 4.32: clock 1.70, registers 1.47, logic 1.15)
    ir_drop VDD 1.844% (12.9 mV at u_port3), VSS 1.758% (12.3 mV at u_port4), against 2.0%
    lines_percent=99.7 branches_percent=98.8 mutants_percent=93.3 (28 of 30) control_mutants_percent=100.0

The own checks of the same ``make signoff`` passed: ``make ir-top`` (the flow's estimate, 1.04% and 0.98%),
``make check-layout`` on both final DEFs, ``make sim-checks`` (scan shift through every chain and the
four-state run on both final netlists, with their planted twins), ``make checks-fail`` and ``make
stops-fail`` (10 groups, 467 s). ``make flat-timing`` ran last (105 s)::

    mode corner setup_wns_ps hold_wns_ps insertion_ps nominal_insertion_ps skew_ps derated_bound_ps unannotated seconds
    func SS 5.3 27.1 449.0 427.7 66.1 105.6 0 49
    func TT 216.0 18.9 346.0 329.5 54.5 84.7 0 52
    func FF 278.3 11.7 289.4 275.6 49.0 74.1 0 49
    scan SS 599.3 27.1 449.0 427.7 66.1 105.6 0 46
    scan TT 717.2 18.9 346.0 329.5 54.5 84.7 0 45
    scan FF 784.6 11.7 289.4 275.6 49.0 74.1 0 50
    flat timing: all checks passed

These equal the working build's flat timing of runs AA and AM (``make flat-timing`` on the whole runs of
those layouts, 02:04).

Flat setup at SS is +5.3 ps on the partition's worst path, from ``u_tag_tracker.write_index[0]`` to
``header_routing_id[15]`` in ``u_port0`` and ``u_port5``, where the partition's own run reads +32.9 ps on
the same path. The clock paths of the two timings give the same net skew once the common part is credited
(26.1 ps against the path in both), and the difference lies in the data path, 852.8 ps flat against
825.2 ps, at four multi-input cells (``_34501_``, ``_36270_``, ``_36271_`` and ``_51234_``, 4 to 13 ps each)
whose report does not name the input pin. Which arcs or parasitics make the difference was not traced.

.. list-table:: Top whole runs of the two releases
   :header-rows: 1

   * - Figure
     - Run 5 (release 1.1, layout AK)
     - Run 6 (release 1.2, layout AM)
   * - Setup at SS, hold at FF
     - +59.4, +13.9 ps
     - +91.7, +11.7 ps
   * - Flat timing: setup SS, hold FF
     - +41.5, +10.6 ps
     - +5.3, +11.7 ps
   * - Flat insertion at SS; skew without derates at SS, TT, FF
     - 558.1 ps; 72.8, 46.9, 41.3 ps
     - 449.0 ps; 66.1, 54.5, 49.0 ps
   * - Placed cells besides taps and partitions; cell area
     - 29,572; 5,295.4 um2
     - 30,254; 5,550.1 um2
   * - Wire length
     - 755,807 um
     - 757,090 um
   * - Power at TT
     - 366.4 mW
     - 366.6 mW
   * - Static drop, VDD / VSS
     - 1.84% / 1.76%
     - 1.84% / 1.76%
   * - Coverage, mutants
     - 99.7% / 99.0%, 27 of 30, 20 of 20
     - 99.7% / 98.8%, 28 of 30, 20 of 20

Release run
-----------

``signoff run signoff/hpm_top.toml -j 8 --release --out build/signoff-release/hpm_top`` ran on the same clone
and build from 03:38 to 04:32, beside ``make views`` (``runs/views.rst``, run 6). The clone's working tree held
commit 3161d7a plus the record that the recording runs had written to ``runs/signoff.csv`` (the file
committed with these records). It ended **SIGNOFF PASS** with the release bars applied (``"release": true``
in its report): 30 checks passed, among them ``lock`` (2 of 2) and ``record`` (20 of 20 items within the
record's bar), and frozen, antenna, rebuilt and faults had nothing to judge. Its DRC deck drew the same 512 of
2,556 windows, with the same 527,534 markers in the 16 rules that stock blocks break too, and its mutant
check left the same two survivors::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3216 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
