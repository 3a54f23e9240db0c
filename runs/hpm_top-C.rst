hpm_top-C: only the QM output registers in the east region
==========================================================

On earlier netlists: as run A (top 22:50, partition 22:54, 19 December).

Only the QM output registers were held in the east region, and the FIFOs were left free. Routing no longer
overflowed (tightest gcell 115%), but the path from the FIFOs in the spine channel to the held registers at the
east edge became long, and setup missed by 16.7 ps (TNS -31.6 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run B
     - Run C
   * - Worst setup slack
     - +52.2 ps
     - -16.7 ps
   * - TNS
     - 0
     - -31.6 ps
   * - Overflow, tightest gcell
     - 213,801, 2,996%
     - 0, 115%

Reports were not kept.
