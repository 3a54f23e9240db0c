hpm_top whole sign-off run 4 (release 1.1), stopped by a full disk
=================================================================

The fourth whole run on the top is the second step of ``make signoff`` on a clean clone of commit f023ada
(``signoff run signoff/hpm_top.toml -j 8 --record``, about 03:45 to 04:47 on 21 December), on the layout of
run hpm_top-AJ built again in the clone (its final DEF is byte-equal to run AJ's in the working build). At
04:46 the machine's disk filled. The scratch copies of earlier layout runs, two clean clones for CI, a copy
of the final layouts for the views and the DRC of two top runs at once (this one and the release run started
beside it) had taken the 64 GB that were free in the morning. The DRC check could not write its results
and ended in an error, the run stopped without writing its report, and ``make signoff`` exited 2 at 04:47
(``signoff: failed: signoff-top``). The partition's release run, which ran beside it, failed its
``gatesim`` check the same way, and the top's release run stopped with a traceback. Nothing in the design
was at fault. The scratch folders were removed, which left 63 GB free.

Every check that finished before the disk filled passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    6 of 6 items passed, 62 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  crossings    12 of 12 items passed, 169 s
    PASS  rtl          6 of 6 items passed, 219 s
    PASS  equiv        6 of 6 items passed, 325 s
    PASS  placement    4 of 4 items passed, 393 s
    PASS  coverage     3 of 3 items passed, 403 s
    PASS  bench        16 of 16 items passed, 612 s
    PASS  parasitics   3 of 3 items passed, 750 s
    PASS  electrical   13 of 13 items passed, 752 s
    PASS  corners      11 of 11 items passed, 754 s
    PASS  slack        42 of 42 items passed, 761 s
    PASS  gatesim      24 of 24 items passed, 916 s
    PASS  grid         7 of 7 items passed, 1036 s
    PASS  macros       7 of 7 items passed, 1053 s
    PASS  power        4 of 4 items passed, 1153 s
            note: each hpm_port counts with the 45.5 mW of its own run
    PASS  lvs          7 of 7 items passed, 1642 s
    PASS  ir           2 of 2 items passed, 2248 s
    PASS  clocks       16 of 16 items passed, 2590 s
    PASS  exceptions   3 of 3 items passed, 2591 s
    PASS  constrained  19 of 19 items passed, 2591 s
    PASS  sdc          21 of 21 items passed, 2600 s
    PASS  routing      6 of 6 items passed, 2813 s
    PASS  mutants      2 of 2 items passed, 3787 s
            note: survivor 3 (all): rtl/hpm_flr_engine.sv:102: ...
            note: survivor 8 (all): rtl/hpm_ring_node.sv:88: ...
            note: survivor 16 (all): rtl/hpm_reset_sync.sv:23: ...
    ERROR drc          2 of 3 items pa...

So 26 checks passed, frozen, rebuilt and antenna had nothing to judge, DRC ended in an error, and levels,
goals and record were never reached. The run's figures went with its report, and ``runs/signoff.csv`` keeps
the top's figures of release 1.0. The top is therefore **not signed off** for release 1.1.

Figures of the same layout from other runs:

- Setup +51.1 ps at SS and hold +9.3 ps at FF against the partition views, from ``--only slack,electrical``
  on run AJ in the working build (``runs/hpm_top-AJ.rst``).
- Power at TT: the power check's instance report gives the top's own cells 4.28 mW (clock tree 1.79 mW,
  registers 1.47 mW, the rest 1.02 mW), and by its note each of the eight partitions counts with 45.50 mW,
  364.0 mW together, which makes 368.3 mW against 367.7 mW in release 1.0. This sum is ours, since the
  command's own total was lost with the report. The records of release 1.0 called 363.2 mW of the top's
  power "in the 56 SRAMs". That was wrong: it was the eight partitions at their own runs' power. The 56
  SRAMs draw 87.2 mW at the specification's figures for IR analysis.
- Flat timing (``make flat-timing`` in the clone, on this run's outputs, 189 s): setup +33.2 ps at SS,
  hold +1.5 ps at FF in both modes, insertion 514.4 ps, skew without derates 68.4 ps, all checks passed.
- The flow's own grid estimate (``make ir-top`` in the same ``make signoff``): 1.05% on VDD and 1.00% on
  VSS.

The own checks of the same ``make signoff`` ran beside this run and passed: ``make ir-top``,
``make check-layout`` on both final DEFs, ``make sim-checks``, ``make checks-fail`` and ``make stops-fail``
(10 groups, 910 s).

DRC on its own
--------------

With the disk cleared, ``signoff run signoff/hpm_top.toml -j 10 --only drc --out build/signoff-drc/hpm_top``
on the same clone and layout (05:09 to 06:23) passed::

    PASS  drc          3 of 3 items passed, 4436 s
            note: the deck ran on 512 of the die's 2556 windows; --seed draws others
            note: 524855 markers lie in 16 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL hpm_top (not signed off): 1 passed; not run: ...

So every check of the top has passed on release 1.1's layout, but in two runs and not in one whole run, so
levels, goals and record have not been judged and the top is not signed off. The next step is one whole run
of the top with ``--record`` and then ``--release`` on the same clone, with the disk watched.

Second try on a clean clone of 4ff99d1
--------------------------------------

``make signoff`` on a clean clone of commit 4ff99d1 (same design files as f023ada; 06:41 on 21 December)
built the same layouts U and AJ, passed the partition (SIGNOFF PASS, the figures of run 5) and every own
check, and started this top run beside them. At 07:33 the machine ran out of memory: besides the clone's
runs, three partition runs of the power experiments (``runs/hpm_port-Y.rst``) were using it, and the kernel
stopped the top run's process (``make[1]: *** [Makefile:44: signoff-top-built] Killed``). ``make signoff``
went on and exited 2 (``signoff: failed: signoff-top flat-timing``); flat timing failed because the top's
sign-off parasitics did not exist, as it should.

The top run was started again with the same target (``make signoff-top-built SIGNOFF_JOBS=8``, 07:33) and
passed 26 checks, lock to mutants, among them power, ir, clocks, routing and mutants (4,772 s). It was
stopped at 09:36 in its DRC check, to free memory for the release run of the layouts that replaced U and AJ
(partition run Y, top run AK; ``runs/hpm_top-signoff-5.rst``). Run AJ's top was therefore never judged in
one whole run, and is not released.
