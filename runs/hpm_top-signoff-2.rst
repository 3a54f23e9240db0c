hpm_top whole sign-off run 2
============================

``make signoff`` on a clean clone of commit 4dba3df (13:18 on 20 December) built both levels and passed the
partition (``hpm_port-signoff-3.rst``), then started the top's sign-off beside the own checks. That step
stopped at once::

    rm: cannot remove 'build/hpm_top/stamps/floorplan.new': No such file or directory
    make[1]: *** [tools/layout.mk:137: build/hpm_top/stamps/floorplan] Error 1

Both the top's sign-off target and ``make ir-top`` depended on the layout stages, whose stamp rules run every
time, and the two makes wrote the same stamp file at once. Since commit c8a1e05 the rule runs the top's
sign-off through ``signoff-top-built`` and ``make ir-top`` reads the routed top as it stands, so that neither
checks the stages. The whole run of the top was then started by hand on the same clone, with the same
configuration: ``signoff run signoff/hpm_top.toml -j 6 --record``, from 14:13 on 20 December.

While it ran, a picture rule given the clone's top folder by mistake rebuilt the top's stages up to global
routing there (14:08 to 14:12, stopped by hand). The files that sign-off reads (``final.def``, ``final.gds``,
``final.v``, ``final.spef`` of 13:29 to 13:30 and the synthesis netlist) were not touched, and the own checks
that ran after 14:08 read the same final files; ``make stops-fail`` copied the rebuilt ``3_place.def``.

By 15:40 the run had passed 25 checks: size, structure, design, crossings, rtl, equiv, placement, bench,
corners, coverage, gatesim, power, grid, lvs, macros, clocks, exceptions, constrained, sdc, ir, routing,
electrical, slack, parasitics and mutants; lock, frozen, rebuilt and antenna had nothing to judge (no locked
folder beside the clone, no frozen views, no rebuilt views, no antenna rules in the kit). Its DRC deck had
finished 237 of its windows, and drc, levels, goals, faults and record had not yet reported. This record was
written then, so the top has **no verdict** from this run.

The report's figure line is written at the end of the run. The figures below come from the checks' own
outputs in the run folder (``ir/VDD.log``, ``ir/VSS.log``, ``timing/func/FF/hold.rpt``) and, where marked, from
the ``--only`` runs on layout run AB, which the clean clone rebuilt with the same stage figures::

    fail -> pass  electrical   13 of 13 items (slew 0.42 ns at worst in run 1)
    fail -> pass  ir           VDD 1.85% (12.9 mV), VSS 1.76% (12.3 mV), against 2.0%
    pass          mutants      survivors 3, 8 and 16 (all draw), 27 of 30

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (layout run Y)
     - Run 2 (layout run AB)
   * - Setup, hold
     - +67.9, +7.9 ps
     - +77.0, +9.2 ps (setup from the ``--only`` run on AB; hold 9.2 ps at FF in this run)
   * - Slew on every net at SS
     - 17 pins over 0.32 ns, worst 0.42 ns
     - none over
   * - Static drop, VDD / VSS
     - 3.64% / 3.03%
     - 1.85% / 1.76%
   * - Power at TT
     - 367.4 mW
     - not read yet
   * - Die
     - 743.364 x 359.10 um
     - 703.35 x 359.10 um
   * - Placed cells (top's own)
     - 30,310
     - 32,685 (``make check-layout``)
   * - Lines, branches; mutants all, control
     - 99.7%, 99.0%; 26 of 30, 19 of 20
     - 99.7%, 99.0% (CI run of 13:58); 27 of 30, 20 of 20

``make flat-timing`` on this run's outputs and the partition's run 3 (15:36, 218 s, six sessions in the
router's timer, three at a time) passed every rule::

    mode corner setup_wns_ps hold_wns_ps insertion_ps nominal_insertion_ps skew_ps derated_bound_ps unannotated
    func SS 41.6 26.5 464.4 442.3 59.2 100.4 0
    func TT 213.1 15.2 352.0 335.2 39.5 71.1 0
    func FF 281.7 9.2 292.9 278.9 33.5 59.7 0
    scan SS 579.2 26.5 464.4 442.3 59.2 100.4 0
    scan TT 707.5 15.2 352.0 335.2 39.5 71.1 0
    scan FF 776.7 9.2 292.9 278.9 33.5 59.7 0

The skew judged against 100 ps is the spread of arrivals without derates at each corner; the spread of the
latest late against the earliest early arrival with both 5% derates is printed as a bound (100.4 ps at SS).

Not run on this layout: the top's ``signoff run --release``, and the views' read-back reported in
``runs/views.rst`` (run 2) fails on the models and the top's hand-off SDC.
