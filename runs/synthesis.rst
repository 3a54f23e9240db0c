Synthesis runs
==============

The synthesis runs of ``hpm_port`` and ``hpm_top`` that decided something are recorded here, with their cell
counts and slack.

Both levels are synthesized by ``make synth-port`` and ``make synth-top`` (rules in ``tools/synth.mk``) at the
slow corner with RVT and LVT cells, on four threads, with registers kept by name and polarity. A run takes about
10 s. The top reads ``hpm_port`` as a black box unless ``PORT_VIEW`` names a placed view of it. Both targets
print the counts of ``scripts/cell_counts.py`` for the new netlist. Times before midnight are on 19 December 2026
and times after it on 20 December. SLVT was 0 in every run whose count was kept.

Slack
-----

Synthesis gives two slack figures at the 943 ps clock, and they answer different questions.

The layout estimate models the wires, the clock tree and the port buffers that layout will build. It credits
paths from and to ports with the clock tree's latency. Sign-off counts the port budgets from the mean clock
arrival instead, so the estimate is too kind to port paths, and we read it for register paths only.

The raw figure is the timing report of synthesis with ideal clocks, wires estimated by fan-out and nets of high
fan-out left unbuffered for layout. It gives port paths no credit for clock latency, so it is the figure that
matters for them. A raw miss of about 10 ps
between registers is left to layout to recover, and a raw miss on a port path goes back to the RTL.

Partition
---------

.. list-table:: ``make synth-port``
   :header-rows: 1
   :widths: 10 24 9 8 7 8 7 6 9 12

   * - Run
     - RTL
     - Cells
     - Flops
     - Clock gates
     - Logic
     - Buffers
     - LVT
     - Estimate (ps)
     - Raw (ps)
   * - 22:50
     - tracker, FLR engine and own queue as port-only stubs
     - 24,832
     - 7,814
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
   * - 22:53
     - as 22:50
     - 24,601
     - 7,980
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
   * - 23:18
     - as 22:50
     - 26,303
     - 8,422
     - 57
     - 17,808
     - 9
     - 8.5%
     - +2
     - +4.9
   * - 23:26:41
     - complete, 32 tracker entries (rtl/ of 23:26:08)
     - 35,535
     - 11,004
     - 97
     - 24,419
     - 8
     - 7.7%
     - +4
     - -194.9 (TNS -40,570)
   * - 00:10
     - 32 entries, both open inputs driven (RTL of 00:04)
     - 35,271
     - 10,727
     - 97
     - 24,390
     - 50
     - 7.1%
     - +3
     - -21.6 (TNS -124)
   * - 00:26
     - 24 entries, host_tx_ready registered first (read by run hpm_port-K)
     - 33,318
     - 10,419
     - 89
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
   * - 01:18
     - current RTL (read by run hpm_port-N)
     - 33,239
     - 10,419
     - 89
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept

The cell counts include the seven SRAM macros of the partition (four fakeram7_128x64, one fakeram_256x64 and two
fakeram7_256x32). The run of 22:53 kept 7,980 registers before the tracker was written. Four chains of at most
1,600 flops hold only 6,400, so the partition went to eight scan chains (row A1 of ``doc/design_review.rst``).

The run of 23:26 was the first of the complete partition, with an area of 8,531 um2 of cells and macros. Its
flops by unit were as follows.

.. list-table:: Flops by unit, run of 23:26
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Flops
   * - Downstream
     - 4,381
   * - Upstream
     - 3,797
   * - Tag tracker
     - 1,467
   * - Own-header queue
     - 656
   * - FLR engine
     - 311
   * - Ring node
     - 261
   * - Function table
     - 130
   * - Partition glue
     - 1

Its raw slack of -194.9 ps lay all on paths from host_tx_ready through about 17 gates into
``u_own_queue.slot_barrier`` and ``u_own_queue.count``. The port rule asks that every input go to a register
first, so this went to the RTL. Between registers the worst raw path was -11.4 ps
(``u_downstream.u_classifier.first_vf_rid[2][15]``), which layout can recover. In the run of 00:10
host_tx_ready no longer reached the own queue, but timed again with the functional SDC it still missed by 84 ps
into ``u_upstream.host_word[98]``. The netlist of 00:26 registers it first, and run hpm_port-K met it with
+124.6 ps at placement.

Tracker from 32 to 24 entries
-----------------------------

The run of 23:26 was the count to size ``TRACKER_ENTRIES`` from. At 32 entries the partition came to 35,535
cells against the 24,000 of the plan. The accepted range is 24 to 48 entries, and 24 comes nearest the planned
size, so we set it there. With 24 entries the host tags stay below 32. The size at 48 entries has not been
measured.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 32 entries (run of 23:26)
     - 24 entries (netlist of 00:26)
   * - Cells
     - 35,535
     - 33,318
   * - Flops
     - 11,004
     - 10,419
   * - Clock gates
     - 97
     - 89
   * - Core at 54% (layout runs J and K)
     - 157.25 x 110.16 um
     - 153.79 x 108.00 um

The 24-entry partition is still 39% above the plan, and well inside the ceiling of 48,000 cells.

Top
---

.. list-table:: ``make synth-top``, with ``hpm_port`` as a black box
   :header-rows: 1
   :widths: 10 26 9 8 7 8 7 6 9 10

   * - Run
     - RTL
     - Cells
     - Flops
     - Clock gates
     - Logic
     - Buffers
     - LVT
     - Estimate (ps)
     - Raw (ps)
   * - 22:48
     - FIFO entries and spine stages loaded through enable multiplexers
     - 31,750
     - 9,133
     - not kept
     - 22,601
     - not kept
     - not kept
     - not kept
     - not kept
   * - 23:18
     - one clock gate per FIFO entry and spine stage
     - 17,722
     - 9,133
     - 56
     - 8,517
     - 8
     - 0.6%
     - +4
     - -6.7 (TNS -52)
   * - 00:20
     - skid register at the QM output (RTL of about 00:15)
     - 18,253
     - 9,294
     - 57
     - 8,886
     - 8
     - not kept
     - +6
     - -14.5
   * - 00:28
     - as 00:20, with the SDC for 72 chains (read by run hpm_top-K)
     - 18,246
     - 9,294
     - 57
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept

Every top count includes the eight ``hpm_port`` instances as macros. Eight of the flops are the DFFASRHQNx1
cells of the four reset synchronizers. The raw miss of 23:18 is ``qm_in_valid`` fanning out to the 160 data
enables of the completion return, a net that synthesis leaves to layout. The run of 23:18 had an area of
3,508 um2.

The first top synthesis at 22:48 loaded every arbiter FIFO entry and spine stage through enable multiplexers,
which came to about 14,000 of its logic cells. With one clock gate per FIFO entry and per spine stage the same
registers cost no multiplexers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Enable multiplexers (22:48)
     - Clock gates (23:18)
   * - Cells
     - 31,750
     - 17,722
   * - Flops
     - 9,133
     - 9,133
   * - Logic
     - 22,601
     - 8,517

At about 23:24 the top was synthesized once against the placed timing view of the partition (``make synth-top
PORT_VIEW=build/hpm_port/hpm_port_SS.lib``). It gave 17,793 cells and +14 ps by the estimate, but the view came
from an older partition netlist. CI synthesizes the top with the black box.

The top synthesis of 23:15 failed and removed its netlist, because the top SDC still named chains 0 to 39 while
the RTL had 72, so ``scan_in[39..70]`` and ``scan_out[40..71]`` had no delays. The layout runs of that night
used a stand-in netlist synthesized with a corrected copy of the SDC (run hpm_top-J), until the SDC named all
72 chains.

Equivalence of the synthesized partition
----------------------------------------

The equivalence rule for the synthesized netlist (``tools/synth.mk``) proves it against the RTL. Unknown values
in the RTL are left free, so an input left open makes the proof undecided, which fails the rule.

.. list-table::
   :header-rows: 1
   :widths: 14 36 32 18

   * - Run
     - Netlist
     - Result
     - Time
   * - 22:54
     - the stubs netlist of 24,601 cells
     - equal (exit 0)
     - 35 s with the reference
   * - 23:28
     - the netlist of 23:26
     - undecided (exit 2), a fail
     - 6 min 48 s
   * - scratch copy
     - the same, with unknown values in the RTL taken as don't-care
     - equal (exit 0)
     - 13 s
   * - 00:10
     - the netlist of 00:10
     - equal (exit 0)
     - 29 s with synthesis

The unknown values at 23:28 came from ``u_tag_tracker.reject_credit`` and ``u_own_queue.test_mode``, which
``rtl/hpm_port.sv`` left open. The scratch run with don't-care showed that the open inputs were what kept the
proof from closing. The committed job keeps unknown values free, and the RTL of 00:04 drives both inputs.

Not run
-------

The 24-entry netlists of 00:26 and 01:18 have no kept logic, buffer or slack figures from synthesis. The
partition has not been synthesized at 48 entries. No equivalence run of the synthesized 24-entry netlist is
recorded, while its placed netlist was found equal to the RTL in run hpm_port-K. CI runs the equivalence of the
placed netlist only.
