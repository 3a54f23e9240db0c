hpm_top-T: hold repair on extracted wires
=========================================

Run S with one more step after detailed routing. The SDC is read again on extracted wires, so that the port
budgets count from the mean arrival that sign-off sees, and one round of hold repair with the router's own
rerouting and extraction mends the ends under 5 ps. The router then checks the routed result once more. That
round lives in ``tools/layout_hooks_top.tcl``, beside the option that keeps hold repair to the ends under its
margin. This is the committed flow, and ``make final-top`` gave these figures in ``build/hpm_top``, which run U
later replaced with the same flow on a new netlist.

A first try let that round pad every end near the margin. It inserted 1,792 buffers in ten minutes, took the
top over its cell ceiling and cut the slow setup slack to +6.1 ps, so it was dropped. Kept to the ends under the
margin, the round inserted 13 buffers in 24 s::

    [INFO RSZ-0032] Inserted 13 hold buffers.
    [INFO FLW-0071] 5_route_repair fast hold: worst slack 5.9 ps, TNS 0.0 ps
    6_final slow setup worst 45.3 ps total negative 0.0 ps
    6_final fast hold worst 5.9 ps total negative 0.0 ps

The worst hold path is a scan shift path between two spine stages (``excerpts/hpm_top-T.txt``). The worst setup
path of the top runs from ``host4_tx_ready`` into ``u_port4`` (+45.3 ps). In the flat timing of both routed
netlists the worst setup path lies inside ``u_port1`` (+36.8 ps at SS, the partition's classifier) and the worst
hold path is the same shift path (+5.9 ps at FF).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run S
     - Run T
   * - Setup slack, slow / fast (extracted, partition views)
     - +45.3 / +269.4 ps
     - +45.3 / +269.4 ps
   * - Hold slack, slow / fast
     - +21.5 / +1.5 ps
     - +21.5 / +5.9 ps
   * - Flat timing, SS setup and hold
     - +36.8, +21.5 ps
     - +36.8, +21.5 ps
   * - Flat timing, FF setup and hold
     - +269.7, +1.5 ps
     - +269.7, +5.9 ps
   * - Global route
     - no overflow, 4.7% of tracks, tightest gcell 119%
     - the same
   * - Router violations, after routing and after the repair
     - 0
     - 0, 0
   * - Cells besides taps and partitions, clock buffers
     - 31,255, 843
     - 31,268, 843
   * - Instances with fill, final DEF, GDS
     -
     - 590,662, 115 MB, 179 MB

Clock across the hierarchy, from the flat timing (``build/hpm_top/reports/flat_SS.rpt`` and ``flat_FF.rpt``).
Spread is the latest late arrival less the earliest early one, over the clock pins of all flops and SRAMs of
both levels (92,604 pins, 83,408 of them inside the partitions):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Partition clock pins, first buffer (late)
     - 258.2 to 280.0 ps
     - not read
   * - Insertion, latest pin, with the late derate
     - 492.8 ps
     - 306.3 ps
   * - Mean of the late arrivals, all / top / partitions
     - 466.3 / 478.2 / 465.0 ps
     - 288.5 / 288.2 / 288.5 ps
   * - Spread without derates, all / top
     - 66.6 / 49.7 ps
     - 42.0 / 34.5 ps
   * - Spread with the early and late derates, all / top
     - 110.2 / 93.8 ps
     - 69.0 / 61.2 ps

The clock-pin slew at TT, read once from run S's final database and SPEF, was at most 44 ps on both clocks.

The bump feed points (``build/hpm_top/power_sources.toml``, 68 bumps and 340 points for each rail) were given
to the router's own grid analysis at TT, with each partition drawing the 45.33 mW of sign-off run
hpm_port-signoff-1 as static current at its supply pins and the top's cells at the tool's default activity
(384 mW in all). It read 1.18% of drop on VDD and 1.21% on VSS. That is an estimate made with a copy of the
partition's view in ``build/pnr4/ir``, not a flow step and not sign-off.

Stage times on 8 threads, with other jobs on the machine: floorplan 7 s, grid 3 s, placement 57 s, tree 53 s,
routing 100 s, final 14 s, GDS 39 s, flat timing 35 s and 31 s.

Sign-off's slack and clocks checks ran on a copy of ``signoff/hpm_top.toml`` that names the routed partition
views and the feed points (``signoff run build/pnr4/hpm_top_check.toml --only slack,clocks``, into
``build/pnr4/signoff_top``, 39 minutes). Both passed, with the partition timed by its views. The clocks check
counts only the top's own registers::

    PASS  slack        42 of 42 items passed, 546 s
            note: timed by the project's Liberty views as given, not flat: hpm_port
    PASS  clocks       16 of 16 items passed, 2367 s
    clock_latency_ns=0.443 clock_skew_ns=0.037 port_skew_ns=0.022 clock_slew_ps=48.3

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func SS
     - +39.5 ps
     - +22.9 ps
   * - func TT
     - +184.6 ps
     - +11.5 ps
   * - func FF
     - +266.1 ps
     - +3.0 ps (the shift path above, 2.9 ps under the flow's reading)
   * - scan SS, TT, FF
     - +206.2, +431.8, +556.7 ps
     - +22.9, +11.5, +3.0 ps

Not run: the rest of sign-off of the top. The spread with derates, 110.2 ps at SS, is over the specification's
100 ps. It counts the 5% derates at both ends of a 470 ps tree with no credit for the common path, and the
spread without derates is 66.6 ps. The cell count leaves 732 cells under the ceiling of 32,000.
