hpm_port whole sign-off run 6 (release 1.1)
===========================================

The sixth whole run on the partition is the first step of ``make signoff`` on a clean clone of commit
5a65dfb (``signoff run signoff/hpm_port.toml -j 8 --record``; ``make signoff`` started 10:09 on 21 December
with ``build/`` empty, and this run ended after 2,037 s, at about 10:46). The layout is run hpm_port-Y, built
again from the clone (final DEF byte-equal to run Y's), with the clock tree's leaves on BUFx6f and the clock
nets at double spacing. The run ended **SIGNOFF PASS**: 28 checks passed, and frozen, antenna (the kit has
no antenna rules), rebuilt, levels, faults and record had nothing to judge. Its ``--record`` wrote the
partition's 17 figures to ``runs/signoff.csv``.

The same run on a clean clone of commit 64e0ed2, which holds the same design and flow files, had passed
earlier that morning (08:23 to about 09:20) with the same figures and the same drawn DRC windows, but the
machine was shut down at about 10:05, before that clone's top run and release runs had ended. Every run of
the release was then made again from the start on the replacement machine, whose runs are shorter.

Excerpt of the run's output::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 201 s
    PASS  slack        36 of 36 items passed, 677 s
    PASS  routing      6 of 6 items passed, 1567 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  rtl          6 of 6 items passed, 1624 s
    PASS  power        3 of 3 items passed, 1645 s
    PASS  drc          3 of 3 items passed, 1726 s
            note: the deck ran on 39 of the die's 192 windows; --seed draws others
            note: 18798 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1835 s
    PASS  mutants      2 of 2 items passed, 2037 s
            note: survivor 99 (control): rtl/hpm_flr_engine.sv:177: ...
            note: survivor 101 (control): rtl/hpm_downstream.sv:201: ...
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS hpm_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4 (release 1.0, layout Q)
     - Run 5 (layout U)
     - Run 6 (release 1.1, layout Y)
   * - Setup at SS, hold at FF (both modes)
     - +36.9, +9.8 ps
     - +37.1, +11.3 ps
     - +41.9, +11.8 ps
   * - Clock arrival (mean, SS), skew, port skew
     - 203, 22, 9 ps
     - 197, 24, 8 ps
     - 202, 23, 8 ps
   * - Synthesis cells, placed cells
     - 34,214, 41,306
     - 33,274, 37,190
     - 33,274, 37,401
   * - Cell area, utilisation
     - 6,849.2 um2, 58.6%
     - 6,599.2 um2, 57.1%
     - 6,613.1 um2, 57.2%
   * - Wire length
     - 291,394 um
     - 296,818 um
     - 296,934 um
   * - Power at TT (clock, registers, logic, SRAMs)
     - 45.40 mW
     - 45.50 mW (4.34, 9.28, 0.11, 31.77)
     - 45.29 mW (4.13, 9.28, 0.11, 31.77)
   * - Static IR drop
     - 0.57%
     - 0.48%
     - 0.57% (4.0 mV)
   * - Coverage, mutants
     - 99.6% / 98.7%, 30 of 30 and 18 of 20
     - 99.6% / 98.7%, 30 of 30 and 18 of 20
     - 99.6% / 98.7%, 30 of 30 and 18 of 20

Power at TT is 0.11 mW lower than in release 1.0 and 0.21 mW lower than run 5, all of it in the clock
tree (``runs/hpm_port-Y.rst``). The static drop rose from 0.48% to 0.57%, the figure of release 1.0, under
the 1.0% that the partition is given. The check reports only the worst point, and the cause of the rise
was not traced; a likely one is the 118 more leaf buffers, which sit in the rows with the flops that they
clock. The routing check held the clock nets to the LEF's spacing, not to their own rule's double spacing,
so that spacing is the router's and the extraction's, not a checked figure. The DRC deck ran on the 39 of
the die's 192 windows that the command drew; the other windows were not run. The survivors are those of
release 1.0.

Release run
-----------

``signoff run signoff/hpm_port.toml -j 4 --release --out build/signoff-release/hpm_port`` ran on the same
clone and build, with the record above in the clone's ``runs/signoff.csv``, from 11:04 to 12:07. It ended
**SIGNOFF PASS** with the release bars applied (``"release": true`` in its report): 29 checks passed,
among them ``lock`` and ``record`` (19 of 19 items within the record's bar), and frozen, antenna, rebuilt,
levels and faults had nothing to judge. Its DRC deck drew the same 39 of 192 windows::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  power        3 of 3 items passed, 2456 s
    PASS  ir           2 of 2 items passed, 2709 s
    PASS  drc          3 of 3 items passed, 3134 s
    PASS  mutants      2 of 2 items passed, 3763 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hpm_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Earlier runs
------------

Run 5's layout U was signed off again on a clean clone of commit 4ff99d1 before run Y existed (06:41 to
07:20): SIGNOFF PASS with the figures of run 5, and its release run passed too (29 checks, 07:21 to 08:48).
That clone's top run is recorded in ``runs/hpm_top-signoff-4.rst``.
