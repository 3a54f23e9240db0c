hpm_top runs AL and AM: the top on the repaired partition
=========================================================

The top's RTL did not change with the classifier and tracker repairs, but its layout reads the partition's
views, so it was built again. Run AL is run AK's flow on the views of partition run hpm_port-Z, run AM the
same flow with a slew repair added to its ECO stage, on the views of run hpm_port-AA. Both were built in the
working build with 8 threads on 21 and 22 December (run AL 23:39 to 23:42, run AM 00:50 to 00:53).

Run AL served the crossing check of the static entry that now names bits 158:128 of the host transmit
buses alone (``signoff run signoff/hpm_top.toml --only crossings``, 53 s)::

    PASS  crossings    12 of 12 items passed, 53 s
            note: listed with a reason, and not verified: other/scan_in, static/u_port*.host_tx_data[128], ...

The check's ``crossings.tsv`` lists 248 crossings under the static entry, 31 bits on each of the eight
ports, and none on bits 127:0 or 159, which come from ``core_clk`` registers.

On the views of run AA, sign-off's electrical check failed on slew (a whole run, stopped after its
``lvs`` check to build run AM)::

    FAIL  electrical   9 of 13 items passed, 399 s
            fail slew/func/SS: 22 pins over; worst u_ring_ctrl.u_core_side.access_addr[7]$_DFFE_PP_/SI
            0.5252 ns (at most 0.32), remap12933/A 0.5039 ns (at most 0.32)

The flow's own ``6_final_limits.rpt`` listed the same pins. All 22 lie on eight nets, each driven by the
last flop of a chain segment and ending at the scan input of the next one, with a functional load or two
on the way: ``u_arbiter.skid_data[58]`` drives a net 257 um wide towards the ring controller, and the others
span 110 to 178 um across the spine. The chains are stitched again by clock leaf after the tree is built
(``runs/hpm_top-AC.rst``), and a hop between two leaves can cross half the top. Timing repair leaves slew
alone, and no later step ran ``repair_design`` on signal nets, so nothing buffered them. In run AK the same
hops were short enough by chance.

A repair of the 39 nets over 256 ps right after the restitch, with every other net held, buffered them
all, but the changed placement left one end-of-line violation beside a strap at the east edge after
detailed routing, and the route stage stopped. Run AM therefore leaves the earlier stages as they were and
repairs the nets over the limit on extracted wires in the ECO stage, with the router's rerouting and every
other net held, as the ECO already did for the static test nets (``flow/hpm_top/eco.tcl``). The stage now
fails if any net stays over the limit. It found 8 nets and buffered them with 8 cells, the router's check
found no violation, and setup and hold did not move (+90.0 ps and +13.8 ps in the flow's final report).

The whole sign-off of run AM in the working build (``signoff run signoff/hpm_top.toml -j 10``, 00:55 to
01:39) passed 29 checks. Its ``record`` check failed, as it must on a changed layout, because it compares
with release 1.1's figures in ``runs/signoff.csv``::

    FAIL  record       18 of 20 items passed, 0 s
            fail cell_area_um2: 5550.1, recorded as 5295.4 (within 106)
            fail setup_slack_ns: 0.091696, recorded as 0.05944 (within 0.0189)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AK (release 1.1)
     - Run AM
   * - Placed cells besides taps and partitions (sign-off's count)
     - 29,572
     - 30,254
   * - Setup SS, hold FF (flow's final report)
     - +45.3, +15.0 ps
     - +90.0, +13.8 ps
   * - Sign-off setup SS, hold FF
     - +59.4, +13.9 ps
     - +91.7, +11.7 ps
   * - Sign-off power at TT, of which the partitions
     - 366.4, 362.3 mW
     - 366.6, 362.3 mW
   * - Static drop, worst rail
     - 1.84%
     - 1.84%
   * - Mutants caught, all and control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20

The top has 682 cells more than run AK, most of them repair buffers placed by the setup and hold repair on
the new partition views. Its worst setup path gained 32 ps for the same reason. The cause of either was not
traced further.
