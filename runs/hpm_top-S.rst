hpm_top-S: the top on the final partition and the new top netlist
==================================================================

The partition was rebuilt with its core fixed at 154.224 x 108 um and a 20 ps hold margin at global routing,
and the top's RTL now resets the ring response registers (top netlist of 18,167 cells). The top was laid out
again from its floorplan with the flow of run R, against the new routed views in ``build/hpm_port/routed``.

The placement changed, and the tree with it: 843 clock buffers in place of 552, and the partitions' clock pins
at 258 to 280 ps (SS, late) instead of 235 to 243 ps. Routing ended clean, and the setup slack at the slow
corner fell to +45.3 ps, now on the input path from ``host4_tx_ready`` into ``u_port4``. Hold at the fast corner
fell to +1.5 ps on extracted wires, on a scan shift path from a spine stage into an arbiter FIFO entry,
although global routing had left every end at 10 ps or more. That is too thin for sign-off to read the same,
so the run was not kept (run T).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R
     - Run S
   * - Setup slow, hold fast (extracted)
     - +80.2, +3.6 ps
     - +45.3, +1.5 ps
   * - Flat timing, FF hold
     - +5.6 ps
     - +1.5 ps
   * - Clock buffers, partition clock pins (SS, late)
     - 552, 235 to 243 ps
     - 843, 258 to 280 ps
   * - Cells besides taps and partitions
     - 30,302
     - 31,255
