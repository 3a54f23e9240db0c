hpm_top-G: port buffers at both levels
======================================

On earlier netlists: the top of 23:16 and the partition views of run hpm_port-G (23:17 with a buffer on every
port), 19 December.

The top buffered every port too, with scan_en and test_mode buffered by
``insert_buffer`` because case analysis holds them. With buffers at both sides of every partition pin the worst
slack went from -27.1 to -20.9 ps and TNS from -556.3 to -38.5 ps, within the placement target of -47 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run E
     - Run G
   * - Worst setup slack
     - -27.1 ps
     - -20.9 ps
   * - TNS
     - -556.3 ps
     - -38.5 ps
   * - Overflow, tightest gcell
     - 0, 116%
     - 0, 116%

Reports were not kept.
