hpm_port-N: first clock tree and route of the partition
=======================================================

The partition netlist was synthesized again at 01:18 on 20 December from the current RTL (33,239 cells, 10,419
flops, 89 clock gates, 7 SRAMs) and placed with the scripts of run K: +42.0 ps at placement, eight chains of
1,302 to 1,303 flops, no overflow in the estimate. This run takes that placement on through the new stages
``cts-port`` and ``route-port`` (``flow/hpm_port/cts.tcl`` and ``route.tcl``), which time the slow (SS) and fast
(FF) corners in one session.

The tree is built with clock wires estimated on M5, with the SRAM clock pins taken off the clock first. Each
SRAM then gets a buffer of its own, of the same cell and on the same input net as the leaf buffer of the
nearest flop, so it is clocked with the flops around it. The first try hung the SRAM pins straight on that leaf
net instead. Their 25 fF pins slowed those leaves, the late SRAM arrival rose to 260.8 ps and setup after the tree
was +6.0 ps. With the buffers the largest late arrival (slow corner, 5% derate) is 243.9 ps and setup +16.5 ps.
The SDC is read again once the tree stands, with ``clock_tree_built`` set, so the port budgets count from the
mean arrival. Setup and hold are then repaired at both corners. Hold is repaired with scan_en free, because the
functional SDC holds it at 0 and would hide the shift paths into SI.

Global routing had no overflow (20.0% of tracks, tightest gcell 97%), and setup met at both corners, so detailed
routing started. It converged in about ten iterations to two markers that it could not remove
(``build/hpm_port/reports/5_route_drc.rpt``)::

    violation type: Metal Spacing
        srcs: net:_10484_ inst:u_function_table.u_u0.u_macro
        bbox = (17.7760, 54.0000) - (17.8000, 54.0480) on Layer M4
    violation type: Metal Spacing
        srcs: net:_10420_ inst:u_function_table.u_u1.u_macro
        bbox = (31.8400, 54.0000) - (31.8640, 54.0480) on Layer M4

Both sit where a D bank stands directly on a U bank. The lowest pin of each D bank lies 0.048 um above the U
bank's obstruction, and no wire can reach it without breaking M4 spacing to that obstruction. The floorplan
must leave a gap between the two bank rows, which is a change to the placement stage. The stage stopped as it
should (FLW-0111), and a second try gave the same two markers. Run O shows the gap on a copy of the project.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Placement
     - After the tree and repair
     - Global route, after repair
   * - Worst setup slack
     - +42.0 ps (ideal clocks)
     - +36.8 ps
     - +23.6 ps
   * - Worst hold slack, slow and fast
     - +10.6 ps (ideal clocks)
     - +24.5 ps, +14.4 ps
     - +25.3 ps, +13.1 ps
   * - Insertion, skew (the tree builder's figures)
     -
     - 215.3 to 232.3 ps, 17.0 ps
     -
   * - Buffers added
     -
     - 470 clock, 7 SRAM clock, 1,869 hold
     - 508 hold
   * - Cells, utilization
     - 38,559, 57%
     - 40,968, 58%
     - 41,476, 58.3%
   * - Stage time
     - 19 s
     - 23 s
     - 44 s to the stop

The hold figures above are those of the functional mode, with scan_en at 0. About 2,400 hold buffers in all is
more than the plan's estimate of 1,000. Run O counts where they end, most of them on shift paths. The hold
margin (15 ps after the tree, 10 ps at global route) was not tuned.
