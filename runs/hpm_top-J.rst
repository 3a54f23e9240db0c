hpm_top-J: repair of the ends within reach
==========================================

On earlier netlists: the top synthesized at 23:16 with an SDC copy numbered for 72 chains (17,722 cells), and
the views of run hpm_port-J, 19 December. The die was 755.46 x 366.66 um.

A router setting in ``tools/layout_hooks.tcl`` lets the repair close the ends within reach when the worst end is
not. TNS went from -19,443 to -1,603 ps, and the place stage from 27 to 88 s. The worst ends stayed the
functional-mode scan paths (``excerpts/hpm_top-J.txt``)::

    Startpoint: scan_in[39] (input port clocked by core_clk)
    Endpoint: u_port4 (rising edge-triggered flip-flop clocked by core_clk)
                    61.10    9.11  894.45 ^ u_port4/scan_in[7] (hpm_port)
                                   -177.17   slack (VIOLATED)

followed by scan_out[7] (-174.4 ps) and scan_out[3] (-152.8 ps), the arbiter FIFO counters behind qm_out_ready
(-69.5 ps), qm_out_data (-51.4 ps) and each u_portN/host_tx_ready (about -35 ps). A trial on run I's database
with the scan ports taken out of timing gave -41.5 ps, every remaining miss on host_tx_ready.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run I
     - Run J
   * - Worst setup slack
     - -206.5 ps
     - -177.2 ps
   * - TNS
     - -19,443 ps
     - -1,603 ps
   * - Worst hold slack, ideal clocks
     - not kept
     - +41.4 ps
   * - Overflow, tightest gcell
     - 0, 119%
     - 0, 114%

The floorplan and scan check passed. Three causes lay outside the layout and went out as requests: the scan
ports' functional timing (the SDC), qm_out_ready into the FIFOs (the arbiter RTL) and host_tx_ready in the
partition (the partition RTL). The top netlist was a stand-in synthesized outside the project's build, because
the committed top SDC still named 40 chains. Not run: clock tree, routing, hold repair, flat timing.
