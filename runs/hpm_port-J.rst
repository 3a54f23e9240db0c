hpm_port-J: setup repair on the complete partition
==================================================

On an earlier netlist: the partition synthesized at 23:26 on 19 December (35,535 cells, 11,004 flops, tracker
at 32 entries). The core was 157.25 x 110.16 um (die 159.41 x 112.32) at 54.4% at the floorplan.

Setup repair by sizing and buffering took the worst slack from -64.7 to -56.3 ps and TNS from -683.3 to
-470.2 ps. The 18 failing endpoints all started at host_tx_ready and ended in the own-header queue, so repair
could not close them. The worst path (``excerpts/hpm_port-J.txt``)::

    Startpoint: host_tx_ready (input port clocked by core_clk)
    Endpoint: u_own_queue.slot_barrier[2][1]$_SDFFE_PP0P_
        ... 16 stages ...
                                    929.34   data arrival time
                                    873.08   data required time
                                    -56.26   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run H
     - Run J
   * - Worst setup slack
     - -64.7 ps
     - -56.3 ps
   * - TNS
     - -683.3 ps
     - -470.2 ps
   * - Worst hold slack, ideal clocks
     - not kept
     - +19.2 ps
   * - Global-route estimate
     - not kept
     - 19.4% of tracks, no overflow

The floorplan and scan check passed (eight chains of 1,375 to 1,376 flops). The equivalence check of the placed
netlist was inconclusive, as was that of the synthesized netlist, because two inputs were left open in the RTL
of 23:26. The RTL change asked for here (host_tx_ready to a register first) came with the 24-entry netlist of
run K.
