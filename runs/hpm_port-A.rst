hpm_port-A: four scan chains
============================

On an earlier netlist: the partition synthesized at 22:54 on 19 December (24,601 cells), before the tracker,
FLR engine and own queue were complete. Its views served top runs A to C.

The partition placed with +34.3 ps of setup slack and no negative slack, but the floorplan and scan check
failed. The flow then stitched four chains per partition, and every chain held 1,995 flops against the limit of
1,600. The fix was eight chains per partition (chains 0 to 7), set once in ``flow/common/settings.tcl``
(``port_scan_chains``), which every later run uses.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A
     - Run D (eight chains)
   * - Chains, flops per chain
     - 4, 1,995
     - 8, 1,375 to 1,376 (on the netlist of 23:26)
   * - Worst setup slack
     - +34.3 ps
     - +17.8 ps
   * - Floorplan and scan check
     - failed on the chain limit
     - passed

An early sign-off run on this placed DEF passed lock, placement (taps), exceptions, constrained and sdc. Its
timing and area reports were not kept.
