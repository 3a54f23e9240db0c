hpm_top-U: the top on the frozen RTL
====================================

The ring controller's core side gained a reset echo synchronizer and a restart state machine (commit e373759),
and the RTL is frozen from here. The top netlist (17,923 cells, 9,306 registers) was laid out from its
floorplan with the flow of run T, unchanged, against the partition views of run S. The new synchronizer's
flops are plain two-stage synchronizer flops and go on the chains like the ring handshake's, so 9,290 flops
are on scan masters and the seven ``core_clk`` chains hold 1,313 to 1,314 flops.

Routing ended clean, and the repair on extracted wires added 19 hold buffers. The top needs far fewer hold
buffers than in run T (1,485 against 2,543), and setup at the slow corner rose to +86.8 ps, now on the input
path from ``host2_tx_ready`` into ``u_port2``. The worst hold path at the fast corner is the QM input port into
the completion return's register (``excerpts/hpm_top-U.txt``)::

    6_final slow setup worst 86.8 ps total negative 0.0 ps
    6_final fast hold worst 5.1 ps total negative 0.0 ps
    Startpoint: qm_in_data[124] (input port clocked by core_clk)
    Endpoint: u_completion_return.down_data[124]$_DFF_P_

.. list-table::
   :header-rows: 1

   * - Figure
     - Run T
     - Run U
   * - Setup slack, slow / fast (extracted, partition views)
     - +45.3 / +269.4 ps
     - +86.8 / +283.5 ps
   * - Hold slack, slow / fast
     - +21.5 / +5.9 ps
     - +21.4 / +5.1 ps
   * - Flat timing, SS setup and hold
     - +36.8, +21.5 ps
     - +36.8 (inside ``u_port1``), +18.4 ps
   * - Flat timing, FF setup and hold
     - +269.7, +5.9 ps
     - +282.6, +6.5 ps
   * - Partition clock pins, first buffer (SS, late)
     - 258.2 to 280.0 ps
     - 252.8 to 257.2 ps
   * - Insertion, latest clock pin (SS), with and without the late derate
     - 492.8, 469.3 ps
     - 471.2, 448.8 ps
   * - Mean of the late arrivals (SS), all / top / partitions
     - 466.3 / 478.2 / 465.0 ps
     - 453.2 / 456.1 / 452.9 ps
   * - Spread of all clock pins (SS), without / with derates
     - 66.6 / 110.2 ps
     - 60.3 / 102.2 ps
   * - Spread of the top's registers (SS), without / with derates
     - 49.7 / 93.8 ps
     - 57.6 / 99.4 ps
   * - Spread of all clock pins (FF), without / with derates
     - 42.0 / 69.0 ps
     - 39.7 / 65.5 ps
   * - Global route
     - no overflow, 4.7% of tracks, tightest gcell 119%
     - no overflow, 4.8% of tracks, tightest gcell 119%
   * - Router violations, after routing and after the repair
     - 0, 0
     - 0, 0
   * - Cells besides taps and partitions, clock buffers, hold buffers
     - 31,268, 843, 2,543
     - 29,993, 886, 1,485
   * - Own IR estimate at TT (as in run T), VDD / VSS
     - 1.18 / 1.21%
     - 1.18 / 1.21%, 387 mW

The earliest clock pin of both levels is now ``u_ring_ctrl.u_ring_reset_seen.first_stage_n`` (369.0 ps at SS
with derates, 388.4 ps without), the first stage of the core side's view of the ring reset. It comes 8 ps
before the earliest partition leaf, whose own spread with derates is 94.1 ps. It was left as the tree builder
made it.

Stage times on 8 threads, with other jobs on the machine: floorplan 6 s, grid 3 s, placement 40 s, tree 39 s,
routing 94 s, final 12 s, flat timing 34 s and 37 s. The routed picture is ``hpm_top-route.png``.

Not run: sign-off of this layout (the slack and clocks checks ran on run T's). The spread with derates is
2.2 ps over the specification's 100 ps, as discussed in run T.
