hpm_top-Z: trees for the static test nets
=========================================

Run Y, rebuilt from a clean checkout on 20 December (10:10, identical figures), failed sign-off's
``electrical`` check again on the same 17 pins (``signoff run --only electrical``, 10:23 to 10:35)::

    fail slew/func/SS: 17 pins over; worst rebuffer583/A 0.4217 ns (at most 0.32), g_spine[0].u_up.u_gate.u_icg/SE 0.4215 ns
    fail slew/func/TT: 3 pins over; worst rebuffer583/A 0.3374 ns (at most 0.32)

Every pin lies on a net behind ``test_mode`` or ``scan_en``, which both SDCs hold constant. The repair with
both ports freed that run Y added to placement did nothing for them, for a reason the earlier record missed:
nets under case analysis keep no wire estimate, and freeing the ports does not make one. Timed that way on
the placed database, ``rebuffer581`` (a BUFx2 with 16 loads across 120 um of the spine) gave 54 ps at
``rebuffer583/A``. Estimated again after freeing the ports it gave 376 ps, and the routed net 466 ps
(42 fF, 36.5 fF of it wire).

Fix
---

``flow/hpm_top/static_nets.tcl`` builds the trees of the two nets as a step of its own. It collects the nets of
both ports and of the buffers and inverters behind them (480 to 600 nets, most on the ``scan_en`` tree), holds
every other signal net ``dont_touch``, frees the ports, estimates the parasitics again and runs
``repair_design`` on what is left. A check after it stops the stage when a pin of these nets is over the limit
less a margin.

* Placement, after setup repair (which rebuffers these nets too): repair with 30% of the 320 ps limit in hand,
  check at 25%. It inserted 45 buffers in 34 nets and read 215.7 ps at worst.
* Global routes: these read the ``scan_en`` tree at up to 381 ps where placement had 216 ps, so the stage
  repairs once more after hold repair and checks at the limit. A first version held 15% there and inserted 491
  buffers. Detailed routing then left 43 violations in a cluster of AO32 cells at the east end of the spine
  channel (x = 655 to 659 um, y = 122 to 128 um), at 4 and at 8 threads alike. At the limit alone it routed
  clean.
* Routed database: a new stage, ``flow/hpm_top/eco.tcl`` (``5_eco``), times the extracted wires and, where a pin
  of these nets is still over, repairs them alone with rerouting and checks again. In this run it found
  112.4 ps at worst and changed nothing.

The global-route check ``FLW-0110`` and the route check ``FLW-0111`` are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run Y (rebuilt)
     - Run Z
   * - Worst slew on the static nets, extracted, SS
     - 465.8 ps (17 pins over 320 ps)
     - 112.4 ps
   * - Setup, SS, placement / global route / extracted
     - +72.1 / +45.0 / +68.0 ps
     - +67.0 / +12.1 / +17.0 ps
   * - Hold, FF, extracted
     - +10.3 ps
     - +11.0 ps
   * - Router violations
     - 0
     - 0

Setup ended at +17 ps because global-route repair starts only below its 5 ps margin: run Y came out of the
tree at -3.3 ps and was repaired to +45 ps, run Z at +7.1 ps and was left alone. The margin is now 25 ps
(run AA). Run Z was not given to sign-off.
