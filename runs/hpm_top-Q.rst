hpm_top-Q: the first routed top
===============================

Two changes on run P. The top's power grid keeps a halo of 1.08 um around each partition, so that no top M6
strap ends within the wide-metal spacing of a partition's M6 obstruction. Hold repair at the tree (5 ps) and on
global routes (10 ps) now mends only the ends under its margin, through an option of the router's own in
``tools/layout_hooks_top.tcl``. Netlist and partition views are those of run O. The run was made in
``build/pnr4/top`` and again in ``build/hpm_top``, with the same figures.

Global routing ended without overflow and detailed routing without a violation, so the run went on to the
final database, the merged GDS (the partition's GDS in eight places, 307 cells) and the flat timing of both
levels (``make flat-top``). The hold repair took 945 buffers at the tree and 1,038 on global routes, and the
top held 30,302 cells besides taps and partitions.

The fast corner kept only +3.6 ps of hold, on extracted wires. The plain fillers took 3,782,675 instances in
the empty core beside the partitions, which made the final DEF 391 MB and the GDS 404 MB. Both are mended in
runs R and T.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run Q
   * - Setup slack, slow / fast (extracted, partition views)
     - +80.7 / +283.8 ps
   * - Hold slack, slow / fast
     - +27.6 / +3.6 ps
   * - Flat timing, SS setup / FF hold
     - +35.9 ps (inside a partition) / +5.6 ps
   * - Partition clock pins, first buffer (SS, late)
     - 234.5 to 242.9 ps
   * - Insertion, latest clock pin (SS, late derate)
     - 458.1 ps
   * - Spread of all clock pins (SS), without / with derates
     - 55.5 / 96.4 ps
   * - Overflow, router violations
     - 0, 0
   * - Instances, of them fillers
     - 3,824,069, 3,782,675

Not run: sign-off, and an IR analysis of the grid with the bump feed points (first estimate in run T).
