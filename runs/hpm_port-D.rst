hpm_port-D: eight chains
========================

On an earlier netlist: the partition synthesized at 23:17 on 19 December (26,303 cells). Its views served top
runs D to F.

With eight chains per partition the floorplan and scan check passed, and the partition placed with +17.8 ps of
setup slack and no negative slack. Ports were not yet buffered.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A
     - Run D
   * - Netlist
     - 22:54, 24,601 cells
     - 23:17, 26,303 cells
   * - Worst setup slack
     - +34.3 ps
     - +17.8 ps
   * - Floorplan and scan check
     - failed (chains of 1,995)
     - passed

A placed netlist of the 23:17 partition was proven equal to the RTL (scan_en held at 0, scan_out off both
sides). Reports were not kept.
