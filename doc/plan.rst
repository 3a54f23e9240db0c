Solwezi-HPM plan
================

Solwezi-HPM sits between the eight PCIe host controllers of the NIC and its
queue manager (QM). Every host sees its own SR-IOV functions. A header from a
host is classified to one of that host's functions, the function is looked
up, and the header goes on to the QM. A header from the QM is stamped with
the host's requester ID and checked against the function's DMA window, MSI-X
vectors are remapped, and device reads are tracked until their completions
return. Payload travels beside the block and never enters it.

The process is ASAP7 and the sign-off corner is SS (0.63 V, 100 C) at
1.06 GHz, which is an SDC period of 943 ps. What is seen at the ports and
registers is stated in the Solwezi-HPM interface specification, and we do not
repeat it here.

Design
------

The block is hardened in two levels. The partition ``hpm_port`` serves one
host port. It is hardened once and placed eight times, as ``u_port0`` to
``u_port7``, and the eight copies are identical (a partition learns its port
index from the hop count of the register ring, so no pin is tied). The top
``hpm_top`` holds the partitions and the logic that they share.

.. list-table:: Partition units
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Job
   * - Header classifier
     - ``hpm_classifier``
     - Maps a host header to a function index. Memory requests are matched
       against the PF BARs and VF BAR apertures, ID-routed headers against
       the routing IDs.
   * - Function-table lookup
     - ``hpm_function_table``
     - 256 entries of 128 bits on four 128x64 macros.
   * - DMA window check
     - ``hpm_window_check``
     - Stamps device requests with the function's requester ID and rejects
       addresses outside the window.
   * - MSI-X vector remap
     - ``hpm_msix_remap``
     - Maps a function's vector to the host's vector through 512 entries.
   * - Completion tag tracker
     - ``hpm_tag_tracker``
     - Holds ``TRACKER_ENTRIES`` outstanding device reads. The host tag is the
       entry index.
   * - Function-level reset engine
     - ``hpm_flr_engine``
     - Fences and drains one VF, or a PF with all its VFs.
   * - Own-header queue
     - ``hpm_own_queue``
     - Holds the partition's error, timeout and FLR headers ahead of R5.
   * - Ring node
     - ``hpm_ring_node``
     - Reads and writes the partition's tables and registers.

.. list-table:: Top units
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Job
   * - Spine
     - ``hpm_spine_stage``
     - One register stage on each of the 16 buses (8 up, 8 down), so every
       port sees the same latency.
   * - Request arbiter
     - ``hpm_arbiter``
     - Round robin over the eight up buses into the QM output register, one
       word per cycle.
   * - Completion return
     - ``hpm_completion_return``
     - Routes each QM input word to the port named in its sideband.
   * - Register-ring controller
     - ``hpm_ring_ctrl``
     - Crosses ring requests from ``ring_clk`` to ``core_clk`` and runs the
       ring through the partitions.
   * - Reset synchronizers
     - ``hpm_reset_sync``
     - One per clock domain, held inactive by ``test_mode``.

Function numbering and VF BAR apertures follow the PCI-SIG seminar "PCIe I/O
Virtualization", sections "Endpoint Impact" and "SR-IOV 1.1:
Editorial/Terminology". A port has four PFs with up to 63 VFs each, so an
8-bit function index covers every function of a port.

Normal operation
----------------

Host to QM
~~~~~~~~~~

One pipeline carries host requests and completions in arrival order. The
128-bit function entry is split into two 64-bit words, one per direction. The
downstream word sits on banks D0 and D1, the upstream word on banks U0 and
U1, and bit 7 of the function index selects the bank. The two pipelines
therefore never contend for a macro. A ring access to a table takes one cycle
from the pipeline that owns its word.

.. list-table:: Downstream pipeline
   :header-rows: 1
   :widths: 10 14 76

   * - Cycle
     - Register
     - Work
   * - 0
     - R0
     - Host-port input register
   * - 1
     - R1
     - Decode, PF BAR and VF aperture compares, routing-ID compare, tracker
       entry read by tag
   * - 2
     - R2
     - Function index (aperture offset shifted by the VF BAR size), fence
       check
   * - 3
     - SRAM
     - R2 drives the D bank address and the macro samples it
   * - 4
     - R3
     - D word after the bank mux, registered at once
   * - 5
     - R4
     - QM header built (queue set, BAR number and offset, restored QM tag,
       status), tracker update
   * - 6
     - R5
     - Partition output register to the spine, shared with the own-header
       queue

The SRAM cycle is the tight one. The macro's read access is 218 ps, which we
take as 240 ps because the fakeram macros ship a typical view only and get a
10% derate. Of the 915 ps left after the 28 ps setup uncertainty, that leaves
about 675 ps for the 2:1 bank mux, the wire across the macro channel and the
setup of R3. The figure rests on the typical-only macro view, so it is an
estimate. At placement the partition's worst path was an input path from
``up_credit`` with +33.4 ps (run hpm_port-K), so the SRAM cycle had at least
that much.

QM to host
~~~~~~~~~~

A QM word waits in the partition's input FIFO, then reads the function's U
word and the window table, passes the window compare and, for a memory read,
takes a free tracker entry. An MSI-X write reads the remap table at the
function's vector base plus the vector number. The word then goes to the host
output register. This direction has no latency bound, but it must carry one
word per cycle.

Flow control and FIFO depths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both directions use credits, so that no port can stall another. A FIFO holds
full rate only when it is as deep as its credit round trip, which we count
register by register. Every register on the loop counts, the spine stages and
R5 included, because a word or a credit in them is still in flight.

.. list-table:: Partition to arbiter, one credit
   :header-rows: 1
   :widths: 10 35 55

   * - Edge
     - Register
     - Event
   * - 0
     - R5
     - Word loaded, one arbiter credit spent
   * - 1
     - Up spine stage
     - Word on the spine
   * - 2
     - QM output register or arbiter FIFO
     - Word taken by the arbiter, ``up_credit`` pulse registered in the
       east region
   * - 3
     - Down spine stage
     - Credit pulse on the spine
   * - 4
     - Partition credit counter
     - Credit counted
   * - 5
     - R5
     - Next word may use the returned credit

The loop is five cycles, so ``ARBITER_FIFO_DEPTH`` is 5. Credits return only
for words taken, so the words in R5, the spine stage and the FIFO never
exceed five and the FIFO cannot overflow. The arbiter takes a word whenever
its skid register beside the QM output register is empty, whatever
``qm_out_ready`` is, so ``qm_out_ready`` reaches only the two output
registers at the east edge. Words in those two registers have already sent
their credit back and are not part of the loop.

.. list-table:: QM to partition, one FIFO credit
   :header-rows: 1
   :widths: 10 35 55

   * - Edge
     - Register
     - Event
   * - 0
     - QM input register
     - Word moves on ``qm_in``, one FIFO credit spent at the QM
   * - 1
     - Down spine stage
     - Word on the spine
   * - 2
     - Partition input FIFO
     - Word written
   * - 3
     - First upstream register
     - Word popped, ``fifo_credit`` pulse registered
   * - 4
     - Up spine stage
     - Credit pulse on the spine
   * - 5
     - QM output register
     - Credit placed in the sideband of the word being loaded
   * - 6
     - (QM)
     - Word with the credit moves on ``qm_out``
   * - 8
     - QM input register
     - The QM may spend the credit again, after its turnaround of 2

The loop is eight cycles, so ``PORT_FIFO_DEPTH`` is 8. The count holds
because the arbiter lets a credit pulse from the spine leave in the word that
the QM output register loads next. A per-port counter in front of the pick
would add a cycle, and a single port would then run at 8/9 of full rate. The
count also needs the partition to pop its FIFO in the cycle after a write.
Both loops are counted the same way in the top's RTL. The testbench runs
``+test=one_port`` and ``+test=workload`` measure the result, and in the
sign-off bench check of ``hpm_top`` on 20 December each printed 1000 words per
kcycle in both directions (``port_rx_per_kcycle``, ``port_tx_per_kcycle``,
``qm_out_per_kcycle`` and ``qm_in_per_kcycle``).

The tracker entries are credits as well. The QM holds one tag credit per
entry, and the block returns it when the entry becomes free again, or at once
for a read that it rejects and that therefore never took an entry. The rules
that the host controller and the QM must keep are in the interface
specification, sections "Flow control" and "Ordering".

Latency
~~~~~~~

The specification's bound is 10 cycles from the host-port input register to
the QM output register, without contention. We count six cycles in the
partition (R0 to R5), one in the spine stage and one through the arbiter into
the QM output register. The arbiter bypasses a port's FIFO when it is empty,
so that is 8 cycles and leaves 2 cycles of margin. The testbench run
``+test=latency`` measures it from the ports and gave 8 cycles
(``lookup_latency_cycles``) in the sign-off bench check of ``hpm_top`` on 20
December.

Register ring
~~~~~~~~~~~~~

The ring is a ``core_clk`` pipeline of 62 bits and a valid: address 23:0,
data 55:24, write 56, response 57, error 58 and hop count 61:59. The
controller sends each flit with hop 0, and each partition passes it on with
the hop count raised by one. It leaves the
controller to ``u_port3``, runs west through the south row to ``u_port0``, crosses the spine channel to
``u_port4``, runs east through the north row to ``u_port7`` and returns to the
controller. A partition takes its port number from the hop count h of the
flits that reach it: 3 - h for h below 4, else h. Ring outputs are registered in each partition, so a hop is one
register-to-register path and the longest hop is the crossing of the spine
channel.

Special cases
-------------

The partition makes headers of its own (errors, completion timeouts, FLR
discards and FLR done). They wait in a queue of four and enter R5 ahead of
host traffic, which waits meanwhile in a host queue of eight between R4 and
R5. A TIMEOUT, FLR_DISCARD or FLR_DONE header is the exception. It takes a
barrier when it is queued, the count of host words between R4 and R5 at that
moment, and leaves only after that many host words have loaded into R5. A
completion of the same read can therefore never arrive at the QM after its
final header. Host words keep passing a header that waits for its barrier,
because the port would otherwise stop for good. A unit that would overflow
the queue stalls, and ``host{h}_rx_ready`` falls for those cycles.

A tracker entry ends in one place only, stage R4. The timer and the FLR
engine post their ends into the R4 slot when it is free, and R4 forwards its
write to every copy of the entry in flight (R1, R2, the SRAM stage and R3).
The candidates for a posted end are registered for timing, so each is posted
only if its reason still holds in the cycle of the post: a discard while the
scan runs, an expiry unless TIMEOUT or QUARANTINE was written at the last
edge.
A completion, a timeout and an FLR discard therefore cannot both end the
same read. An entry ended by a timeout or an FLR discard stays in quarantine
until the last completion of its read arrives or the quarantine time passes,
because the host may still return the old tag. An earlier part of a split
completion is dropped and leaves the quarantine as it is. After a core reset
every entry starts in quarantine, and that quarantine counts no tick until
firmware has written TICK and QUARANTINE again, because the hosts still
answer the reads that the reset ended and only firmware knows how long they
take.

An FLR sets the fence of the functions it covers, drains the pipelines and
the tracker of them, and sends FLR done to the QM. The fence is a registered
256-bit vector in the FLR engine, checked at one stage per direction (R2 in
the downstream pipeline), with a registered copy per region to kill words in
flight. FLR done is queued only after a fixed wait from the FLR write, so
that every word that was in R0 to R3 at the write has reached R4 and is
counted by the barrier. The fence stays set until firmware clears it over
the ring.

Resets and modes
~~~~~~~~~~~~~~~~

ASAP7 scan flops have no asynchronous reset, so every register has a
synchronous reset or none, except the first two stages of each reset
synchronizer. Each top reset pin feeds a synchronizer of four stages: two
with an asynchronous clear catch a pulse however short, and two plain stages
register it again, so that the internal reset both asserts and releases on
an edge of its clock and every register sees it as timed data (it asserts
two or three edges after the pin falls and releases four edges after the pin
rises). Each side of the ring controller sees the other side's internal
reset through one more such synchronizer. The partition takes its reset,
already synchronized, through a pin and registers it first, like every other
input, so its flops enter and leave reset one cycle after the top's. What a reset of one
domain alone does at the ports is in the interface specification, section
"Resets". The SRAM contents survive a reset.

In the ``scan`` mode ``test_mode`` and ``scan_en`` are held at 1, both
clocks run at 10 ns, the clock gates are forced open through their test input
and the internal resets are held inactive.

Scan
~~~~

Every flop is on a chain except the sixteen reset synchronizer flops at the
top (four for each reset pin and four for each side's view of the other's
reset in the ring controller). Chains stay within one clock domain and
hold at most 1,600 flops. Flops are swapped for scan flops after the
floorplan and stitched by location after the first global placement.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 16 14 30 40

   * - Chains
     - Where
     - Domain
     - Flops per chain
   * - 8p to 8p+7
     - ``u_port{p}``
     - ``core_clk``, eight chains per partition
     - 1,305 to 1,306 (run hpm_port-AA)
   * - 64 to 70
     - top
     - ``core_clk``
     - 1,313 to 1,314 (run hpm_top-U)
   * - 71
     - top
     - ``ring_clk``
     - 98 (run hpm_top-M)

The first synthesis of the partition, with the tracker not yet written, kept
7,980 registers, and the first plan had four chains per partition, which hold
only 6,400 flops. The change to eight went through the design review (row A1
of the review table). Eight chains hold 12,800 flops, against 10,419 in the
24-entry partition and 11,004 at 32 entries. The count at 48 entries has not
been measured. The top's 9,306 registers are listed by unit under "Top cell
count" below. Without the 98 ``ring_clk`` registers and the 16 reset
synchronizer flops, 9,192 are left for the seven ``core_clk`` chains. The floorplan and
scan check (``make check-floorplan`` and ``make check-floorplan-top``) passed
on both placements, and ``make sim-scan-port`` and ``make sim-scan-top``
shift a pattern through every chain of the routed netlists (92,642 flops at
the top, run hpm_top-U).

Clock gates
~~~~~~~~~~~

Clock gates are instantiated through ``hpm_clock_gate`` on wide registers
that load rarely. In the partition these are the classifier registers, the
tracker entries and the fence vector (89 gates in the 24-entry netlist). At
the top every arbiter FIFO entry, every spine stage and the skid register
load through a gate of their own (57 gates), which saves the enable
multiplexers. Each enable includes the reset, so gated registers are
cleared. The test input is ``test_mode``. Clock-domain crossings go through
``hpm_sync`` and the ring handshake only.

Protocol models
---------------

Tag reuse, late completions, the FLR drain, the credits and a core reset all
meet in the tracker and the own-header queue, where a testbench finds a bad
interleaving only by chance. Two Murphi models explore these interleavings
exhaustively. They are described in "Protocol models"
(``model/murphi/README.rst``). The message model lets the QM, the partition,
its host and firmware act in any order. The tracker pipeline model steps the
tracker, the own queue and the FLR engine one clock cycle at a time, in the
order of the RTL. Both check at the QM that every completion belongs to an
outstanding read and carries that read's data, that every read gets exactly
one final header, and that FLR_DONE comes after the final header of every
read it covers. They also check that no credit is returned beyond its FIFO or
the free entries, and, as a liveness property, that from every state every
read can still end and every credit come home.

The models are kept at the smallest size at which requests collide: two
tracker entries, two QM tags so that a tag is reused, and queues of one or
two words (the own queue has two places against four in the RTL). ``make
model`` explored 4,804,036 states of the message model in 99 s and 176,863
states of the pipeline model in 80 s, without an error. ``make model-faults``
turns each of the 30 rules of the two models off in turn, and every
such model reported an error. Neither target runs in CI.

Five of those errors were real findings, because the first text of the
specification or of this plan allowed the broken behaviour. Each one changed
the specification or the RTL and became a test scenario. The testbench run
``+test=cases`` replays all five scenarios, and it passed in the sign-off
bench check of ``hpm_top`` on 20 December.

.. list-table:: Findings of the protocol models
   :header-rows: 1
   :widths: 38 32 30

   * - Finding (model rule)
     - Change
     - Scenario
   * - The first part of a split completion of a timed-out read ended the
       quarantine, so the second part reached the next read on that entry
       (``LAST_ENDS_QUARANTINE``, both models).
     - Only the last completion ends a quarantine. Specification, "Tag
       tracker".
     - "A late split completion after a timeout"
       (``tests/cases/late_split_completion.rst``)
   * - A TIMEOUT header overtook a completion of its read that was waiting
       for R5, so the QM saw the final header first and then old data under
       a tag that it may have reused (``OWN_BARRIER``,
       ``BARRIER_COUNTS_R4``). FLR_DISCARD did the same, and FLR_DONE
       against a final completion. Holding all host words behind a waiting
       own header stopped the port (``BARRIER_BYPASS``).
     - TIMEOUT, FLR_DISCARD and FLR_DONE wait for their barrier, and host
       words pass them meanwhile. Specification, "The partition's own
       headers" and "Ordering".
     - "Own headers against completions in the host queue"
       (``tests/cases/own_header_order.rst``)
   * - A read rejected with FENCED, UNMATCHED, DISABLED or WINDOW never took
       an entry, so its tag credit never came back, and after
       ``TRACKER_ENTRIES`` rejections the QM could send no more reads
       (``REJECT_RETURNS_TAG_CREDIT``, liveness).
     - A rejected read returns its tag credit, except one rejected with
       NO_ENTRY. Specification, "Flow control".
     - "Tag credits of rejected reads"
       (``tests/cases/rejected_read_credit.rst``)
   * - FLR_DONE overtook a host request that was in R0 or R1 at the FLR
       write, because the drain waited only for words past the fence check
       (``FLR_WAITS``).
     - The FLR engine waits a fixed time before it queues FLR_DONE, and the
       barrier covers the rest. Specification, "Function-level reset",
       step 2.
     - "FLR_DONE after the words that were in the partition at the FLR
       write" (``tests/cases/flr_done_order.rst``)
   * - With R4's write forwarded to R1 and R2 only, a completion in the SRAM
       stage or in R3 ended its entry a second time after a timeout
       (``FORWARD_SRAM_STAGE``, ``FORWARD_R3``).
     - R4 forwards to all four copies. Nothing changes at the ports.
     - "A completion meets a timeout in the tracker pipeline"
       (``tests/cases/tracker_collision.rst``)

Some cases are outside the models, and only the testbench sees them. The
message model has no host requests and no cycle timing, and its QM tags
carry no generation count. Its QM moves each word into the FIFO in the step
that sends it, so a word that the QM keeps offering through a core reset is
seen only by the completion return's credit assertion and the testbench
(``tests/cases/kept_word_reset.rst``). The pipeline model has one function, at most one
FLR and one host request in flight, and no read that the host never answers.
The liveness property says that the quiet state can always be reached, not
that it will be. That a timeout or FLR discard waiting for the R4 slot is
never starved therefore rests on the one-cycle ``host{h}_rx_ready`` bubble
after 16 cycles of waiting, which is argued but not model-checked.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 20 8 20 26

   * - Table
     - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - Function table, 256 x 128
     - ``fakeram7_128x64``
     - 4
     - 16.72 x 21.60
     - 4 x 361.2 = 1,444.6
   * - Window table, 256 x 64
     - ``fakeram_256x64``
     - 1
     - 16.72 x 42.00
     - 702.2
   * - MSI-X remap, 512 x 32
     - ``fakeram7_256x32``
     - 2
     - 8.36 x 42.00
     - 2 x 351.1 = 702.2
   * - Partition
     -
     - 7
     -
     - 2,849

That is 56 macros in all. Each sits behind a wrapper (``hpm_sram_128x64``,
``hpm_sram_256x64``, ``hpm_sram_256x32``), and simulation uses the project's
own behavioural models of the three macros.

The memory release withdrew the 256x128 shape that the function table was
first planned on. The table is rebanked on four 128x64 macros as described
above, which gives seven macros per partition instead of four. The build
makes its own copy of the installed ASAP7 platform with a committed script
(``scripts/make_platform.sh``, run by ``make kit``), which removes every view
of ``fakeram_256x128`` from the copy. Synthesis and layout read only that
copy, so any use of the withdrawn shape fails synthesis. ``make kit-test``
shows that failure on a small test design.

Sizes
-----

Planned size
~~~~~~~~~~~~

The requirements put the block at about 208,000 placed cells, 24,000 in each
partition and 16,000 at the top, with ceilings of 48,000 and 32,000. Both
levels came out well above those estimates, so we restate the plan from the
registers that the structure needs, which set the cell count closely.

``scripts/unit_sizes.py`` elaborates the RTL and adds up the register bits
that each unit declares, widths times depths, with parameters and generate
loops resolved. It then reads the synthesized netlist, where every register
keeps its RTL name, and counts every other cell with the unit whose
registers, clock gates or macros it feeds. A cell that feeds several units is
split evenly between them (about 2,000 cells in the partition and 540 at the
top), and one that feeds only output ports or partition pins goes with the
units that drive it. Macros have a column of their own and are included in
the cells of these two tables, but not elsewhere. The partition's table is its output for the netlist of release 1.1
(run hpm_port-U, 33,274 cells besides the macros), and the top's for the
netlist of 10:03 on 20 December (18,323 cells besides the partitions), which
release 1.1 leaves unchanged. Both are synthesized from the frozen RTL. A unit used more than once is one row, and clock gates and SRAM
wrappers are counted in the unit around them. The partition's table is
printed by ``python3 scripts/unit_sizes.py --rst --design
designs/hpm_port.json --netlist build/syn/hpm_port/hpm_port.v --work
build/units``, and the top's by the same command for ``hpm_top`` with
``--black-box build/syn/hpm_port/hpm_port.v``. The script needs Yosys with its
SystemVerilog front end (``read_slang``).

.. list-table:: hpm_port by RTL unit, written by scripts/unit_sizes.py
   :header-rows: 1

   * - Unit
     - Instances
     - Register bits in the RTL
     - Registers after synthesis
     - Clock gates
     - Macros
     - Other cells
     - Cells
     - Cells per register
   * - ``hpm_sync_fifo``
     - 3
     - 3,472
     - 3,472
     - 0
     - 0
     - 5,062
     - 8,534
     - 2.46
   * - ``hpm_classifier``
     - 1
     - 1,578
     - 1,578
     - 57
     - 0
     - 5,389
     - 7,024
     - 4.45
   * - ``hpm_upstream``
     - 1
     - 1,527
     - 1,527
     - 0
     - 0
     - 2,927
     - 4,454
     - 2.92
   * - ``hpm_downstream``
     - 1
     - 1,286
     - 1,275
     - 0
     - 0
     - 3,013
     - 4,288
     - 3.36
   * - ``hpm_tag_tracker``
     - 1
     - 1,155
     - 1,155
     - 24
     - 0
     - 3,049
     - 4,228
     - 3.66
   * - ``hpm_own_queue``
     - 1
     - 668
     - 612
     - 4
     - 0
     - 1,222
     - 1,838
     - 3.00
   * - ``hpm_flr_engine``
     - 1
     - 311
     - 311
     - 4
     - 0
     - 991
     - 1,306
     - 4.20
   * - ``hpm_ring_node``
     - 1
     - 261
     - 261
     - 0
     - 0
     - 634
     - 895
     - 3.43
   * - ``hpm_function_table``
     - 1
     - 130
     - 130
     - 0
     - 4
     - 233
     - 367
     - 2.82
   * - ``hpm_window_check``
     - 1
     - 64
     - 64
     - 0
     - 1
     - 83
     - 148
     - 2.31
   * - ``hpm_msix_remap``
     - 1
     - 33
     - 33
     - 0
     - 2
     - 112
     - 147
     - 4.45
   * - ``hpm_port``
     - 1
     - 1
     - 1
     - 0
     - 0
     - 50
     - 51
     - 51.00
   * - Total
     - 14
     - 10,486
     - 10,419
     - 89
     - 7
     - 22,766
     - 33,281
     - 3.19

The partition declares 10,486 register bits, and synthesis keeps 10,419. The
67 that it drops are sideband bits that nothing reads (11 in ``r4_word`` and
56 in the own-header queue's slots). The three FIFOs of eight words (the host
queue of 8 x 149 bits and the upstream input FIFO and output queue of 8 x 139
and 8 x 143) hold a third of the registers. The classifier's BAR, routing-ID and
VF registers come next with 1,578, then the two pipelines with 2,802 and the
24-entry tracker with 1,155.

A register costs 3.19 cells at synthesis. Much of that is the register's own
surroundings. The flops that synthesis may use have only an inverted output
(``DFFHQx4`` is left out), and 4,760 inverters take a register's output,
while 8,174 cells drive a register's D pin, mostly enable and reset
multiplexers (``AO32x1`` and ``AND2x2``). About 1,200 of those inverters sit
between pipeline registers, where a register that stored its complement
would need none, but sign-off's RTL check pairs registers with the RTL's by
value and does not follow a complement (run hpm_port-U). Release 1.0
synthesized with a register policy that also held the logic between the
registers close to the RTL, and needed 5,842 such inverters and 34,214
cells. The classifier (4.45 cells a register), with its BAR and aperture
compares, and the FLR engine (4.20) are the densest units, and the FIFOs
(2.46) the lightest.

Layout adds 4,127 cells to the partition in release 1.1, against 7,092 in
release 1.0: 1,616 repair buffers, 697 port buffers, 626 clock buffers, 519
hold buffers and 669 inverters and gates of repair among them. The placed
partition holds 37,401 cells besides its 2,236 tap cells and 7 macros,
3.59 cells per register (release 1.0: 41,306 and 3.96). Most of the
difference is hold padding of scan shift paths, which the chains now avoid
by following the clock tree's leaves (runs hpm_port-R to hpm_port-U). The
clock tree drives its leaves with BUFx6f, which takes 118 more clock
buffers than run U but draws less power (runs hpm_port-V to hpm_port-Y).

.. list-table:: hpm_top by RTL unit, written by scripts/unit_sizes.py
   :header-rows: 1

   * - Unit
     - Instances
     - Register bits in the RTL
     - Registers after synthesis
     - Clock gates
     - Macros
     - Other cells
     - Cells
     - Cells per register
   * - ``hpm_arbiter_fifo``
     - 8
     - 6,504
     - 5,944
     - 40
     - 0
     - 1,570
     - 7,554
     - 1.27
   * - ``hpm_arbiter``
     - 1
     - 338
     - 338
     - 1
     - 0
     - 4,732
     - 5,071
     - 15.00
   * - ``hpm_spine_stage``
     - 16
     - 2,600
     - 2,488
     - 16
     - 0
     - 1,507
     - 4,011
     - 1.61
   * - ``hpm_arbiter_credits``
     - 2
     - 96
     - 96
     - 0
     - 0
     - 562
     - 658
     - 6.85
   * - ``hpm_ring_ctrl_core_side``
     - 1
     - 160
     - 160
     - 0
     - 0
     - 361
     - 521
     - 3.25
   * - ``hpm_ring_ctrl_ring_side``
     - 1
     - 94
     - 94
     - 0
     - 0
     - 188
     - 282
     - 3.00
   * - ``hpm_completion_return``
     - 1
     - 198
     - 162
     - 0
     - 0
     - 2
     - 164
     - 1.01
   * - ``hpm_reset_sync``
     - 4
     - 16
     - 16
     - 0
     - 0
     - 14
     - 30
     - 1.85
   * - ``hpm_sync``
     - 4
     - 8
     - 8
     - 0
     - 0
     - 16
     - 24
     - 3.00
   * - ``hpm_top``
     - 1
     - 0
     - 0
     - 0
     - 0
     - 8
     - 8
     - -
   * - ``hpm_port``
     - 8
     -
     -
     -
     -
     -
     - 8
     - -
   * - Total
     - 47
     - 10,014
     - 9,306
     - 57
     - 0
     - 8,960
     - 18,331
     - 1.97

The top declares 10,014 register bits and keeps 9,306. The 708 that
synthesis drops are the 14 sideband bits that the arbiter overwrites, in each
FIFO entry (560) and each up spine stage (112), and the 36 bits of the
completion return's QM credit model, which only an assertion reads. The
arbiter's FIFOs hold 5,944 of the registers that remain and the spine stages
2,488. A top register costs only 1.97 cells, because the FIFO entries and
spine stages load through clock gates and need no enable multiplexer. The
arbiter is the exception, since picking one of eight 146-bit FIFO heads and
the skid register takes 4,732 cells behind 338 registers.

Layout adds 11,249 cells to the top in release 1.1, nearly all buffers and
inverters: 3,290 repair buffers and 1,892 inverters and gates of repair,
mostly on the long spine and return wires, 2,854 port buffers, 1,287 hold
buffers, 1,054 slew buffers, most of them in the static test trees, and 872
clock buffers (run hpm_top-AK). Release 1.0 added 14,362 (run hpm_top-AB,
"Top cell count" below). The placed top holds 29,572 cells besides its tap
cells and the eight partitions, 3.18 cells per register.

.. list-table:: Planned size, restated from the registers
   :header-rows: 1
   :widths: 22 12 13 14 14 14 11

   * - Level
     - Registers
     - Cells per register, synthesis
     - Cells at synthesis
     - Placed cells
     - Requirements
     - Ceiling
   * - Partition
     - 10,419
     - 3.19
     - 33,274
     - 37,401
     - 24,000
     - 48,000
   * - Top
     - 9,306
     - 1.97
     - 18,323
     - 29,572
     - 16,000
     - 32,000
   * - Block, eight partitions and the top
     - 92,658
     - 3.07
     - 284,515
     - 328,780
     - about 208,000
     -

Cells are standard cells without taps and fillers. Placed cells are those of
the layouts of release 1.1 (runs hpm_port-Y and hpm_top-AK); release 1.0
placed 41,306, 32,685 and 363,133. The 56 SRAM macros (seven in each
partition: four ``fakeram7_128x64``, one ``fakeram_256x64`` and two
``fakeram7_256x32``) are not counted as cells. The ceilings of 48,000 and
32,000 bind the synthesis netlists as sign-off counts them (its figure
``synth_cells``), not the placed cells.

At the placed cost that the layouts show, 24,000 cells would hold about 6,700
partition registers and 16,000 cells about 5,000 top registers, against the
10,419 and 9,306 that the structure needs. The requirements' figure cannot be
met by this structure without removing function, and neither level is padded
or cut to approach it. The restated plan is therefore about 37,000 placed
cells in each partition, 30,000 at the top and 329,000 for the block, 58%
above the requirements' 208,000. The outlines were fixed at RTL freeze from
the cell area of the release 1.0 netlists (below), so they hold the smaller
netlists with room to spare.

Partition outline
~~~~~~~~~~~~~~~~~

The outline is fixed at RTL freeze (``PORT_CORE_SIZE`` in the layout rules)
from the cell area of the frozen netlist (commit ef8637a, 34,221 cells) and
the 54% target, at the first plan's aspect ratio of 92/130. Every flop is
counted at the size of its scan twin, because the scan swap comes right after
the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Cells, flops at scan size
     - 6,221 um2
   * - Macros
     - 2,849 um2
   * - Total
     - 9,070 um2
   * - Core at 54% utilization
     - 9,070 / 0.54 = 16,796 um2
   * - Core snapped to 8 sites and 8 rows
     - 154.224 x 108.00 um = 16,656 um2, 54.5%
   * - Die, with a 1.08 um margin
     - 156.384 x 110.16 um

The first plan took 24,000 cells of 0.15 um2 (3,600 um2) and an outline of
130 x 92 um. The 32-entry netlist of 23:26 gave 6,581 um2 of cells and a core
of 157.25 x 110.16 um (run hpm_port-J), and the 24-entry netlist of 00:26
brought that down to 153.79 x 108.00 um. The frozen netlist adds the discard
form of dropped completions. After the tree, repair and routing the
partition holds 58.6% of its core (partition sign-off run 2), and the top's
outline follows from the partition's LEF.

Hold buffers on the macro inputs were expected to add about 1,000 cells,
because the macros ask 50 ps of hold at every corner. A 2.16 um strip in
front of each macro's pin edge is kept for them. The routed partition holds
3,464 hold buffers in all, on the macro inputs and elsewhere (see "Planned
size"). For a 128x64 macro that is
about 70 um2, against about 27 um2 for five ``BUFx2`` per input.

Tracker size
~~~~~~~~~~~~

``TRACKER_ENTRIES`` moves the partition's size more than any other parameter,
and 24 to 48 entries are accepted. Each entry is a row of flops with its
tag, routing ID, function and timer, and the tracker's forwarding copies grow
with it, so the partition grows roughly in proportion. The first complete
synthesis at 32 entries gave 35,535 cells, of which 11,004 flops, against the
first estimate of 24,000. We set the entry count to 24, the end of the
accepted range that comes nearest that estimate. Synthesis at 24 entries gave
33,318 cells, of which 10,419 flops, 89 clock gates and 7 macros (netlist of
00:26), still 39% above the estimate but well inside the ceiling of 48,000.
The frozen RTL gives 34,214 cells with the same registers, which is the
partition's size in the restated plan above.
Outstanding reads per port equal the entry count. With 24 entries the host
tags stay below 32, and 48 entries would need the Extended Tag Field Enable
of every function.

Top cell count
~~~~~~~~~~~~~~

The top's synthesis of the frozen RTL with the partitions as black boxes
(netlist of 10:03, the same counts as in top sign-off run 1) gave 18,323
cells: 9,306 registers, 57 clock gates, 5,175 logic cells, 3,775 inverters, 8
buffers and 2 tie cells, beside the 8 partitions. That is 2,323 cells (15%)
above the first estimate of 16,000. The registers are what the structure
gives, unit by unit, and the table below derives them from the RTL's widths
and depths. Synthesis removed 708 register bits that nothing reads (see
"Planned size").

.. list-table:: Top registers by unit
   :header-rows: 1
   :widths: 34 14 52

   * - Unit
     - Registers
     - Made of
   * - Spine up stages
     - 1,192
     - 8 x (146 data, valid, two credit pulses)
   * - Spine down stages
     - 1,296
     - 8 x (160 data, valid, ``up_credit``)
   * - Arbiter FIFO storage
     - 5,840
     - 8 ports x 5 entries x 146 bits
   * - Arbiter FIFO pointers and counts
     - 104
     - 8 x (5 + 5 one-hot pointer bits, 3 count bits)
   * - Arbiter output
     - 338
     - ``qm_out`` valid and data (161), skid valid and data (161),
       round-robin state (8), ``up_credit`` (8)
   * - FIFO credit counters
     - 40
     - 8 x 4 bits, round-robin state (8)
   * - Tag credit counters
     - 56
     - 8 x 6 bits, round-robin state (8)
   * - Completion return
     - 162
     - ``qm_in`` data (160), valid, ``qm_in_ready``
   * - Ring controller, core side
     - 164
     - Access, answer, flit and handshake registers (160), two
       synchronizers of two stages
   * - Ring controller, ring side
     - 98
     - Request, response and handshake registers (94), two synchronizers
       of two stages
   * - Reset synchronizers
     - 16
     - Four per instance: core, ring and the two cross views
   * - Total
     - 9,306
     -

The review put the top's structure at about 13,000 cells, 2,592 port buffers
included (row 12). Synthesis has no port buffers and still counts more,
because its 8,960 cells beside the registers and clock gates are several
times what that count allowed. The netlist of 00:20, before the reset and
ring-controller changes of the frozen RTL, had 9,294 registers and 18,253
cells, and the one that the layout runs hpm_top-K to hpm_top-M read (00:28)
had 18,246. An earlier top with enable
multiplexers in place of the clock gates took 31,750 cells, so the gates must
stay.

Placement adds port buffers, setup repair and tap cells. Run hpm_top-M
placed 40,047 instances, counting each partition as one: 11,084 tap cells,
10,690 port and repair buffers, and the netlist's own cells. After the clock
tree, hold repair and routing the top held 30,310 cells without taps in run
hpm_top-Y and 32,685 in run hpm_top-AB, the layout of release 1.0.

Run hpm_top-Y was built again from its commit on the same partition views
to count its cells after each stage. The 2,375 cells between the two runs
came from three places:

.. list-table:: Top cells without taps after each stage, runs Y and AB
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage
     - Run Y
     - Run AB
     - Cause of the difference
   * - Placement
     - 29,570
     - 28,802
     - The static test nets got a tree of their own (run hpm_top-Z)
   * - Clock tree and repair
     - 28,718
     - 30,421
     - Y's setup repair missed and took out 2,513 placement buffers while
       putting in 412, and AB's met and left them. AB also put in 987 hold
       buffers against 654.
   * - Global route and repair
     - 29,920
     - 32,275
     - 691 buffers in the static test nets from the router's crosstalk cure,
       and the setup margin raised from 5 to 25 ps (run hpm_top-AA)
   * - Routed, repaired on extracted wires
     - 30,310
     - 32,685
     -

Release 1.1 turns the crosstalk cure off at the top, since no limit asks
for it, orders the scan chains by clock leaf and repairs hold behind the
tree in two steps (runs hpm_top-AC to hpm_top-AJ). The top of release 1.1
(run hpm_top-AK) holds 29,572 cells without taps, against the partition
views of run hpm_port-Y. The port buffers stay, because sign-off wants a buffer at every
port that switches, and a partition pin does not count as one.

Top outline
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Width: four partitions and three channels
     - 4 x 156.384 + 3 x 11.88 = 661.18 um
   * - Width: east region
     - 40 um
   * - Width: margins
     - 2 x 1.08 um
   * - Width, snapped to sites
     - 703.35 um
   * - Height: south strip and margin, to the south row
     - 10.80 um
   * - Height: row pitch, 110.16 + 116 rounded up to 5.40 um
     - 226.80 um (42 x 5.40)
   * - Height: north row
     - 110.16 um
   * - Height: north strip and margin
     - 10 + 1.08 um
   * - Height, snapped to rows
     - 359.10 um
   * - Spine channel
     - 226.80 - 110.16 = 116.64 um

The top is 703.35 x 359.10 um around the frozen partition (run hpm_top-AB),
about 2:1. It was 743.364 um wide with an 80 um east region (runs hpm_top-S to
hpm_top-AA); the 24-entry partition of 00:26 gave 741.64 x
359.10 um (runs hpm_top-K to hpm_top-N). The first plan had 636 x 320 um around a 130 x 92 um partition, and the 32-entry
partition gave 755.46 x 366.66 um (run hpm_top-J). The floorplan script
derives the outline from the partition's LEF. It rounds the row pitch up to a
whole number of 5.4 um supply pitches, so that both rows meet the same M8
straps, which makes the spine channel 116.64 um wide instead of 116. The plain
channels are set to 11.88 um and measured 11.86 to 11.90 um after track
snapping (run hpm_top-M). The 10 um edge strips hold the top's port buffers.

The east region holds the completion return, the ring controller and the
reset synchronizers next to the QM and ring pins. The arbiter is placed
freely, because held in the east region or at the east end of the spine
channel it packed against the region's edge and global routing overflowed
(runs hpm_top-B and hpm_top-F). In run hpm_top-M its FIFOs sit in the spine
channel between x = 293 and 448 um, where the eight up buses balance, with
the QM output and skid registers beside them (x = 410 to 564 um).

The east region was first 80 um wide. Once routed (run hpm_top-Z) it held 440
cells of 129 um2, 0.5% of its area, and of the 567 QM, ring and scan pins on
its edge only 128 lie outside the spine channel's span, so only those wires
turn along the region (about 6 um of M5 tracks). The one spot of global-route
overflow lay at the mouth of the spine channel, not in the region. It is now
40 um wide. At placement and global route that gave the same overflow estimate
(3 gcell edges) and setup slack (+70.5 against +74.7 ps at placement), and the
routed run hpm_top-AB met every router, slew and timing check of sign-off that
was run on it, with the static drop unchanged at 1.85%.

Spine channel
~~~~~~~~~~~~~

The channel is sized by the wires at its east end, where every bus has
arrived.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Spine buses
     - 16 x 162 = 2,592 wires
   * - Credit pulses, scan lines, resets and test controls
     - about 200 wires
   * - Horizontal wires at the east end
     - about 2,800
   * - Horizontal tracks, M4 (48 nm pitch) and M6 (64 nm pitch)
     - 20.8 + 15.6 = 36 per um
   * - Usable at about 70%
     - 25.2 per um
   * - Width before straps
     - 2,800 / 25.2 = 111 um
   * - Width with the M6 straps (about 4% of the tracks)
     - about 116 um

A channel of 100 um would give about 2,520 usable tracks, which is short of
the wires. The global-route estimate after placement had no overflow, with
the tightest gcell at 120% (run hpm_top-M). Routing of the top will set the
final figure.

Floorplan
---------

Partition
~~~~~~~~~

The partition's core is 153.79 x 108.00 um and its die 155.95 x 110.16 um.
Host pins sit on the outer edge, spine pins (``up_*``, ``down_*`` and the
credit pulses) on the inner edge, the ring pins at the two ends of the inner
edge and ``core_clk`` in the middle of the inner edge. The four
function-table macros form a 2 x 2 block at the west end with a channel of
14.04 um between the columns. The left column is mirrored so that all four
pin edges face the channel, where the D and U bank muxes sit. The D banks
take the row next to the spine pins and the U banks the row next to the host
pins. The window table and the two remap tables stand at the east end with
their pins facing the upstream logic. Every macro keeps a halo for its pin
buffers and a strip for about five hold buffers per input.

Top
~~~

Partitions 0 to 3 form the south row, west to east, with their host pins on
the south edge. They are mirrored about the y axis, so the ring runs west
through them. Partitions 4 to 7 form the north row, mirrored about the x
axis, with their host pins on the north edge and the ring running east. Plain
channels between neighbouring partitions are 11.88 um wide. The spine
channel runs between the rows and holds the spine registers, the arbiter and
the clock trunk. The QM and ring pins, the ring clock, the resets and the
test pins are on the east edge, and ``core_clk`` enters in the middle of the
south edge, in the channel between ``u_port1`` and ``u_port2``.

Timing budgets
--------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Notes
   * - ``core_clk``
     - 943 ps
     - Setup uncertainty 28 ps, hold uncertainty 8 ps, hold also at FF, 5%
       derate on cells and nets, 10% on the macros
   * - ``ring_clk``
     - 10 ns
     - Asynchronous to ``core_clk``
   * - Both, ``scan``
     - 10 ns
     - Shift at 100 MHz

Port budgets count from the mean clock arrival at our registers, because the
host controllers and the QM hang on the same balanced tree. Every port of
either level has a register next to it, so a pin path is register-to-pin or
pin-to-register only. The inside share below is what is left after the
outside delay and the 28 ps setup uncertainty.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 28 18 18 36

   * - Pins
     - Outside
     - Inside
     - Derivation
   * - Top host pins
     - 425 ps
     - 490 ps
     - The specification's, with the PCIe controllers alongside
   * - Top QM pins
     - 377 ps
     - 538 ps
     - The specification's
   * - Top ring pins
     - 4 ns
     - about 6 ns
     - The specification's, on ``ring_clk``
   * - Partition host pins
     - 470 ps
     - 445 ps
     - 425 ps outside the top plus up to 45 ps of top buffer and wire in the
       edge strip
   * - Partition spine, credit, ring and scan pins
     - 613 ps
     - 302 ps
     - Registered at both ends, about 35% of 943 ps (330 ps) inside
   * - Partition ``core_rst_n``
     - 613 ps
     - 302 ps
     - Driven by the top's synchronizer, a register, so it takes the same
       split
   * - Top scan pins in ``func``
     - 200 ps
     - Hold only
     - Setup from ``scan_in`` and to ``scan_out`` is cut, because
       ``scan_en`` is held at 0 and no flop captures its scan input. The
       ``scan`` mode times the shift paths in full.

Every input also has a minimum delay, which sets how much hold padding
its paths need. It is 0 from the mean arrival on the pins that the
specification's neighbours drive (host and QM pins) and on the ring, reset
and scan pins. The partition's spine inputs (``down_*`` and ``up_credit``)
are budgeted from 25 ps instead, because the top's spine registers drive
them on the same balanced tree, so their data changes no earlier than a
clock-to-output (about 20 ps at FF) and the spine wire after the mean
arrival. The partition then pads none of those paths, and the top, which
is timed against the partition's Liberty view, pads the few whose real
arrival comes earlier. Flat timing across both levels checks the real paths
(runs hpm_port-T and hpm_top-AH).

Inside a partition the 302 ps of a spine pin cover the clock-to-output of
its register (about 70 ps at SS) and the wire to the inner edge. A ring hop
is then 302 ps in the sending partition, 302 ps in the receiving one and
943 - 28 - 302 - 302 = 311 ps for the top's wire. The longest hops
(``u_port3`` to the controller, and ``u_port0`` across the spine channel to
``u_port4``) are about 120 to 200 um.

The reset is the longest single path at the top. Its synchronizer sits at the
west edge of the east region, and in run hpm_top-M the farthest partition
reset pins are about 610 um (``u_port0``) and 670 um (``u_port4``) away,
with 613 ps to reach them. Inside, the 302 ps only reach the partition's own
reset register, which then drives the reset tree with a cycle of its own.

Each spine bus crosses the die in two register-to-register paths, split by
its spine stage. The longest are the down buses to ``u_port0`` and
``u_port4``, which run about 600 um from the QM input register in the east
region, about 330 ps of buffered upper metal for the two paths together.
(The design review put 631 um of buffered M6 at about 350 ps, which is the
0.55 ps per um that we use here.)

At placement every top path met, with the worst at +61.5 ps from an arbiter
FIFO counter to the QM output register (run hpm_top-M, ideal clocks). The
top's timing rests on the partition's placed view, whose clock pin still
shows the unbuffered clock net, so it remains an estimate until the
partition has its clock tree.

Clock
-----

``core_clk`` enters in the middle of the south edge. The tree builder runs a
trunk north into the spine channel and along it, and branches into each
partition's clock pin and into the spine and east-region registers. SRAM clock
pins are inside the partitions and hang on each partition's register tree.
``ring_clk`` has a small tree of its own in the east region.

The top's tree is balanced against the leaves behind the partitions' clock
pins, not against the pins. Each partition's timing view states its own
insertion (``max_clock_tree_path``, about 205 ps at SS), and the builder adds
it to the arrival at the pin. A partition's flops therefore see about the same
clock as the top's flops next to them, and the top's registers are built to
the full insertion. The SDC is read again once the tree stands, so that the
port budgets count from the mean arrival over the built tree.

Insertion and skew across the hierarchy come from our flat timing of both
routed levels (``make flat-timing``). It reads the top's netlist with the
partition's netlist in all eight places, and the partition's SPEF into each
copy, in one session per corner. Spread is the latest late arrival less the
earliest early one over every flop and SRAM clock pin of both levels, 92,604
pins in run hpm_top-U. We give it with and without the 5% derates. The
derated figure counts the derates at both ends of the tree and takes no credit
for the common path, so it is a bound, not the skew that any one path sees.

.. list-table:: Clock insertion and skew at SS, run hpm_top-U
   :header-rows: 1
   :widths: 40 25 35

   * - Item
     - Budget
     - Result
   * - Top pin to partition clock pin
     - 300 ps
     - 253 to 257 ps (late derate)
   * - Partition clock pin to leaf
     - 250 ps
     - 178 to 238 ps (partition's final report)
   * - Insertion, latest clock pin
     - 550 ps, 578 ps with the 5% late derate
     - 449 ps, 471 ps with the late derate
   * - The specification's insertion limit
     - 600 ps
     -
   * - Skew inside a partition
     - 50 ps
     - 59.9 ps with derates (partition's final report)
   * - Top registers against partition leaves
     - 50 ps
     - mean late arrivals 456 and 453 ps
   * - Spread across the hierarchy, without and with derates
     - 100 ps, the specification's limit
     - 60.3 ps and 102.2 ps
   * - Spread of the top's own registers, without and with derates
     -
     - 57.6 ps and 99.4 ps

At FF the latest pin is at 291 ps and the spread is 39.7 ps without derates.
The top's tree reaches the eight clock pins within 5 ps of each other, and the
partitions' leaves alone spread by 51.8 ps at SS without derates (94.1 ps with
them). The earliest pin of all is the first stage of the ring controller's view
of the ring reset, 8 ps ahead of the earliest partition leaf. Sign-off's clocks
check, which counts only the top's own registers, passed on run hpm_top-T with
a mean arrival of 443 ps at SS, 37 ps of skew and 48 ps of clock slew at TT.

The 100 ps skew limit is judged on the spread without derates, at SS, TT and
FF in both modes, each corner timed in a session of its own. Skew is a
property of the built tree at a given corner. The derates stand for on-chip
variation, which every setup and hold check already charges to its own launch
and capture paths, so counting them again as skew would charge the same
variation twice. The derated figure is therefore printed beside the nominal
one as a bound and is not judged. The 600 ps insertion limit is judged on the
latest late arrival with the late derate. The check fails when any mode at
any corner gives no figures. On the sign-off outputs timed at 12:32 on 20
December (``runs/own_checks.rst``) the spread without derates was 65.1 ps at
SS, 46.4 ps at TT and 39.7 ps at FF in both modes, with a derated bound of
111.0 ps at SS, and the latest late arrival was 516.5 ps.

Note that the spread without derates is not the spread of one set of
arrivals. The kit's Liberty gives each input pin a capacitance range, and the
timer takes early arrivals at its low end and late ones at its high end, so
even without derates a pin's early and late arrivals differ by up to about
5%. The spread is therefore wider than that of the points midway between
early and late arrivals, which the check judged before (45.1 ps at SS on the
sign-off runs).

Hold repair sets much of the cell count at both levels. The scan chains are
stitched by place after global placement, before the tree exists, and in
release 1.0 about half the steps from one flop to the next crossed from one
clock leaf to another (5,150 of 10,411 in the partition, 6,766 at the top).
Each such step is a shift path that carries the skew between two leaves
against its hold, and the kit's scan flops check SI against the clock even
while SE holds it off, so functional hold repair padded them too. Once the
tree stands the flow now orders each chain again so that the flops of one
leaf follow each other (577 steps between leaves in the partition, 725 at
the top), with the same flops, lengths and end points. Shift paths are then
repaired in a round of their own with a smaller margin, and hold repair pads
only the ends under its margin. The partition ends with a round of hold
repair on extracted wires, so its margins before routing are small (runs
hpm_port-R and hpm_port-T). At the top, hold repair behind the tree runs in
two steps, because one round from the ``qm_in_data`` ports' wide miss padded
them far past the margin (run hpm_top-AG).

Power
-----

A partition keeps its supply on M6 and below, with M1 rails and M5 and M6
straps. The M6 straps alternate VSS and VDD at half their 5.4 um pitch, with
a VSS strap on each centre line, so the grid maps onto itself in every
mirrored copy. The top's M8 straps have the same pitch, and the row pitch is a
whole number of it, so every copy's M6 straps lie under the top's M8 straps.
Where an M7 strap crosses a partition's M6 strap under an M8 strap of the same
net, stacked vias join the three, so every partition is fed from M8. The top's
own M6 straps keep 1.08 um from each partition, because an M6 strap
ending closer than the wide-metal spacing to a partition's M6 obstruction is a
routing violation (run hpm_top-P).

.. list-table:: Top supply straps
   :header-rows: 1
   :widths: 16 20 20 44

   * - Layer
     - Width
     - Pitch
     - Notes
   * - M8
     - 1.6 um
     - 5.4 um
     - Over the partitions' M6 straps
   * - M9
     - 1.6 um
     - 10.8 um
     - Vertical, a strap of each rail every 10.8 um, VSS and VDD 5.4 um apart
   * - M7
     - 0.544 um
     - 9.348 um
     - Pairs, VDD 0.6 um west and VSS 0.6 um east of each partition's
       centre line; joins M6 to M8 and the partitions' M6 pins
   * - M5, M6
     - 0.12 um, 0.288 um
     - 5.4 um
     - Light straps in the channels and the east region

The kit's technology LEF gives its layers no resistance. Sign-off takes 0.401
Ohm a square on M7 to M9, 0.38 on M6, 8.2 Ohm a cut on V6 and V7 and 6.3 on
V8, and the flow's own estimate (``make ir-top``) sets the same values. Vias
between M6 and M8 stand at a cut pitch of 0.078 um and those between M8 and
M9 at 0.114 um, as the kit's spacing rules need.

Sign-off's grid analysis draws each partition's current from one point on each
of its twenty M6 pins of a rail, where the pin crosses the partition's vertical
centre line. A pin is 0.288 um wide, so every micron of M6 between that point
and the nearest M7 join costs 1.3 Ohm, and each pin carries about 3.2 mA. With
the M7 straps at 10.8 um, that point lay 5.3 um from the joins on either side,
and the stretch of M6 took about 11 mV of the 25.4 mV that run hpm_top-Y
read. The M7 straps therefore come in pairs that straddle the centre line, at
a pitch of 168.264 / 18 = 9.348 um, a divisor of the partitions' column pitch,
so that all eight partitions see the same pattern.

In silicon a partition draws its current all along its M6 straps, from the
rails of the cells beneath them, and not from one point on each pin. The
flow's own estimate (``make ir-top``, ``flow/hpm_top/ir.tcl``) models that:
it gives each copy the power of the partition's sign-off run and lets the
solver spread it over the shapes of the copy's supply pins. On the final
layout of release 1.1 it reads 1.05% on VDD and 1.00% on VSS (release 1.0:
1.05% and 0.94%), against the 2.0% that the top may take. The drop then sits
in the M8 and M9 mesh between the bumps, and the stretch of M6 to the nearest
M7 join, which the point model charges in full, carries only the current of
the cells beside it. With the spread current the grid therefore uses about
half of its 2.0% share, and the M7 pairs are what it adds so that the point
model of sign-off stays inside the share as well. ``flow/hpm_top/pdn.tcl``
stops if a pair lies more than 0.1 um from where it should. M8 is widened to
1.6 um and M9 doubled to a strap of each rail every 10.8 um, because M8
spreads the bump current across the die and M9 carries it along.

The supply is fed from bumps on the top's M9 straps. They sit on a square grid
of 43.2 um, four times the M9 pitch, and alternate VDD and VSS like a
checkerboard, so each bump's four nearest neighbours are on the other rail.
The bump in the south-west corner is VDD. Each column lies halfway between a
VSS strap and a VDD strap, so a bump's pad covers one strap of either rail
2.7 um from its centre, and the bump feeds only its own rail's strap.

.. list-table:: Bump pattern
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Pitch, both directions
     - 43.2 um
   * - Pad
     - 16 um square
   * - Array on the 703.35 x 359.10 um die
     - 16 columns from x = 28.08 um, 8 rows from y = 28.35 um
   * - Rail
     - VDD where column plus row is even, counted from 0 at the south-west
       corner, VSS where it is odd
   * - Bumps
     - 64 VDD and 64 VSS
   * - Feed points
     - Five a bump on its rail's strap under the pad, 3.2 um apart (-6.4 to
       +6.4 um from the pad centre), 320 a rail

The points stand for the pad's vias down to M9. One point a bump would
overstate the drop, because M9 is thin and current would crowd into a single
node. ``make final-top`` writes them for sign-off's IR check
(``build/hpm_top/power_sources.toml``) from the routed database, and it stops
if a bump has no strap of its rail under its pad. Chip integration must
confirm the bump pitch and pad.

The static IR drop limit of 3% is shared between the levels, because the
partition's drop adds to the top's. A partition takes 1.0% and the top grid
2.0%.

.. list-table:: SRAM power for IR analysis
   :header-rows: 1
   :widths: 30 15 20 35

   * - Macro
     - Count
     - Each
     - Per partition
   * - ``fakeram7_128x64``
     - 4
     - 1.5 mW
     - 6.0 mW
   * - ``fakeram_256x64``
     - 1
     - 2.5 mW
     - 2.5 mW
   * - ``fakeram7_256x32``
     - 2
     - 1.2 mW
     - 2.4 mW
   * - All seven
     - 7
     -
     - 10.9 mW, 87.2 mW for the block

The partition's sign-off run gave 45.33 mW and 0.57% of drop (run
hpm_port-signoff-1). For the top we have only an estimate so far, from the
router's own grid analysis at TT on run hpm_top-U. With each partition drawing
those 45.33 mW at its supply pins and the top's cells at the tool's default
activity (387 mW in all), the bump feed points above gave 1.18% of drop on VDD
and 1.21% on VSS. The sign-off run of the top will give the figure on the
workload's power. The empty core beside the partitions is filled with decaps,
which add no current in that analysis.

Cells and layers
----------------

Synthesis offers only RVT and LVT cells, so its netlists hold no SLVT. Layout
repair may use SLVT where timing needs it, and the share must stay at 28% of
the cells or less at each level. The placed top of run hpm_top-M holds no
SLVT cell (its area report). The partition's share after placement was not
recorded in run hpm_port-K, and ``scripts/cell_counts.py``, which counts it,
has so far been run on the synthesized netlists only.

.. list-table:: Layers
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Signals
     - Supply
   * - Partition
     - M1 to M6
     - M1 rails, M5 and M6 straps
   * - Top
     - M1 to M7
     - M8 and M9, lighter straps on M5 to M7

Targets
-------

The table gives each target, the result of release 1.2 and the run that
gave it: its release run, ``make signoff`` on a clean clone of commit
3161d7a (partition sign-off run 7, top sign-off run 6, layouts hpm_port-AA and
hpm_top-AM, flat timing of both). The bench check of each
sign-off run passed every one of its twelve testbench runs.

.. list-table::
   :header-rows: 1
   :widths: 20 22 32 26

   * - Target
     - Value
     - Result
     - Run
   * - Setup and hold, partition
     - 943 ps at SS, hold also at FF, both modes
     - Setup +32.9 ps, hold +11.9 ps
     - Partition sign-off run 7
   * - Setup and hold, top against the partition views
     - As above
     - Setup +91.7 ps, hold +11.7 ps
     - Top sign-off run 6
   * - Flat timing across the hierarchy
     - As above
     - Setup +5.3 ps at SS, hold +11.7 ps at FF, in both modes
     - ``make flat-timing`` on both sign-off runs
   * - Lookup-to-issue latency
     - 10 cycles or fewer, uncontended
     - 8 cycles
     - ``+test=latency``
   * - QM side throughput
     - 1000 words per kcycle each way
     - 1000 out, 1000 in
     - ``+test=workload``
   * - One port alone
     - 1000 words per kcycle each way
     - 1000 on ``host_rx``, 1000 on ``host_tx``
     - ``+test=one_port``
   * - Partition cells
     - about 24,000 in the requirements, ceiling 48,000 at synthesis;
       about 41,000 placed in the restated plan
     - 33,181 at synthesis, 37,323 placed after routing
     - Partition sign-off run 7, run hpm_port-AA
   * - Top cells
     - 16,000 in the requirements, ceiling 32,000 on the synthesis cells;
       about 30,000 placed in the restated plan
     - 18,323 at synthesis, 30,254 placed after routing, without taps and
       partitions
     - Top sign-off run 6, run hpm_top-AM
   * - Block cells
     - about 208,000 placed in the requirements; about 361,000 placed in
       the restated plan
     - 283,771 at synthesis, 328,838 placed after routing, and 56 SRAM
       macros; 58% above the requirements
     - Both sign-off runs
   * - Partition utilization
     - 54%, outline fixed at RTL freeze
     - Core 154.224 x 108 um, unchanged since RTL freeze; 57.3% after
       routing
     - Partition sign-off run 7
   * - Plain channels
     - 12 um or less
     - 11.856 to 11.904 um
     - ``make check-layout`` on run hpm_top-AM
   * - Clock insertion
     - 600 ps or less
     - 449.0 ps latest late arrival at SS
     - ``make flat-timing``
   * - Skew
     - 100 ps or less across the hierarchy
     - 66.1 ps at SS without derates (54.5 ps at TT, 49.0 ps at FF); the
       latest late against the earliest early arrival, which counts both 5%
       derates as skew, is 105.6 ps, a bound that is not judged
     - ``make flat-timing``
   * - SLVT share
     - 28% or less at each level
     - 0% at both levels
     - ``make check-layout``
   * - Routing layers
     - Partition M1 to M6, top M1 to M7, power M8 and M9
     - As specified
     - ``make check-layout``, sign-off routing check
   * - Static IR drop
     - 1.0% in a partition, 2.0% in the top grid
     - Partition 0.58%; top 1.84% on VDD and 1.76% on VSS
     - Sign-off run of each level
   * - Scan chains
     - 1,600 flops or fewer, one clock domain each
     - Partition 1,305 to 1,306, top 1,313 to 1,314 and 98
     - ``make sim-checks`` on the final netlists of the release run

Risks
-----

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Risk
     - What addresses it
     - Seen in
   * - Clock reach. Eight spread partitions and the spine must stay within
       600 ps of insertion, and the farthest partition clock pin is now
       about 490 um from the clock pin.
     - The pin is in the middle of the south edge, the trunk runs on wide
       upper metal with large buffers, and the first clock tree is built
       early.
     - Flat timing of release 1.1: 558.1 ps latest arrival at SS, 72.8 ps
       skew without derates (``make flat-timing``). The top's tree of run
       hpm_top-AK reaches the partitions about 55 ps later than that of run
       hpm_top-AJ, in a shape that the tree builder chose.
   * - Top timing rests on a partition view without a clock tree. The view's
       clock pin shows the unbuffered clock net (3.6 pF).
     - New views are written once the partition has its tree, and the top is
       placed again on them.
     - Runs hpm_top-O to hpm_top-AK read the routed partition's views,
       written one corner a session, and flat timing of both routed levels
       agrees with them.
   * - Bank mux pin crowding. Four macros face one channel, and their read
       data and the mux must fit one cycle.
     - Mirrored left column, muxes in the 14.04 um channel, R3 right after
       the mux.
     - Run hpm_port-K met at placement (+33.4 ps worst, on an input path
       from ``up_credit``).
   * - Spine convergence. Sixteen 162-wire buses meet in the spine channel.
     - A 116.64 um channel sized from the wires, and the arbiter left free
       in it, because holding it east overflowed (runs hpm_top-B and
       hpm_top-F).
     - Global-route estimate of run hpm_top-M without overflow (tightest
       gcell 120%), and detailed routing without violations from run
       hpm_top-Q on.
   * - Protocol hazards. Tag reuse, late completions, FLR drain, credits and
       the reset of one domain meet in the tracker and the credit loops.
     - Murphi models of the messages and of the tracker pipeline, with each
       real finding a test scenario (section "Protocol models").
     - ``make model`` without an error, ``make model-faults`` catching all
       30 broken rules, and ``+test=cases`` passing.
   * - Fence fan-out. The FLR fence reaches every pipeline stage.
     - A registered per-function vector checked at one stage per direction,
       with a registered copy per region for words in flight.
     - Run hpm_port-K met at placement.
   * - Partition flop count. The 24-entry partition holds 10,419 flops,
       more than four chains of 1,600 can take.
     - Eight chains per partition (review row A1).
     - ``make check-floorplan`` in run hpm_port-K (chains of 1,302 to 1,303
       flops).
   * - Partition area. The complete RTL needs 16,765 um2 at 54%, against
       the 11,960 um2 of the first outline.
     - The outline followed the cell area until RTL freeze, and is now
       fixed at a core of 154.224 x 108 um; the top's sizes follow from the
       partition's LEF.
     - Run hpm_port-Y at 57.2% after routing, hold buffers included
       (run hpm_port-Q of release 1.0: 58.6%).
   * - Reset reach. The partition reset has 613 ps from the east region to
       pins about 610 to 670 um away.
     - The partition registers its reset pin first, so only the top's wire
       has to fit the 613 ps.
     - Run hpm_top-M met at placement, and flat timing of release 1.1
       meets setup with +41.5 ps at SS.
   * - Top size. The top's synthesis gives 18,323 cells against its 16,000
       estimate and the ceiling of 32,000, which is on the synthesis cells
       as sign-off counts them. Placement, the clock tree, repair and hold
       buffers add to them (section "Top cell count").
     - The FIFO, spine and skid registers stay behind clock gates. Port
       buffers, repair and hold buffers are traced by cause at each top
       run (``runs/hpm_top-AC.rst`` to ``runs/hpm_top-AK.rst``).
     - 18,323 synthesis cells; 29,572 placed without taps and partitions in
       top sign-off run 5 (layout run hpm_top-AK), against 32,685 in
       release 1.0.
   * - Block size. The structure needs 92,658 registers, and the block
       comes to about 361,000 placed cells against the requirements' 208,000.
     - The plan is restated from the registers ("Planned size"). Nothing is
       padded or cut to move the count, and both levels stay under their
       ceilings.
     - Open against the requirements' figure; 328,780 placed cells in the
       sign-off runs of release 1.1 (363,133 in release 1.0).
