hpm_top-H: complete partition, unrepaired views
===============================================

On earlier netlists: the top of 23:16 and the views of run hpm_port-H (the complete partition of 23:26,
without setup repair), 19 December.

The grown partition made the die 755 um wide (697 um before), and the top missed by 106.7 ps (TNS
-4,026.9 ps). Its paths were not kept. Run J lists the worst ends on the same top netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run G
     - Run H
   * - Partition views
     - 23:17, port buffers
     - 23:26, no setup repair
   * - Worst setup slack
     - -20.9 ps
     - -106.7 ps
   * - TNS
     - -38.5 ps
     - -4,026.9 ps
   * - Overflow, tightest gcell
     - 0, 116%
     - 0, 115%

Reports were not kept.
