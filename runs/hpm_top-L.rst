hpm_top-L: scan ports cut in func mode, and the skid register
=============================================================

Netlists as in run K (top 00:28, partition views of run hpm_port-K, 20 December). Three changes against run J
meet here:

- The func SDC of the top cuts setup from scan_in and to scan_out. scan_en is held at 0 in that mode, and the
  kit's SDFH stores (!D & !SE) | (!D & !SI) | (SE & !SI), which is !D when SE is 0, so nothing that enters at
  scan_in is captured. scan_out carries the last flop of a chain, a functional register whose copy at the pin
  nothing reads in that mode. Hold stays on both ports, and the scan mode times both ends in full. The
  partition's SDC keeps its 613 ps scan budgets, which its own paths meet, so its views keep every arc.
- The arbiter RTL (rtl/hpm_arbiter.sv of 00:23:38) takes qm_out_ready only into the two output registers (the
  skid register), so the FIFO pops and the round robin no longer wait for it.
- The partition registers host_tx_ready first.

For this run only, the flow's check let an untimed top output pass when its driver, through buffers, was a
partition pin without arcs (248 outputs). That exemption was removed again in run M.

Timing met with +41.1 ps and no negative slack. The worst path now runs from a FIFO counter in the spine channel
to the QM output register (``excerpts/hpm_top-L.txt``), and the output register to the east-edge pin follows
at +51.9 ps (qm_out_data[77]). Global routing of the estimate ended without overflow (tightest gcell 115%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run J
     - Run L
   * - Worst setup slack
     - -177.2 ps
     - +41.1 ps
   * - TNS
     - -1,603 ps
     - 0
   * - Worst hold slack, ideal clocks
     - +41.4 ps
     - +32.8 ps
   * - Worst end
     - scan_in[39] to u_port4/scan_in[7]
     - FIFO count to qm_out_data[0]
   * - Place stage
     - 101 s
     - 40 s
