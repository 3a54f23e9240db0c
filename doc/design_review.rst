Solwezi-HPM design review
=========================

The plan was reviewed before any design work, from the requirements and the
plan alone. Each row gives a failing case that the review showed, its
severity, the fix now in the design (or the reason for none) and the runs
that check it. A fault found more than once is listed once. Rows N1 to N8 are
the minor notes.

Testbench runs are named by their ``+test`` value. All twelve of them
(``workload``, ``one_port``, ``latency``, ``host_stall``, ``random_stall``,
``flr_vf``, ``flr_pf``, ``timeout``, ``resets``, ``registers``,
``reset_access`` and ``cases``) passed in the sign-off bench checks of both
levels of release 1.1 (partition sign-off run 6, top sign-off run 5), and
the partition is tested at the top as it stands (``u_port0``). Layout runs
are named as in ``runs/runs.rst``, which holds their results. A check that
has not been run yet is marked as planned, with the run that will make it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Checked by
   * - 1
     - One host sends back to back. The credit loop from R5 through the
       spine stage and the arbiter FIFO back to R5 is 5 to 6 cycles against
       a FIFO of about 4, so the port runs at 4/6 of a word per cycle. The
       loop from the QM to the partition fails the same way.
     - serious
     - Every FIFO is as deep as its credit round trip counted register by
       register, with the spine stage and R5 as storage. The count gives 5 at
       the arbiter and 8 in the partition.
     - ``one_port`` (host 0 alone, and the QM to port 0 alone), 1000 words
       per kcycle each way
   * - 2
     - ``qm_in_ready`` fell when the addressed port had no room. That is a
       combinational pin-to-pin path of about 161 ps, and a host holding
       ``host5_tx_ready`` low stops traffic to all eight hosts.
     - serious
     - The QM holds per-port credits, returned in the ``qm_out`` sideband or
       in a credit-only word. ``qm_in_ready`` is registered and falls only in
       reset.
     - ``host_stall`` (host 3 stalled while the other seven keep full
       rate). The Liberty models of release 1.1 (views run 5) hold only
       register arcs at both levels, none from an input to an output, and
       top sign-off run 5 passed its timing after routing.
   * - 3
     - PCIe deadlock. Host 0 withholds non-posted credit, a DMA read blocks
       port 0's upstream head, MMIO read completions wait behind it, the QM
       stops taking host requests, and host 0's DMA completions wait behind
       those.
     - serious
     - Each port stays in order. The host controller keeps per-class queues,
       so its ready is low only for a bounded time. The QM reserves space for
       completions and never makes ``qm_out_ready`` wait on ``qm_in``. The
       interface specification states both rules.
     - ``random_stall``. The message model finds no deadlock under these
       rules (``make model``), but it has no host requests, so the MMIO
       completions of this case are outside it.
   * - 4
     - An FLR or a timeout frees entry 5, the QM reuses tag 5 for another
       VF, and the old completion arrives and goes to the wrong VF. A core
       reset restarts tags that the host still owes.
     - serious
     - Ended entries stay in quarantine until the last late completion of
       the read arrives (and is dropped) or the quarantine time passes. The
       protocol models showed that ending it on the first part of a split
       completion is not enough. Every entry starts in quarantine after a
       core reset, and that quarantine counts no tick until firmware has
       written TICK and QUARANTINE. Completions are checked against the
       entry's routing ID and function.
     - ``flr_vf`` and ``timeout`` (late completions after tag reuse),
       ``resets`` (core reset in mid-traffic), ``cases``
       (``tests/cases/late_split_completion.rst``)
   * - 5
     - Entry 5 times out at R4 while its last completion, read at R1, is in
       flight, so the QM gets two final headers and one credit too many. The
       same happens with an FLR discard.
     - serious
     - An entry ends only at R4. Timer and FLR ends are posted into the R4
       slot, and R4 forwards its write to every copy in flight (R1, R2, the
       SRAM stage and R3). The tracker pipeline model showed that forwarding
       to R1 and R2 alone still gives two final headers.
     - Tracker pipeline model, ``flr_vf`` (FLR racing completions),
       ``timeout`` (completions timed around the timeout tick), ``cases``
       (``tests/cases/tracker_collision.rst``)
   * - 6
     - Error, timeout, FLR discard and FLR done headers had no way into R5
       beside host traffic, and their demand could reach two words per
       cycle.
     - serious
     - A queue of four of the partition's own headers enters R5 ahead of
       host traffic. A unit stalls while the queue is full. TIMEOUT,
       FLR_DISCARD and FLR_DONE wait for the host words that had already
       reached R4 when they were queued, which the protocol models showed to
       be needed.
     - ``flr_pf`` (PF FLR with every entry out, 24, under full host
       traffic), ``cases`` (``tests/cases/own_header_order.rst``)
   * - 7
     - A ``ring_clk`` reset alone while write W1 is in flight. W2 is accepted
       after the reset and takes W1's late acknowledge, so W2 is reported
       done but never executed. A short core reset can pass unseen by the
       ring side.
     - serious
     - Each side sees the other's reset through a synchronizer that asserts
       at once. ``ring_req_ready`` stays low until both sides are out of
       reset and idle, and a sequence bit discards a stale acknowledge.
     - ``resets`` (each reset alone during a ring access, then an access in
       the first cycle after it)
   * - 8
     - After a PF FLR the fence dropped while the function's enables in the
       SRAM stayed set, so a queued read made DMA with the old VF's
       requester ID.
     - serious
     - The fence stays until a ring write clears it, firmware rewrites the
       entries first, and a PF FLR clears that PF's VF Enable.
     - ``flr_pf`` (requests to the PF and its VFs before and after the
       fence is cleared)
   * - 9
     - With ``core_clk`` on the east edge the pin is 631 um from
       ``u_port0``'s clock pin. That is about 350 ps of buffered M6, and
       insertion would reach 610 to 650 ps with the derate.
     - serious
     - ``core_clk`` enters in the middle of the south edge. The farthest
       partition clock pin is then about 490 um away at the outline of run
       hpm_top-M (430 um on the first outline).
     - ``make flat-timing`` on the routed layouts of release 1.1: 558.1 ps
       of insertion and 72.8 ps of skew at SS, against 600 and 100.
   * - 10
     - The ring hop from ``u_port3`` to ``u_port4`` was about 656 um, with
       about 255 ps left for the wire.
     - serious
     - The south row is mirrored about the y axis and the north row about
       the x axis, so the ring snakes and no hop is longer than the crossing
       of the spine channel.
     - Run hpm_top-M met setup on every path at placement (worst +61.5 ps,
       ideal clocks). After routing, top sign-off run 5 and flat timing of
       release 1.1 met setup (+59.4 and +41.5 ps at SS).
   * - 11
     - A spine channel of 100 um gives about 2,520 usable tracks against
       about 2,800 wires at its east end.
     - serious
     - Channel of about 116 um, 116.64 um at the supply pitch, and a top of
       741.64 x 359.10 um.
     - Global-route estimate after placement without overflow in run
       hpm_top-M (tightest gcell 120%). Detailed routing of the top without
       violations from run hpm_top-Q on; top sign-off run 5 passed its
       routing check.
   * - 12
     - The top's structure alone (spine flops, FIFOs, QM registers, 2,592
       port buffers and read muxes) is about 13,000 cells before the tree and
       repairs, so 16,000 cells is out of reach.
     - minor
     - The top's size is counted at synthesis and corrected in the plan.
       With the partitions as black boxes synthesis gave 18,253 cells and
       9,294 registers, against the estimate of 16,000.
       ``TRACKER_ENTRIES`` sets only the partition.
     - Synthesis of each level (partition 00:26, top 00:20), and the cell
       count of each top run (40,047 with 11,084 tap cells in run
       hpm_top-M)
   * - 13
     - The latency was counted as eight, but R0 to R5 alone is six cycles.
     - minor
     - The recount gives six cycles in the partition, one in the spine stage
       and one through the arbiter (bypassing an empty FIFO) into the QM
       output register, eight in all.
     - ``latency``, which measured 8 cycles
   * - N1
     - A PF with one BAR and one VF BAR cannot decode a second aperture, and
       the QM cannot tell which BAR a request hit.
     - minor
     - Two PF BARs and two VF BARs per PF, and the BAR number goes to the QM
       in the sideband.
     - ``workload`` and ``registers`` (requests to PF BARs and VF
       apertures)
   * - N2
     - A rejected write dropped whole leaves its payload unpaired, so every
       later payload of the port meets the wrong header.
     - minor
     - Rejected headers with payload are forwarded with the discard flag,
       because payload is paired by order outside the block.
     - ``registers`` (discard-flagged words)
   * - N3
     - A gated register whose enable is low during reset keeps its old value
       after the reset.
     - minor
     - Every clock-gate enable includes the reset.
     - ``resets`` (classifier, tracker and fence registers read back after a
       core reset). The four-state runs of ``make sim-checks`` on the final
       netlists of both levels passed in the release run of 1.1.
   * - N4
     - A completion whose tag is at or above the entry count indexes past
       the tracker. With 48 entries, tags above 31 need extended tags.
     - minor
     - Such completions are dropped and counted, and 48 entries need the
       Extended Tag Field Enable of every function. The design uses 24.
     - ``timeout`` (tags beyond the entries and foreign requester IDs),
       ``registers`` (dropped completions counted)
   * - N5
     - An aperture slot or routing ID beyond NumVFs decodes a VF that does
       not exist.
     - minor
     - NumVFs bounds every aperture and routing-ID range.
     - ``registers`` (classification limits) and ``random_stall``
       (unmatched headers)
   * - N6
     - A device address at or above 2^44 passes the window compare of the
       44-bit page numbers.
     - minor
     - Addresses that reach 2^44 are rejected with WINDOW.
     - ``registers`` (window limits and 2^44)
   * - N7
     - The macros ask 50 ps of hold at every corner, and the hold buffers on
       their inputs (about 1,000 cells) were missing from the partition's
       estimate.
     - minor
     - A 2.16 um strip in front of each macro's pin edge leaves room for
       them.
     - Run hpm_port-Y placed 37,401 cells after hold repair, 519 of them hold
       buffers; partition sign-off run 6 met hold at FF with +11.8 ps.
   * - N8
     - A mirrored partition's M6 straps miss the top's M8 straps, so the
       stacked vias do not land and that copy is unpowered.
     - minor
     - The partition's M6 straps are symmetric about both centre lines and
       share the M8 pitch.
     - Top sign-off run 5 passed its grid and IR checks after routing
       (1.84% on VDD, 1.76% on VSS, against 2.0%).

Changes after the first review
------------------------------

Later changes to the architecture get the same review, from the
requirements, the plan and the change alone.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Checked by
   * - A1
     - The first synthesis of the partition kept 7,980 registers before the
       tracker was written, and the tracker adds about 1,000 to 1,500. Four
       chains of at most 1,600 flops hold 6,400, so no stitching of four
       chains meets the chain limit.
     - serious
     - Eight chains per partition, chains 8p to 8p+7 on ``u_port{p}``, and
       the top's own chains move to 64 to 71. The scan ports grow to
       ``scan_in[71:0]`` and ``scan_out[71:0]``. Eight chains hold 12,800
       flops, against 10,419 at 24 entries and 11,004 at 32.
     - ``make check-floorplan`` in run hpm_port-K (eight chains of 1,302 to
       1,303 flops) and ``make check-floorplan-top`` in run hpm_top-M (9,286
       flops on chains 64 to 71). The scan shift runs of ``make sim-checks``
       shifted through every chain of the final netlists in the release run
       of 1.1.

Second review of the plan
-------------------------

A second reading of the plan against the requirements raised five more
cases. Each got a directed test in the bench, run on the design as it stood,
and the two that failed were fixed in the design. The scenarios are in
``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Checked by
   * - B1
     - A tracker entry is read at R1 and written at R4, so the headers
       behind a completion hold stale copies. Two completions of one read in
       successive cycles could both count down from the same remainder and
       never end the read, and a timeout that takes the R4 slot behind a
       last completion could give the QM two final headers.
     - serious
     - Already handled. An entry keeps no remaining byte count, because each
       completion is the last by its own Byte Count and Length. A completion
       takes the R4 slot ahead of a timeout, and R4's write is forwarded to
       R1, R2, the SRAM stage and R3.
     - ``cases`` (``tracker_forwarding.rst``: two and four completions in
       successive cycles, and the last completion behind a timeout at each
       of the 16 tick phases), and ``tracker_collision.rst``
   * - B2
     - A read answered by four completions times out. If the first late
       completion ended the quarantine, a new read could take the tag and
       receive the old read's second completion as its data.
     - serious
     - Already handled. Only a last completion, or the QUARANTINE-th tick,
       ends a quarantine.
     - ``cases`` (``late_completions_four.rst``, extending
       ``late_split_completion.rst`` to four parts)
   * - B3
     - Payload travels outside the block and is paired with headers by
       order. A dropped host completion with payload was removed in the
       partition while its payload stayed, so every later payload of the
       port was paired with the wrong header.
     - serious
     - Fixed. A dropped completion with payload goes on to the QM in its
       place as COMPLETION with status UNMATCHED, the discard flag set and
       ``final`` clear. One without payload is still removed.
     - ``cases`` (``dropped_payload.rst``: late, out-of-range tag and
       requester ID mismatch), ``timeout``, ``flr_pf``
   * - B4
     - A core reset alone clears the partition FIFOs and the tracker, while
       the QM still holds credits and open reads. Credits could be lost or
       granted twice, and open reads never end.
     - serious
     - Already handled in the specification. While ``qm_in_ready`` is 0 the
       QM zeroes its credits and ends its open reads. After the reset the
       block grants 8 FIFO credits per port and one tag credit per entry as
       it leaves quarantine.
     - ``cases`` (``core_reset_credits.rst``: full FIFO, ten open reads)
   * - B5
     - The reset synchronizers asserted their outputs at once into
       registers with synchronous resets, so the reset's fall was untimed
       data at their D pins and could clear some address bits of a table
       write but not others. A short core reset could also end before the
       ring side of the ring controller had seen it, and the core side then
       started the interrupted ring access again.
     - serious
     - Fixed. Each synchronizer has two plain stages behind its two
       asynchronous-clear stages, so every internal reset falls and rises
       on a clock edge. After a core reset the ring controller's core side
       waits until the ring side has seen the reset and left it.
     - ``cases`` (``reset_table_write.rst``: core and ring resets at several
       points inside a cycle during table writes), ``reset_access``
       (register and FLR writes interrupted by a core reset), ``resets``,
       and the timing of the reset nets in every sign-off run
