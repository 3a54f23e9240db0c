hpm_top-AD: crosstalk cures off, stopped on global routes
=========================================================

Run AC's global-route stage put 621 buffers into 457 nets of the ``scan_en`` and ``test_mode`` trees, and a
trial on AC's tree database showed that all of them came from the router's own crosstalk cure (435 nets
into or over the partitions that it wants with sharper edges): with that cure turned off in the hook file
the same repair put in one buffer, and the worst slew on those trees read 250.9 ps against the 320 ps limit.
No limit of the specification asks for that cure, so run AD turned it off at the top
(``tools/layout_hooks_top.tcl``), with run AC's flow otherwise.

The cure had also steered the placer's repair, which now built with inverter pairs where it had used
buffers. Placement ended with 4,808 repair buffers and 2,409 repair inverters, against AC's 8,376 and 33, so
7,217 repair cells in place of 8,409, at +68.5 ps of setup.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AC
     - Run AD
   * - Repair buffers and inverters after placement, tree, global route
     - 8,409 / 7,768 / 8,573
     - 7,217 / 8,341 / 9,068
   * - Placed cells besides taps and macros, after placement, tree, global route
     - 26,733 / 26,684 / 27,489
     - 25,300 / 27,022 / 27,749
   * - Clock buffers
     - 592
     - 617
   * - Hold buffers put in on global routes
     - 184
     - 816
   * - Setup SS, hold FF on global routes
     - +29.0, +10.0 ps
     - +34.8, -0.1 ps

With fewer buffers in the data paths, global routes started at -12.5 ps of hold (AC: -0.4 ps), and one end that
missed could be mended only by taking setup below the 25 ps that the hold repair now kept::

    [ERROR FLW-0110] global route misses at fast: setup 259.3 ps (floor -20.0), hold -0.1 ps

The router's log said that it had taken setup slack for that end and had then taken the change back, because
setup repair could not win the slack back.

The stage stopped there, so AD was not routed and not given to sign-off. Run AE adds a second hold round without
the setup guard for the ends that still miss.
