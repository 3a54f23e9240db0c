hpm_port-G: a buffer on every port
==================================

On an earlier netlist: the partition synthesized at 23:17 on 19 December, as in run D. Its views served top
run G.

Every port got a buffer of its own (``buffer_ports``, then ``insert_buffer`` for scan_en and test_mode, which
case analysis holds), and scan_en got a buffer tree from ``repair_design -case_ports``. A port pin then sees one
buffer rather than the logic behind it, so the views give the top small, fixed pin loads and drives. Worst
setup slack rose from +17.8 to +36.6 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D
     - Run G
   * - Port buffers
     - none
     - one per port
   * - Worst setup slack
     - +17.8 ps
     - +36.6 ps
   * - TNS
     - 0
     - 0

Reports were not kept.
