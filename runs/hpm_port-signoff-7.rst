hpm_port whole sign-off run 7 (release 1.2)
===========================================

The seventh whole run on the partition is the first step of ``make signoff`` on a clean clone of commit
3161d7a (``signoff run signoff/hpm_port.toml -j 8 --record``; ``make signoff`` started 02:11 on
22 December with ``build/`` empty and the tools' environment cleared to PATH, HOME, FLOW_HOME, PYTHON_EXE,
TMPDIR and TERM). The layout is run hpm_port-AA, built again from the clone with a final DEF byte-equal to
run AA's. The run ended **SIGNOFF PASS**: 28 checks passed, and frozen, antenna (the kit has no antenna
rules), rebuilt, levels, faults and record had nothing to judge. Its ``--record`` wrote the partition's 17
figures to ``runs/signoff.csv``.

A first clone of commit 2016c80 (01:39) passed the partition's run with the same figures, but its scan
shift runs failed, because the tracker's repair had added 27 registers and the runs still expected chains
of 1,302 to 1,303 flops (``chain 1 holds 1306 flops, the plan 1302 to 1303``). Commit d00f88d set the
plan to 1,305 to 1,306, and this clone was started after it.

Excerpt of the run's output::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 166 s
    PASS  routing      6 of 6 items passed, 757 s
    PASS  rtl          6 of 6 items passed, 777 s
    PASS  bench        15 of 15 items passed, 858 s
    PASS  drc          3 of 3 items passed, 863 s
            note: the deck ran on 39 of the die's 192 windows; --seed draws others
            note: 18687 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  power        3 of 3 items passed, 1059 s
    PASS  ir           2 of 2 items passed, 1151 s
    PASS  mutants      2 of 2 items passed, 1154 s
            note: survivor 98 (control): rtl/hpm_flr_engine.sv:177: u_flr_engine.group_clear[3] stuck at 1 ...
            note: survivor 100 (control): rtl/hpm_downstream.sv:201: the value after 'ring_active <= 1'b0;' inverted ...
    SIGNOFF PASS hpm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6 (release 1.1, layout Y)
     - Run 7 (release 1.2, layout AA)
   * - Setup at SS
     - +41.9 ps
     - +32.9 ps
   * - Hold at FF
     - +11.8 ps
     - +11.9 ps
   * - Synthesis cells, placed cells
     - 33,274, 37,401
     - 33,181, 37,323
   * - Power at TT (clock, registers, logic, SRAMs)
     - 45.29 mW
     - 45.28 mW (4.09, 9.31, 0.11, 31.77)
   * - Static drop
     - 0.57%
     - 0.58% (4.07 mV)
   * - Coverage, mutants
     - 99.6% / 98.7%, 30 of 30, 18 of 20
     - 99.6% / 98.5%, 30 of 30, 18 of 20

The worst setup path at SS runs from the tracker's write record (``write_index``) through the posted-end
choice to the own-header register (``header_routing_id``), the path into which the repair put the
requalification of each candidate. Setup at TT and FF is +130.5 and +172.9 ps, the clock reaches the
registers 194.6 ps after the partition's pin at SS, with 21.9 ps of skew, and the port registers lie within
7.9 ps of the mean arrival.

Release run
-----------

``signoff run signoff/hpm_port.toml -j 5 --release --out build/signoff-release/hpm_port`` ran on the same
clone and build from 03:04 to 03:35, while the top's recording run was in its mutant and DRC checks. The
clone's working tree held commit 3161d7a plus the partition's rows of ``runs/signoff.csv`` that the
recording run had written (the file committed with this record). It ended **SIGNOFF PASS** with the release
bars applied (``"release": true`` in its report): 29 checks passed, among them ``lock`` (2 of 2) and
``record`` (19 of 19 items within the record's bar), and frozen, antenna, rebuilt, levels and faults had
nothing to judge. Its DRC deck drew the same 39 of 192 windows, with the same 18,687 markers in the 11
rules that stock blocks break too, and its mutant check left the same two survivors.
