hpm_top-A: arbiter free, by accident
====================================

On earlier netlists: the top synthesized at 22:50 and the partition views of run hpm_port-A (22:54), all on 19
December.

The plan holds the arbiter in the east region, and this run meant to do so with an inclusive region. The scan
swap, however, rebuilt every flop after the region was filled, and a rebuilt flop lost its region, so the region
held only eight plain flops and the arbiter was in fact placed freely. Its FIFOs went to the middle of the spine
channel, where the eight up buses balance. Timing met (+26.9 ps) and global routing had no overflow (tightest
gcell 107%).

The fault in the swap was fixed after this run: it keeps region membership, and it runs before the region is
made. Run B then tried the region as intended.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A
   * - Worst setup slack
     - +26.9 ps
   * - TNS
     - 0
   * - Overflow, tightest gcell
     - 0, 107%

Reports were not kept.
