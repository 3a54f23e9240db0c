hpm_top-N: the top on the partition with the bank-row gap
==========================================================

The partition's floorplan gained one macro step between its two bank rows (run hpm_port-O), so its placement
and its placed views changed. The top was placed again on those views, with its own netlist, floorplan and
settings as in run M. The outline is the same, since the partition's outline did not change.

Timing met at placement with +29.9 ps at the slow corner, against +61.5 ps in run M. The worst path is now the
ring reset's bounded crossing into the core side's view of it, a recovery check under the 943 ps
``set_max_delay``::

    Startpoint: u_ring_reset_sync.second_stage_n$_DFF_PN0_ (ring_clk)
    Endpoint: u_ring_ctrl.u_ring_reset_seen.first_stage_n$_DFF_PP0_ (recovery check against core_clk)
    worst setup slack 29.9 ps
    worst hold slack 40.4 ps (ideal clocks)

The global-route estimate after placement has no overflow, and its tightest gcell reaches 119% in the spine
channel (0.1% of the die above 100%). The floorplan and scan checks passed (eight chains at the top, 1,312 to
1,313 flops on ``core_clk`` and 98 on ``ring_clk``, plain channels 11.86 to 11.90 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run M
     - Run N
   * - Worst setup slack, TNS
     - +61.5 ps, 0
     - +29.9 ps, 0
   * - Worst hold slack, ideal clocks
     - +44.2 ps
     - +40.4 ps
   * - Placed instances, utilization
     - 40,047, 54.2%
     - 40,464, 54.2%

Not run: the top's clock tree, routing and hold repair, and flat timing across the levels. The top still reads
the partition's placed views, whose clock pin carries the unbuffered clock net.
