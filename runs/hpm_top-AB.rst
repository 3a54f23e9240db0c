hpm_top-AB: east region of 40 um
================================

The east region was 80 um wide and, in run Z, held 440 cells of 129 um2, 0.5% of its 28,121 um2. Of the 567
QM, ring and scan pins on the east edge, 439 lie within the spine channel's span (y = 123 to 238 um), so only
128 wires turn along the region, about 6 um of M5 tracks. The one spot of global-route overflow in run Z lay
at the mouth of the spine channel (x = 663.5 um, 19 tracks wanted where 18 were free), outside the region. The
region is now 40 um wide (``flow/hpm_top/floorplan.tcl``), with run AA's grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AA (80 um)
     - Run AB (40 um)
   * - Die
     - 743.364 x 359.10 um
     - 703.35 x 359.10 um
   * - Setup at placement
     - +74.7 ps
     - +70.5 ps
   * - Overflow estimate after placement
     - 3 gcell edges
     - 3 gcell edges
   * - Setup, hold on extracted wires (flow)
     - +74.5, +9.8 ps
     - +76.5, +10.4 ps
   * - Router violations
     - 0
     - 0
   * - Bumps a rail
     - 68
     - 64
   * - Sign-off static drop, VDD
     - 1.85%
     - 1.85%
   * - Sign-off slew and slack checks
     - pass, pass
     - pass, pass

Run AB was routed on 4 threads (cores 8 to 11) while run AA's sign-off checks took the others, so its routed
result can differ from the 8-thread run that ``make`` makes. Sign-off ran ``--only ir`` and
``--only slack,electrical,routing`` on a copy of the configuration that names this run's files (12:42 to
13:05). ``make check-floorplan-top`` and ``make check-layout-top`` pass on it. The other sign-off checks were
not run on this layout; the whole run on a clean checkout follows.
