hpm_top-B: whole arbiter in the east region
===========================================

On earlier netlists: as run A (top 22:50, partition 22:54, 19 December).

With the scan swap fixed, the whole arbiter was held in the east region. Global placement packed it against the
region's west edge, where the sixteen spine buses enter, and the global-route estimate overflowed on 213,801
gcell edges. The estimate put about 4% of the die over its track supply, 2,996% at worst near (601.9,
234.8). Timing met (+52.2 ps), but the run is not routable, so the whole arbiter was not held there
again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A (free)
     - Run B (held east)
   * - Worst setup slack
     - +26.9 ps
     - +52.2 ps
   * - Overflow
     - 0
     - 213,801
   * - Tightest gcell
     - 107%
     - 2,996%

Reports were not kept.
