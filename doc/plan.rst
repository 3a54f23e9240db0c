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
     - One per clock domain, bypassed by ``test_mode``.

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
estimate.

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
Both loops are counted the same way in the top's RTL. The bench runs
``+test=one_port`` and ``+test=workload`` show the result, since each must
print 1000 words per kcycle.

The tracker entries are credits as well. The QM holds one tag credit per
entry, and the block returns it when the entry becomes free again. The rules
that the host controller and the QM must keep are in the interface
specification, sections "Flow control" and "Ordering".

Latency
~~~~~~~

The specification's bound is 10 cycles from the host-port input register to
the QM output register, without contention. We count six cycles in the
partition (R0 to R5), one in the spine stage and one through the arbiter into
the QM output register. The arbiter bypasses a port's FIFO when it is empty,
so that is 8 cycles and leaves 2 cycles of margin. The bench run
``+test=latency`` measures it from the ports.

Register ring
~~~~~~~~~~~~~

The ring is a ``core_clk`` pipeline of 62 bits and a valid (address, data,
write, response and error flags, and a 3-bit hop count). It leaves the
controller to ``u_port3``, runs west through the south row to ``u_port0``, crosses the spine channel to
``u_port4``, runs east through the north row to ``u_port7`` and returns to the
controller. Ring outputs are registered in each partition, so a hop is one
register-to-register path and the longest hop is the crossing of the spine
channel.

Special cases
-------------

The partition makes headers of its own (errors, completion timeouts, FLR
discards and FLR done). They wait in a queue of four that enters R5 ahead of
host traffic. A unit that would overflow the queue stalls, and
``host{h}_rx_ready`` falls for those cycles.

A tracker entry ends in one place only, stage R4. The timer and the FLR
engine post their ends into the R4 slot, and R4 forwards its update to R1 and
R2. A completion, a timeout and an FLR discard therefore cannot both end the
same read. An entry ended by a timeout or an FLR discard stays in quarantine
until its late completion arrives or the quarantine time passes, because the
host may still return the old tag. After a core reset every entry starts in
quarantine.

An FLR sets the fence of the functions it covers, drains the pipelines and
the tracker of them, and sends FLR done to the QM. The fence is a registered
256-bit vector in the FLR engine, checked at one stage per direction (R2 in
the downstream pipeline), with a registered copy per region to kill words in
flight. It stays set until firmware clears it over the ring.

The protocol (tag reuse, late completions, FLR drain, credits and the reset
of one domain) is model-checked before the tracker and FLR RTL is written.
One Murphi model covers the messages and one the tracker pipeline, cycle by
cycle, and ``make model`` runs both outside CI. Each counterexample becomes a
bench test.

Resets and modes
~~~~~~~~~~~~~~~~

ASAP7 scan flops have no asynchronous reset, so every register inside the
design has a synchronous reset or none. Each top reset pin feeds a
synchronizer whose output asserts at once and releases after two edges of its
clock. The partition takes its reset, already synchronized, through a pin.
What a reset of one domain alone does at the ports is in the interface
specification, section "Resets". The SRAM contents survive a reset.

In the ``scan`` mode ``test_mode`` and ``scan_en`` are held at 1, both
clocks run at 10 ns, the clock gates are forced open through their test input
and the reset synchronizers are bypassed.

Scan
~~~~

Every flop is on a chain except the eight reset synchronizer flops at the
top (two for each reset pin and two for each side's view of the other's
reset in the ring controller). Chains stay
within one clock domain and hold at most 1,600 flops. Flops are swapped for
scan flops after the floorplan and stitched by location after the first
global placement.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Where
     - Domain
   * - 8p to 8p+7
     - ``u_port{p}``
     - ``core_clk``, eight chains per partition
   * - 64 to 70
     - top
     - ``core_clk``
   * - 71
     - top
     - ``ring_clk``

A partition holds about 9,000 to 10,000 flops, and eight chains of 1,600
hold 12,800, so every chain stays under the limit at any tracker size from
24 to 48. The first synthesis of the partition, with the tracker not yet
written, kept 7,980 registers. The first count had four chains per
partition, which hold only 6,400 flops. The change to eight went through
the design review (row A1 of the review table). The first
synthesis of the top (``hpm_port`` as a black box) kept 9,294 registers: 2,488 in the spine
stages, 5,944 in the arbiter FIFOs, 162 in the completion return, 434 in the
arbiter output and credit counters, 258 in the ring controller and 8 in the
reset synchronizers. Without the 98 ``ring_clk`` registers and the 8
synchronizer flops, the seven ``core_clk`` chains take about 1,313 flops
each.

Clock gates
~~~~~~~~~~~

Clock gates are instantiated through ``hpm_clock_gate`` on wide registers
that load rarely: the classifier registers, the tracker entries and the
fence vector. Each enable includes the reset, so gated registers are cleared.
The test input is ``test_mode``. Clock-domain crossings go through
``hpm_sync`` and the ring handshake only.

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

Partition outline
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Cells
     - 24,000 x 0.15 um2 = 3,600 um2 (scan flops are 0.36 um2)
   * - Macros
     - 2,849 um2
   * - Total
     - 6,449 um2
   * - Outline at 54% utilization
     - 6,449 / 0.54 = 11,943 um2
   * - Chosen outline
     - 130 x 92 um = 11,960 um2

Hold buffers on the macro inputs may add about 1,000 cells, because the
macros ask 50 ps of hold at every corner. They are in the 24,000 estimate.

The first synthesis of the partition, on RTL that was not yet complete, gave
24,601 cells and 7,980 registers in about 4,050 um2 of cells. The scan swap
adds about 0.07 um2 per flop (0.29 to 0.36 um2), about 560 um2. With the
macros that is about 7,460 um2, which at 54% needs about 13,800 um2, or about
140 x 99 um at the same aspect ratio. The outline and the top's sizes that
follow from it are set from the count at RTL freeze.

Tracker size
~~~~~~~~~~~~

``TRACKER_ENTRIES`` moves the partition's size more than any other parameter,
and 24 to 48 entries are accepted. Each entry is a row of flops with its
tag, routing ID, function and timer, and the tracker's forwarding copies grow
with it, so the partition grows roughly in proportion. The first complete
synthesis at 32 entries gave 35,535 cells, of which 11,004 flops, against the
plan's 24,000. We set the entry count to 24, the end of the accepted range
that comes nearest the planned size, and the outline follows from the cell
area at that count. Outstanding
reads per port equal the entry count, and 48 entries need the Extended Tag
Field Enable of every function.

Top outline
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Width: four partitions and three channels
     - 4 x 130 + 3 x 12 = 556 um
   * - Width: east region
     - 80 um
   * - Width
     - 636 um
   * - Height: two partition rows
     - 2 x 92 = 184 um
   * - Height: spine channel
     - 116 um
   * - Height: edge strips north and south
     - 2 x 10 = 20 um
   * - Height
     - 320 um

The top is about 636 x 320 um, close to 2:1 (the first estimate was 646 um
wide). The floorplan script derives the outline from the partition's LEF. It
rounds the row pitch up to a whole number of 5.4 um supply pitches, so that
both rows meet the same M8 straps, which makes the spine channel a little
wider than 116 um (118.6 um for a 92 um partition). The 10 um edge strips hold
the top's port buffers, and the east region holds the arbiter, the completion return, the
ring controller and the reset synchronizers next to the QM and ring pins.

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
the wires. The first global route of the top sets the final figure.

Floorplan
---------

Partition
~~~~~~~~~

The partition is 130 x 92 um. Host pins sit on the outer edge, spine pins
(``up_*``, ``down_*`` and the credit pulses) on the inner edge, the ring pins
at the two ends of the inner edge and ``core_clk`` in the middle of the inner
edge. The four function-table macros form a 2 x 2 block with a channel of
about 14 um between the columns. The left column is mirrored so that all four
pin edges face the channel, where the D and U bank muxes sit. The window
table and the two remap tables stand at the other end of the partition with
their pins facing the upstream logic. Every macro keeps a halo for its pin
buffers and for about five hold buffers per input.

Top
~~~

Partitions 0 to 3 form the south row, west to east, with their host pins on
the south edge. They are mirrored about the y axis, so the ring runs west
through them. Partitions 4 to 7 form the north row, mirrored about the x
axis, with their host pins on the north edge and the ring running east. Plain
channels between neighbouring partitions are 12 um wide. The spine channel
runs between the rows and holds the spine registers and the clock trunk. The
QM and ring pins, the ring clock, the resets and the test pins are on the
east edge, and ``core_clk`` enters in the middle of the south edge, in the
channel between ``u_port1`` and ``u_port2``.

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
   * - Partition spine, credit and ring pins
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
     - 715 ps
     - Idle but still timed, because ``scan_in`` reaches the scan inputs of
       the first flops

Inside a partition the 302 ps of a spine pin cover the clock-to-output of
its register (about 70 ps at SS) and the wire to the inner edge. A ring hop
is then 302 ps in the sending partition, 302 ps in the receiving one and
943 - 28 - 302 - 302 = 311 ps for the top's wire. The longest hops
(``u_port3`` to the controller, and ``u_port0`` across the spine channel to
``u_port4``) are about 120 to 200 um.

The reset is the tightest of these top paths. Its synchronizer sits in the
east region, about 560 um from the farthest partition pins (``u_port0`` and
``u_port4``), and has 613 ps to reach them. Inside, the 302 ps feed a reset
buffer tree to every flop of the partition. The top may need the reset
buffered on upper metal or copied per row.

A spine bus is one register-to-register path from its spine register to the
east region. The longest, from the west end, is about 500 um, which is about
280 ps of buffered upper metal against a full cycle. (The
design review put 631 um of buffered M6 at about 350 ps, which is the
0.55 ps per um that we use here.)

Clock
-----

``core_clk`` enters in the middle of the south edge. A trunk runs north to the
spine channel, then east and west along its centre, and branches into each
partition's clock pin and into the spine and east-region registers. SRAM clock
pins hang on the register tree, not on a tree of their own.

The farthest partition clock pins are those of ``u_port4`` and ``u_port7``:
213 um along the channel from the pin and 218 um north (a 10 um strip, a
92 um row and the 116 um channel), about 430 um in all. That is a little more
than the 415 um of the first estimate. At about 0.55 ps per um of buffered
upper metal it is about 240 ps, inside the top's share.

.. list-table:: Clock insertion and skew
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Budget
   * - Top pin to partition clock pin
     - 300 ps
   * - Partition clock pin to leaf
     - 250 ps
   * - Insertion
     - 300 + 250 = 550 ps, 578 ps with the 5% late derate on top
   * - The specification's insertion limit
     - 600 ps
   * - Skew inside a partition
     - 50 ps
   * - Top registers against partition leaves
     - 50 ps
   * - Skew across the hierarchy
     - 100 ps, the specification's limit

The top registers are balanced to the partitions' leaves, so the top's own
tree is built to the same insertion. The own flat-timing script reads both
levels' parasitics and reports insertion and skew after the first clock tree
of each level. No figure is measured yet.

Power
-----

A partition keeps its supply on M6 and below, with M1 rails and M5 and M6
straps. The M6 straps alternate VSS and VDD at half their 5.4 um pitch, with
a VSS strap on each centre line, so the grid maps onto itself in every
mirrored copy. The top's M8 straps have the same pitch, and the row pitch is a
whole number of it, so every copy's M6 straps lie under the top's M8 straps.
The top's grid is on M8 and M9 (M9 at a 21.6 um pitch) and reaches the
partitions' M6 straps through stacked vias.

The supply is fed on the top's M9 straps. We plan on a checkerboard of VDD and
VSS bumps at 43.2 um, twice the M9 pitch, in both directions. Each bump's feed
point is on the nearest M9 strap of its net, at most 10.8 um away, and the
die holds about 50 points per net. The feed points for the IR analysis of the
top are planned from this pattern. Chip integration must confirm the bump
pitch.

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

The cell power comes from the workload bench run on the final netlist. The IR
figures are planned from the sign-off run of each level.

Cells and layers
----------------

Synthesis uses RVT and LVT cells, and SLVT only where timing needs it, to keep
SLVT at 28% of the cells or less at each level. The share is counted after
placement by our own script.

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
     - M8 and M9

Targets
-------

None of the figures below is measured yet. The last column names the run that
will give each one.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Target
     - Value
     - Measured by
   * - Setup and hold, both levels
     - 943 ps at SS, hold also at FF
     - Sign-off run of each level
   * - Lookup-to-issue latency
     - 10 cycles or fewer, uncontended
     - Bench run ``+test=latency``
   * - QM side throughput
     - 1000 words per kcycle each way
     - Bench run ``+test=workload``
   * - One port alone
     - 1000 words per kcycle each way
     - Bench run ``+test=one_port``
   * - Partition cells
     - about 24,000 planned, the specification's ceiling 48,000
     - First synthesis, then sign-off
   * - Top cells
     - about 21,000 planned (16,000 first estimate), the specification's
       ceiling 32,000
     - Sign-off run of the top
   * - Partition utilization
     - 54% at first, fixed at RTL freeze
     - Own floorplan check after placement
   * - Plain channels
     - 12 um or less
     - Own floorplan check
   * - Clock insertion
     - 600 ps or less
     - Own flat-timing script after the first clock tree
   * - Skew
     - 100 ps or less across the hierarchy
     - Own flat-timing script after the first clock tree
   * - SLVT share
     - 28% or less at each level
     - Own script after placement
   * - Routing layers
     - Partition M1 to M6, top M1 to M7, power M8 and M9
     - Sign-off routing check and own floorplan check
   * - Static IR drop
     - 1.0% in a partition, 2.0% in the top grid
     - Sign-off run of each level
   * - Scan chains
     - 1,600 flops or fewer, one clock domain each
     - Own floorplan check after stitching, scan shift simulation

The first synthesis of the top gave 17,677 cells before port buffers, the
clock tree and hold repair, with the FIFO entries and spine registers loading
through 56 clock gates. About 3,100 port buffers (2,592 of them on the host
ports) bring that to about 21,000 before the tree and hold repair. We now plan
on about 21,000 cells at the top instead of 16,000, against the
specification's ceiling of 32,000. With enable multiplexers in place of the
clock gates the same top took 31,750 cells, so the gates must stay.

Risks
-----

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Risk
     - What addresses it
     - Seen in
   * - Clock reach. Eight spread partitions and the spine must stay within
       600 ps of insertion.
     - The pin is in the middle of the south edge, the trunk runs on wide
       upper metal with large buffers, and the first clock tree is built
       early.
     - Flat insertion and skew after the first clock tree
   * - Bank mux pin crowding. Four macros face one channel, and their read
       data and the mux must fit one cycle.
     - Mirrored left column, muxes in the 14 um channel, R3 right after the
       mux.
     - Partition timing at first placement
   * - Spine convergence. Sixteen 162-wire buses reach the east region.
     - A 116 um channel sized from the wires, spine registers placed by the
       floorplan script.
     - Congestion and overflow at the top's first global route
   * - Protocol hazards. Tag reuse, late completions, FLR drain, credits and
       the reset of one domain meet in the tracker and the credit loops.
     - Murphi models of the messages and of the tracker pipeline before the
       RTL, each counterexample a bench test.
     - ``make model`` and the bench runs
   * - Fence fan-out. The FLR fence reaches every pipeline stage.
     - A registered per-function vector checked at one stage per direction,
       with a registered copy per region for words in flight.
     - Partition timing at first placement
   * - Partition flop count. A partition holds about 9,000 to 10,000
       flops, more than four chains of 1,600 can take.
     - Eight chains per partition (review row A1).
     - Own floorplan and scan check after stitching
   * - Partition area. The first synthesis needs about 13,800 um2 at 54%,
       against the 11,960 um2 of the first outline.
     - The outline is set from the cell count at RTL freeze, and the top's
       sizes follow from it.
     - Own floorplan check after placement
   * - Reset reach. The partition reset has 613 ps from the east region to
       pins about 560 um away.
     - Buffering on upper metal, or a copy of the synchronized reset per
       row.
     - Top timing at the first placement
   * - Top size. The top's first synthesis is above its 16,000-cell
       estimate, and without the clock gates it came within 250 cells of the
       specification's ceiling of 32,000.
     - The plan now takes about 21,000 cells, and the FIFO and spine
       registers stay behind clock gates.
     - Cell count at each top run
