CI runs
=======

The runs of the CI entry point that decided something are recorded here, with the time of each step, the
verdicts and what failed.

``.ci/run`` installs the Debian packages that the scripts call and runs ``make ci`` (``tools/synth.mk``). At
the time of these runs that target made the kit copy and then ran these lines side by side, keeping on past a
failing step:

#. sign-off of ``hpm_port`` and of ``hpm_top`` with ``--only lock,design,bench`` (the bench steps),
#. synthesis and placement of the partition, followed by the equivalence of the placed netlist, the early
   sign-off run on the placed DEF and the floorplan and scan check,
#. the kit test, synthesis of the top and the early sign-off run on its netlist.

Each run below was made in a fresh copy of the work tree without ``.git`` and without a build folder, with
``HOME`` unset, under ``build/syn/scratch/ci_tree`` (the first run) and ``ci_tree2`` to ``ci_tree4``. Its console
and step times are kept in ``build/syn/scratch/ci_tree*.log``, in the build folder only. Times before midnight
are on 19 December 2026 and times after it on 20 December.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 10 36

   * - Run
     - RTL
     - Exit
     - Whole run
     - What failed
   * - 23:13 to 23:18
     - partition units still stubs, top complete
     - 0
     - 330 s
     - Nothing. The bench steps ended OPEN.
   * - 23:37 to 23:53
     - complete partition (RTL of 23:26)
     - 2
     - 942 s
     - The equivalence of the placed netlist was undecided.
   * - 23:57 to 00:07
     - as 23:37
     - 2
     - 604 s
     - The equivalence again. The bench did not build, and its steps ended OPEN.
   * - 00:10 to 00:19
     - open inputs driven (RTL of 00:04)
     - 0
     - 547 s
     - Nothing. Six of 13 bench items passed, and the bench steps ended OPEN.

.. list-table:: Wall time of each step, in seconds, with exit status where it was not 0
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Step
     - 23:13
     - 23:37
     - 23:57
     - 00:10
   * - Kit test
     - not in CI
     - 2
     - 2
     - 2
   * - Synthesis of the top
     - 8
     - 7
     - 7
     - 8
   * - Synthesis of the partition
     - 10
     - 17
     - 16
     - 17
   * - Placement of the partition
     - 16
     - 50
     - 55
     - 42
   * - Equivalence of the placed partition
     - 13
     - 866, exit 2
     - 524, exit 2
     - 24
   * - Floorplan and scan check (with its planted faults after the first run)
     - 2
     - not reached
     - 5
     - 7
   * - Early sign-off, top
     - 171
     - 241
     - 203
     - 205
   * - Early sign-off, partition
     - 281
     - not reached
     - 452
     - 480
   * - Bench, partition
     - 275
     - 246
     - 14
     - 145
   * - Bench, top
     - 246
     - 247
     - 15
     - 147

First run
---------

Every step passed. The lock item of sign-off is not applicable in a scratch copy and ended N/A. Every bench run
still failed at a null handle in ``tb/hpm_ring_agent.sv`` line 51. ``signoff/pending`` listed the bench rows of
both levels, so the bench steps ended OPEN with exit 0 and CI passed. The kit test and the planted faults of the
floorplan check joined CI after this run.

Second run
----------

The equivalence proof of the placed partition used up its time budget with no relation found between the
registers, and the step ended undecided (exit 2) after 866 s. The cause was the two inputs that
``rtl/hpm_port.sv`` left open, which put unknown values into the reference. CI failed, as it should, and the early
run and the floorplan check of the partition, which came after the proof, were never reached. Two changes
followed. The proof's budget went from 1,200 s to 600 s and make's time-out from 1,500 s to 900 s, because a pass
takes under a minute and an open proof otherwise pushes CI past 20 minutes. The three checks of the placed
partition now run in parallel with ``make -k``, so that the others still report when one fails.

Third run
---------

With both changes, the proof was undecided again after 524 s for the same reason, and CI failed with every other
step reported. The bench did not build, because ``tb/hpm_bench_env.sv`` was new and ``designs/*.json`` did not
list it yet. The bench steps still ended OPEN with exit 0, so CI would have passed a bench that did not build.
After the file was added, ``signoff run signoff/hpm_top.toml --only lock,design,bench`` (00:08, 145 s) built
the bench, and every run ended BENCH FAIL in the bench's own checks. The workload run failed on the QM model's
credit check at cycle 13,313 on port 0. ``signoff/pending`` then gave that as the reason for the bench rows.

Fourth run
----------

On the RTL of 00:04, with both inputs driven, the proof found the placed netlist equal to the RTL in 24 s and
every step passed. Six of the 13 bench items passed and the other runs ended BENCH FAIL, so the bench steps ended
OPEN. Both early runs ended PARTIAL, with sdc, constrained and exceptions passed, and placement (taps) as well
for the partition.

Planted faults
--------------

Since the first run, CI carries two checks that plant their own faults. The kit test builds the withdrawn
SRAM against the kit copy, which must refuse it, and against the installed kit, which must accept it. The
floorplan check is run again on a copy of the placed partition with a bank turned, a host pin moved and the
routing limit raised, and must fail on each. The kit test passed in the last three runs and the planted
floorplan faults were caught in the last two. The second run never reached them.

One fault was planted in a scratch copy outside CI, from 23:08 to 23:15. ``tag_credit`` was taken out of the
partition's list of output delays. Placement still passed (floorplan 2 s, power grid 1 s, placement 11 s),
because check_setup with ``-unconstrained_endpoints`` returned 1 and printed nothing. OpenSTA counts no output
port without an output delay as an endpoint. The early sign-off run on that placed DEF also ended PARTIAL with
sdc, constrained and exceptions passed. So at that time nothing in CI stopped on an output without a delay. The
layout flow now stops on it (FLW-0011) and on an input without an input delay (FLW-0012), as seen on SDC copies
at 23:55 (``runs/own_checks.rst``). No CI run has been made with this fault since. The logs are
``build/syn/scratch/tree_unconstrained.log`` and ``tree_early_unconstrained.log``.

Run of 02:04
------------

``.ci/run`` on a fresh clone of commit 71722e8 (with the bank-row gap), with
an empty HOME and a plain ``build/`` folder, exited 0 in 3,007 s. The machine was running a whole sign-off run
and two mutant runs beside it, so the times are long. The mutant checks ended OPEN on their pending rows.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - kit-test, synth-top, synth-port
     - 1 s, 8 s, 16 s
   * - place-port
     - 50 s
   * - floorplan check and its planted-fault twin
     - 12 s
   * - equivalence of the placed partition
     - 34 s
   * - early-top, early-port
     - 316 s, 862 s
   * - bench, coverage and mutants, partition
     - 1,292 s
   * - bench, coverage and mutants, top
     - 2,998 s

The top's mutant run set the length, so it now gets eight cores in CI.

Run of 03:20
------------

``.ci/run`` on a fresh clone of commit cedc864 (the bench that brings both mutant draws to their bars), with an
empty HOME and a plain ``build/`` folder, on an otherwise idle machine, exited 0 in 1,309 s. Every check ended
PASS at both levels: lock was not applicable (the clone has no locked folder beside it), design, bench,
coverage and mutants passed at both levels, and the early runs passed sdc, constrained and exceptions. The
floorplan check's planted faults were each caught.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - kit-test, synth-top, synth-port
     - 2 s, 8 s, 16 s
   * - place-port
     - 36 s
   * - floorplan check and its planted-fault twin
     - 9 s
   * - equivalence of the placed partition
     - 22 s
   * - early-top, early-port
     - 237 s, 477 s
   * - bench, coverage and mutants, partition
     - 669 s
   * - bench, coverage and mutants, top
     - 1,300 s

Run of 06:53
------------

``.ci/run`` on a fresh clone of commit e26839f (the frozen partition, the top's flow to GDS, the own checks
and their CI lines), with an empty HOME and a plain ``build/`` folder, exited 0 in 1,333 s. Two whole sign-off
runs, a top layout run and the bench's mutant runs shared the machine for most of it. Every check ended PASS
at both levels. The new lines passed: the scan shift and four-state runs of the placed partition with their
planted faults, and the planted-fault twins of flat timing and the layout checks, whose faults were each
caught.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - kit-test, synth-top, synth-port
     - 4 s, 6 s, 16 s
   * - place-port
     - 31 s
   * - floorplan check and its planted-fault twin
     - 4 s
   * - equivalence of the placed partition
     - 21 s
   * - scan shift and four-state runs of the placed partition, with their twins
     - 15 s
   * - twins of flat timing and the layout checks
     - 106 s
   * - early-top, early-port
     - 201 s, 436 s
   * - bench, coverage and mutants, partition
     - 568 s
   * - bench, coverage and mutants, top
     - 1,326 s

The top's mutant check sets the length, at 22 minutes against the 20-minute aim.

Run of 08:39
------------

``.ci/run`` on a fresh clone of commit 233f842 (the top's flow of run hpm_top-Y, the crossing list and the
pending rows of the top's misses), in the same way, exited 0 in 1,597 s while the top's whole sign-off run
was in its DRC check beside it. Every step passed: kit-test 2 s, synth-top 11 s, synth-port 18 s, place-port
48 s, the equivalence of the placed partition 36 s, the floorplan check 8 s, the partition's netlist checks
25 s, the own checks' twins 184 s, early-top 307 s, early-port 666 s, the partition's bench, coverage and
mutants 838 s and the top's 1,588 s.

Runs of 20 December, afternoon
------------------------------

From commit 5e3c3e2 ``make ci`` starts the top's mutant check first, alone on three fifths of the cores that
``.ci/run`` may use (``taskset``), and runs every other step on the rest, the top's bench and coverage apart
from its mutants. It also runs ``make assertions-fail``, and each step's CPU time goes into ``times.txt``.

A clean clone of db58780 with these rules, on cores 9 to 14 (13:30), exited 0 in 1,578 s. A clean clone
of 5e3c3e2 on cores 8 to 14 (13:58, beside the whole sign-off run of the same afternoon) exited 0 in
1,597 s:

.. list-table::
   :header-rows: 1

   * - Step
     - Wall
     - CPU
   * - kit-test, synth-top, synth-port
     - 3 s, 15 s, 34 s
     - 1 s, 7 s, 15 s
   * - place-port, check-floorplan, sim-port, equiv-placed
     - 24 s, 17 s, 36 s, 55 s
     - 59 s, 4 s, 17 s, 34 s
   * - checks-fail, assertions-fail
     - 57 s, 71 s
     - 28 s, 43 s
   * - early-top, early-port
     - 466 s, 814 s
     - 245 s, 672 s
   * - bench and coverage, top
     - 517 s
     - 327 s
   * - mutants, top (four cores of its own)
     - 1,317 s
     - 4,221 s
   * - bench, coverage and mutants, partition
     - 1,590 s
     - 2,073 s

The partition's bench, coverage and mutants now set the length on the three shared cores, where the other
steps crowd it. CI needs about 7,900 CPU seconds, so on six or seven cores it stays over the 20-minute aim;
on 15 cores the same split has not been measured.

CI of commit b32203e
--------------------

The CI run that landed commit b32203e (20 December) passed in 847 s, under the 20-minute aim, on the CI
machine, whose core count the run does not report. That run used the split above unchanged; the six- and
seven-core figures above are from this machine's clean clones.

A clean clone of commit 9fcd746 (the release records) ran ``.ci/run`` on 14 of this machine's cores, with HOME
empty, from 20:49 on 20 December: every step passed in 955 s, under the aim. The top's mutant check, the long
pole, took 946 s on its eight pinned cores (4,402 s of CPU).

CI of release 1.1
-----------------

Two clean clones ran ``.ci/run`` with HOME empty on 21 December. The clone of commit 3e93d40 (the partition
flow of runs R to T) passed in 1,597 s on seven cores (0 to 6). The clone of commit f023ada, the commit of
release 1.1, passed in 2,964 s on five cores (10 to 14) at lowered priority, beside the release's own
``make signoff``; the step ``equiv-placed`` proved the placed partition of the new synthesis equal to the RTL
in 122 s. Neither run is a measure of the CI machine's time.

On the machine that replaced this one (21 December, after 10:05, with ``rumur`` installed from the
distribution), a clean clone of commit 5253d8f, which holds the design, flow and checks of release 1.1's
commit 5a65dfb unchanged, ran ``.ci/run`` with HOME empty on seven cores (8 to 14) at lowered priority,
beside the top's release run, from 12:53: every step passed in 1,520 s (``ci 1520 s, exit 0``). The long
poles were the partition's bench, coverage and mutants (1,510 s) and the top's mutant check (1,413 s on four
pinned cores); ``equiv-placed`` took 87 s.

A clean clone of commit eb9bfcc, whose equivalence rule takes its time-out from ``EQUIV_TIMEOUT``, ran
``.ci/run`` the same way on seven cores (8 to 14) from 15:18, beside a sign-off ``ir`` run on four others:
every step passed in 1,151 s (``ci 1151 s, exit 0``), with ``equiv-placed`` in 56 s and the top's mutant check
(1,145 s) the longest step.

A clean clone of commit ae77038, which changes only documents after eb9bfcc, ran ``.ci/run`` with HOME
empty on all fifteen cores at lowered priority from 15:56, with nothing else running: every step passed in
825 s (``ci 825 s, exit 0``), the top's mutant check (817 s on nine pinned cores) the longest step.

A clean clone of commit 94b5082, with the repaired tracker and classifier, the bench's three new cases and
the TICK and QUARANTINE writes after every core reset, ran ``.ci/run`` with HOME empty on four cores (11 to
14) from 02:25 on 22 December, beside the release's ``make signoff`` on the other cores: every step passed in
1,729 s (``ci 1729 s, exit 0``). The longest steps were the top's mutant check (1,725 s on two pinned cores)
and the partition's bench, coverage and mutants (1,637 s); ``equiv-placed`` took 54 s.

On a new machine of the same kind (22 December, with ``rumur`` installed from the distribution), a clean
clone of commit f663112, which changes only documents after release 1.2, ran ``.ci/run`` with HOME empty on
seven pinned cores (8 to 14) from 06:58, beside the release's ``make signoff`` on the other cores: every step
passed in 1,899 s (``ci 1898 s, exit 0``). The longest steps were the top's mutant check (1,893 s) and the
partition's bench, coverage and mutants (1,733 s); ``equiv-placed`` took 54 s.

On another new machine of the same kind (22 December, ``rumur`` installed from the distribution), a clean
clone of commit 22ecb5c, with the mended credit assertion of the completion return and the bench's
kept_word_reset case, ran ``.ci/run`` with HOME empty on seven pinned cores (8 to 14) from 16:53, beside the
release's ``make signoff`` on the other cores: every step passed in 1,119 s (``ci 1119 s, exit 0``),
``assertions-fail`` in 51 s. The longest steps were the top's mutant check (1,114 s on four pinned cores)
and the partition's bench, coverage and mutants (928 s); ``equiv-placed`` took 56 s.

Not covered
-----------

CI runs coverage and mutants beside the bench checks (commit f1249a5). CI does not run the clock-tree,
routing and final stages of either level, the whole sign-off runs or flat timing, which ``make signoff``
runs. CI does
not run the top's placement, ``make check-floorplan-top``, the equivalence of the synthesized netlist or of
the final netlists, the protocol models or ``make bench``. CI passes while the bench fails, as long as ``signoff/pending`` lists the
bench rows. The bench file lists in ``designs/*.json`` are copied by hand from ``BENCH_TB`` in
``tools/sim.mk``, which is how the third run came to lack a file.
