hpm_top-E: arbiter free again
=============================

On earlier netlists: as run D (top 23:16, partition 23:17, 19 December).

With the arbiter left free and only the completion return, ring controller and reset synchronizers held in the
east region, the worst slack came back to -27.1 ps (TNS -556.3 ps) without overflow (tightest gcell 116%). This
has been the east region's rule since.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D
     - Run E
   * - Worst setup slack
     - -82.1 ps
     - -27.1 ps
   * - TNS
     - -1,952 ps
     - -556.3 ps
   * - Overflow, tightest gcell
     - 0, 114%
     - 0, 116%

Reports were not kept.
