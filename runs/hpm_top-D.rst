hpm_top-D: QM output registers held east, larger partition
==========================================================

On earlier netlists: the top synthesized at 23:16 and the partition views of run hpm_port-D (23:17), 19
December.

The same placement rule as run C on the newer netlists missed by 82.1 ps (TNS -1,952 ps). The held output
registers pulled the long FIFO-to-register paths further, so the rule was dropped again in run E.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run C
     - Run D
   * - Netlists
     - 22:50, 22:54
     - 23:16, 23:17
   * - Worst setup slack
     - -16.7 ps
     - -82.1 ps
   * - TNS
     - -31.6 ps
     - -1,952 ps
   * - Overflow, tightest gcell
     - 0, 115%
     - 0, 114%

Reports were not kept.
