Testbench and mutant runs
=========================

The bench drives hpm_top from the outside only: eight host agents, a QM agent that spends and counts credits,
firmware on the register ring, and a scoreboard that predicts every output word from the reference model
(model/hpm_ref_model.sv). It has twelve runs, which pass in Verilator (``make bench``) and in the simulator
(``make bench-sim``). The sign-off command runs them at both levels for its bench, coverage and mutant checks.

Round of 22 December, a qm_in word kept through a core reset
------------------------------------------------------------

The interface lets the QM keep a ``qm_in`` word offered through a core reset ("Flow control"), but the
credit assertion of the completion return cleared its counts with the internal reset and failed such a word
when it moved. Commit fa6793f mended the assertion, and the bench's QM can now keep a word. With the option
on, the QM learns of a reset from ``qm_in_ready`` alone. At the edge at which ready falls it may raise a word
on a credit that it held, which it then keeps offering unchanged, except a memory read, which it withdraws.
The kept word's port counts -1 after the word moves, until the credits returned after the reset come in. A
new check of the QM model, on in every run, fails any FIFO count above 8.

The new case kept_word_reset ends the cases run (``tests/cases/kept_word_reset.rst``). It keeps a memory
write of port 7 through the shortest core reset that the bench drives (``core_rst_n`` low 5 cycles) and an
MSIX word of port 3 through one of 25 cycles. A monitor on the pins requires each word to be offered from
the edge after ``qm_in_ready`` fell, unchanged, and to move at the first edge with ready at 1.

.. list-table::
   :header-rows: 1

   * - Trial
     - ``qm_in_ready`` falls
     - Offered with ready at 0
     - Moves
     - Credits back
   * - Port 7, memory write, 5-cycle reset
     - edge 44647, 3rd after the pin fell
     - 7 edges
     - edge 44655, 6th after the pin rose
     - 9 for port 7 and 8 for every other port by edge 44722; the count for port 7 ran from -1 to 8
   * - Port 3, MSIX word, 25-cycle reset
     - edge 45306
     - 27 edges
     - edge 45334
     - 9 for port 3 and 8 for every other port by edge 45401; the count for port 3 ran from -1 to 8

On the RTL before the mend (a scratch copy of 771da02 with this round's tb/), the cases run stopped at the
first trial in Verilator with ``Assertion failed in hpm_tb.dut.u_completion_return.g_check[7].qm_keeps_fifo_credits``
at edge 44655, after every earlier case had passed. In the simulator the same run printed that failure and
one for ``g_check[3]`` in the second trial, and still ended with BENCH PASS (see the weaknesses below).

On the mended RTL ``make bench`` passed all twelve runs in Verilator (cases 6.9 s) and ``make bench-sim`` all
twelve in the simulator (cases 3.4 s), with BENCH_THREADS=4 in a build folder of their own. Every run other
than cases gave a log byte-equal to the one of the bench before this round, in both simulators. The cases run
now simulates 45 us against 43 us and checks two more words and four more ring accesses. The sign-off
command's bench check of ``hpm_top`` on commit 22ecb5c passed its twelve runs in 16.0 s of simulation, and
its coverage check read 99.67% of lines and 98.85% of branches.

Six bad versions of the new bench code, each run once in both simulators (not committed), failed each new
check at least once: the kept word not counted as -1, the kept word a read, random data during the reset,
the word raised one edge late, the word withdrawn as ready rose, and the word predicted as rejected.

In the sign-off of release 1.4 (``make signoff`` on a clean clone of 22ecb5c, ``runs/release-1.4.rst``) the
mutant checks gave the figures of release 1.3: partition 30 of 30 and 18 of 20 (survivors 98 and 100, control),
top 28 of 30 and 20 of 20 (survivors 3 and 16). Coverage read 99.6% of lines and 98.5% of branches in the
partition and 99.7% and 98.8% in the top.

Round of 22 December, after the repairs of 9e85187
--------------------------------------------------

Commit 9e85187 repaired three defects of the classifier and the tracker and changed the specification with
them. Every BAR and routing ID of a PF and of its VFs now matches only while the PF is enabled. A read that
takes its tracker entry in the last cycle of an FLR's discard step stays busy. After a core reset the entries'
quarantine counts no tick until firmware has written TICK and QUARANTINE of the port. On the repaired RTL all
twelve runs failed at once, because no bench code wrote those registers after a reset, so no tag credit came
back (``0 tag credits after the reset, outside 24 to 48``, then ``port 0: QM holds 8 FIFO and 0 tag credits
of 8 and 48``).

The bench's firmware now writes TICK = 64 and QUARANTINE = 4 to every port after every core reset: at the start
of the standard configuration, after the core reset of the resets run, and after each core reset of
reset_access and reset_table_write. The scoreboard keeps every entry in quarantine after a reset until both
registers of the port have been written, and then times the quarantine from the later write. Its end lies
between (QUARANTINE - 1) x TICK - 8 cycles after the ring took that write and QUARANTINE x TICK + 24 cycles
after the write's response, because the tick phase is arbitrary when QUARANTINE is written last. A tag credit
before that is an error of the credit bound. ``wait_credits`` fails when a port's registers were never
written. core_reset_credits now waits 380 cycles after the release with the registers untouched and requires
no tag credit by then, and it requires the first tag credit within the fourth tick after the writes. The
reference model already gated every VF BAR and VF routing ID by PF enable, and it was not changed.

Three cases were added to the cases run, one for each defect, each written up in tests/cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Defect
     - What it checks
   * - disabled_pf_vfs
     - VFs of a PF with PF enable clear still decoded
     - After a core reset, PF 1 of port 1 with PF_CTRL 0x0000_0202, VF BAR0 at 0x4000_0000 (s = 14) and
       routing ID 0x0200 with First VF Offset 0x10. A 3DW read of 0x4000_0000, a 4DW write of 0x4000_4010
       and a configuration read of 0x0210 must leave UNMATCHED with function 0 and the header as received,
       and after PF_CTRL 0x0000_0203 as OK with functions 0x41, 0x42, 0x41 and queue sets 0x0777, 0x0778,
       0x0777.
   * - discard_last_cycle
     - a read accepted in the discard step's last cycle ended with TIMEOUT at once
     - Port 2, VF 0,1. Reads busy at the FLR, ten WINDOW errors filling the own queue with ``qm_out_ready``
       low, FLR and FENCE_CLEAR written, then four new reads. Sixteen rounds with 2 to 5 busy reads and a
       delay of 0 to 3 cycles move the new reads across the end of the scan. Each new read must end with
       FLR_DISCARD before FLR_DONE or with its own completion, and the rounds must give both outcomes.
   * - reset_owed_completions
     - a completion owed from before a core reset reached a new read
     - Port 0 with TICK 100 and QUARANTINE 15. Four reads out, a core reset of 3 cycles 20 cycles later,
       the registers written again 300 cycles after the release, the old completions sent 900 cycles after
       the reads. No tag credit may come before the writes, DROPPED must read 4, and the four reads sent
       after the reset must end with their own completions, 800 cycles after they left.

The discard case needed two changes of the scoreboard. A read that passes a fence cleared while the FLR of its
function still runs may now stay busy past FLR_DONE, and from FLR_DONE on it must end like any other read. A
QM read still queued at FLR_DONE no longer has to meet the fence when the fence is clear by then. The first is
a looser check than the specification: a read accepted after the clear but before the scan must be
discarded, and the scoreboard also lets it stay busy, because it cannot see when the scan runs. The case
checks those reads itself.

Results on the design before and after the repairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench of this round was built once against the RTL of f5419eb (a scratch copy of that commit with this
round's tb/, tests/cases/ and model/, ``make bench-build``) and run with ``Vhpm_tb +test=cases
+period_ns=0.943 +errors_shown=100000``. The run ended BENCH FAIL with 884 errors. The first ones come at
cycle 339, before any case, because the old tracker returns its tag credits 256 cycles after the release
(``port 3: QM holds 1 tag credits while 48 entries are still in use``). Each case then failed on its own
checks:

.. list-table::
   :header-rows: 1

   * - Case
     - First failure on f5419eb
   * - discard_last_cycle
     - ``port 2 QM tag 25 timed out at edge 27566, before edge 28450`` and ``case discard_last_cycle: round 4,
       read 25 ended with status 6 13 cycles after it moved on qm_in``, the same in rounds 5 to 7 (three busy
       reads, every delay)
   * - core_reset_credits
     - ``case core_reset_credits: port 0 returned 15 tag credits before TICK and QUARANTINE were written``, on
       every port, then ``first tag credit outside the fourth tick after the TICK and QUARANTINE writes``
   * - reset_owed_completions
     - ``port 0 read got tag 0 during the entry's quarantine`` (tags 0 to 3), ``port 0 returned 5 tag credits
       before TICK and QUARANTINE were written``, ``DROPPED reads 0 after the old completions (bench count 0),
       expected 4`` and ``new read 71 ended at edge 33075 (kind 2, status 0), not by its own completion after
       edge 33865`` (reads 71 to 74)
   * - disabled_pf_vfs
     - ``port 1 qm_out word 0000904900000000077700006deedfc420ea8801, expected
       00010009aa315bd0400000036deedfc400ea8801``: the read left as OK, function 0x41, queue set 0x0777 and
       rewritten to 4DW, where UNMATCHED with the header as received was due. Then ``case disabled_pf_vfs:
       word 0 with PF 1 disabled left as ...``, the same for words 1 and 2

On the repaired RTL (commit 5973312) ``make bench`` passed every run in Verilator
5.046, 31.3 s in all, and ``make bench-sim BENCH_THREADS=3`` passed them in the
simulator as well (17.1 s). The wall times below are Verilator's, taken with layout runs loading the machine's
other cores, and simulated time is the run's ``$finish`` time, rounded to the microsecond. The column before is
the committed bench of f5419eb on its own RTL, where it passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Wall time
     - Simulated, before
     - Simulated, now
   * - workload
     - BENCH PASS
     - 1.8 s
     - 13 us
     - 14 us
   * - one_port
     - BENCH PASS
     - 1.8 s
     - 13 us
     - 13 us
   * - latency
     - BENCH PASS
     - 1.8 s
     - 14 us
     - 14 us
   * - host_stall
     - BENCH PASS
     - 1.7 s
     - 13 us
     - 13 us
   * - random_stall
     - BENCH PASS
     - 2.4 s
     - 16 us
     - 16 us
   * - flr_vf
     - BENCH PASS
     - 1.8 s
     - 13 us
     - 13 us
   * - flr_pf
     - BENCH PASS
     - 3.0 s
     - 21 us
     - 21 us
   * - timeout
     - BENCH PASS
     - 2.6 s
     - 20 us
     - 20 us
   * - resets
     - BENCH PASS
     - 3.1 s
     - 21 us
     - 21 us
   * - registers
     - BENCH PASS
     - 3.3 s
     - 24 us
     - 25 us
   * - reset_access
     - BENCH PASS
     - 1.8 s
     - 13 us
     - 14 us
   * - cases
     - BENCH PASS
     - 6.2 s
     - 33 us
     - 43 us

The twelve runs simulate 227 us against 214 us before. The cases run grew by 10 us, of which
discard_last_cycle takes about 5 us, and no other run grew by more than 1 us. In the cases run the first tag credit after the reset of core_reset_credits came at edge 31991, 254 cycles
after the ring took the QUARANTINE write (edges 31737 to 31822), discard_last_cycle ended 32 new reads with
FLR_DISCARD and answered 32. The scoreboard accepts a VF header that leaves FENCED when it meets a PF FLR write
(the state between the two halves of the FLR, round after ef8637a below), and flr_pf's
``pf_flr_meets_vf_headers`` fails unless at least one does. In this round's flr_pf run 12 did.

Each new check was seen to fail once, on the old RTL as above or, for the checks that the old RTL passes, on a
throwaway copy of the bench with a bad input (not committed, ``+test=cases``):

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failure
   * - disabled_pf_vfs with PF 1 enabled
     - PF_CTRL 0x0000_0203 never written
     - ``case disabled_pf_vfs: word 0 with PF 1 enabled left as 00010009c731...``, cycle 41079
   * - discard_last_cycle, reads busy at the FLR
     - the host answers them in round 0
     - ``case discard_last_cycle: round 0, read 0b busy at the FLR write did not end with FLR_DISCARD``
   * - discard_last_cycle, both outcomes
     - the new reads sent 300 cycles later
     - ``case discard_last_cycle: the rounds never crossed the end of the discard scan``
   * - TICK and QUARANTINE written after a reset
     - a broadcast TICK write offered right after a core reset of 8 cycles, answered with an error
     - ``port 0: TICK and QUARANTINE not both written since the core reset``, on every port

Mutants of this round
~~~~~~~~~~~~~~~~~~~~~

The sign-off command draws its mutants from the RTL, so the repaired RTL gave new draws. The whole runs on
layouts hpm_port-AA and hpm_top-AM (``runs/hpm_port-AA.rst``, ``runs/hpm_top-AM.rst``) caught 30 of 30 and
18 of 20 in the partition, with lines at 99.6% and branches at 98.5%, and 28 of 30 and 20 of 20 at the top,
with lines at 99.7% and branches at 98.8%. The survivors are port 98 and 100 (control) and top 3 and 16
(all). Port 98 and 100 are the mutants that were port 99 and 101 in the earlier draws, and top 3 and 16 are
the same as before (table below). The hop-index mutant that survived as top 8 in earlier draws was not a
survivor in this one.

Round of 20 December, own queues under load
-------------------------------------------

A repeat of the top's mutant check on commit 28e830f (``signoff run signoff/hpm_top.toml -j 4 --only
lock,design,bench,coverage,mutants``, 10:04 to 10:42, mutant check 2,047 s) gave the figures of the round below,
26 of 30 and 19 of 20, with survivors top 3, 7, 8 and 16 (all) and top 111 (control). Top 99 (control) is
caught by the cases run.

The check draws its mutants from the RTL as Yosys reads it and builds one netlist of the top with all of them
in it (``mutants/mutated.v``). A run picks one with ``+signoff_mutant=N``, and N = 150 leaves them all off. Each
survivor was reproduced by building that netlist in a scratch folder with the compile line of
``mutants/bench0/build.log.cmd``, with the new bench in place of the committed one, and running single runs
with the mutant's number.

Top 7 and top 111 act only while an own-header queue holds three or four headers. Top 7
(``u_port5.u_own_queue.tracker_push`` stuck at 1 in ``slot_load``) reloads the head slot with the FLR_DONE word
while the queue is full, and top 111 (``!error_pending`` stuck at 1 in ``u_port6.u_upstream.leave_all``) lets the
upstream queue pop a word whose ERROR part the own queue has not taken. The registers run filled the own queues
with ``qm_out_ready`` held low, but then no FIFO credit comes back, and the eight words a port that the QM may
send fit into R5 and the arbiter FIFO. The run now has a second step (``rejected_stream``). Every host streams at
full rate, so each partition gets an eighth of ``qm_out``, while the QM sends 48 rejected requests to each of
ports 0, 5 and 6 (function 0x04, whose bus master enable is clear, three writes to one read). Their FIFO
credits come back on the other ports' words, at up to one a cycle, so the ERROR headers arrive faster than they
can leave and the three own queues stay full for most of the step. The step takes about 420 cycles. A
throwaway monitor bound into ``hpm_own_queue`` (not committed) counted, over the whole registers run, 295, 290
and 290 cycles with the queue full on ports 0, 5 and 6, and none on the other ports. The bench cannot see the
queues from the ports, so a later change of the arbiter's share or of the queue's depth could leave the step
short of a full queue without any run failing.

Single registers runs on the check's netlist, with the new bench:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
     - First error
   * - none (150)
     - BENCH PASS
     -
   * - top 7
     - BENCH FAIL
     - ``port 5 FLR_DONE 00003fec00000000000000000000000000000000 with no FLR``, cycle 24060
   * - top 111
     - BENCH FAIL
     - ``traffic did not drain: 14 words still expected``, cycle 48582, then ``port 6 QM word ... of edge 23989
       never fully answered (host 1, error 0)``
   * - top 99
     - BENCH FAIL
     - ``port 0 host_tx word 80000000dea71ca7..., expected 8000000071414dc2... (QM word ... from edge 23984)``, cycle
       23999

Top 99 was already caught. The new step also catches it, because its host part is sent again while the ERROR
part waits.

Top 3 (the SAMPLE arm of ``u_port4.u_flr_engine`` never taken for ``remaining``) has no difference at the ports
that the specification rules on, and stays a survivor. ``remaining`` then stays 0, so the engine leaves DRAIN
after one cycle and starts its discard scan one cycle early, at the edge at which the last upstream word checked
against the old fence, then in U3, takes its tracker entry. The scan matches every busy entry at once, so it
still ends that read with FLR_DISCARD, and FLR_DONE still follows every final header. All that changes is that
the FLR_DISCARD headers and FLR_DONE leave one cycle earlier. A throwaway run on the check's netlist (not
committed) sent 36 QM reads and writes to VF 1,1 of port 4 across each of 24 VF FLR writes, the stream starting
two cycles later in each round. 727 requests met the new fence and 95 reads ended with FLR_DISCARD. The run
passed with and without the mutant, and both gave the same ``qm_out`` words, with the FLR_DISCARD and FLR_DONE
headers one cycle apart and a few CREDIT words moved. Top 8 and 16 stay as before (table below).

Results of this round
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/hpm_top.toml -j 4 --only lock,design,bench,coverage,mutants``, on commit 28e830f with
the new ``tb/hpm_bench_env.sv``, started at 10:43 and ended at 11:06 on 20 December, on four cores of a loaded
machine. It ended SIGNOFF PARTIAL with design, bench, coverage and mutants passed. The run before is the repeat
of 10:04 on the committed bench.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Before
     - Now
     - Bar
   * - hpm_top, all
     - 26 of 30 (23 caught, 3 hung)
     - 27 of 30 (24 caught, 3 hung)
     - 26
   * - hpm_top, control
     - 19 of 20 (17 caught, 2 hung)
     - 20 of 20 (18 caught, 2 hung)
     - 14
   * - hpm_top, lines and branches
     - 99.7%, 99.0%
     - 99.7%, 99.0%
     - 90%, 90%
   * - mutant check
     - 2,047 s
     - 1,375 s
     -
   * - bench check, twelve runs
     - 19.8 s
     - 22.5 s
     -

The survivors are top 3, 8 and 16 (all), none in the control draw. Top 7, 99 and 111 are now caught by the
registers run, which comes before cases in the check's order. Part of the shorter mutant check comes from top 7
and 111, which no longer run all twelve runs and no longer get the check's long proof for survivors (about four
and two and a half minutes in the run before), and part from the machine's load, which differed between the two
runs. The registers run of the check's own build grew from 2.32 s to
2.44 s, and from 23,958 to 24,378 cycles before its last steps. The other differences in the bench time come
from the machine's load. The partition's checks ran with the new bench in a CI trial (``.ci/run`` on a clean
clone with these files, four cores, 11:09 to 11:53), with the same figures as before: 30 of 30 and 18 of 20,
lines 99.6% and branches 98.7%, survivors port 99 and 101 (control). The top's mutant check of that trial gave
27 of 30 and 20 of 20 again.

``make bench`` passed all twelve runs in 39.0 s (registers 4.2 s) and ``make bench-sim`` in 44.1 s (registers
4.2 s) with the new bench.
The sign-off command's gate-level check of the top (``--only gatesim``, 11:55 to 12:00, 355 s) passed 24 of 24 items with
the new bench, on copies of the synthesized netlist and the final DEF of the layout build of 10:13, so the new
step also holds from random and all-ones starts.

Round of 20 December, after ef8637a and e373759
-----------------------------------------------

Commit ef8637a changed two rules of the specification. A dropped host completion with payload now reaches the
QM in its place (COMPLETION, header as received, function 0, UNMATCHED, discard set, ``final`` clear), and each
reset synchronizer has four stages, so every ready and valid output on ``core_clk`` is 0 from the fifth rising
edge after ``core_rst_n`` falls until at least the fifth after it rises. Seven runs failed on it: timeout,
flr_pf, resets and cases, and through the new discard form also random_stall, flr_vf and registers.

The model gained ``dropped_completion``. The scoreboard puts the discard form of every dropped completion with
payload into the port's stream, in order, and gives a completion that races the end of its read both forms.
The reset checks follow the new edge counts. For the ring, the bench checks ``ring_req_ready`` from the third
``ring_clk`` edge after the internal core reset asserts, and both ring outputs from the third edge after
``ring_rst_n`` falls until the fifth after it rises. The specification allows the fourth edge in both cases,
for a metastable first sample, and the design meets the third in simulation, so the checks are one edge
tighter than the specification. The ring response fields must be known after a reset, also when no response
is valid.

The partition's gate-level run had failed flr_pf on a VF header that met a PF FLR write and left FENCED. The
scoreboard now also accepts the state between the two halves of a PF FLR (fences set, VF Enable not yet
clear), and flr_pf runs its PF FLRs under host traffic, with a directed step that must see at least one VF
header leave FENCED (12 in the last run). From an all-ones start the internal resets stay high for the first
edges whatever the pins do, because the synchronizers' plain stages and each partition's reset register have
no reset. Both pins now fall before the first edge, and the bench holds the RTL's assertions off until the
third ring edge. All twelve runs then passed from all ones and from three random starts (Verilator with
``--x-initial unique``, 48 of 48). The gate-level check itself was not run in this round.

Six review scenarios were added, each described in tests/cases: tracker_forwarding, late_completions_four,
dropped_payload, core_reset_credits and reset_table_write in the cases run, and reset_register_write as the new
run ``reset_access``. That run failed on the RTL before e373759: a TICK write that a core reset interrupted read
back as written after the reset, and an interrupted FLR write sent two FLR_DONE headers. It passes since.

``make bench`` and ``make bench-sim`` also compile tests/cases/reset_edges.sv, which binds a checker into
every reset synchronizer and each partition's reset register: with ``test_mode`` 0, their outputs may change
only in the time step of a rising edge of their clock. It holds on the current RTL in every run. The sign-off
command's bench does not take it, because it reaches into the design.

Each new or changed check was seen to fail once on a bad input (build/tb3/trial_* and build/tb3/edges_old):

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failure
   * - discard form of a dropped completion
     - discard flag 0 in the model
     - ``port 0 qm_out word 00090002be23..., expected 00010002be23... (dropped, with payload)``, timeout
   * - PF FLR between state
     - ``between_cfg`` left out
     - ``port 2 qm_out word 000c8191..., expected 00098191...``, flr_pf, cycle 19940
   * - core outputs 0 in reset
     - checked from the third edge
     - ``host 2 ready or valid output not 0 in core reset``, resets, cycle 12290
   * - core outputs 0 after release
     - checked to the seventh edge
     - ``QM ready or valid output not 0 in core reset``, resets, cycle 12337
   * - ring outputs 0 in a ring reset
     - checked from the second ring edge
     - ``ring ready or response not 0 in ring reset``, cases, cycle 33163
   * - ``ring_req_ready`` in a core reset
     - checked from the internal reset's edge
     - ``ring_req_ready high in a core reset``, cases, cycle 25729
   * - reset edges (reset_edges.sv)
     - the two-stage synchronizer of before ef8637a
     - ``reset changed to 0 at 11566.802 ns, last rising edge of its clock at 11566.566 ns``, resets

Results
~~~~~~~

Mutant and coverage figures come from ``signoff run signoff/hpm_top.toml -j 4 --only
lock,design,bench,coverage,mutants --out build/tb3/top_mut``, started at 05:58 and ended at 06:29, and
``signoff run signoff/hpm_port.toml -j 4 --only lock,design,bench,coverage,mutants --out build/tb3/port_mut``,
started at 06:34 and ended at 06:44, both on 20 December on commit c476516 (the bench) with e373759 (the RTL).
Both ended SIGNOFF PARTIAL with every check run passing. Earlier figures are run 2 below.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Run 2
     - This round
     - Bar
   * - hpm_port
     - all
     - 30 of 30
     - 30 of 30
     - 26
   * - hpm_port
     - control
     - 17 of 20
     - 18 of 20
     - 14
   * - hpm_top
     - all
     - 26 of 30
     - 26 of 30
     - 26
   * - hpm_top
     - control
     - 18 of 20
     - 19 of 20
     - 14

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Bar
   * - hpm_port
     - 99.6%
     - 98.7%
     - 90%, 90%
   * - hpm_top
     - 99.7%
     - 98.8%
     - 90%, 90%

The top's all draw stays exactly at its bar, with 23 caught and 3 hung. Top 99 (control) is now caught by the
cases run, and port 109 (control), a listed miss of run 2, by flr_pf, whose PF FLRs now run under host
traffic. The survivors are those of run 2 less these two: port 99 and 101 (control), top 3, 7, 8 and 16 (all)
and top 111 (control), with the reasons given below. Top 16 sits in the first stage of what is now a
four-stage synchronizer. The second stage still clears at once, so the ring side only sees the end of the core
reset one ring edge earlier, and no rule of the specification bounds that edge. The sign-off command's own
build ran the twelve runs in 20.4 s (partition) and 23.1 s (top).

Bench time:

.. list-table::
   :header-rows: 1

   * - Build
     - Runs
     - Result
     - Total time
     - Simulated time
   * - ``make bench`` (Verilator 5.046, BENCH_THREADS=4)
     - 12
     - all BENCH PASS
     - 39.4 s
     - 214 us
   * - ``make bench-sim``
     - 12
     - all BENCH PASS
     - 44.0 s
     -

The totals were taken with other sign-off runs loading the machine, and vary by a few seconds. The cases run
grew from 3.8 s to about 6 s and flr_pf by about 0.3 s.

Earlier round
-------------

The eleven runs and the sign-off command's mutant check, run by ``signoff run CONFIG --only mutants`` at each
level on 20 December, before ef8637a. The first check drew the mutants in runs started at about 01:20 (top)
and 01:45 (partition). Nothing under ``rtl/`` changed for any mutant.

Results of the earlier round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - First check
     - Run 1
     - Run 2
     - Bar
   * - hpm_port
     - all
     - 23 of 30
     - 27 of 30
     - 30 of 30
     - 26
   * - hpm_port
     - control
     - 14 of 20
     - 17 of 20
     - 17 of 20
     - 14
   * - hpm_top
     - all
     - 21 of 30
     - 25 of 30
     - 26 of 30
     - 26
   * - hpm_top
     - control
     - 16 of 20
     - 18 of 20
     - 18 of 20
     - 14

Run 1 used the first set of bench additions. Run 2 used the final bench, which also stages the window low half before the D low half, reads FENCE_CLEAR with fences set, ages neighbouring tracker entries apart, holds a completion in the partition across its read's timeout, and clears one VF fence in every PF group.

Hung runs count as caught, as the sign-off command counts them (top: 23 caught and 3 hung). The top's all draw is exactly at its bar. The pending rows that listed the mutant check were removed after run 2.

Bench time of the earlier round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Build
     - Runs
     - Result
     - Total time
     - Simulated time
   * - ``make bench`` (Verilator 5.046), before
     - 11
     - all BENCH PASS
     - 29.9 s
     - 162 us
   * - ``make bench``, final sources
     - 11
     - all BENCH PASS
     - 37.2 s
     - 189 us
   * - ``make bench-sim``, final sources
     - 11
     - all BENCH PASS
     - 47.5 s
     - 

The final Verilator total was measured while the top's mutant run was using four threads, and it varied by about 5 s between repeats under the machine's load. The largest additions are registers (+1.6 s), timeout (+2.2 s) and resets (+1.1 s).

What was added
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Addition
     - Aimed at
   * - registers
     - Spare BARs (PF 2 VF BARs, PF 3 BAR1 and VF BARs) written by broadcast, then all 56 classifier registers of port 0 read back
     - port 24, 26, 95, 102
   * - registers
     - Port 1: PF 2 with VF Enable and a VF BAR1 base with address bit 50 set, host requests to it and to addresses that differ only in high bits
     - top 6
   * - registers
     - Ports 0, 3 and 6: window, D and U low halves staged together for function 0x10, then the high halves, and both halves of all three read back (U low half with reserved bit 14 set)
     - port 3, top 11
   * - registers
     - Port 0 FLR unit: FLR, FENCE_CLEAR, an unmapped offset and a FENCE word read, FENCE_CLEAR written
     - port 22
   * - registers
     - Eight rejected writes each to ports 0, 5 and 6 while ``qm_out_ready`` is held low, so that the own queues fill
     - top 7, 99, 111
   * - resets
     - Spare BARs written before the core reset, all 56 classifier registers of port 0 read after it
     - port 108
   * - flr_pf
     - After a drain: a VF FLR on every port with host traffic running, then each PF in turn with the block quiet. FENCE words, PF_CTRL and FENCE_CLEAR read back, one VF fence cleared in each PF group, then every PF fence cleared and read back
     - port 4, 9, 22, top 28, 91, 98, 3
   * - timeout
     - Port 0: all 24 entries timed out with odd entries two to three ticks younger than their even neighbours, checked against both ends of the timeout window
     - port 20
   * - timeout
     - Port 0: a non-last completion held in the partition by ``qm_out_ready`` while its read times out
     - port 109
   * - timeout
     - Every port: one unanswered read of function 0x03, whose routing ID has bit 14 set, against a 600-cycle tick, checked against both ends of the window
     - port 20, top 27, 30
   * - scoreboard
     - A TIMEOUT or FLR_DISCARD header that arrives while a non-racing completion of its read is still expected is an error
     - port 109

The upper end of the timeout window is checked only in these directed steps (``check_timed_out``). It allows 25 cycles per header that may wait ahead, as the specification does, plus 35 cycles to ``qm_out``. The check was seen to fail once with its window shortened to 900 cycles (``+test=timeout``, entries 1, 3 and 5 reported at cycle 14178).

Survivors without a check
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no check
   * - port 98 (control)
     - ``group_clear[3]`` stuck at 1 as the condition of the ``n = 0`` test in ``group_next``
     - No difference at any port. The group register loads only on a set, a clear or a reset. On a set, clearing bit n (or the whole group for n = 0) before setting the same bit (or the whole group) gives the same value.
   * - top 3
     - the SAMPLE arm of ``u_port4.u_flr_engine`` never taken, so ``remaining`` is not loaded
     - No difference that the specification rules on. The discard scan starts one cycle early, at the edge at which the last read checked against the old fence takes its entry, so it still discards that read, and FLR_DISCARD and FLR_DONE leave one cycle earlier (round of the own queues above).
   * - top 8 (draws before the round of 22 December)
     - ``u_port7.u_ring_node.hop_index[1]`` stuck at 1
     - No difference at any port. The controller sends every flit with hop 0 (``flit_went_round`` asserts it), so every flit reaches the eighth node, u_port7, with hop 7 and ``hop_index`` is already 7.
   * - top 16
     - first stage of the ring-side synchronizer of the core reset stuck at 1
     - Assertion is still at once, because the second stage clears asynchronously. The ring side only sees the core reset end one ring cycle earlier. The specification bounds ``ring_req_ready`` after a reset only by "both sides out of reset and the core side idle", and the core side's idle level comes through its own synchronizer, so no output differs by a rule that the bench could check.
   * - port 100 (control)
     - the hold value of ``ring_active`` inverted
     - ``ring_active`` then toggles while idle, and a D-table ring access can miss the cycle that its bubble opened and wait for a later cycle without a D read. The only effect at the ports is a longer ring response while host 0 streams at full rate. The specification gives no bound on ring response time, so no check was added.

Survivors with a difference that no run reaches yet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

None at either level. Top 7 and 111 fell to the registers run in the round of the own queues, and top 99 to the
cases run. Top 3, listed here before, moved to the table above.

Weaknesses seen on the way
~~~~~~~~~~~~~~~~~~~~~~~~~~

* A trial of flr_pf with QM reads on during the broadcast FLRs (not committed) failed with "port 1 read got tag
  3 during the entry's quarantine" at cycle 14891 and the same for port 7 at cycle 15730. No fault in the
  design has been shown there. The suspected cause lies in the scoreboard: a last completion that raced the
  FLR discard, was dropped by the design and ended the quarantine, which the scoreboard does not follow for a
  racing completion. It was not investigated, and the broadcast FLRs of flr_pf run after a drain with QM
  traffic off, so QM reads across a broadcast FLR stay unchecked.
* The scoreboard times a quarantine when it begins, from the TICK and QUARANTINE of that moment, and does not
  follow a later write that shortens it. The runs pass with their present writes, but a new step that lowers
  QUARANTINE while quarantines run can fail on the tag credit bound without a fault in the design.
* A read that passes a fence cleared during its FLR may stay busy past FLR_DONE in the scoreboard even when
  it took its entry before the discard scan, which the specification does not allow. Only
  discard_last_cycle checks such reads, with its own checks.
* That discard_last_cycle reaches the last cycle of the scan is shown by the old RTL, which fails in the
  rounds with three busy reads. The ports do not show which round hits that cycle on the repaired RTL, so a
  later change of the pipeline could move the hit out of the sixteen rounds while the case still passes.
* The ring agent predicts no error for a request that the ring side takes after a core reset of a few cycles
  but before it has seen that reset. The design answers such a request with ``ring_rsp_error``, as the
  specification allows for an interrupted request. disabled_pf_vfs therefore holds its core reset for 40
  cycles. After the other short core resets of the runs the first access waits behind the interrupted one or
  comes a few hundred cycles later.
* The upper end of the timeout window is not checked in the random runs, where the scoreboard still allows 2000 cycles (``TIMEOUT_LATE``).
* ``make bench-sim`` passes a run whose last line is BENCH PASS, and the simulator's run goes on after a failed
  RTL assertion, so an assertion that fails there is only printed. The RTL before the credit check's mend
  failed ``qm_keeps_fifo_credits`` twice in the simulator's cases run, which still passed. ``make bench`` and
  the sign-off command run Verilator, which stops at the first failed assertion.
* kept_word_reset runs one seed, two trials (ports 7 and 3, a memory write and an MSIX word, no kept
  completion), with the pin falling a quarter period after an edge and no other traffic. The bench's
  ``core_reset`` cannot drive a pin pulse shorter than 5 cycles, so a pulse under one cycle, which the
  specification also allows, is reached only by the assertion harness, whose internal reset of one cycle is
  shorter than any that the synchronizer gives. A word that the QM sends between the pin's fall and the fall of
  ``qm_in_ready`` never moved in the case, and the bench's claim that the reset clears such a word rests on
  reasoning. A kept memory read is not tested, since the specification gives its tag credit no rule.
* The credit assertion follows the kept word's port, not its data, so a QM that swaps the word for another
  word of the same port during the reset passes it. In kept_word_reset the bench's monitor catches that.
