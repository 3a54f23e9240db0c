hpm_top-Y: slew repair of the nets behind test_mode
===================================================

The whole sign-off run of the top on run X (07:18 to 07:44, stopped once the layout had changed under it)
passed lock, size, structure, design, bench, crossings, parasitics, equiv, corners, slack (setup and hold met
in both modes at every corner), coverage, rtl, placement, gatesim, power, grid, macros and lvs, and failed one
check::

    fail slew/func/SS: 24 pins over; worst _27691_/B3 0.6806 ns (at most 0.32), _27271_/B3 0.6806 ns

``_27691_/B3`` sits on ``_11172_``, the output of an ``INVx1`` of ``test_mode``. Since run V the internal
resets are ORed with ``test_mode``, and synthesis folds the OR into the reset logic of the spine, so the
inverted ``test_mode`` runs to gates across the spine. The func SDC holds ``test_mode`` at 0, and repair leaves
constant nets alone, so the wire stayed unbuffered. Run U, before the OR, passed this check.

``flow/hpm_top/place.tcl`` now runs ``repair_design`` once more with ``test_mode`` and ``scan_en`` freed,
which inserted 8 buffers in 2 nets. Started at 07:33, 11 minutes on a busy machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run X
     - Run Y
   * - Setup, SS (final report, partition views)
     - +84.5 ps
     - +67.9 ps
   * - Hold, FF
     - +10.9 ps
     - +10.3 ps
   * - Flat timing (flow's report), SS setup, FF hold
     - +36.8, +10.9 ps
     - +36.8, +10.1 ps
   * - Latest clock pin (SS), with and without the late derate
     - not kept
     - 518.3, 493.6 ps
   * - Spread of all clock pins (SS), without and with derates
     - not kept
     - 63.9, 110.0 ps
   * - Hold buffers, global routes and extracted wires
     - 2,101, 413
     - 1,188, 390

The whole sign-off run of the top reads this layout (``hpm_top-signoff-1.rst``).
