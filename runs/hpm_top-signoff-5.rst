hpm_top whole sign-off run 5 (release 1.1)
==========================================

``make signoff`` on a clean clone of commit 5a65dfb (``build/`` empty, the tools' environment cleared to
PATH, HOME, FLOW_HOME, PYTHON_EXE, TMPDIR and TERM, ``SIGNOFF_JOBS=8``) ran from 10:09 to 12:46 on
21 December, on the machine that replaced the one shut down at about 10:05, and **exited 0**: every step
passed. It synthesised and laid out both levels (final DEFs byte-equal to layout runs hpm_port-Y and
hpm_top-AK), ran the partition's whole run with ``--record`` (``hpm_port-signoff-6.rst``: SIGNOFF PASS),
then this run beside the own checks, and flat timing last.

The top's whole run (``signoff run signoff/hpm_top.toml -j 8 --record``, 10:46 to 12:43) ended **SIGNOFF
PASS**: 29 checks passed, and frozen, antenna (the kit has no antenna rules), rebuilt, faults and record had
nothing to judge. It wrote the top's 18 figures to ``runs/signoff.csv``, replacing those of release 1.0.
Excerpt::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  bench        16 of 16 items passed, 556 s
    PASS  electrical   13 of 13 items passed, 636 s
    PASS  slack        42 of 42 items passed, 645 s
    PASS  power        4 of 4 items passed, 929 s
            note: each hpm_port counts with the 45.29 mW of its own run
    PASS  lvs          7 of 7 items passed, 1460 s
    PASS  ir           2 of 2 items passed, 2231 s
            note: static, with ideal supplies: VDD at the 320 points of power.sources; VSS at the 320 points of power.sources
    PASS  clocks       16 of 16 items passed, 2499 s
    PASS  routing      6 of 6 items passed, 2662 s
    PASS  mutants      2 of 2 items passed, 3430 s
            note: survivor 3 (all): rtl/hpm_flr_engine.sv:102: the arm 'SAMPLE: begin' is never taken, ...
            note: survivor 8 (all): rtl/hpm_ring_node.sv:88: u_port7.u_ring_node.hop_index[1] stuck at 1 ...
            note: survivor 16 (all): rtl/hpm_reset_sync.sv:23: u_ring_ctrl.u_core_reset_seen.first_stage_n stuck at 1
    PASS  drc          3 of 3 items passed, 6985 s
            note: the deck ran on 512 of the die's 2556 windows; --seed draws others
            note: 526419 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS hpm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures from its report (``build/signoff/hpm_top/report.json`` in the clone)::

    period_ns=0.943 setup_slack_ns=0.05944 hold_slack_ns=0.013855
    setup func SS/TT/FF 59.4/196.4/270.9 ps; hold func SS/TT/FF 36.5/25.7/13.9 ps; scan setup SS 644.7 ps
    clock_latency_ns=0.510 (core_clk, SS) clock_skew_ns=0.032 port_skew_ns=0.011 clock_slew_ps=27.7
    synth_cells=18323 placed_cells=29572 utilisation_pct=57.3 wire_length_um=755807
    die 703.35 x 359.10 um = 252,573 um2 (goal 266,950 or less)
    power_mw=366.43 (macro_power_mw=362.32; the top's own cells 4.12: clock 1.65, registers 1.48, logic 0.99)
    ir_drop VDD 1.844% (12.9 mV at u_port3), VSS 1.758% (12.3 mV at u_port4), against 2.0%
    lines_percent=99.7 branches_percent=99.0 mutants_percent=90.0 (27 of 30) control_mutants_percent=100.0

The power check's ``macro_power_mw`` of 362.32 mW is the eight ``hpm_port`` partitions, each counted with
the 45.29 mW of its own sign-off run, as the check's note says; the command calls every hardened block a
macro, and no SRAM sits at the top. The 56 SRAMs inside the partitions draw 87.2 mW at the specification's
figures for IR analysis; in the partition's own power run the SRAM views give 31.77 mW of each 45.29 mW
(``hpm_port-Y.rst``). The top's total is 1.26 mW below release 1.0's 367.69 mW: 0.84 mW of it in the
partitions (8 x 0.105 mW, in their clock trees) and 0.41 mW in the top's own cells (4.12 against 4.53 mW),
which are 3,113 fewer (29,572 against 32,685 placed).

The own checks of the same ``make signoff``, beside this run, passed: ``make ir-top`` (the flow's estimate),
``make check-layout`` on both final DEFs, ``make sim-checks`` (scan shift through every chain and the
four-state run on both final netlists, with their planted twins), ``make checks-fail`` and ``make
stops-fail`` (10 groups, 824 s, among them the stop for a missing ``rumur``). ``make flat-timing`` ran last
(201 s)::

    mode corner setup_wns_ps hold_wns_ps insertion_ps nominal_insertion_ps skew_ps derated_bound_ps unannotated seconds
    func SS 41.5 29.8 558.1 531.5 72.8 122.3 0 99
    func TT 207.6 21.9 410.2 390.7 46.9 83.6 0 100
    func FF 275.3 10.6 334.8 318.9 41.3 71.1 0 100
    scan SS 644.7 29.8 558.1 531.5 72.8 122.3 0 96
    scan TT 747.9 21.9 410.2 390.7 46.9 83.6 0 98
    scan FF 804.5 10.6 334.8 318.9 41.3 71.1 0 98
    flat timing: all checks passed

These equal the working build's flat timing of run AK (``hpm_top-AK.rst``).

.. list-table:: Top whole runs of the two releases
   :header-rows: 1

   * - Figure
     - Run 3 (release 1.0, layout AB)
     - Run 5 (release 1.1, layout AK)
   * - Setup at SS, hold at FF
     - +77.0, +9.2 ps
     - +59.4, +13.9 ps
   * - Flat timing: setup SS, hold FF
     - +41.6, +9.2 ps
     - +41.5, +10.6 ps
   * - Flat insertion at SS; skew without derates at SS, TT, FF
     - 464.4 ps; 59.2, 39.5, 33.5 ps
     - 558.1 ps; 72.8, 46.9, 41.3 ps
   * - Placed cells besides taps and partitions; cell area
     - 32,685; 5,793.1 um2
     - 29,572; 5,295.4 um2
   * - Wire length
     - 740,149 um
     - 755,807 um
   * - Power at TT
     - 367.7 mW
     - 366.4 mW
   * - Static drop, VDD / VSS
     - 1.85% / 1.76%
     - 1.84% / 1.76%
   * - Coverage, mutants
     - 99.7% / 99.0%, 27 of 30, 20 of 20
     - 99.7% / 99.0%, 27 of 30, 20 of 20

Setup at the top fell from +77.0 to +59.4 ps and flat insertion rose from 464.4 to 558.1 ps. Run AJ, on
partition views of the same flow before the leaf change, already read 514.4 ps; run AK's tree reaches the
partitions about 55 ps later again, in a tree shape that the builder chose for itself (``hpm_top-AK.rst``). Every figure stays
inside the specification's limits and release 1.1's targets (+30 ps of setup, hold of 0 or more).

Release run
-----------

``signoff run signoff/hpm_top.toml -j 6 --release --out build/signoff-release/hpm_top`` ran on the same clone
and build from 11:47 to 14:16, started while the recording run was in its mutant and DRC checks; its ``record``
check, which runs last, read ``runs/signoff.csv`` after the recording run had written the top's rows (the
clone's working tree held commit 5a65dfb plus that record, the file committed with this record). It ended
**SIGNOFF PASS** with the release bars applied (``"release": true`` in its report): 30 checks passed, among them
``lock`` and ``record`` (20 of 20 items within the record's bar), and frozen, antenna, rebuilt and faults had
nothing to judge. Its DRC deck drew the same 512 of 2,556 windows, with the same 526,419 markers in the 16
rules that are not judged::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 1282 s
    PASS  ir           2 of 2 items passed, 2954 s
    PASS  mutants      2 of 2 items passed, 5006 s
    PASS  drc          3 of 3 items passed, 8888 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
