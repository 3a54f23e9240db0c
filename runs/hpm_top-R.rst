hpm_top-R: decaps in the empty core
===================================

Run Q as it was, with the fill moved ahead of detailed routing. Decaps of ten to one site now take the empty
rows, and plain fillers of both threshold voltages close the narrow gaps. Detailed routing goes round them and
again ended clean. The first try kept plain fillers after routing and stopped, because decaps alone could not
close a one-site gap::

    [ERROR DPL-0002] Could not fill gap of 1 sites (0.05x0.27 um) at (36.77, 1.08) um between output10791 and output10820

With both kinds in one call before routing, the top holds 727,467 instances instead of 3.8 million, the final
DEF is 124 MB and the GDS 185 MB. The decaps have no Liberty view, so timing and cell counts do not see them,
and timing stayed within 0.5 ps of run Q.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run Q
     - Run R
   * - Instances, final DEF, GDS
     - 3,824,069, 391 MB, 404 MB
     - 727,467, 124 MB, 185 MB
   * - Setup slow, hold fast (extracted)
     - +80.7, +3.6 ps
     - +80.2, +3.6 ps
   * - Router violations
     - 0
     - 0

Not run: sign-off's drc on the decaps.
