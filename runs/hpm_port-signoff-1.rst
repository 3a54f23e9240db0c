hpm_port whole sign-off run 1
=============================

The first whole run of the sign-off command on the partition, ``signoff run signoff/hpm_port.toml -j 6``, started
at 02:06 on 20 December on commit 5d0d9b6 (the routed partition of layout run O) and took 44 minutes. It ended
SIGNOFF FAIL. Apart from the three checks below, every check failed only because its row in ``signoff/pending``
had nothing left under it: all their own items passed. Those rows were then removed.

Real misses:

* gatesim. The ``flr_pf`` run fails on the partition netlist, from three random starts and from all ones: a
  request to VF 1,3 after FENCE_CLEAR leaves as FENCED at cycle 15,994, where the RTL gives OK. The RTL passes
  the same run from the same random starts (Verilator, ``+verilator+rand+reset+2``, seeds 1 to 3), and the
  netlist fails it from a zero start as well, so the difference lies between the netlist and its simulation,
  not in the start state. The rtl and equiv checks proved the netlist equal to the RTL, which points at the
  simulation of the gated fence registers rather than at the logic; this is not settled. From all ones, the
  other runs stop at time 0 on the top RTL's ring assertions, which are judged before the reset has acted.
  A later bench trial found the cause of the first failure: a PF FLR sets the fences one cycle before it
  clears VF Enable, so a VF header that meets the FLR write leaves FENCED, and the scoreboard accepts only the
  state before the write (OK) or after it (UNMATCHED). Most likely a header meets the write in that cycle
  in the netlist run and not in the RTL run; this was not traced. The specification now states both outcomes; the
  scoreboard does not accept the FENCED one yet.
* structure. 42 constant outputs and 53 unread inputs of the partition were not listed. They are the host
  sideband bits that the specification fixes or ignores, and the up word's fields that the top's arbiter fills
  in. They are now listed under ``[[allow]]`` with that reason; the check has not been run again.
* record. ``runs/signoff.csv`` holds no recorded run yet.

Mutants passed their bars in this run with the bench of that moment (90% of 30 over all modules, 85% of 20 in
control logic).

Figures from its report::

    period_ns=0.943 setup_slack_ns=0.029274 hold_slack_ns=0.012968
    clock_latency_ns=0.198 clock_skew_ns=0.030 port_skew_ns=0.011 clock_slew_ps=33.0
    placed_cells=39454 utilisation_pct=58.37 router_violations=0 drc_violations=0
    power_mw=45.33 (macros 31.77, leakage 0.91) ir_drop_pct=0.575 ir_drop_mv=4.02
    lines_percent=99.6 branches_percent=98.5 mutants_percent=90.0 control_mutants_percent=85.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run 1
   * - Setup slack, worst corner
     - 0 or more
     - +29.3 ps
   * - Hold slack, worst corner
     - 0 or more
     - +13.0 ps
   * - Clock insertion (mean arrival, SS), skew
     - 250 ps in the partition, 100 ps across the hierarchy
     - 198 ps, 30 ps
   * - Static IR drop
     - 1.0%
     - 0.57%
   * - DRC, router violations
     - 0
     - 0, 0

Not judged in this run: levels and flat timing (no top layout), and the scan shift and four-state simulations.
