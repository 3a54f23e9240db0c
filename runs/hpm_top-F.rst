hpm_top-F: arbiter at the east end of the spine channel
=======================================================

On earlier netlists: as run D (top 23:16, partition 23:17, 19 December).

The arbiter was held in a region at the east end of the spine channel, nearer the QM pins than in run E. It
packed against that region's edge in the same way as in run B: the estimate overflowed on 65,983 gcell edges
(tightest gcell 1,257%), and setup missed by 567.7 ps. The arbiter has been left free since.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run E (free)
     - Run F (held in the spine channel)
   * - Worst setup slack
     - -27.1 ps
     - -567.7 ps
   * - TNS
     - -556.3 ps
     - -31,251 ps
   * - Overflow, tightest gcell
     - 0, 116%
     - 65,983, 1,257%

Reports were not kept.
