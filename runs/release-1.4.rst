Release 1.4 sign-off
====================

Release 1.4 mends the QM credit assertion of the completion return (``qm_keeps_fifo_credits`` in
``rtl/hpm_completion_return.sv``) and adds the testbench's kept_word_reset case. The constraints, the flow
and the sign-off configuration are those of release 1.3.

The defect
----------

The interface lets the QM keep a ``qm_in`` word offered through a core reset: the word moves when the reset
ends and spends one of the FIFO credits returned after it ("Flow control"). The assertion counted the QM's
FIFO credits from 0 under the internal reset and required a count above 0 for every word that moved. A word
that the QM raised on a credit at the edge at which ``qm_in_ready`` fell, and kept offering, therefore failed
the assertion at the first edge after the reset, and a simulation of the RTL stopped there.

The counts now follow ``qm_in_ready`` instead of the internal reset, which falls one edge earlier, so the
credits that the QM held when it raised the word still count at that edge. A word offered in the first
cycle with ``qm_in_ready`` at 0, on a port whose count is above 0, is marked as kept while the QM offers a
word of the same port without a break. When it moves, the port's count may go to -1, once. A word raised
later in the reset, a kept word without a credit, and a word sent while the kept word's debt is unpaid still
fail. The registers of the check drive nothing else.

The bench's QM withdrew its word in every reset and zeroed its counts when the pin fell, so it could not
show the defect. It can now keep a word that is not a read, learning of the reset from ``qm_in_ready`` alone,
and counts the kept word against the credits returned after the reset (``runs/bench.rst``, round of 22
December). The protocol models' QM moves each word into the FIFO in one step, so they have no kept word;
``model/murphi/README.rst`` and the plan say so.

Evidence on the RTL before and after the mend
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - RTL of release 1.3
     - Mended RTL
   * - ``make assertions-fail``, legal phase of the completion return (a word kept through a reset of 1 and
       of 20 cycles)
     - failed, ``g_check[2].qm_keeps_fifo_credits`` (16:14)
     - clean; all 30 planted inputs stopped at their assertion (16:14)
   * - ``make bench BENCH_RUNS=cases`` in Verilator
     - stopped at kept_word_reset, ``g_check[7].qm_keeps_fifo_credits`` at edge 44655
     - BENCH PASS, as all twelve runs
   * - Synthesis of both levels
     - netlists of release 1.3
     - byte-equal to them (SHA-256 375d3b9a... for the top, c2e75ff5... for the partition)
   * - Equivalence of the final netlists with the RTL (``make equiv-final``)
     - not run
     - EQUIVALENT at both levels, against the final netlists of release 1.3 built again on this machine, in
       under 10 s each

The mended RTL thus gives the released netlists unchanged, and the layouts of release 1.4 are runs
hpm_port-AA and hpm_top-AM built again from them, byte-equal to release 1.3's (below).

make signoff
------------

``make signoff`` ran on a clean clone of commit 22ecb5c on 22 December, with ``build/`` empty and the tools'
environment cleared to PATH, HOME, FLOW_HOME, PYTHON_EXE, PDK_ROOT, TMPDIR and TERM (``SIGNOFF_JOBS=8``),
from 16:53 and beside a CI run on seven other cores: it exited 0 after 4,383 s.

* ``signoff run signoff/hpm_port.toml -j 8 --record``: **SIGNOFF PASS**, 28 checks passed (frozen, antenna,
  rebuilt, levels, faults and record not applicable).
* ``signoff run signoff/hpm_top.toml -j 8 --record``: **SIGNOFF PASS**, 29 checks passed (frozen, antenna,
  rebuilt, faults and record not applicable).
* Every own check passed: the grid estimate, the layout checks, the scan shift and four-state runs on the
  final netlists, the new equivalence of both final netlists with the RTL (EQUIVALENT, exit 0, at 17:15),
  the planted-fault twins and the stops (10 groups, 528 s, the netlist group with its two new cases).
* ``make flat-timing`` (84 s) gave the figures of releases 1.2 and 1.3::

    mode corner setup_wns_ps hold_wns_ps insertion_ps nominal_insertion_ps skew_ps derated_bound_ps unannotated seconds
    func SS 5.3 27.1 449.0 427.7 66.1 105.6 0 45
    func TT 216.0 18.9 346.0 329.5 54.5 84.7 0 48
    func FF 278.3 11.7 289.4 275.6 49.0 74.1 0 46
    scan SS 599.3 27.1 449.0 427.7 66.1 105.6 0 34
    scan TT 717.2 18.9 346.0 329.5 54.5 84.7 0 36
    scan FF 784.6 11.7 289.4 275.6 49.0 74.1 0 34

The recording runs left ``runs/signoff.csv`` unchanged, so every recorded figure equals release 1.3's:
setup +32.9 ps in the partition and +91.7 ps in the top, hold +11.9 and +11.7 ps, 45.285 and 366.6 mW,
static drop 0.58% and 1.84%. The mutant checks gave partition 30 of 30 and 18 of 20 (survivors 98 and 100),
top 28 of 30 and 20 of 20 (survivors 3 and 16), and coverage 99.6% and 98.5% of lines and branches in the
partition, 99.7% and 98.8% in the top. The clone's final DEFs and netlists of both levels are byte-equal to
those of release 1.3 (SHA-256 dd8d5258... and 84a49949... for the partition's and the top's DEF).

Release runs on the same clone, one after the other:

* ``signoff run signoff/hpm_port.toml -j 5 --release --out build/signoff-release/hpm_port``: **SIGNOFF
  PASS**, 29 checks passed, ``lock`` 2 of 2 and ``record`` 19 of 19; setup +32.9 ps, hold +11.9 ps,
  45.285 mW; mutant survivors 98 and 100 (control); 1,370 s.
* ``signoff run signoff/hpm_top.toml -j 8 --release --out build/signoff-release/hpm_top``: **SIGNOFF
  PASS**, 30 checks passed, ``lock`` 2 of 2 and ``record`` 20 of 20; setup +91.7 ps, hold +11.7 ps,
  366.6 mW; mutant survivors 3 and 16; 3,107 s.

``make views`` was not run for this release; views run 6 (``runs/views.rst``) was made from the same
layouts.

Not checked
-----------

* The bench's kept word is never a memory read, the shortest core reset that the bench drives holds the pin
  low for 5 cycles, and the case runs without other traffic (``runs/bench.rst``, weaknesses).
* ``make bench-sim`` passes a run in which an RTL assertion failed. On the RTL of release 1.3 its cases run
  printed the two failures of ``qm_keeps_fifo_credits`` and still ended with BENCH PASS. The sign-off
  command and ``make bench`` run Verilator, which stops on the first failure.
* The earlier tags were not built again.
