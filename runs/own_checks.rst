Own checks
==========

Every check that the project wrote itself is listed here with the bad input it was seen to fail on and what it
printed, or plainly as not yet seen to fail.

An own check is anything in the repository that passes or fails on its own verdict. That covers make rules,
scripts, the stops of the layout flow, the floorplan and scan check, the protocol models, the testbench and the
assertions in the RTL. The checks made by the sign-off command are not ours and are not listed. Times before
midnight are on 19 December 2026 and times after it on 20 December.

The evidence for a failure is one of three kinds. A record is committed in the repository (``runs/`` or
``model/murphi/README.rst``). A log was kept in the build folder, which is not in the repository and which
``make clean`` removes, so its path is given. A note only means that the failure was written down at the time of
the run and no log was kept.

Kit copy and synthesis
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 14 34 12

   * - Check
     - What it holds
     - Target or script
     - Bad input and what it printed
     - Evidence
   * - Kit test
     - Synthesis of ``tests/cases/withdrawn_sram.sv`` fails against the kit copy, which has no
       ``fakeram_256x128``, and builds against the installed kit.
     - ``make kit-test`` (``tools/synth.mk``)
     - A copy of the kit copy with ``lib/NLDM/fakeram_256x128.lib`` put back
       (``build/syn/scratch/badkit``, time not kept). It printed ``kit-test: FAIL, synthesis against
       build/syn/scratch/badkit accepted fakeram_256x128``.
     - note only
   * - Kit test, other stops
     - The copy refuses the design for the withdrawn SRAM and not for another reason, and the installed kit
       gives a ``fakeram_256x128`` instance.
     - ``make kit-test``
     - Not seen to fail. No broken test design or installed kit has been tried.
     -
   * - Kit copy
     - No file of the copy names ``fakeram_256x128``, compressed libraries included.
     - ``scripts/make_platform.sh`` (``make kit``)
     - A fake kit whose ``srams.cfg`` and ``macros.json`` name the shape (``build/syn/scratch/fakeflow``, time
       not kept). The script dropped the line from the cfg file, then printed ``fakeram_256x128 is still named
       in: macros.json`` and stopped with exit 1.
     - note only
   * - Kit copy, no kit
     - The installed kit is found.
     - ``scripts/make_platform.sh``
     - Not seen to fail. No run has been made without the kit.
     -
   * - Constraints in synthesis
     - A constraint line that fails in synthesis, or an error in its log, fails the rule and removes the
       netlist.
     - ``make synth-port``, ``make synth-top``
     - A scratch tree with ``set_load 10 [get_ports no_such_port]`` added to
       ``constraints/hpm_port.func.sdc`` (23:17). Synthesis warned that line 64 names no port, the rule
       printed that warning and removed the netlist, and make ended with exit 2. It also failed for real at
       23:15 on the top, whose SDC still left ``scan_in[39..70]`` and ``scan_out[40..71]`` without delays
       after the move to 72 chains.
     - log ``build/syn/scratch/tree_sdc_bad.log``, note only for 23:15
   * - SLVT share
     - SLVT cells are at most 28% of the standard cells.
     - ``scripts/cell_counts.py``, run by ``make synth-port`` and ``make synth-top``
     - A copy of an early stub netlist with every ``_R`` cell renamed ``_SL`` (time not kept). It printed
       ``SLVT is 79.1% of 2184 standard cells, above 28%`` and exited with 1.
     - note only
   * - Cell count, unreadable netlist
     - The netlist holds the named top module with at least one instance.
     - ``scripts/cell_counts.py``
     - Not seen to fail. No such netlist has been given to it.
     -

Equivalence
-----------

Both jobs are rules in ``tools/synth.mk``, and only exit 0 passes.

.. list-table::
   :header-rows: 1
   :widths: 16 24 14 34 12

   * - Check
     - What it holds
     - Target or script
     - Bad input and what it printed
     - Evidence
   * - Synthesized partition
     - The netlist of ``hpm_port`` from synthesis equals its RTL.
     - equivalence rule for the synthesized netlist
     - A copy of the netlist with one AND2x2 turned into OR2x2 (instance ``_27428_``, 23:01). The netlists
       were found different (exit 1) after 74 s. It failed for real at 23:28 on the netlist of the RTL of
       23:26, where the proof stayed undecided (exit 2) after 6 min 48 s because two inputs left open in
       ``rtl/hpm_port.sv`` put unknown values into the reference.
     - log ``build/syn/scratch/eq_bad/run.log``, note only for 23:28
   * - Placed partition
     - The placed netlist, with ``scan_en`` held at 0 and ``scan_out`` taken off both sides, equals the
       RTL.
     - equivalence rule for the placed netlist
     - The job without ``scan_en`` held at 0 (23:09). The netlists were found different (exit 1) after 56 s.
       Undecided for real (exit 2, a fail) in the CI runs of 23:37 and 23:57, for the open inputs above.
     - logs ``build/syn/scratch/eq_placed_bad/run.log``, ``build/syn/scratch/ci_tree2.log`` and
       ``ci_tree3.log``
   * - Time-out of the rule
     - A job ends within 900 s.
     - both rules
     - Not seen to fire. The proof's own time budget ended every long job first.
     -
   * - Port removal
     - A port to be taken off the placed netlist is an output of its top.
     - port-removal script of the placed job (in ``tools/``)
     - A port that ``hpm_port`` does not have. It printed ``nothere is no port of hpm_port`` and exited
       with 1. The stop for a port without an output declaration has not been seen to fail.
     - note only

Stops of the layout flow
------------------------

Each stop ends the stage with an error, so the stage leaves no database and the make target fails. The planted
inputs of 23:55 were tried on copies in ``build/pnr/guard``.

.. list-table::
   :header-rows: 1
   :widths: 12 26 16 34 12

   * - Stop
     - What stops the stage
     - Script
     - Bad input and what it printed
     - Evidence
   * - FLW-0010
     - A name in the SDC that matches nothing, or an exception that matches no path
     - ``flow/common/design.tcl``, every stage
     - An SDC copy with ``set_load 10 [get_ports host_tx_dat[0]]`` (23:55) gave ``2 constraints in
       build/pnr/guard/no_match.sdc match nothing, first: [WARNING STA-0366] port 'host_tx_dat[0]' not
       found``. The exception case has not been seen to fail.
     - log ``build/pnr/guard/no_match.log``
   * - FLW-0011
     - An untimed endpoint, an output without an output delay or a clock pin without a clock
     - ``flow/common/design.tcl``
     - An SDC copy without the output delay of ``tag_credit`` (23:55). check_setup listed ``tag_credit``
       and the floorplan stopped. It stopped for real in run hpm_top-K on 248 untimed top outputs.
     - log ``build/pnr/guard/no_output_delay.log``, record ``runs/hpm_top-K.rst``
   * - FLW-0012
     - An input without an input delay, other than the asynchronous inputs named per level
     - ``flow/common/design.tcl``
     - An SDC copy without the input delay of ``host_rx_valid`` (23:55) gave ``1 inputs have no input
       delay, first: host_rx_valid``.
     - log ``build/pnr/guard/no_input_delay.log``
   * - FLW-0020 to 0022
     - A macro that is not fixed, lies outside the core or is off the manufacturing grid
     - ``flow/common/checks.tcl``
     - Not seen to fail. No database with such a macro has been tried.
     -
   * - FLW-0023
     - Two macros that overlap
     - ``flow/common/checks.tcl``
     - ``2_pdn.odb`` with ``u_d1`` moved onto ``u_d0`` (23:55) gave ``macros
       u_function_table.u_d1.u_macro and u_function_table.u_d0.u_macro overlap``.
     - log ``build/pnr/guard/macro.log``
   * - FLW-0030
     - A supply pin off VDD and VSS, or a grid that check_power_grid rejects
     - ``flow/common/checks.tcl``
     - ``2_pdn.odb`` with the VDD pin of one flop disconnected (23:55) gave ``1 supply pins are not on VDD
       or VSS``. The grid check itself has not been seen to fail.
     - log ``build/pnr/guard/supply.log``
   * - FLW-0040, 0041
     - No scan enable port, or no scan master for a flop
     - ``flow/common/scan_swap.tcl``
     - Not seen to fail. No such netlist has been tried.
     -
   * - FLW-0060 to 0062, 0065
     - No scan port, a scan flop on a clock without chains, a clock without scan flops, or no chain order
       for an edge
     - ``flow/common/scan_stitch.tcl``
     - Not seen to fail. A chain over the limit of 1,600 flops is only a warning here (FLW-0064), and the
       floorplan and scan check fails on it.
     -
   * - FLW-0051 to 0053
     - A bank that cannot be told apart, or SRAMs other than four 128x64, two 256x32 and one 256x64
     - ``flow/hpm_port/floorplan.tcl``
     - Not seen to fail.
     -
   * - FLW-0081, 0082
     - A missing partition, or no cells for the east region
     - ``flow/hpm_top/floorplan.tcl``
     - Not seen to fail.
     -
   * - FLW-0090
     - A tied partition output that is missing from a written timing view
     - ``flow/common/views.tcl``
     - A model writer that lost the direction line of one pin (00:35) gave ``42 tied outputs, but 41 of
       them found in build/pnr/guard/views/hpm_port_SS.lib``.
     - log ``build/pnr/guard/views/bad_model.log``, record ``runs/hpm_port-K.rst``
   * - FLW-0100
     - An SRAM without a clock after the tree is built
     - ``flow/hpm_port/cts.tcl``
     - Not seen to fail.
     -
   * - FLW-0110
     - A global route that misses setup by more than 20 ps, or hold, at either corner
     - ``flow/hpm_port/route.tcl``
     - Not seen to fail. Every global route so far has met it.
     -
   * - FLW-0111
     - Any violation that the router leaves
     - ``flow/hpm_port/route.tcl``
     - Stopped for real in run hpm_port-N (01:23 to 01:56, every try) on two M4 spacing markers where the D
       banks stood on the U banks, with ``2 routing violations left, see
       build/hpm_port/reports/5_route_drc.rpt``.
     - record ``runs/hpm_port-N.rst``, logs ``build/hpm_port/scratch/route_*.log``
   * - FLW-0112
     - A net that breaks the antenna rules
     - ``flow/hpm_port/route.tcl``
     - Not seen to fail, and it cannot fail with this kit, which has no antenna rules.
     -
   * - FLW-0113
     - A router that wrote no violation report
     - ``flow/hpm_port/route.tcl``
     - Not seen to fail.
     -
   * - Stage rules
     - A missing input of a stamp, a views session that wrote no LEF, a picture that was not written, and a
       run picture without a run name
     - ``tools/layout.mk``
     - Not seen to fail.
     -

Floorplan and scan check
------------------------

``scripts/check_floorplan.py`` runs as ``make check-floorplan`` (partition) and ``make check-floorplan-top``.
``make check-floorplan-fail`` runs it on a copy of the placed partition with three planted faults (the D0 bank
turned to N, ``host_rx_data[0]`` moved to the north edge, and a copy of the settings with the partition's routing
limit raised to M7) and fails unless each is caught. CI has run it since the run of 23:57.

.. list-table::
   :header-rows: 1
   :widths: 18 22 46 14

   * - Rule
     - What it holds
     - Bad input and what it printed
     - Evidence
   * - Bank orientation
     - Each function-table bank has its designed orientation.
     - The turned D0 bank gave ``FAIL orientation u_function_table.u_d0.u_macro: N, designed FN``
       (``make check-floorplan-fail``, 00:41).
     - log ``build/pnr/broken/check.log``
   * - Pin keep-out
     - A soft blockage covers the strip in front of each macro's pin edge.
     - The same turned bank gave ``FAIL pin keep-out u_function_table.u_d0.u_macro: soft blockage over the
       pin edge strip (-2.16 54.00 1.08 75.60)`` (00:41).
     - log ``build/pnr/broken/check.log``
   * - Pins on their edges
     - Each group of ports lies on its designed edge and span.
     - The moved pin gave ``FAIL pins host on south edge: 1 off, first host_rx_data[0]`` (00:41).
     - log ``build/pnr/broken/check.log``
   * - Flow routing layers
     - The flow routes signals no higher than the level's limit.
     - The raised limit gave ``FAIL flow routing layers: flow routes signals to M7, limit M6`` (00:41).
     - log ``build/pnr/broken/check.log``
   * - Scan chains
     - Each chain holds at most 1,600 flops of one clock, ends at its ``scan_out`` and not on a
       synchronizer's first stage.
     - Failed for real on run hpm_port-A (netlist of 22:54), whose four chains held 1,995 flops each. At the
       top it also lost chain 68 behind more than six repair buffers, before the trace was made to follow up
       to 64 buffers.
     - record ``runs/hpm_port-A.rst``, note only for chain 68
   * - Verdict of ``check-floorplan-fail``
     - The copy fails, and on each planted fault.
     - Not seen to fail. The check has caught every planted fault so far.
     -
   * - Other rules
     - Utilization within 54 +- 3%, macro halos and no cells in them, the ``core_clk`` pin, bank names and
       the set of four banks, the 14.04 um bank-mux channel, D banks above U banks, the east-end SRAMs facing
       west, no plain flop outside the reset synchronizers, every scan flop on a chain, signal pin and supply
       layers, M8 and M9 at the top, and every rule of the top alone (partitions and their orientation, rows
       and plain channels, host pins beside their partitions, QM and ring pins on the east edge, ``core_clk``
       between ``u_port1`` and ``u_port2``)
     - Not seen to fail. None of the planted faults reaches them, and no real placement has broken them.
     -

Flat timing and routed layout
-----------------------------

``make flat-timing`` times the top with the partition's netlist linked under ``u_port0`` to ``u_port7``
(``scripts/flat_timing.py`` and ``scripts/flat_timing.tcl``, in sta). ``make check-layout`` holds the routed DEF of
each level to the partition's frozen outline, channels, SLVT share and routing layers (``scripts/check_layout.py``). Their twins
run the same scripts on small generated designs, one clean case that must pass and one case for each planted
fault, and fail unless every fault is caught by its own rule: ``make flat-timing-fail``
(``tests/checks/flat_cases.py``) and ``make check-layout-fail`` (``tests/checks/layout_cases.py``). Both twins
passed at 05:26 and 05:28, and again together at 06:07 (``make checks-fail``). Their logs are ``check.log`` in
each case folder under ``build/chk/flat_cases`` and ``build/chk/layout_cases``.

On the sign-off outputs of both levels (partition run 2 of 06:03, top run of 07:44 on layout run hpm_top-Y),
``make flat-timing`` (08:00, 1,854 s) passed every rule:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Insertion
     - Skew (midway)
     - Unannotated drivers
   * - func SS
     - +42.4 ps
     - +27.5 ps
     - 516.6 ps
     - 45.1 ps
     - 0
   * - func FF
     - +278.1 ps
     - +7.6 ps
     - 312.6 ps
     - 28.9 ps
     - 0
   * - scan SS
     - +586.7 ps
     - +27.5 ps
     - 516.6 ps
     - 45.1 ps
     - 0
   * - scan FF
     - +779.2 ps
     - +7.6 ps
     - 312.6 ps
     - 28.9 ps
     - 0

At SS the late arrivals alone spread 47.2 ps, and the latest late arrival against the earliest early one, which
counts both 5% derates as skew, is 111.0 ps. The check judges the midway figure. ``make check-layout`` on the
final DEFs of runs hpm_port-Q and hpm_top-Y passed every rule, and ``make sim-checks`` on their final netlists
passed every check and twin (07:10).

.. list-table::
   :header-rows: 1
   :widths: 16 24 14 34 12

   * - Check
     - What it holds
     - Target or script
     - Bad input and what it printed
     - Evidence
   * - Flat slack
     - Setup and hold slack are not negative at SS and FF, in the ``func`` and ``scan`` modes.
     - ``make flat-timing``
     - A chain of 120 inverters between two partition flops (case ``slack``) gave ``FAIL func SS setup: WNS
       -1877.9 ps, TNS -15022.9 ps``. It also failed for real in the run started at 04:51, on the placed top
       without a tree (``build/hpm_top/3_place.v`` of 02:01) and the routed partition of 04:15, with ``FAIL func
       SS setup: WNS -469.5 ps``.
     - log ``build/chk/flat_cases/slack/check.log``
   * - Clock insertion
     - The late clock arrival at every flop and SRAM clock pin of ``core_clk`` is at most 600 ps.
     - ``make flat-timing``
     - A chain of 30 buffers ahead of the top's clock root (case ``insertion``) gave ``FAIL func SS insertion:
       1086.8 ps late arrival at input_flop/CLK, limit 600``. The placed top failed for real with 1422.7 ps.
     - log ``build/chk/flat_cases/insertion/check.log``
   * - Clock skew
     - The arrivals at those pins, midway between early and late, spread by at most 100 ps.
     - ``make flat-timing``
     - A top flop behind 12 extra buffers (case ``skew``) gave ``FAIL func SS skew: 348.2 ps between
       u_port0/first/CLK and toggle_flop/CLK``. The placed top failed for real with 522.6 ps.
     - log ``build/chk/flat_cases/skew/check.log``
   * - Parasitics
     - At most 10 drivers with loads are unannotated or partly annotated, and a top SPEF is given.
     - ``make flat-timing``
     - Two partition nets left out of its SPEF (case ``unannotated``) gave ``FAIL func SS annotation: 16
       unannotated and 0 partly annotated drivers with loads, limit 10``. The placed top, which has no SPEF yet,
       failed for real with 28,160 and 5,411.
     - log ``build/chk/flat_cases/unannotated/check.log``
   * - Linked copies
     - Every copy is linked to the partition's netlist and holds cells.
     - ``make flat-timing``
     - ``u_port5`` made an instance of a misspelled module (case ``unlinked``) gave ``FAIL func SS linked
       copies: 7 of 8 copies linked to chk_port, first unlinked u_port5 (chk_prt)``.
     - log ``build/chk/flat_cases/unlinked/check.log``
   * - Inputs
     - Every netlist, SPEF and SDC is there.
     - ``make flat-timing``
     - The slow-corner partition SPEF removed (case ``missing``) gave ``FAIL inputs: 6 of 7 files found, missing
       port_SS.spef``. It failed for real at 05:29 on the default inputs, since no sign-off run has written
       ``build/signoff/hpm_top`` or ``build/signoff/hpm_port`` yet.
     - log ``build/chk/flat_cases/missing/check.log``
   * - Session log
     - sta prints nothing but the expected black-box warnings for fill and tap cells.
     - ``make flat-timing``
     - An SDC line that prints text (case ``unparsed``) gave ``FAIL func SS log: 1 unparsed lines, first: clock
       tree built``.
     - log ``build/chk/flat_cases/unparsed/check.log``
   * - Other flat rules
     - sta exits 0 within the time-out, the summary is complete and parsed, no cell master other than fill and
       taps lacks a view, the derates are set, the clock gate condition is found in each sequential Liberty,
       and the SRAM clock pins number seven for each copy.
     - ``make flat-timing``
     - Not seen to fail on a planted input. The session and summary rules failed for real during development,
       on a Tcl error in the script.
     - note only
   * - Partition outline
     - The routed partition's core is the outline frozen at RTL freeze (``PORT_CORE_SIZE``, 154.224 x 108 um)
       within 0.005 um. The utilization after routing is printed as a figure: the specification's 54% is a
       starting figure, held at the floorplan by ``check_floorplan.py``.
     - ``make check-layout-port``
     - A DEF whose core is one site wider than the outline given (case ``outline``) gave ``FAIL outline: core
       16.254 x 5.400 um, frozen 16.200 x 5.400`` (06:20). The first version of the rule held the routed
       utilization to 54 +- 3%, which reads the starting figure as a final one; it failed on the routed partition
       (58.1% at 05:25, 58.6% at 06:07) and was replaced. The routed partition of 05:05 passes: ``FIGURE
       utilization: 58.6%``.
     - log ``build/chk/layout_cases/port/outline/check.log``
   * - Channels
     - Each plain channel between neighbouring partitions is 11.88 +- 0.05 um, and the spine channel 116.64 +-
       0.05 um.
     - ``make check-layout-top``
     - ``u_port1`` moved 2 um east (case ``channel``) gave ``FAIL channel u_port0 u_port1: 13.880 um``, and the
       north row moved 1 um up (case ``spine``) gave ``FAIL spine channel: 117.640 um``. The routed top of 04:47
       failed at 05:25 with 12.29 to 12.34 um when the check read the placed partition abstract, which is 0.432 um
       narrower than the routed one that the top was placed with.
     - logs ``build/chk/layout_cases/top/channel/check.log`` and ``spine/check.log``
   * - SLVT share
     - SLVT cells are at most 28% of the standard cells of a level, by count and by area.
     - ``make check-layout``
     - 70 of 150 flops turned SLVT (case ``slvt``) gave ``FAIL SLVT share by count: 80 of 198 standard cells,
       40.4%``, and 20 large SLVT buffers at the top (case ``slvt_area``) gave ``FAIL SLVT share by area: 6.4 of
       13.7 um2, 46.8%`` while the count stayed under the limit.
     - logs ``build/chk/layout_cases/port/slvt/check.log`` and ``top/slvt_area/check.log``
   * - Routing layers
     - Partition signals and supply on M1 to M6, top signals on M1 to M7, and top supply up to M9 with straps on
       M8 and M9.
     - ``make check-layout``
     - A partition net on M7 gave ``FAIL signal layers: signals on M2 M3 M4 M5 M6 M7, limit M6``, a partition
       strap on M8 gave ``FAIL supply layers: supply on M1 M5 M6 M8, limit M6``, a top net on M8 gave ``FAIL
       signal layers: ... limit M7``, and a top grid without M8 and M9 gave ``FAIL top supply on M8 and M9``.
     - logs ``check.log`` of the port cases ``signal_m7`` and ``supply_m8`` and the top cases ``signal_m8`` and
       ``no_m9``
   * - DEF read and inputs
     - Every statement of the DEF is read, and every file is there.
     - ``make check-layout``
     - A routing word that DEF does not have (case ``unparsed``) gave ``FAIL DEF read: 218 components, 1
       unparsed statements, first line 269: net d_out: unread word WIDEN``, and no DEF (case ``missing``) gave
       ``FAIL inputs: [Errno 2] No such file or directory``. The DEF reader also stopped for real on the
       ``TAPER`` routing word and on ``+ REGION`` components of the real DEFs, both now read.
     - logs ``build/chk/layout_cases/port/unparsed/check.log`` and ``missing/check.log``
   * - Verdict of both twins
     - The clean case passes, and every other case fails on its own rule.
     - ``tests/checks/run_cases.sh``
     - The ``slvt`` case set to expect another rule gave ``FAIL, case slvt failed, but not on 'wrong rule'``. The
       flat twin's clean case also failed for real once, on hold, before the generated top flops got a clock
       buffer of their own.
     - note only

Run records and the GDS merge
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 14 34 12

   * - Check
     - What it holds
     - Target or script
     - Bad input and what it printed
     - Evidence
   * - Timing excerpt
     - The timing report holds a path with a slack line and a path table.
     - ``scripts/timing_excerpt.py``
     - Not seen to fail. No report without a path has been given to it.
     -
   * - GDS merge, cells without layout
     - Every cell of the DEF has a layout, except those that the rule allows (``fakeram.*``).
     - ``scripts/merge_gds.py`` (``make final-port``)
     - A merge of a routed test DEF at 01:25 stopped on the three SRAM masters, which have no layout in the
       kit, with ``merge_gds: 3 cells have no layout, first fakeram7_128x64``.
     - log ``build/hpm_port/scratch/gds.log``
   * - GDS merge, pin shapes
     - The DEF gives pin shapes to copy onto the drawn metal.
     - ``scripts/merge_gds.py``
     - Not seen to fail.
     -

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 14 34 12

   * - Check
     - What it holds
     - Target or script
     - Bad input and what it printed
     - Evidence
   * - Model properties
     - The assertions, invariants and liveness property of ``hpm_messages`` and ``hpm_tracker_pipeline``
     - ``make model-faults`` (``model/murphi/model.mk``)
     - Thirty variants, each with one design rule turned off, all gave an error, and every property failed
       in at least one (00:39, ``BUILD=build/p1``). For example ``hpm_tracker_pipeline`` without
       ``QM_KEEPS_CREDITS`` printed ``NO_ENTRY: a read found no free entry``.
     - record ``model/murphi/README.rst``, log ``build/p1/faults.out``
   * - Verdict of ``make model``
     - The checker reports no error and prints its verdict within 300 s.
     - ``make model``
     - The time limit was reached by a first, larger message model, as ``model/murphi/README.rst`` records.
       The rule's message was not kept. The error and missing-verdict stops have not been seen to fail.
     - record, no log
   * - Verdict of ``make model-faults``
     - Every variant gives an error with a verdict, and every rule it names exists.
     - ``make model-faults``
     - Not seen to fail. Every variant so far gave an error.
     -

Testbench
---------

The testbench checks were tried with a throwaway copy of the bench (``build/tb/selftest``, made by
``make_selftest.py`` there and not committed). It corrupts one sampled output of the design as the bench sees
it, mostly once after cycle 10,600, when the run is given ``+inject=NAME``. The runs were made with Verilator
from 01:36 to 01:43, and each kept its log as ``build/tb/selftest/NAME.log``. The bench files were changed
after these runs (commit 58c2c34 of 01:58), and the self-test has not been repeated since.

.. list-table:: Checks seen to fail
   :header-rows: 1
   :widths: 28 20 52

   * - What it holds
     - Fault and bench run
     - What it printed
   * - qm_out words match the reference model
     - ``drop_qm_out``, workload
     - ``port 0 qm_out word ..., expected ... (host word ... from edge 10479)``
   * - A qm_out word has a host word behind it
     - ``host_tx_flip``, workload
     - ``port 2 qm_out word ... with no host word pending``
   * - host_tx words match the reference model
     - ``host_tx_flip``, workload
     - ``port 2 host_tx word ..., expected ... (QM word ... from edge 10596)``. The bench also failed for
       real on the RTL of 763c5b0 (seven of eleven runs), where a rejected MSI-X word reached host 4 with the
       discard flag. That was fixed in c1d75a3 (note only).
   * - No unexpected ERROR header
     - ``qm_out_flip``, workload
     - ``port 6 unexpected ERROR ...``
   * - The QM never holds more tag credits than free entries
     - ``tag_credit_extra``, workload
     - ``port 0: QM holds 19 tag credits while 6 entries are still in use``
   * - No FIFO credit beyond those spent
     - ``fifo_credit_extra``, workload
     - ``port 0 returned more FIFO credits than the QM spent``
   * - Every credit is home at the end
     - ``fifo_credit_extra``, workload
     - ``port 0: QM holds 9 FIFO and 24 tag credits of 8 and 24``
   * - Reserved sideband bits are 0
     - ``reserved_bits``, workload
     - ``qm_out reserved sideband bits set: ...``
   * - A CREDIT word carries a credit
     - ``entries``, workload
     - ``CREDIT word without a credit: 0600...``
   * - Every port reports the same entry count after reset
     - ``entries``, workload
     - ``port 3 returned 23 tag credits after the reset, port 0 24``
   * - qm_out valid and data hold until the word moves
     - ``hold``, random_stall
     - ``qm_out word dropped or changed before it moved``
   * - host_tx valid and data hold until the word moves
     - ``host_hold``, random_stall
     - ``host 3 tx word dropped or changed before it moved``
   * - A ring response holds until it moves
     - ``ring_hold``, random_stall
     - ``ring response changed before it moved``
   * - qm_in_ready is high outside a core reset
     - ``qm_in_ready_low``, workload
     - ``qm_in_ready low outside a core reset``
   * - A final header comes only for a read that is out
     - ``qm_in_ready_low``, workload
     - ``port 2 final header for QM tag 20, which has no read out``
   * - host_rx_ready falls only when the port must hold a word
     - ``rx_ready_fall``, one_port
     - ``host 0 rx_ready fell with nothing to hold it``
   * - Host outputs are 0 in a core reset
     - ``rx_ready_reset``, resets
     - ``host 0 ready or valid output not 0 in core reset``
   * - Ring outputs are 0 in a ring reset
     - ``ring_reset_quiet``, resets
     - ``ring ready or response not 0 in ring reset``
   * - A read that times out gets its TIMEOUT header
     - ``hide_timeout``, timeout
     - ``port 0 QM tag 00 (entry 0) has no final header long after its timeout``
   * - No entry holds a read at the end
     - ``hide_timeout``, timeout
     - ``port 0 entry 0 still holds a read at the end``
   * - Traffic drains
     - ``qm_out_flip``, workload
     - ``traffic did not drain: 1 words still expected``
   * - Every QM word is answered in full
     - ``qm_out_flip``, workload
     - ``port 6 QM word ... of edge 10552 never fully answered (host 1, error 0)``
   * - Every read gets its final header
     - ``hide_discard``, flr_pf
     - ``port 1 QM tag 03 never got its final header``
   * - FLR_DONE follows the final header of every read of the reset functions
     - ``hide_discard``, flr_pf (an FLR_DISCARD header hidden)
     - ``port 1 FLR_DONE before the final header of QM tag 03 (function 40)``
   * - A read does not time out early
     - ``timeout_reg``, timeout (the bench's TIMEOUT write of 3 reached the pins as 2)
     - ``port 1 QM tag 00 timed out at edge 10963, before edge 10966``
   * - TIMEOUT and FLR_DISCARD headers carry the specified fields
     - ``tracker_header``, timeout
     - ``port 0 tracker header ...0001, expected ...0000``
   * - qm_out carries 1000 headers per 1000 cycles
     - ``stall_out``, workload
     - ``qm_out carried 1999 headers in 2000 cycles``
   * - host_rx moves a word every cycle in one_port
     - ``rx_ready_fall``, one_port
     - ``host 0 rx moved 1999 words in 2000 cycles``
   * - Lookup latency is at most 10 cycles
     - ``delay_qm_out``, latency (qm_out delayed by three cycles)
     - ``lookup latency 11 cycles, above 10``
   * - Ring read data and error match the model
     - ``ring_data`` and ``ring_error``, registers
     - ``ring read 200040: data 00000302, expected 00000303`` and ``ring read 200040: error 1, expected
       0``
   * - ring_req_ready is low while an access is out
     - ``ring_ready``, registers
     - ``ring_req_ready high while an access is outstanding``
   * - ring_req_ready is low in a core reset
     - ``ring_ready_core_reset``, resets
     - ``ring_req_ready high in a core reset``
   * - No ring response without a request
     - ``rsp_spurious``, registers
     - ``ring response with no request outstanding``
   * - A write returns no data
     - ``write_data``, registers
     - ``ring write 260000: write returned data 00000004``
   * - An access cut off by a core reset is answered with an error
     - ``reset_error``, resets
     - ``ring access 190010 that a core reset interrupted answered without error``
   * - A run ends within its time (watchdog)
     - not recorded
     - Seen to fail, note only. No log was kept.

.. list-table:: Checks not yet seen to fail
   :header-rows: 1
   :widths: 48 52

   * - What it holds
     - Why it has not been seen to fail
   * - A CREDIT word carries nothing but credits
     - The fault ``credit_header`` was planted for it, but its log ends with BENCH PASS, and the log does not
       show whether a CREDIT word came after cycle 10,600 to be corrupted. A note of the run counts it as
       fired. It is listed here because the kept log does not show it.
   * - Host, QM and ring outputs are never unknown after reset
     - The fault ``out_x`` passed in the Verilator build (log ends with BENCH PASS), which cannot hold an
       unknown value. A note of the run says the check fails in the four-state simulator, but no log of that
       run was kept.
   * - FLR_DONE comes after every host word sent before the FLR write
     - No planted fault reaches it.
   * - A QM read to a reset function is discarded or fenced by FLR_DONE
     - No planted fault reaches it.
   * - FLR_DISCARD comes only for a function under FLR
     - No planted fault reaches it.
   * - A read gets a tag within the entries, not busy and not in quarantine
     - No planted fault reaches it.
   * - Every port saw traffic in the workload run
     - No planted fault reaches it.
   * - The latency run measured enough headers
     - No planted fault reaches it.
   * - QM outputs are 0 in a core reset
     - Only the host side was planted (``rx_ready_reset``).
   * - A host_tx word has a QM word behind it
     - No planted fault reaches it.
   * - The QM agent's own bound of tag credits to entries, and the entry count between 24 and 48
     - No planted fault reaches them. Extra tag credits were caught by the scoreboard's bound instead.
   * - A qm_out word has a known kind
     - No planted fault reaches it.
   * - No completion is delivered after its read ended
     - No planted fault reaches it.
   * - For a read that ends before it has reached the host, the TIMEOUT header is not early and the
       header names a read that is out
     - No planted fault reaches this case. The planted early timeout was caught on a read that had reached
       the host.
   * - FLR_DONE is sent only after an FLR and with the specified fields, and every FLR sends it
     - No planted fault reaches them.
   * - Every host word reaches qm_out
     - No planted fault reaches it.
   * - Every ring access is answered
     - No planted fault reaches it.
   * - Host read counts and FLR_DONE arrival in the FLR runs, and the QM could send every directed word
     - No planted fault reaches them.
   * - qm_in throughput in workload and host_stall, and host_tx throughput in one_port
     - Only the qm_out and host_rx figures were planted.
   * - The replayed case tracker_collision sees its read
     - No planted fault reaches it.
   * - The bench's own guards (tables written before use, no FLR write while the engine's state is
       uncertain, no ring reset that cuts off a write, a known run name)
     - These guard the bench itself. No run has broken them.
   * - Checks added to the bench after the self-test
     - No fault has been planted against them.

``make bench`` and ``make bench-sim`` (``tools/sim.mk``) pass a run only when its last line of its own is BENCH
PASS. The Verilator rule failed for real on the RTL of 763c5b0 as above (note only). The rule for the four-state
simulator has not been seen to fail.

The unit bench used while the tag tracker, FLR engine and own-header queue were written is not in the repository
and is not listed.

RTL assertions
--------------

The RTL holds 27 assertions, in the arbiter, its credit counters and FIFOs, the completion return, the
downstream and upstream units, the ring controller and ring node, and the synchronous FIFO. The Verilator build
of ``tools/sim.mk`` compiles them in. One was seen to fire. In a build started from random register values,
``no_overflow`` of ``rtl/hpm_sync_fifo.sv`` fired at time 0 in every run, before the reset had acted (note
only). None has been seen to fail on a planted bad input.

Netlist simulations
-------------------

The scan shift run and the four-state run are rules of ``tools/sim.mk`` (``make sim-checks`` runs them all). Both
take the kit's cell models and the SRAM models of ``model/macros``, with the physical cells left out
(``scripts/sim_cells.py``). The chain lengths come from ``scripts/scan_chains.py``, which traces each chain through
the netlist. The planted faults are written by ``tests/checks/plant_sim_fault.py`` into copies of the
netlists. The runs of 04:31 to 04:44 used copies of ``build/hpm_port/final.v`` (04:15) and of the top's
``3_place.v`` (02:01) and ``final.v`` (04:39) in ``build/sim/netlists``.

.. list-table::
   :header-rows: 1
   :widths: 16 24 14 34 12

   * - Check
     - What it holds
     - Target or script
     - Bad input and what it printed
     - Evidence
   * - Chain trace
     - Each chain runs from its ``scan_in`` to its ``scan_out`` through scan flops, buffers and inverters alone,
       each net feeds one scan input, and every scan flop is on a chain.
     - ``scripts/scan_chains.py``, run by the scan targets
     - The planted partition netlist of ``make sim-scan-fail``, where the 601st flop of chain 3 takes its scan
       input from the 599th (04:43). It printed ``FAIL chain 3: net _07869_ feeds 2 scan inputs (flop
       u_downstream.r2_header[59]$_DFF_P_, flop u_downstream.rs_header[53]$_DFF_P_)``. The same fault in chain
       66 of the routed top (``make sim-scan-fail-top``, 04:44) gave ``FAIL chain 66: net _08301_ feeds 2 scan
       inputs``. The
       stops for an open link, a loop, a ``scan_out`` that taps a chain and a flop on no chain have not been seen
       to fail.
     - logs ``build/sim/scan_fail/trace.log``, ``build/sim/scan_fail_top/trace.log``
   * - Chain lengths against the plan
     - Each chain holds the number of flops that the plan gives, and at most 1,600.
     - ``scripts/scan_chains.py --plan``
     - The partition netlist against a range of 1,290 to 1,300 (04:31). It printed ``FAIL chain 0 holds 1302
       flops, the plan 1290 to 1300`` and the same for the other seven. The limit of 1,600 has not been seen to
       fail.
     - log ``build/sim/negative/plan.log``
   * - Scan shift
     - With ``test_mode`` and ``scan_en`` at 1, each ``scan_out`` is unknown until exactly the chain's flop
       count of shifts and then shows the pattern (32 alternating bits, then random ones) shifted in that many
       cycles earlier, inverted where the count is odd.
     - ``make sim-scan-port``, ``make sim-scan-top``
     - The same planted netlist, run against the lengths of the good one (04:43). It printed ``SCAN FAIL chain
       3: netlist gives 1302 flops, output first known after 1301 shifts, 106 of 258 bits wrong from shift 1337,
       pattern seen at a lag of 1301, inverted``, and no other chain failed. The top's planted netlist gave
       ``SCAN FAIL chain 66: netlist gives 1312 flops, output first known after 1311 shifts, 111 of 258 bits wrong
       from shift 1345, pattern seen at a lag of 1311, inverted``, again alone (04:44).
     - logs ``build/sim/scan_fail/scan.log``, ``build/sim/scan_fail_top/scan.log``
   * - Four-state run, unknown outputs
     - From unknown flops and SRAM contents, with the clocks running, the resets applied and the inputs idle,
       every control output is 0 or 1 from the end of the reset window to the end of the run.
     - ``make sim-xcheck-port``, ``make sim-xcheck-top``
     - The partition netlist with the input of the buffer that drives ``host_rx_ready`` left open (``make
       sim-xcheck-fail``, 04:43). It printed ``XCHECK FAIL core_clk outputs host_rx_ready unknown in 399 samples
       from 42.492 ns``. It also failed for real at the top on ``ring_rsp_rdata`` and ``ring_rsp_error``, which had no
       reset then (routed top of 04:39). The first version also watched ``scan_out``, which the specification
       leaves out of the control outputs, and failed on each chain that ends on a register without reset.
     - log ``build/sim/xcheck_fail/xcheck.log``
   * - Four-state run, outputs in reset
     - Every ready and valid output is 0 from the fifth rising edge after its reset falls until the fifth after
       it rises (at the partition's pin, from the second edge after the fall until the rise).
     - ``make sim-xcheck-port``, ``make sim-xcheck-top``
     - The same planted netlist (04:43) gave ``XCHECK FAIL core_clk outputs host_rx_ready not 0 in reset in 39
       samples from 5.715 ns``. It failed for real on the top's ``3_place.v`` of 02:01, whose reset synchronizers
       still had two stages: ``qm_in_ready not 0 in reset in 2 samples from 206.574 ns`` and each
       ``host{h}_rx_ready`` in one sample (04:43). The routed top of 04:39 passes it.
     - logs ``build/sim/xcheck_fail/xcheck.log``, ``build/sim/place_0201/top/xcheck.log``
   * - Cell models
     - Every cell of the netlists has a model.
     - ``scripts/sim_cells.py``
     - The partition netlist without the SRAM models (04:37). It printed ``no model for 3 cells:
       fakeram7_128x64, fakeram7_256x32, fakeram_256x64`` and exited with 1. A first try of this input (04:31)
       found that the script missed every instance with an escaped name, which was fixed before the runs above.
     - log ``build/sim/negative/models.log``
   * - Verdicts of ``sim-scan-fail``, ``sim-scan-fail-top`` and ``sim-xcheck-fail``
     - Each passes only when its check fails on the planted fault and for the expected reason.
     - ``tools/sim.mk``
     - Not seen to fail. Each has caught its fault in every run so far.
     -
   * - Time-out of the rules
     - A run ends within 1,800 s.
     - ``tools/sim.mk``
     - Not seen to fire. The longest simulation took 6 s, and the longest target 21 s.
     -

CI
--

.. list-table::
   :header-rows: 1
   :widths: 16 24 14 34 12

   * - Check
     - What it holds
     - Target or script
     - Bad input and what it printed
     - Evidence
   * - CI verdict
     - CI fails when any step fails, and still runs the other steps.
     - ``.ci/run``, ``make ci``
     - Failed for real in the runs of 23:37 and 23:57 (exit 2), on the undecided equivalence proof of the
       placed partition. See ``runs/ci.rst``.
     - logs ``build/syn/scratch/ci_tree2.log``, ``ci_tree3.log``
   * - Programs present
     - Every program that CI calls is installed.
     - ``make ci``
     - Not seen to fail. CI has not been run on a machine without one.
     -
