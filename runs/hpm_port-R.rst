hpm_port run R: scan chains by clock leaf and a hold repair on extracted wires
==============================================================================

Run Q, the partition of release 1.0, placed 41,306 cells, and 3,464 of them were hold buffers.
``scripts/netlist_causes.py`` follows each hold buffer to the pins at the end of its string and back to
what drives it. In run Q's final netlist 2,529 end at a scan flop's SI and 2,535 start behind a flop, so
most of them pad shift paths. The chains are stitched by place after global placement, before the tree
exists, and 5,150 of the 10,411 steps from one flop to the next crossed from one clock leaf to another.
Each such step is a shift path that carries the skew between two leaves against its hold. The repair
then took every shift path up to the functional margin of 15 ps after the tree and 20 ps on global
routes, which was set for the step to extracted wires and for flat timing, not for paths between
neighbouring flops.

The fixes are in ``flow/common/scan_stitch.tcl``, ``flow/hpm_port/cts.tcl``, ``flow/hpm_port/route.tcl``
and the hook file:

- Once the tree stands, each chain is ordered again so that the flops of one leaf follow each other, the
  leaves in the order in which the placed chain first met them. Chain membership, length and end points
  stay as stitched at placement (8 chains of 1,302 and 1,303). Steps between leaves fell from 5,150 to
  577.
- The kit's scan flops check SI against the clock whatever SE holds, so functional hold repair also padded
  shift paths. The first round now cuts the CLK to SI checks from the scan masters, and a second round
  with scan_en free repairs the shift paths to a smaller margin.
- Hold repair pads only the ends under its margin.
- Routing ends with a round of hold repair on extracted wires (13 ps, rerouted and checked by the router),
  so the margins before routing come down to 10 and 5 ps after the tree and 12 and 8 ps on global routes.

Before the margins were settled, two copies of the flow were run with 15 and 8 ps after the tree and 20
and 10 ps on global routes (938 hold buffers), and 16 ps on global routes (842, setup +24.1 ps in the
final report). A copy that built the scan_en tree with large buffers only and held it against later
repair kept the tree at 454 buffers instead of 601, but its placement came out different, with 128 cells
fewer in all and setup 5.7 ps worse, so it was dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run Q (release 1.0)
     - Run R
   * - Placed cells besides taps and fill
     - 41,306
     - 38,431
   * - Hold buffers
     - 3,464
     - 691
   * - Hold buffers ending at SI, D, logic
     - 2,529, 617, 295
     - 57, 416, 217
   * - Hold buffers behind an input port, logic, a flop
     - 747, 182, 2,535
     - 536, 102, 53
   * - Repair, port and clock buffers
     - 1,744, 697, 516
     - 1,647, 697, 516
   * - Setup at SS, hold at FF (final report)
     - +27.7, +13.2 ps
     - +34.6, +11.6 ps
   * - Setup at SS, hold at FF (sign-off ``--only slack``)
     - +36.9, +9.8 ps
     - +46.6, +11.8 ps
   * - Router violations
     - 0
     - 0

Report lines of run R::

    [INFO FLW-0068] scan chains ordered by clock leaf: 5150 steps between leaves before, 577 after
    6_final slow setup worst 34.6 ps total negative 0.0 ps
    6_final fast hold worst 11.6 ps total negative 0.0 ps
    setup/func/SS 0.046608 ns (at least 0), u_downstream.r0_header[29]$_DFF_P_/QN to u_downstream.u_classifier.r1_bar_hit[1][3]$_SDFF_PP0_/D
    hold/func/FF 0.011797 ns (at least 0), u_upstream.u6_entry[109]$_DFF_P_/QN to u_upstream.u3_header[99]$_DFF_P_/SI

The worst hold end at the fast corner is now a shift path, at +11.8 ps in both modes. Of the hold buffers
that remain, 536 sit on input port paths. The port budgets give those inputs a minimum delay of 0 from the
mean clock arrival, and a capture flop on a late leaf needs the difference in buffers. That is the budget
working as planned, because the top then needs no hold buffers of its own on those pins.

The repair, port and clock buffers were not changed by this run. ``scripts/netlist_causes.py`` groups the
repair buffers by the fan-out of the tree they belong to: 1,603 of 2,418 repair buffers and inverters sit
in trees of 32 sinks or more, among them the scan_en tree (10,420 sinks, 601 buffers). These trees are
needed for slew. There is one input or output buffer for each port that is read or driven (343 and
354), which keeps the pin load and drive that the port budgets and the timing views assume. The tree has
516 buffers for 10,419 flops and 7 SRAMs under a 25 ps skew bound.

The scan shift run through all eight chains (``make sim-scan-port`` on the final netlist, 3 s), the
four-state run and the equivalence check of the placed netlist against the RTL passed on this run. The
other sign-off checks ran in the whole runs of the release, which are recorded in their own files. Run
times on 8 threads: placement 18 s, tree 19 s, routing with the repair on extracted wires about 50 s.
