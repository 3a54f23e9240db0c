hpm_port-H: the complete partition without setup repair
========================================================

On an earlier netlist: the partition synthesized at 23:26 on 19 December (35,535 cells, 11,004 flops), the
first with the tag tracker, FLR engine and own queue, and the tracker at 32 entries. Its views served top run H.

The partition missed setup by 64.7 ps (TNS -683.3 ps). Every failing path started at host_tx_ready, whose 470 ps
input budget left 445 ps inside, and ran through about 18 levels of logic into ``u_own_queue.slot_barrier`` and
``u_own_queue.count``. The partition flow had no setup repair yet. Repair by sizing and buffering only (so that
the placed netlist keeps its form for the equivalence check) was added for run J, and the host_tx_ready depth
went to the RTL as a request, because the port rule asks that every input go to a register first.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run G (23:17)
     - Run H (23:26)
   * - Cells in the netlist
     - 26,303
     - 35,535
   * - Worst setup slack
     - +36.6 ps
     - -64.7 ps
   * - TNS
     - 0
     - -683.3 ps

Reports were not kept.
