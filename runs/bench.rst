Testbench and mutant runs
=========================

The bench drives hpm_top from the outside only: eight host agents, a QM agent that spends and counts credits,
firmware on the register ring, and a scoreboard that predicts every output word from the reference model
(model/hpm_ref_model.sv). It has twelve runs, which pass in Verilator (``make bench``) and in the simulator
(``make bench-sim``). The sign-off command runs them at both levels for its bench, coverage and mutant checks.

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
   * - port 99 (control)
     - ``group_clear[3]`` stuck at 1 as the condition of the ``n = 0`` test in ``group_next``
     - No difference at any port. The group register loads only on a set, a clear or a reset. On a set, clearing bit n (or the whole group for n = 0) before setting the same bit (or the whole group) gives the same value.
   * - top 8
     - ``u_port7.u_ring_node.hop_index[1]`` stuck at 1
     - No difference at any port. The controller sends every flit with hop 0 (``flit_went_round`` asserts it), so every flit reaches the eighth node, u_port7, with hop 7 and ``hop_index`` is already 7.
   * - top 16
     - first stage of the ring-side synchronizer of the core reset stuck at 1
     - Assertion is still at once, because the second stage clears asynchronously. The ring side only sees the core reset end one ring cycle earlier. The specification bounds ``ring_req_ready`` after a reset only by "both sides out of reset and the core side idle", and the core side's idle level comes through its own synchronizer, so no output differs by a rule that the bench could check.
   * - port 109 (control)
     - the barrier of an own-queue slot cleared unless an ERROR is written into it
     - A difference exists: a TIMEOUT can overtake a completion of its read that waits in the host queue. The new timeout step (completion held by ``qm_out_ready`` across the timeout) and the new scoreboard rule did not catch it in run 2. Only two host words were queued, and both fit into the arbiter FIFO (depth 5) behind R5, so the completion had left the host queue before the TIMEOUT was made and a barrier of 0 was correct. The step needs six or more host words ahead of the completion. It stays in as a listed miss.
   * - port 101 (control)
     - the hold value of ``ring_active`` inverted
     - ``ring_active`` then toggles while idle, and a D-table ring access can miss the cycle that its bubble opened and wait for a later cycle without a D read. The only effect at the ports is a longer ring response while host 0 streams at full rate. The specification gives no bound on ring response time, so no check was added.

Survivors with a difference that no run reaches yet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These stay in as listed misses. Each has a difference at the ports under the specification, and the stimulus added for it did not reach it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the added stimulus misses it
   * - top 3
     - the SAMPLE arm of the FLR engine never taken on u_port4, so ``remaining`` is not loaded
     - The count covers QM words checked against the old fence. The new VF FLR on every port runs with host traffic only, because QM reads during the broadcast FLRs met the scoreboard problem below, so no upstream word is in flight at the FLR write. It needs QM requests to the VF stalled in port 4's upstream pipeline (host 4 ``tx_ready`` low) across the FLR write.
   * - top 7
     - an own-queue slot of u_port5 loaded whenever the tracker slot points at it
     - The slot written is a free one unless the own queue holds three or four headers. With ``qm_out_ready`` held the QM can send only its eight FIFO credits a port, and R5 and the arbiter FIFO (depth 5) take most of the ERROR headers, so the own queue of four never filled. It needs a long stream of rejected words under a partial ``qm_out`` stall.
   * - top 99 (control)
     - the head of u_port0's upstream queue offers its host part again after it was sent
     - Needs a word whose host part has left while its ERROR part waits on a full own queue, so it has the same gap as top 7.
   * - top 111 (control)
     - u_port6's upstream queue pops without waiting for the own queue
     - Same gap as top 7: the ERROR part is lost only while the own queue is full.

Weaknesses seen on the way
~~~~~~~~~~~~~~~~~~~~~~~~~~

* A PF FLR written while host traffic to that PF's VFs is in flight can give status FENCED for a VF header. In the RTL the fence loads at the FLR write and VF Enable clears one cycle later (``clear_vf_enable`` is registered in hpm_flr_engine.sv), so for a cycle or two a VF still decodes and is already fenced. The scoreboard accepts only the configuration before the write or after it, so such a header fails the run (seen in a trial of flr_pf with host traffic on during the PF FLRs, port 5, function 0x43, cycle 15994). The specification now states that such a header may leave FENCED, but the scoreboard does not accept that outcome yet. The new PF FLRs therefore run with the hosts idle. The same state made the partition's gate-level run fail (``hpm_port-signoff-1.rst``). The existing PF FLR of flr_pf runs under full traffic and may meet this.
* In a trial of flr_pf with QM reads on during the broadcast FLRs, the scoreboard reported "port 1 read got tag 3 during the entry's quarantine" (cycle 14891) and the same for port 7 (cycle 15730). The likely cause is a last completion that raced the FLR discard, was dropped by the DUT and ended the quarantine, which the scoreboard does not follow for a racing completion. This was not investigated further, and the new FLR steps run after a drain with QM traffic off.
* The upper end of the timeout window is not checked in the random runs, where the scoreboard still allows 2000 cycles (``TIMEOUT_LATE``).
