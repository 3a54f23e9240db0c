hpm_top-M: constant partition outputs in the views
==================================================

Netlists as in run K (top 00:28, partition netlist of run hpm_port-K, 20 December), with the partition views
written again. Each output that the partition ties off now carries its constant as a function in all three
views (42 pins), so the top and its sign-off see a constant rather than an untimed port. The flow's check of
untimed endpoints is back to its form of run J, without the exemption of run L.

The top met with +61.5 ps and no negative slack, 20 ps better than run L. The 248 tied top outputs are
constants now and get no port buffer (1,317 output buffers against 1,565 in run L), and setup repair started
from 42 failing endpoints against 51. Placement differs from run L in detail, so part of the 20 ps is the draw of
the placement rather than the change. The worst path is again a FIFO counter to the QM output register (``excerpts/hpm_top-M.txt``)::

    Startpoint: u_arbiter.g_port[1].u_fifo.count[2]$_SDFFE_PP0P_
    Endpoint: u_arbiter.qm_out_data[0]$_DFFE_PP_
        ... 18 stages ...
                                    823.26   data arrival time
                                    884.72   data required time
                                     61.46   slack (MET)

The FIFOs sit in the spine channel between x 293 and 448, and the 160 QM output registers and the skid register
beside them (x 410 to 564). The east-edge QM pins are about 180 to 330 um away, and qm_out_data[89] to its pin
has +71.0 ps. The east region holds the completion return and ring controller packed against its west edge and
is otherwise empty (``hpm_top-place.png``).

Scan ports: with the committed SDC, report_checks finds no setup path from scan_in or to scan_out and a hold
path from scan_in[0] to u_port3 with +108.2 ps. Timed on the same database without the two cuts, scan_in[7] of
u_port4 misses by 285.7 ps and scan_out[32] by 386.2 ps (``excerpts/hpm_top-M-scan.txt``), which shows what the
cuts remove.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run J
     - Run L
     - Run M
   * - Worst setup slack
     - -177.2 ps
     - +41.1 ps
     - +61.5 ps
   * - TNS
     - -1,603 ps
     - 0
     - 0
   * - Worst hold slack, ideal clocks
     - +41.4 ps
     - +32.8 ps
     - +44.2 ps
   * - Overflow, tightest gcell
     - 0, 114%
     - 0, 115%
     - 0, 120%
   * - Place stage
     - 101 s
     - 40 s
     - 31 s

``make check-floorplan-top`` passed (plain channels 11.86 to 11.90 um, host pins beside their partitions, QM and
ring pins east, core_clk between u_port1 and u_port2, 9,286 scan flops on chains 64 to 71, routing to M7 and
supply to M9). The early sign-off run on the top netlist with these views passed lock, constrained, exceptions
and sdc.

Not run: clock tree, routing, hold repair and flat timing across the levels. The top's timing rests on the
partition's placed view with an unbuffered clock pin, so it is an estimate.
