hpm_port runs V to Y: the clock tree's power
=============================================

Release 1.1's partition (run U) drew 45.50 mW at TT in sign-off's power check against 45.40 mW in release
1.0 (run Q). The check's own split puts the difference in the clock tree, 4.34 mW against 4.23 mW, while the
registers (9.28 mW), the logic (0.11 mW) and the SRAMs (31.77 mW) are unchanged. The check's instance report
(``power/instances.tsv`` of each run) gives the clock buffers by cell, and the extracted TT parasitics
(``parasitics/TT.spef``) the capacitance of the clock wires:

.. list-table:: Clock buffers of the register tree (the static test trees left out)
   :header-rows: 1

   * - Run
     - BUFx12f
     - BUFx8
     - BUFx6f
     - BUFx4
     - Their power (internal, switching)
     - Clock wires at TT
   * - Q (release 1.0)
     - 58
     - 144
     - 223
     - 2
     - 4.07 mW (1.24, 2.83)
     - 2.40 pF
   * - U (release 1.1 as first signed off)
     - 83
     - 170
     - 166
     - 0
     - 4.19 mW (1.35, 2.84)
     - 2.36 pF
   * - Y
     - 48
     - 1
     - 478
     - 10
     - 3.98 mW (1.17, 2.81)
     - 2.29 pF

Run U has fewer clock wires than Q but more of its leaves on BUFx8 and BUFx12f. Per buffer, a BUFx8 draws
4.0 uW of internal power and a BUFx12f 4.2 uW, against 2.0 uW for a BUFx6f, so the larger leaf cells cost
about 0.12 mW. Three causes were tried, each on run U's placement (CTS onward, 4 or 3 threads), and judged
by sign-off's ``slack`` and ``power`` checks (``signoff run signoff/hpm_port.toml --only slack,power`` in a
worktree whose ``build/`` held the run, 21 December, 06:48 to 07:57):

.. list-table::
   :header-rows: 1

   * - Run
     - Change against run U
     - Clock buffers, leaves
     - Tree latency at SS (tree stage)
     - Power at TT, clock part
     - Setup at SS, hold at FF
   * - U
     - none
     - 508, 437
     - 208.0 to 228.7 ps
     - 45.50 mW, 4.34 mW
     - +37.1, +11.3 ps
   * - V
     - leaves aim at a slew of 62.6 ps, not 37.5 (``-load_ratio 1.0``), for fewer clusters
     - 535, 433
     - 241.3 to 253.7 ps
     - 45.61 mW, 4.45 mW
     - +41.2, +11.5 ps
   * - W
     - leaves driven by BUFx6f (``-sink_clustering_buffer``)
     - 626, 541
     - 217.2 to 237.0 ps
     - not measured: the check was stopped to free memory for the release run
     - flow's final report +27.7, +10.1 ps
   * - X
     - clock nets at double spacing (``create_ndr``, ``assign_ndr -all_clocks``)
     - 508, 437
     - 208.0 to 228.7 ps
     - 45.45 mW, 4.29 mW
     - +38.9, +12.5 ps
   * - Y
     - W and X together
     - 626, 541
     - 217.2 to 237.0 ps
     - 45.29 mW, 4.13 mW
     - +41.9, +11.8 ps

Run V took more buffers, 232 of them BUFx12f against 83, and the most power: a slower aim lets each leaf drive
more, but the builder then picks larger cells for it. Run X keeps the tree and takes 0.15 pF (6%) off the
extracted clock wires, which saves 0.05 mW. Run Y puts the leaves on BUFx6f as well: 118 more buffers,
each drawing half the internal power, and 0.21 mW less than run U, 0.11 mW less than release 1.0. The
router finished each run with no violation. Both changes are in ``flow/hpm_port/cts.tcl``. Run Y's tree
reaches the registers about 9 ps later than run U's, so the top's tree and its hold repair are built again
on run Y's views (see the top's runs after AJ).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (Q)
     - Run U
     - Run Y
   * - Power at TT (sign-off)
     - 45.40 mW
     - 45.50 mW
     - 45.29 mW
   * - of which the clock tree
     - 4.23 mW
     - 4.34 mW
     - 4.13 mW
   * - Setup at SS, hold at FF (sign-off)
     - +36.9, +9.8 ps
     - +37.1, +11.3 ps
     - +41.9, +11.8 ps
