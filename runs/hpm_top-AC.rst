hpm_top-AC: where the top's buffers come from, shift paths by clock leaf
=======================================================================

Run AB places 32,685 cells besides taps and macros, of which 14,359 are buffers, against 18,323 cells in the
synthesis netlist. We traced every buffer of AB's final netlist to the net tree it sits in, from the driver
through buffers to the loads, and read the routed wires of those trees from the final DEF. The placement stage
was rebuilt stage by stage with a count after each step (same netlist, views and flow).

.. list-table:: Buffers of run AB by cause
   :header-rows: 1

   * - Kind (name)
     - Count
     - Where and why
   * - Repair (``rebuffer``)
     - 7,428
     - Timing-driven global placement leaves 7,755 buffers behind, and the later repairs keep most. The return
       word from the completion return to the eight down stages takes 1,574 on 158 nets of 640 um span, a
       buffer every 53 to 88 um. The partitions' ``up_data`` to the up stages takes 1,804 on 815 nets, the up
       stages to the arbiter 690, ``qm_out_data`` 476, ``scan_en`` 546, ``scan_in`` and ``scan_out`` 624.
   * - Hold (``hold``)
     - 2,558
     - 1,983 on scan inputs, 1,620 of them on 2.8 um shift paths inside the arbiter that hop between clock
       leaves. 565 on ``qm_in_data`` (3.5 a bit), whose budget counts from the mean clock arrival.
   * - Ports (``input``, ``output``)
     - 2,851
     - 2,352 sit on nets that run straight from a host or scan port to a partition pin, and the partition has
       its own buffer behind each such pin (256 ``host_rx_data`` pins have nothing behind them at all).
   * - Slew (``load_slew``)
     - 878
     - 685 in the ``scan_en`` tree. 691 of the 878 were put in on global routes.
   * - Clock tree (``clkbuf``)
     - 634
     -

The estimate prices every signal wire at the kit's ``set_wire_rc`` value, 32.3 Ohm and 0.173 fF a um. The
router gave the long nets of AB upper layers already: the return word's 870 um a bit ran 42% on M6, 7% on M7
and 35% on M4 and M5 (19.5 Ohm a um in the mean), the ``up_data`` nets 52% on M4 (24.8 Ohm a um). Trials at
placement with ``set_wire_rc -signal -layers {M4 M5}`` and ``{M6 M7}`` did not help: the placer's repair kept
its 53 to 103 um spacing and added 10,469 buffers with M4 and M5, and with that repair turned off
(a setting of the hook file) the tree stage's setup repair put 3,781 back. No estimate change was kept.

On global routes AB put 1,139 hold buffers and 691 buffers into 558 nets of the static test trees, whose worst
slew then read 81.3 ps against 320 ps. Run Y was not rebuilt, so the 2,375 cells between Y and AB are traced
only as far as the records go: the static trees of run Z (33 buffers at placement, 691 on global routes in AB).

Changes
-------

* ``flow/hpm_top/place.tcl``: the 2,352 top buffers on the straight port-to-partition nets are taken out after
  ``buffer_ports``.
* ``flow/hpm_top/cts.tcl``: the chains are ordered again once the tree stands (``restitch_scan_chains_by_leaf``
  of ``flow/common/scan_stitch.tcl``), 6,650 steps between leaves before and 755 after.
* ``flow/hpm_top/cts.tcl``, ``route.tcl``: hold repair keeps the stage's setup margin. In a trial of this run
  without it, a hold buffer at the root of ``qm_out_ready`` and its port buffer sized down left the 160
  ``qm_out_data`` paths at +7.4 ps on global routes; with it they read +29.0 ps.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AB
     - Run AC
   * - Repair buffers after placement, tree, global route, final
     - 10,476 / 11,461 / 13,315 / 13,725
     - 8,376 / 7,735 / 8,540 / 8,616
   * - Final buffers: repair, hold, port, slew, clock
     - 7,428 / 2,558 / 2,851 / 878 / 634
     - 5,907 / 1,455 / 498 / 747 / 592
   * - Placed cells besides taps and macros after placement, tree, global route, final
     - 28,802 / 30,421 / 32,275 / 32,685
     - 26,733 / 26,684 / 27,489 / 27,565
   * - Setup SS, hold FF (flow, extracted)
     - +76.5, +10.4 ps
     - +55.7, +10.2 ps
   * - Flat timing (flow's report), SS setup, FF hold
     - +36.8, +10.4 ps
     - +36.8, +11.1 ps
   * - Overflow, router violations
     - 0, 0
     - 0, 0
   * - Sign-off slack (setup, hold)
     - +77.0, +9.2 ps
     - +57.1, +8.7 ps
   * - Stage times (place, tree, route, ECO, final)
     - 26, 26, 376, 12, 12 s
     - 29, 32, 386, 14, 13 s (4 threads)

``signoff run --only slack,electrical`` on a copy of the configuration that names this run's files (01:00 to
01:09) passed slack and failed electrical::

    fail port_buffers: 1751 ports meet logic with no buffer or pad between: core_rst_n, host0_rx_data[105], ...

Sign-off wants a buffer at every port that switches, and a partition pin is no buffer to it, so the straight
port nets keep their top buffers (run AE). 639 of the 2,352 nets had a hold buffer by then, which counts.
``core_rst_n`` lost its own port buffer in the tree stage: the ordered chains came out of the tree at -190.6 ps
of setup on long shift hops, and the setup repair that mended them took out 2,198 buffers, that one among them.
