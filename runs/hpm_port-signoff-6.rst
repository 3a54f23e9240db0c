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
tree (``runs/hpm_port-Y.rst``). The static drop rose from 0.48% to 0.57%, the figure of release 1.0, under the 1.0% that the partition is
given; the section "Static drop traced" below finds the cause in the solver's mesh, not in the layout. The routing check held the clock nets to the LEF's spacing, not to their own rule's double spacing,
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

Static drop traced
------------------

Run 6's ``ir`` check put the worst VDD point at SRAM ``u_function_table.u_d1.u_macro`` (0.475%) and the worst
VSS point, the 0.574% of the record, at ``u_function_table.u_u0.u_macro_clock_buffer3607`` (19.278, 51.84):
the buffer that clocks that SRAM from the register tree (``flow/hpm_port/cts.tcl``). To see where run 5's
0.48% had been, layout U (commit 4ff99d1, built again on 21 December at 14:25 for the top's run AJ) was judged
again by ``signoff run signoff/hpm_port.toml -j 4 --only ir --out build/signoff-ir/hpm_port`` (15:12 to 15:28,
excerpt ``runs/excerpts/hpm_port-U-ir.txt``). It gave VDD 0.475% at the same SRAM and VSS 0.473% (3.31 mV) at
the same buffer, 54 nm further right.

The place is the same in both layouts, and so is the grid there. The SRAM's top right corner is at (17.80,
51.84), and behind its 1 um halo the row's VSS rail (M1 and M2, 18 nm wide, joined by a V1 array along its
whole length) starts at x 18.90, 50 nm past the M5 VSS strap at x 18.73 to 18.85, so the rail's first via
stack to M5 is at x 24.19. The
buffer sits at the rail's left end, 4.9 um from that stack, and its current runs the whole way. The
partition's grid shapes and vias over x 18.5 to 24.6 on that rail are identical in the two databases. The
buffer is a BUFx8 in U (17.10 uW in its sign-off power) and a BUFx6f in Y (16.35 uW), so the later layout
draws less there.

The difference is the solver's mesh. ``scripts/ir_point.py`` reads a run's ``ir`` folder (voltages, resistor
currents and instance powers) and sums the currents that cross a cut through the rail:

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst VSS point
     - Current across x 21.0, by resistor
     - Drop from the stack to the buffer
   * - U (run 5)
     - 3.31 mV, buffer 17.10 uW
     - 24.43 uA: M1 7.49, M2 11.42, an M1-to-M2 via resistor 5.52
     - 2.52 mV (3.31 less 0.79 at x 24.14)
   * - Y (run 6)
     - 4.02 mV, buffer 16.35 uW
     - 23.35 uA: M1 9.25, M2 14.10
     - 3.24 mV (4.02 less 0.78 at x 24.14)

In Y the M1 and M2 nodes of the rail fall at the same x, the vias between them carry nothing, and the current
divides between the two rails by their sheet resistance (1.268 and 0.832 ohm a square): 28 ohm a micrometre
in all, or 137 ohm over the 4.9 um, which with 23.35 uA gives the 3.2 mV above. That is how two rails joined
along their whole length conduct. In U the solver put the M1 nodes 36 nm off the M2 nodes, so each via
resistor joins an M1 node to an M2 node 0.18 um away and carries current along the rail as a third path (5.52
uA at every cut), and the rail reads about a quarter less resistive than it is. U's buffer current on Y's
mesh would give about 136 ohm x 24.43 uA = 3.3 mV along the rail, and about 4.1 mV (0.59%) at the point; that
figure is an estimate from the two reports, not a run. So the rise from 0.48% to 0.57% is the analysis, not
the layout, and the point reads about 4 mV in both.

The rail end could be fed by a via stack inside the halo or by keeping the SRAM's clock buffer 5 um from the
halo; neither is in this release, whose drop is 0.57% against 1.0%.

