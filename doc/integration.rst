Solwezi-HPM integration notes
=============================

Solwezi-HPM is delivered as one hard block, ``hpm_top``, of 703.35 x 359.10 um
on ASAP7. It holds eight placed copies of the hardened partition ``hpm_port``
(``u_port0`` to ``u_port7``, each 156.384 x 110.16 um), the spine, the
arbiter, the completion return and the ring controller, and 56 SRAM macros
inside the partitions. It runs on ``core_clk`` at 1.06 GHz (943 ps) at SS,
0.63 V, 100 C, with a 100 MHz ``ring_clk`` for register access. What is seen
at every port and register is stated in the Solwezi-HPM interface
specification.

Figures name the run that gave them, and describe release 1.2 unless they
say otherwise. Its release run is ``make signoff`` on a clean clone of commit
3161d7a (partition sign-off run 7, top sign-off run 6, layouts hpm_port-AA and
hpm_top-AM, records in ``runs/``). "Views run 6" is the build and read-back
of the hand-off views of those layouts in the same clone (``runs/views.rst``).
Release 1.1's figures, given in brackets, come from its release run on a
clean clone of commit 5a65dfb (partition sign-off run 6, top sign-off run 5,
views run 5).

Outline and pins
----------------

.. list-table:: Outlines
   :header-rows: 1
   :widths: 16 26 20 18 20

   * - Level
     - Die (um)
     - Signal layers
     - Supply layers
     - Obstructed in the LEF
   * - ``hpm_top``
     - 703.35 x 359.10
     - M1 to M7
     - M1 rails, M5 to M9, pins on M9
     - M1 to M9, whole die
   * - ``hpm_port``
     - 156.384 x 110.16 (core 154.224 x 108)
     - M1 to M6
     - M1, M5, M6, pins on M6
     - M1 to M6, whole die

The block has pins on three edges and none on the west edge. Chip wires
route around it, because it obstructs every metal up to M9. Pins on the north
and south edges are on M5, and pins on the east edge on M4 and M6. The table
gives the x range of each host port's pins at the top, measured in the top's
LEF of views run 5, whose floorplan scripts release 1.2 keeps. Each port's
pins sit straight out from the partition behind it.

.. list-table:: ``hpm_top`` pins by edge
   :header-rows: 1
   :widths: 12 38 50

   * - Edge
     - Ports
     - Place
   * - South
     - ``host0_*`` to ``host3_*``
     - x = 34.1 to 155.4, 202.4 to 323.7, 370.6 to 492.0 and 538.9 to
       660.3 um, beside ``u_port0`` to ``u_port3``
   * -
     - ``core_clk``
     - x = 331.7 um, in the channel between ``u_port1`` and ``u_port2``
   * - North
     - ``host4_*`` to ``host7_*``
     - x = 3.1 to 124.5, 171.4 to 292.7, 339.7 to 461.0 and 507.9 to
       629.2 um, beside ``u_port4`` to ``u_port7``
   * - East
     - ``qm_out_*``, ``qm_in_*``, ``ring_req_*``, ``ring_rsp_*``,
       ``ring_clk``, ``core_rst_n``, ``ring_rst_n``, ``test_mode``,
       ``scan_en``
     - y = 118 to 240 um, spread by the pin placer
   * -
     - ``scan_in[71:0]``, ``scan_out[71:0]``
     - ``scan_in`` over the whole edge (y = 2 to 357 um), ``scan_out``
       within y = 119 to 240 um
   * - West
     - none
     -

The partition is needed only by a flow that places it again. In its own frame
(orientation N) its host pins are on the south edge and every other pin on the
north edge, all on M5. ``ring_in_*`` sit at the west end of the north edge
(x = 8.0 to 13.9 um), ``ring_out_*`` at its east end (x = 142.5 to 148.4 um)
and ``core_clk`` in its middle (x = 78.2 um). At the top the south row is
mirrored about the y axis (FN) and the north row about the x axis (FS), so
every host edge faces the die edge and the ring runs west through the south
row and east through the north row.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Pin
     - Period
     - Notes
   * - ``core_clk``
     - 943 ps
     - Every data port. The host controllers and the QM must hang on the
       same balanced tree, because the port budgets count from the mean
       clock arrival at the block's registers (see "Port budgets").
   * - ``ring_clk``
     - 10 ns
     - Ring ports and scan chain 71. No phase relation to ``core_clk``.
   * - ``core_rst_n``, ``ring_rst_n``
     -
     - Active low, asserted asynchronously and released inside on their own
       clock. Either may be asserted alone. The pin paths are bounded to
       943 ps and have no hold check.

The insertion below is the clock arrival at the registers behind the pin,
with the SDC's 5% derates, from the flat netlist of each level with its SPEF
in sta, without the SDC's driving cell on the clock pin (views run 6). "Mean" is the mean over the registers of the arrival
midway between early and late. At the top, the registers of both levels
count, because the partitions hang on the top's tree through their clock
pins.

.. list-table:: ``core_clk`` insertion, views run 6
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level, from its clock pin
     - SS
     - TT
     - FF
   * - ``hpm_top``, latest register
     - 436.9 ps
     - 338.5 ps
     - 283.9 ps
   * - ``hpm_top``, mean
     - 383.2 ps
     - 295.3 ps
     - 246.0 ps
   * - ``hpm_port``, latest register
     - 212.3 ps
     - 158.7 ps
     - 128.8 ps
   * - ``hpm_port``, mean
     - 180.2 ps
     - 133.6 ps
     - 107.5 ps

The specification's limits are 600 ps of insertion and 100 ps of skew across
the hierarchy at SS. In the flat check of release 1.2 (``make flat-timing``
in the release's ``make signoff``, on partition run AA and top run AM), which
drives the clock pin through the SDC's driving cell, the latest clock pin
arrives at 449.0, 346.0 and 289.4 ps at SS, TT and FF with the late derate,
and the spread of arrivals without derates, the figure held to 100 ps, is
66.1, 54.5 and 49.0 ps. With both derates, the latest late against the
earliest early arrival is 105.6 ps at SS. Release 1.1 read 558.1 ps and
72.8 ps at SS, on a top tree that the tree builder had shaped differently
(``runs/hpm_top-AK.rst``).

``core_clk`` enters in the middle of the south edge because from there the
farthest partition clock pin is about 490 um away. From the east edge it
would be about 720 um away, which puts the insertion above the 600 ps limit.
``ring_clk`` has a small tree of its own in the east region and reaches its
106 registers within 88.1, 66.8 and 55.3 ps at SS, TT and FF (mean 79.9,
60.5 and 49.7 ps, views run 6).

Port budgets
------------

Each budget is the delay outside the block, as the SDC gives it. The inside
share is what is left of the period after the outside delay and 28 ps of
setup uncertainty. Every output comes straight from a register and every
input goes to a register first, so no path crosses the block inside one
cycle. The SDC assumes a ``BUFx4_ASAP7_75t_R`` driving every input and 10 fF
on every output, with 5% early and late derates on cells and nets.

.. list-table:: ``hpm_top``
   :header-rows: 1
   :widths: 30 17 17 14 22

   * - Ports
     - ``func``, max and min
     - ``scan``, max and min
     - Clock
     - Inside at 943 ps
   * - ``host{h}_rx_*``, ``host{h}_tx_*``
     - 425, 0 ps
     - 425, 0 ps
     - ``core_clk``
     - 490 ps
   * - ``qm_out_*``, ``qm_in_*``
     - 377, 0 ps
     - 377, 0 ps
     - ``core_clk``
     - 538 ps
   * - ``ring_req_*``, ``ring_rsp_*``
     - 4, 0 ns
     - 4, 0 ns
     - ``ring_clk``
     - about 6 ns
   * - ``scan_in``, ``scan_out``
     - 200, 0 ps, hold only
     - 4, 0 ns
     - chain's clock
     -
   * - ``test_mode``, ``scan_en``
     - held at 0
     - held at 1
     -
     -

In ``func`` the setup paths from ``scan_in`` and to ``scan_out`` are cut,
because ``scan_en`` is 0 and no flop captures its scan input, and their hold
is timed. The reset pins carry only a bound of one core period.

.. list-table:: ``hpm_port``, for a flow that places it again
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - ``func``, max and min
     - ``scan``, max and min
     - Inside at 943 ps
   * - ``host_rx_*``, ``host_tx_*``
     - 470, 0 ps
     - 470, 0 ps
     - 445 ps
   * - ``down_*``, ``up_credit``
     - 613, 25 ps
     - 613, 25 ps
     - 302 ps
   * - ``up_*`` outputs, the other credits, ``ring_*``, ``core_rst_n``
     - 613, 0 ps
     - 613, 0 ps
     - 302 ps
   * - ``scan_in``, ``scan_out``
     - 613, 0 ps
     - 5, 0 ns
     -

The partition's host budget is the top's 425 ps plus up to 45 ps of top
buffer and wire in the edge strip. The spine inputs change no earlier than
25 ps after the mean arrival, because the top's spine registers drive them
from the same balanced tree, so a flow that places the partition again must
keep its spine drivers registered.

The budgets count from the mean clock arrival at the level's registers, not
from the clock pin. The project's SDC finds that arrival in the layout
through a sign-off helper that it sources. The hand-off SDC sources nothing.
It names a register in ``-reference_pin`` on every port delay, the one whose
arrival lies nearest the mean at SS, so that each delay counts from the clock
at that register, and it is the register that sign-off picks when it reads
the project SDC. In views run 6 (the layouts of release 1.2) that register
is ``g_spine[2].u_up.out_data[22]$_DFF_P_`` for ``core_clk`` and
``u_ring_ctrl.u_ring_side.u_idle_sync.sync_out$_DFF_P_`` for ``ring_clk`` at
the top, and ``u_flr_engine.g_fence[3].group[22]$_SDFF_PP0_`` in the
partition, the same in both modes. When the chip is timed with the Liberty models, the real
paths take the place of the budgets. The budgets hold only while the chip's
clock reaches the neighbours' registers at about the block's mean arrival
(the "mean" rows above), which a balanced tree gives.

Neighbours
----------

The block relies on its neighbours for what the interface specification
requires of them. In short:

* The host controllers keep ``host{h}_tx_ready`` low only for a bounded time
  and keep their own queue per class ("Flow control", "Ordering").
* The QM spends credits as stated, learns the tracker size from the tag
  credits that it gets after a reset, holds ``qm_out_ready`` at 0 only for
  a bounded time and never waits on ``qm_in`` to raise it, and reserves room
  for every completion that it asked for ("Flow control", "Tag tracker"). It takes the fall of
  ``qm_in_ready`` as the end of every read that it has outstanding
  ("Resets").
* Firmware aligns the VF BARs as stated ("Functions"), sets QUARANTINE x
  TICK above the hosts' longest completion latency, counted with the time
  that a read can wait for ``host{h}_tx_ready``, and writes both again
  after every core reset, before which no tag credit comes back ("Tag
  tracker"), writes a
  table entry's low doubleword before its high one, changes a PF's decode
  only while the PF is disabled ("Register ring"), and rewrites a function's
  table entries before it clears the fence, after FLR_DONE ("Function-level
  reset"). The block has 24 tracker entries, so host tags stay below 32 and
  the Extended Tag Field Enable is not needed.

Scan and test pins
------------------

In the ``scan`` mode ``test_mode`` and ``scan_en`` are held at 1 and both
clocks run at 10 ns (100 MHz shift). ``test_mode`` forces the clock gates
open and holds the internal resets inactive, so the reset pins reach only the
synchronizers' first two stages and the tester holds them steady while it
shifts. In ``func`` both pins are 0.

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - Ports
     - Chains
     - Clock
     - Flops per chain
   * - ``scan_in[8p+7:8p]``, ``scan_out[8p+7:8p]``
     - eight in ``u_port{p}``
     - ``core_clk``
     - 1,305 or 1,306
   * - ``scan_in[70:64]``, ``scan_out[70:64]``
     - seven at the top
     - ``core_clk``
     - 1,313 or 1,314
   * - ``scan_in[71]``, ``scan_out[71]``
     - one at the top
     - ``ring_clk``
     - 98

The lengths come from ``make sim-scan-port`` and ``make sim-scan-top``, which
shift a pattern through every chain of the final netlists; in the release
run (``make sim-checks`` in its ``make signoff``) every chain shifted its
pattern through. Every flop is on a chain except the reset synchronizer flops
at the top. The final netlists of views run 6 hold 10,446 scan flops in each
partition and 9,290 at the top, with 16 synchronizer flops off the chains and
no other plain flop.

``scan_out`` carries the last flop of each chain, which outside the ``scan``
mode can be a data register without reset, so it is not among the outputs
that are known after reset.

Power
-----

The supplies are ``VDD`` and ``VSS``. The block's main grid is on M8 and M9,
and M7 straps join the partitions' M6 straps to M8 by stacked vias, with
light straps on M5 to M7 in the channels and the east region. M8 has 1.6 um
straps at 5.4 um, M9 a 1.6 um strap of each rail every 10.8 um, and M7
0.544 um straps in pairs at 9.348 um, ``VDD`` 0.6 um west and ``VSS`` 0.6 um
east of each partition's vertical centre line, because sign-off's grid
analysis draws a partition's current from its M6 pins at that line
(``flow/hpm_top/pdn.tcl``; ``doc/plan.rst`` gives the grid's figures with the
current spread along the pins).

A partition keeps its supply on M6 and below, with M1 rails and M5 and M6
straps, and its LEF gives its M6 straps as its supply pins.

The block is fed from bumps on its M9 straps, on a square grid of 43.2 um:
16 columns from x = 28.08 um and 8 rows from y = 28.35 um, alternating
``VDD`` and ``VSS`` like a checkerboard (``VDD`` where column plus row is
even, counted from the south-west corner), 64 of each. Each 16 um pad covers
one strap of its own rail 2.7 um from its centre and is fed there at five
points 3.2 um apart, 320 points a rail (``signoff/hpm_top.bumps.toml``,
written by ``make final-top``). Chip integration must confirm the pitch and
the pad.

The static IR drop limit of 3% counts from those feed points and is shared
between the levels, 1.0% inside a partition and 2.0% in the top grid. The
current per bump below is the block's sign-off power at TT (0.7 V) spread
evenly over the 64 bumps of a rail, so a bump near a busy partition carries
more.

.. list-table::
   :header-rows: 1
   :widths: 34 16 28 22

   * - Figure
     - Limit
     - Release 1.2 (1.1)
     - Run
   * - Power of the block at TT
     -
     - 366.6 mW (366.4): 362.3 mW in the eight partitions at 45.28 mW
       each, 4.32 mW in the top's own cells
     - top sign-off run 6 (5)
   * - Current per bump, mean
     -
     - 8.2 mA (0.524 A a rail)
     - from the power above
   * - IR drop in a partition
     - 1.0%
     - 0.58% (4.1 mV; 0.57%)
     - partition sign-off run 7 (6)
   * - IR drop in the top grid
     - 2.0%
     - 1.84% on ``VDD`` (12.9 mV), 1.76% on ``VSS`` (12.3 mV); the same in
       release 1.1
     - top sign-off run 6 (5)
   * - IR drop in sum, bump to partition cell
     - 3.0%
     - 2.42% on ``VDD`` (2.42%)
     - both runs above

Sign-off's power check names the 362.3 mW of the eight partitions
``macro_power_mw``, because the command calls every hardened block a macro;
no SRAM sits at the top. The 56 SRAMs inside the partitions are given below.

For IR analysis each ``fakeram7_128x64`` draws 1.5 mW, each ``fakeram_256x64``
2.5 mW and each ``fakeram7_256x32`` 1.2 mW, 10.9 mW a partition and 87.2 mW
for all 56 macros.

Hand-off views
--------------

``make views`` builds every view of both levels into ``build/views/`` from the
final outputs of the layout, and then reads each one back with a tool other
than the one that wrote it. A view that cannot be built or read, or a check
that fails, fails the target. The rules are in ``tools/views.mk``, the layout
scripts in ``flow/views/`` and the checks in ``scripts/check_views.py`` and
``scripts/check_views.tcl``. No view is committed. ``make views-fail`` then
plants one bad view at a time into a copy of the views and shows that each
check names it.

.. list-table:: ``build/views/LEVEL/``
   :header-rows: 1
   :widths: 22 40 38

   * - File
     - Made by
     - Read back by
   * - ``LEVEL.gds``
     - A copy of the final GDS. The top's holds the partition's GDS in each of
       its eight places.
     - The check's own GDSII reader: top cell, outline against the LEF, metal
       layers up to the supply layer, the eight placements and their
       mirroring, and the partition cell against the partition's own GDS.
   * - ``LEVEL.lef``
     - The partition's routed abstract, and for the top an abstract written
       from its routed database, each with every used layer obstructed over
       the die.
     - KLayout: pins against the netlist, each on its planned edge and layer,
       obstructions up to the top signal layer, supply pins.
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - One session per corner, from the func SDC without ``set_driving_cell``.
       The top's is written from its routed database and SPEF with the
       partition's model at the same corner in each place. Tied-off outputs
       carry their constant.
     - sta: one cell, pins against the netlist, clock insertion arcs, arcs or
       a constant on every output. The model is then timed at its ports
       against the flat netlist of its level (both levels' netlists and
       SPEFs for the top) at each corner.
   * - ``LEVEL.v``
     - The final netlist, with scan flops and stitched chains.
     - sta: links with the kit (and the partition's model at the top), no
       cell without a view but physical-only cells, the designed SRAMs or
       partitions, scan flops and scan ports.
   * - ``LEVEL.spef``
     - The final extraction.
     - sta: every driver with loads annotated on the netlist.
   * - ``LEVEL.func.sdc``, ``LEVEL.scan.sdc``
     - Read from ``constraints/`` on the routed database and SPEF at SS, and
       written out with the budgets resolved.
     - sta: SDC commands only, no unmatched name, and every port slack and
       the worst slacks within 0.5 ps of the project's SDC on the same
       netlist and SPEF.

ASAP7 comes with one set of extraction rules, so each level has one SPEF,
which serves every timing corner. The check fails if the kit's rules hold
more than one corner. The netlists hold the taps and fillers, which have no
timing view. The kit's SRAMs are abstracts without layout, so their cells in
both GDS files are empty or absent and must be filled from the memory
release.

Read the Liberty models with the SDC's derates. Their clock-to-output arcs
are nominal and take the 5% derate where they are placed, while their setup
and hold arcs already hold the block's own derates. Read without the derates,
the outputs came out about 17 ps optimistic at SS (views run 1).

The models are written the way sign-off times the flat netlist: the router's
timer would otherwise take the inputs of a gate that carry one signal as
switching together, which sign-off's timer does not, and a model written so
read up to 16 ps more hold at ports whose paths meet again on one gate (views
runs 1 and 2). The hand-off SDC is written in sign-off's timer, so it names the
same reference registers as sign-off's reading of the project SDC in both
modes (``tools/README.rst``, "Hand-off views").

Views run 6, on the layouts of release 1.2, built every view and passed
every read-back check at both levels: each model within 2.3 ps of the flat
netlist at every port and corner, and each hand-off SDC within 0.00 ps of the
project SDC at every port in both modes (``runs/views.rst``). Views runs 5,
4 and 3 did the same on the layouts of release 1.1, on the earlier layouts U
and AJ and on those of release 1.0.

The kit
-------

The memory release withdrew the 256x128 SRAM shape. The block uses none, and
the build makes its own copy of the installed ASAP7 platform with a committed
script, ``scripts/make_platform.sh``, run by ``make kit``. It copies
``$FLOW_HOME/platforms/asap7`` into ``build/platform/asap7`` without the three
views of the shape (``lef/fakeram_256x128.lef``,
``lib/NLDM/fakeram_256x128.lib`` and ``verilog/fakeram_256x128.v``), drops
any line that names it from the plain-text lists, and stops if any other file
of the copy, compressed ones included, still names it. It then writes a
manifest of the copy's files and their hashes. Synthesis and layout read only
that copy, so a design that names ``fakeram_256x128`` fails synthesis, because
no such module exists there.

``make kit-test`` shows it. It synthesizes ``tests/cases/withdrawn_sram.sv``,
which holds one ``fakeram_256x128``, against the copy, where it must fail for
that module, and against the installed kit, where it must build with the
instance in its netlist. It passed in the CI runs recorded in ``runs/ci.rst``,
and again on a fresh copy of 193 files on 20 December at 10:45. Chip
integration should build against a kit copy made by the same script, so that
no other block can bring the withdrawn shape back.

What is not signed off
----------------------

Both levels are signed off: ``make signoff`` on a clean clone of commit
3161d7a exited 0 with SIGNOFF PASS for the partition and for the top, and
``signoff/pending`` lists nothing (``runs/hpm_port-signoff-7.rst``,
``runs/hpm_top-signoff-6.rst``). What the sign-off does not cover, and chip
integration has to take over:

* The SRAM timing, which rests on the macros' typical-only views with a 10%
  derate, so every figure through an SRAM is an estimate.
* The SRAM layout, which the kit does not have: the SRAM cells in both GDS
  files are empty and must be filled from the memory release.
* The sign-off DRC deck ran on the windows that the sign-off command drew
  (39 of 192 in the partition, 512 of 2,556 at the top), not on the whole die.
* The bump pitch and pad, which chip integration must confirm.
