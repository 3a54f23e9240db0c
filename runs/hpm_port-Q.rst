hpm_port run Q
==============

Run P with the outline fixed at RTL freeze (``PORT_CORE_SIZE`` of 154.224 x 108 um, the size that run P had
taken from the cells) and a hold margin of 20 ps on global routes instead of 10 (``flow/hpm_port/route.tcl``),
so that detailed routing leaves about 13 ps at the fast corner. Started at 05:03, 94 seconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run P
     - Run Q
   * - Setup, SS (final report)
     - +35.9 ps
     - +27.7 ps
   * - Hold, FF (final report)
     - +6.0 ps
     - +13.2 ps
   * - Hold, sign-off
     - +2.8 ps
     - +9.8 ps
   * - Placed cells
     - 40,026
     - 41,306

Its layout passed the whole sign-off run 2 (``hpm_port-signoff-2.rst``). The top's runs from S on read its
routed views.
