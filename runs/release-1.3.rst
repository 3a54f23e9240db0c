Release 1.3 sign-off
====================

Release 1.3 changes documents only (interface specification, plan and integration notes); the RTL,
constraints, flow, bench and sign-off configuration are those of release 1.2.

``make signoff`` ran on a clean clone of commit f663112 on 22 December, with ``build/`` empty and the tools'
environment cleared to PATH, HOME, FLOW_HOME, PYTHON_EXE, PDK_ROOT, TMPDIR and TERM
(``SIGNOFF_JOBS=8``), from 06:23 and beside a CI run on seven other cores: it exited 0 after 8,150 s.

* ``signoff run signoff/hpm_port.toml -j 8 --record``: **SIGNOFF PASS**, 28 checks passed (frozen, antenna,
  rebuilt, levels, faults and record not applicable).
* ``signoff run signoff/hpm_top.toml -j 8 --record``: **SIGNOFF PASS**, 29 checks passed (frozen, antenna,
  rebuilt, faults and record not applicable).
* Every own check passed, and ``make flat-timing`` (143 s) gave the figures of release 1.2::

    mode corner setup_wns_ps hold_wns_ps insertion_ps nominal_insertion_ps skew_ps derated_bound_ps unannotated seconds
    func SS 5.3 27.1 449.0 427.7 66.1 105.6 0 69
    func TT 216.0 18.9 346.0 329.5 54.5 84.7 0 69
    func FF 278.3 11.7 289.4 275.6 49.0 74.1 0 65
    scan SS 599.3 27.1 449.0 427.7 66.1 105.6 0 63
    scan TT 717.2 18.9 346.0 329.5 54.5 84.7 0 67
    scan FF 784.6 11.7 289.4 275.6 49.0 74.1 0 69

The recording runs left ``runs/signoff.csv`` unchanged: every recorded figure equals release 1.2's. The
clone's final DEFs and netlists of both levels are byte-equal to those of a build of commit 900634c on the
same machine (SHA-256 dd8d5258... and 84a49949... for the partition's and the top's DEF), so the layouts are
runs hpm_port-AA and hpm_top-AM built again.

Release runs on the same clone:

* ``signoff run signoff/hpm_port.toml -j 5 --release --out build/signoff-release/hpm_port``: **SIGNOFF
  PASS**, 29 checks passed, ``lock`` 2 of 2 and ``record`` 19 of 19; setup +32.9 ps, hold +11.9 ps,
  45.285 mW; mutant survivors 98 and 100 (control), as in release 1.2.
* ``signoff run signoff/hpm_top.toml -j 8 --release --out build/signoff-release/hpm_top``: **SIGNOFF
  PASS**, 30 checks passed, ``lock`` 2 of 2 and ``record`` 20 of 20; setup +91.7 ps, hold +11.7 ps,
  366.6 mW; mutant survivors 3 and 16, as in release 1.2; 5,229 s. A first start of this run beside the
  partition's release run was ended by the machine's out-of-memory killer after 500 s (exit 137) and was
  started again alone.

The partition's timing views of the same layouts, written one corner a session, give clock-to-output arcs
of their own corner: ``host_tx_valid`` rises 289.0 ps after the clock pin at SS, 208.6 ps at TT and
163.0 ps at FF (first table entry of ``build/hpm_port/routed/hpm_port_*.lib`` in the build of 900634c).

``make views`` was not run for this release; views run 6 (``runs/views.rst``) was made from the same
layouts.

Flat setup path
---------------

On the partition's worst path (``u_tag_tracker.write_index[0]`` to ``header_routing_id[15]``) the flat
timing of the clone reads +5.3 ps and the partition's own sign-off +32.9 ps. Cell for cell, loads and
slews agree, and four multi-input cells account for the difference in the data path: ``_34501_`` (OA33x2,
45.3 against 41.2 ps), ``_36270_`` (OA22x2, 34.4 against 31.1), ``_36271_`` (OA331x1, 35.5 against 22.9) and
``_51234_`` (OA332x1, 75.8 against 69.5). The flat timing runs in the router's timer and sign-off in its own,
so the two timers' choice of arc in these cells is the suspected cause. A session that would time the
partition alone in both timers was started and failed on its own script (exit 1 in both), and was not run
again, so the cause is not shown.
