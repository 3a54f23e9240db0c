hpm_top-AA: top grid for sign-off's IR analysis
===============================================

Sign-off's IR check read 3.63% on VDD (25.4 mV at ``u_port0``) and 3.03% on VSS (21.2 mV at ``u_port5``) on run
Y rebuilt (``signoff run --only ir``, 11:29 to 12:05), against the top grid's 2.0%. The router's own grid
analysis, given the same layer resistances (0.401 Ohm a square on M7 to M9, 8.2 Ohm a cut on V6 and V7, 6.3
on V8), the same feed points and 45.4 mW in each partition, read 1.30% and 1.36% (``flow/hpm_top/ir.tcl``,
10:46). Both networks bring the partition's 65 mA up through the M6-to-M7 joins over it (67.6 mA through 280
joins in sign-off's, 65.7 mA through 560 in the router's), so the joins and the straps above them do not
explain the factor of three.

The difference lies in where the partition's current enters. Sign-off's ``VDD.current.csv`` has a node on
each of the partition's twenty M6 VDD pins at x = 79.272 um, the partition's centre line, and the current
flows along the pin from the M7 joins on either side (x = 73.98 and 84.78 um) to that node::

    M6 73.98  117.18 -> M6 79.272 117.18   2.08 mA
    M6 79.272 117.18 -> M6 84.78  117.18   2.18 mA

A pin is 0.288 um wide, so each 5.3 um side is 7.0 Ohm, 3.5 Ohm for both, and at 3.2 mA a pin that stretch
costs about 11 mV. The router's network spreads the current along the pins and has no such stretch. The rest of
sign-off's drop, about 14 mV, lies in the M7 to M9 mesh and at the feed points, where its network also
carries more current in M8 (697 mA of segment current within ``u_port0``'s footprint against 241 mA).

Fix
---

``flow/hpm_top/pdn.tcl``:

* M7 straps in pairs, VDD 0.6 um west and VSS 0.6 um east of each partition's centre line, at a pitch of
  9.348 um (the column pitch of 168.264 um over 18), so that all eight partitions get the same pattern. The
  stage stops if a pair lies more than 0.1 um off (it found 33 nm at ``u_port2``, where the straps land on
  tracks).
* M8 widened from 1.2 to 1.6 um (spacing 1.1 um, over the kit's 1.0 um for wide metal).
* M9 doubled to a strap of each rail every 10.8 um, still 1.6 um wide, since wider M9 has not been through the
  DRC deck.

The bump array is unchanged (43.2 um, 68 a rail), and each pad now covers one strap of either rail 2.7 um
from its centre. The setup margin of global-route repair went from 5 to 25 ps in the same run (run Z).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, ``--only`` runs)
     - Run Y rebuilt
     - Run AA
   * - Static drop, VDD
     - 3.63%, 25.4 mV at ``u_port0``
     - 1.85%, 12.9 mV at ``u_port3``
   * - Static drop, VSS
     - 3.03%, 21.2 mV at ``u_port5``
     - 1.76%, 12.3 mV
   * - Current in the stretch of M6 to the centre node, worst pin
     - 2.2 mA over 5.3 um
     - 4.0 mA over 0.57 um (about 3 mV)
   * - Slew check (electrical)
     - 17 pins over
     - pass, 13 of 13 items
   * - Setup, hold (slack check, partition views)
     - +67.9, +7.9 ps (whole run 1)
     - +75.9, +8.9 ps

Runs: ``signoff run`` on a copy of ``signoff/hpm_top.toml`` that names run AA's files and feed points, with
``--only ir`` (12:18 to 12:50) and ``--only slack,electrical`` (12:18 to 12:28). The other checks were not run
on this layout. The figures of the flow's own stages: static nets 79.1 ps at worst on extracted wires, setup
+74.5 ps and hold +9.8 ps, no router violation, 641 buffers in 496 static nets on global routes.

The router's own analysis stays as ``make ir-top``. It is a lower bound on sign-off's figure, because it
spreads each partition's current along its pins.
