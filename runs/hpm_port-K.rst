hpm_port-K: the 24-entry partition
==================================

The partition netlist of 00:26 on 20 December is the complete RTL with the tag tracker at 24 entries and
host_tx_ready registered first: 33,318 cells, of which 10,419 are flops, 89 are clock gates (ICGx1) and 7 are
SRAMs. The outline follows from its measured cell area at 54%: 6,204 um2 of cells (flops at scan size) and
2,849 um2 of SRAMs give a core of 153.79 x 108.00 um (die 155.95 x 110.16) at 54.5%. The flow and its settings
are those of run J.

Timing met at placement with +33.4 ps and no negative slack, so the setup repair had nothing to do. The miss of
run J is gone: host_tx_ready now ends in ``u_upstream.skid_valid`` with +124.6 ps. The worst path starts at
up_credit, whose 613 ps budget outside leaves about 270 ps inside (``excerpts/hpm_port-K.txt``)::

    Startpoint: up_credit (input port clocked by core_clk)
    Endpoint: u_downstream.credits[2]$_SDFFE_PP1P_
        ... 4 stages ...
                                    849.05   data arrival time
                                    882.41   data required time
                                     33.36   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run J (32 entries)
     - Run K (24 entries)
   * - Netlist cells, flops
     - 35,535, 11,004
     - 33,318, 10,419
   * - Core
     - 157.25 x 110.16 um
     - 153.79 x 108.00 um
   * - Utilization at floorplan, placed
     - 54.4%, 56.4%
     - 54.5%, 56.5%
   * - Worst setup slack
     - -56.3 ps
     - +33.4 ps
   * - TNS
     - -470.2 ps
     - 0
   * - Worst hold slack, ideal clocks
     - +19.2 ps
     - +10.7 ps
   * - Worst slack from host_tx_ready
     - -56.3 ps
     - +124.6 ps
   * - Global-route estimate
     - 19.4% of tracks, no overflow, tightest gcell 118%
     - 19.7% of tracks, no overflow, tightest gcell 96%
   * - Place stage
     - 39 s
     - 15 s

Checks on this placement: ``make check-floorplan`` passed (eight chains of 1,302 to 1,303 flops, all on
core_clk, no plain flop left); the equivalence check found the placed netlist equal to the RTL (exit 0); the
early sign-off run on ``build/hpm_port/3_place.def`` passed lock, placement (taps, judged on all 36,209 placed
cells), exceptions, constrained and sdc in both modes. The views for the top were written one corner a
session, from the SDC without its set_driving_cell lines. The top's first run on them (hpm_top-K) showed that 42 outputs which the RTL ties low (host_tx_data[158:128] and eleven bits of up_data
between 148 and 159) had neither arcs nor a value in the views. ``flow/common/views.tcl`` now writes each such
pin with its constant as a function, found by tracing the port through buffers to its tie cell, and stops
(FLW-0090) when a tied pin is missing from the model. That stop was seen on a model writer that lost one pin's
direction line: "42 tied outputs, but 41 of them found".

We also checked whether the views count the derates a second time at the top. A model written from the SDC
without its derates gives the same clock-to-output values as the committed one (101.33 ps on host_tx_data[10])
and 3 ps less setup on scan_in[7] (115.91 against 119.06 ps). So the setup values carry the partition's own 5%
once, the clock-to-output values carry none, and the top's cell derate applies to them once.

Not run: clock tree, routing, hold repair, the SRAM hold buffers. The core_clk pin of the views still shows the
unbuffered clock net (3.6 pF), so clock figures at the top mean nothing until the partition has its tree.
