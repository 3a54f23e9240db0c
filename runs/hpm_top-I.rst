hpm_top-I: repaired partition views, repair undone at the top
=============================================================

On earlier netlists: the top of 23:16 and the views of the partition of 23:26 after its setup repair, 19
December.

Only the partition views changed from run H, and the top got worse: -206.5 ps and TNS -19,443 ps. The top's
setup repair judged its worst ends (the scan paths across the die) out of reach and then took back its whole
work, because the result ended worse than it began. So the top's repair depends strongly on whether its worst
end looks reachable.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run H
     - Run I
   * - Worst setup slack
     - -106.7 ps
     - -206.5 ps
   * - TNS
     - -4,026.9 ps
     - -19,443 ps
   * - Overflow, tightest gcell
     - 0, 115%
     - 0, 119%

Reports were not kept.
