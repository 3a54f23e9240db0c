hpm_port whole sign-off run 5 (release 1.1)
===========================================

The fifth whole run on the partition is the first step of ``make signoff`` on a clean clone of commit
f023ada (``signoff run signoff/hpm_port.toml -j 8 --record``; ``make signoff`` started 02:56 on 21 December
with ``build/`` empty, and this run ended at about 03:44). The layout is run hpm_port-U, built again from the
clone, and its final DEF and netlist are byte-equal to those of run U in the working build. The run ended
**SIGNOFF PASS**: 28 checks passed, and frozen, antenna (the kit has no antenna rules), rebuilt, levels,
faults and record had nothing to judge. Its ``--record`` wrote the partition's 17 figures to
``runs/signoff.csv``.

Excerpt of the run's output::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 199 s
    PASS  slack        36 of 36 items passed, 369 s
    PASS  rtl          6 of 6 items passed, 1690 s
    PASS  drc          3 of 3 items passed, 1854 s
            note: the deck ran on 39 of the die's 192 windows; --seed draws others
            note: 18815 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  power        3 of 3 items passed, 2016 s
    PASS  mutants      2 of 2 items passed, 2161 s
            note: survivor 99 (control): rtl/hpm_flr_engine.sv:177: ...
            note: survivor 101 (control): rtl/hpm_downstream.sv:201: ...
    PASS  ir           2 of 2 items passed, 2166 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS hpm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4 (release 1.0, layout Q)
     - Run 5 (release 1.1, layout U)
   * - Setup at SS, hold at FF (both modes)
     - +36.9, +9.8 ps
     - +37.1, +11.3 ps
   * - Clock arrival (mean, SS), skew, port skew
     - 203, 22, 9 ps
     - 197, 24, 8 ps
   * - Synthesis cells, placed cells
     - 34,214, 41,306
     - 33,274, 37,190
   * - Cell area, utilisation
     - 6,849.2 um2, 58.6%
     - 6,599.2 um2, 57.1%
   * - Wire length
     - 291,394 um
     - 296,818 um
   * - Power at TT (clock, registers, logic, SRAMs)
     - 45.40 mW
     - 45.50 mW (4.34, 9.28, 0.11, 31.77)
   * - Static IR drop
     - 0.57%
     - 0.48%
   * - Coverage, mutants
     - 99.6% / 98.7%, 30 of 30 and 18 of 20
     - 99.6% / 98.7%, 30 of 30 and 18 of 20

Power at TT is 0.10 mW higher than in release 1.0. The power check's own split and its instance report put
the difference in the clock tree (4.34 mW against 4.23 mW in a run on layout Q), whose buffers and wires
follow the placement; the combinational cells draw 0.11 mW in all, so the 4,116 cells fewer save almost
nothing at the workload's activity. The DRC deck ran on the 39 of the die's 192 windows that the command
drew; the other windows were not run. The survivors are those of release 1.0.

Release run
-----------

The partition's ``signoff run signoff/hpm_port.toml -j 4 --release --out build/signoff-release/hpm_port``
on the same clone first ran beside the top's whole run and failed its ``gatesim`` check when the disk filled
(``runs/hpm_top-signoff-4.rst``). Run again from 05:09 to 06:10 with the disk cleared, it ended **SIGNOFF
PASS** with the release bars applied: 29 checks passed, among them ``lock`` and ``record`` (19 of 19 figures
within the record's bar), and frozen, antenna, rebuilt, levels and faults had nothing to judge::

    PASS  drc          3 of 3 items passed, 3050 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hpm_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
