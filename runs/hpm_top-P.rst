hpm_top-P: lower hold margin, first routing of the top
======================================================

Run O as it was, with a hold margin of 5 ps at the tree and at global routing in place of 15 ps. The tree
stage inserted 916 hold buffers, but the repair on global routes inserted 2,457 more (2,203 in its last pass),
because the router's repair pads ends that meet the margin narrowly up to about 10 ps at the fast corner. The
top then held 31,915 cells besides taps and partitions, just under the ceiling.

Global routing ended without overflow (tightest gcell 111%, next to ``u_port7``). Detailed routing stopped
after seven rounds with 21 violations, all of them M6 spacing at the east edge of ``u_port7``::

    [WARNING DRT-9910] 21 violations are left after 7 rounds; this layout does not close.
    violation type: Metal Spacing
        srcs: net:VSS inst:u_port7
        bbox = (662.2560, 238.5360) - (662.3080, 238.8240) on Layer M6

Each marker lies between the partition's M6 obstruction and a top M6 VSS strap of the east region. The power
grid generator ends such a strap at the first M7 strap outside the partition, and one M7 VSS strap stood 52 nm
from that edge. The partition's M6 straps stop 1.08 um inside its outline, so the markers are not against its
pins. The fix is a halo of 1.08 um around the partitions in the top's grid (run Q).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run O
     - Run P
   * - Hold buffers at the tree, on global routes
     - 5,227, not run
     - 916, 2,457
   * - Setup / hold at global route (slow setup, fast hold)
     - not run
     - +52.2 / +10.0 ps
   * - Overflow, router violations
     - not run
     - 0, 21

Not run: final database, GDS and flat timing.
