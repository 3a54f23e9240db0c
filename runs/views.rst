Hand-off views, run 1
=====================

The first build and read-back of the hand-off views of both levels (``tools/views.mk``), on the layouts
routed on 20 December at 10:04 (partition) and 10:13 (top). The views were written into a scratch folder
instead of ``build/views``, with the layout folders named through ``VIEWS_PORT_BUILD`` and
``VIEWS_TOP_BUILD``, on one core and one thread. The Makefile does not include ``tools/views.mk`` yet, so
each make call named it with ``-f``.

Building took 15 s for the partition, which copies its routed views and writes its two SDC files, and
about two minutes for the top. The partition's read-back took 663 s (10:33 to 10:44). Its model and SDC
checks ran again from 13:05 with the final script and gave the same figures. The top's read-back ran in
parts, because the check was mended on the way (see below): netlist, SPEF, LEF, Liberty and SDC timing from
10:47, the GDS and the SDC files from 12:23, the model from 12:38 (1,633 s, most of it in the three flat
sessions), and the SDC timing again from 13:18.

Result
------

Every read-back check of both levels passed but one, the model against the flat netlist, which failed at
each corner of both levels::

    views hpm_port: FAIL, 3 checks failed, first model SS ports
    views hpm_top: FAIL, 3 checks failed, first model SS ports

Two checks failed the good views of the top at first, through faults of the check. The SDC check took the
continuation lines of ``set_false_path`` and ``set_max_delay`` for commands of their own (``3 that are no
SDC constraint, first -from``), and now joins them first. The partition cell at the top was compared by the
names of its children, which the GDS merge renames when both layouts hold a cell (``SDFHx1_ASAP7_75t_R$1``),
and is now compared by content.

.. list-table:: Read-back checks
   :header-rows: 1
   :widths: 22 24 27 27

   * - View
     - Reader
     - ``hpm_port``
     - ``hpm_top``
   * - GDS
     - own GDSII reader
     - 170 structures, outline 156.384 x 110.160 um as the LEF, metals M1 to M6, three empty SRAM cells
     - 335 structures, outline 743.364 x 359.100 um as the LEF, metals M1 to M9, eight partitions (four
       FN in the south row, four FS in the north), the partition cell equal by content to the partition's GDS
   * - LEF
     - KLayout
     - 795 pins as the netlist, all on their edge on M5, M1 to M6 obstructed, supply on M6
     - 3,160 pins as the netlist, all on their edge (M5 north and south, M4 and M6 east), M1 to M9
       obstructed, supply on M9
   * - Liberty, SS, TT, FF
     - sta
     - one cell each, 795 pins, 343 inputs with setup and hold arcs, 42 constant outputs
     - one cell each, 3,160 pins, 1,261 inputs with setup and hold arcs, 248 constant outputs, insertion
       arcs on both clocks
   * - Netlist
     - sta
     - linked with the kit, 7 SRAMs, 10,419 scan flops, 8 chains' ports
     - linked with the partition's model, 8 partitions, 9,290 scan flops and 16 synchronizer flops, 72
       chains' ports
   * - SPEF
     - sta
     - every loaded driver annotated, one extraction corner in the kit
     - the same
   * - SDC, func and scan
     - sta
     - SDC commands only, worst slacks within 0.14 ps of the project's SDC, every port within 0.14 ps
     - SDC commands only, worst slacks within 0.35 ps of the project's SDC, every port within 0.35 ps

Model against the flat netlist
------------------------------

Each corner's model is timed at its ports in sta against the flat netlist of its level with its SPEF (for
the top, its netlist with the partition's netlist in all eight places and both SPEFs, each read once as
``scripts/flat_timing.tcl`` reads them). Both sessions read the func SDC without ``set_driving_cell`` and count
the port delays from the clock edge, so that the model, which has no registers, and the netlist see the same
budgets. The check compares the setup and the hold slack of every port and allows 5 ps. The reset pins of
the top carry only a ``set_max_delay`` from the pin, which a model holds as a check against the clock, so
they are left out and named in the check's line.

.. list-table:: Worst difference, model less flat netlist
   :header-rows: 1
   :widths: 14 10 16 16 44

   * - Level
     - Corner
     - Setup
     - Hold
     - Port slacks over 5 ps
   * - ``hpm_port``
     - SS
     - -9.85 ps
     - -16.32 ps
     - 64 of 1,394 (``ring_in_data``, ``host_tx_ready``, ``up_credit``)
   * - ``hpm_port``
     - TT
     - -4.83 ps
     - -11.33 ps
     - 62
   * - ``hpm_port``
     - FF
     - -3.53 ps
     - -8.42 ps
     - 62
   * - ``hpm_top``
     - SS
     - -9.17 ps
     - -15.80 ps
     - 16 of 5,156 (``host{h}_tx_ready``)
   * - ``hpm_top``
     - TT
     - -5.02 ps
     - -9.54 ps
     - 9
   * - ``hpm_top``
     - FF
     - -2.17 ps
     - -5.93 ps
     - 8

No port of either level reads more than 1.9 ps better in its model than in the flat netlist. Every difference
beyond 5 ps has the model pessimistic, and all of them trace to the partition's model.

The check found three faults of its own on the way, each on the first runs of the day:

* The first run read the models without the SDC's derates, on the assumption that a model carries them.
  Every output came out 15 to 19 ps optimistic at SS, setup and hold alike, while the inputs agreed within
  0.2 ps. The models' clock-to-output arcs are nominal and take the 5% derate where they are placed, and
  their setup and hold arcs already hold the level's own. The model session now keeps every derate but those
  on the SRAMs inside the model, and ``doc/integration.rst`` tells the reader of the models to do the same.
* The flat session of the top read each SPEF again after the SDC, as ``flow/hpm_top/flat.tcl`` does. In
  sta a second ``read_spef -path`` adds a partition's wire once more. ``rebuffer1073/Y`` in ``u_port0``
  drove 22.01 fF where the partition alone gives it 11.51 fF, and the model read 108 ps optimistic at
  ``host{h}_rx_ready``.
* Reading only the top's SPEF again cut the nets across the partition edges at the partition pin, as any
  top SPEF read after the partitions' does, and the model then read 24 to 37 ps pessimistic at the host
  ports. The flat session now reads the SDC first and each SPEF once, the top's first, as
  ``scripts/flat_timing.tcl`` does.

::

    hpm_port SS models read without derates      outputs +15 to +19 ps, setup and hold alike
    hpm_top SS  SPEF read twice                  setup +108.69 ps  hold  -89.48 ps  host{h}_rx_ready
    hpm_top SS  top SPEF read again              setup  -36.93 ps  hold +104.00 ps  (4,283 ports over 5 ps)
    hpm_top SS  each SPEF once, SDC first        setup   -9.17 ps  hold  -15.80 ps  (16 ports over 5 ps)

What is left is a miss of the partition's model, and it stays listed. At ``ring_in_data``,
``host_tx_ready`` and ``up_credit`` the model is up to 16 ps pessimistic against sta, and at the top
``host{h}_tx_ready`` carries the same difference. The model is exact to the router's own timer, which reads
``host_tx_ready`` at -101.43 ps of hold in a flat session of its own, as the model does, against -87.03 ps in
sta. The difference sits in single cells: on the hold path of ``ring_in_data[5]`` the router gives
``_36029_`` (``AO32x1_ASAP7_75t_R``, A2 to Y falling) 25.4 ps where sta gives 40.1 ps, with the same input
slew (38.4 ps) and load (0.52 fF). Why the two timers read that arc apart has not been traced. Sign-off
times with the same engine as sta, so the models are on the safe side of it.

SDC
---

The hand-off SDC of each level and mode was read by sta on the level's netlist and SPEF at SS (the top with
the partition's model), and the project's SDC likewise, with its sign-off helper sourced and a built tree.
The reference registers come out differently in the two timers, by a fraction of a picosecond of arrival::

    hpm_port func  setup WNS 35.61 / 35.48 ps  hold WNS 39.02 / 38.92 ps  worst port +0.14 / -0.11 ps
    hpm_port scan  setup WNS 4755.96 / 4756.10 ps  hold WNS 39.02 / 38.92 ps  worst port -0.14 / -0.11 ps
    hpm_top  func  setup WNS 68.13 / 67.78 ps  hold WNS 31.92 / 31.98 ps  worst port -0.35 / -0.07 ps
    hpm_top  scan  setup WNS 578.63 / 578.63 ps  hold WNS 31.92 / 31.98 ps  worst port -0.35 / -0.07 ps

Planted faults
--------------

``make views-fail`` writes one copy of the views for each case, with one bad view and the rest linked to the
good ones, and runs the check on it. Every case must fail on its own check, and ``tests/checks/run_cases.sh``
judges that. The partition cases ran from 10:48 to 11:52. The first ``lib_pin`` fault, a pin renamed inside
a bus, was caught only by the read check, so that run ended in a fail. The case now renames a scalar pin,
and ``lib_pin`` ran again at 11:54 with ``net_black_box``, whose line had counted the unknown master among
the physical-only cells, and both were caught. The top cases ran from 13:06 to 13:18, and every one was
caught.

.. list-table:: Planted faults, ``hpm_port``
   :header-rows: 1
   :widths: 14 30 20 36

   * - Case
     - Fault
     - Check
     - Printed
   * - ``gds_cut``
     - partition GDS cut in half
     - gds read
     - ``no ENDLIB record, the stream is cut short``
   * - ``gds_name``
     - top structure renamed hpm_porx
     - gds top cell
     - ``top structures ['hpm_porx']``
   * - ``gds_m7``
     - one shape of the partition moved to M7
     - gds layers
     - ``metals M1 to M7, top supply layer M6``
   * - ``gds_empty``
     - an SRAM cell renamed xakeram7_128x64
     - gds empty cells
     - ``3 structures without layout (..., xakeram7_128x64)``
   * - ``gds_outline``
     - LEF width raised to 200 um
     - gds outline
     - ``shapes span (0.000 0.000) to (156.384 110.160) um, die 200.000 x 110.160 um``
   * - ``lef_name``
     - macro renamed in the LEF
     - lef read
     - ``the LEF reader stopped at the END of the renamed macro``
   * - ``lef_pin``
     - pin host_rx_data[5] deleted
     - lef pins
     - ``794 signal pins against 795 netlist ports, 1 missing, first host_rx_data[5]``
   * - ``lef_edge``
     - pin host_rx_valid moved to M4
     - lef pin edges
     - ``first off host_rx_valid (S edge, M4, x 71.8)``
   * - ``lef_obstruction``
     - M3 obstruction deleted
     - lef obstructions
     - ``short on M3 0.0%``
   * - ``lef_supply``
     - VDD pin shapes moved to M5
     - lef supply pins
     - ``VDD on ['M5'], VSS on ['M6'], wanted on M6``
   * - ``lib_cut``
     - SS model cut in half
     - liberty SS read
     - ``sta exit 1, syntax error``
   * - ``lib_corner``
     - SS model's library named hpm_port_FF
     - liberty SS cell
     - ``cells ['hpm_port'] in ['hpm_port_FF']``
   * - ``lib_pin``
     - pin host_rx_valid renamed host_rx_go
     - liberty SS pins
     - ``1 netlist ports missing, first host_rx_valid, 1 not in the netlist, first host_rx_go``
   * - ``lib_clock``
     - max_clock_tree_path arcs turned into min
     - liberty SS clocks
     - ``insertion arcs on no pin``
   * - ``lib_constant``
     - constant functions deleted
     - liberty SS outputs
     - ``42 outputs with neither an arc nor a value, first host_tx_data[128]``
   * - ``lib_inputs``
     - setup and hold arcs renamed recovery and removal
     - liberty SS inputs
     - ``0 inputs with setup and hold arcs``
   * - ``net_cut``
     - netlist cut in half
     - netlist read
     - ``sta exit 1, syntax error``
   * - ``net_black_box``
     - one BUFx2 given an unknown master
     - netlist black boxes
     - ``1 other masters without a view, first BUFx2_ASAP7_75t_Q``
   * - ``net_sram``
     - one fakeram7_128x64 renamed fakeram_256x128
     - netlist blocks
     - ``{'fakeram7_128x64': 3, ...}, designed {'fakeram7_128x64': 4, ...}``
   * - ``net_scan``
     - one SDFHx1 swapped for DFFHQNx1 without SE and SI
     - netlist scan
     - ``1 other plain flops, first u_downstream.credits[0]$_SDFFE_PP1P_``
   * - ``spef_net``
     - one loaded net's D_NET deleted
     - spef annotation
     - ``1 drivers with loads left without parasitics, first u_ring_node.ring_out_data[0]$_DFF_P_/QN``
   * - ``spef_design``
     - ``*DESIGN`` renamed
     - spef header
     - ``*DESIGN hpm_portx``
   * - ``spef_corners``
     - a kit copy whose rules hold a second corner
     - spef corners
     - ``the kit's extraction rules hold 2 corners``
   * - ``sdc_source``
     - a source line added to the func SDC
     - sdc func self-contained
     - ``1 that are no SDC constraint, first source``
   * - ``sdc_delay``
     - host_rx_valid's max input delay 470 to 400 ps
     - sdc func timing
     - ``worst setup difference +69.87 ps (host_rx_valid)``
   * - ``sdc_unmatched``
     - a set_load on a port that does not exist
     - sdc func hand-off session
     - ``port 'no_such_port' not found``
   * - ``model_shift``
     - host_rx_valid's SS setup table raised by 20 ps
     - model SS ports
     - ``worst setup difference -20.09 ps (host_rx_valid)``

.. list-table:: Planted faults, ``hpm_top``
   :header-rows: 1
   :widths: 14 30 20 36

   * - Case
     - Fault
     - Check
     - Printed
   * - ``gds_copies``
     - one SREF of hpm_port deleted from the top
     - gds copies
     - ``7 placements of hpm_port, 3 in the south row and 4 in the north``
   * - ``gds_partition``
     - one shape of the partition's own GDS moved to M1
     - gds partition cell
     - ``the hpm_port structure placed at the top differs from the partition's own GDS``
   * - ``model_top_shift``
     - qm_in_valid's SS setup table raised by 20 ps
     - model SS ports
     - ``worst setup difference -19.99 ps (qm_in_valid)``

The model cases reuse the flat sessions of the read-back above. Since that read-back fails the model check
already, the model cases show the planted port (``host_rx_valid``, ``qm_in_valid``) taking the worst
difference, not a pass turning into a fail.

Not checked
-----------

* The GDS is read by our own stream reader, which checks structure, layers, outline and placements, not the
  drawn shapes against the rules. LVS and DRC of the GDS belong to the sign-off runs.
* The pin check holds each pin to the edge and layer of the floorplan, not to an exact coordinate.
* The Liberty views are compared with the netlist in the func mode only, since the models are written from
  the func SDC.
* The netlists are linked and counted, not simulated. The scan shift and four-state runs on them are ``make
  sim-checks``.
* ``make views`` has not been run in ``build/`` itself, and the views of the final layouts are still to be
  built.

Run 2, final layouts
--------------------

``make views`` on the layouts of the ``make signoff`` run of 13:18 (partition of layout run Q, top of run AB,
703.35 x 359.10 um), from the clean clone's build folder through ``VIEWS_PORT_BUILD`` and ``VIEWS_TOP_BUILD``,
into a scratch folder, on one core (14:08 to 14:54, 631 s for the partition's read-back and 2,045 s for the
top's). Every view was built. 102 read-back checks passed, among them the GDS of the top (324 structures, die
703.350 x 359.100 um, eight partition copies as designed, the partition cell equal to the partition's GDS), and
the target failed on these::

    hpm_port  model SS ports: worst setup difference -9.85 ps (host_tx_ready), hold -16.32 ps (ring_in_data[6]), limit 5.0 ps, 64 beyond it
    hpm_port  model TT ports: setup -4.83 ps, hold -11.33 ps, 62 beyond it;  FF: setup -3.53 ps, hold -8.42 ps, 62 beyond it
    hpm_top   model SS ports: setup -9.09 ps (host2_tx_ready), hold -15.75 ps (host3_tx_ready), 18 beyond it
    hpm_top   model TT ports: setup -5.03 ps, hold -9.54 ps, 10 beyond it;  FF: setup -3.50 ps, hold -5.91 ps, 8 beyond it
    hpm_top   sdc func timing: worst port setup difference +0.77 ps (host0_tx_data[101]), limit 0.5 ps
    hpm_top   sdc scan timing: worst port setup difference -0.77 ps (host0_rx_data[100]), limit 0.5 ps

The model misses are those of run 1, every difference on the safe side. The hand-off SDC of the final top is
new: it places the port budgets 0.77 ps apart from the project's SDC at a few host ports, where run 1's layout
stayed within 0.35 ps. Its reference pins are the registers nearest the mean clock arrival, so the likely
cause is that on this layout no register arrives closer to the mean than that; it has not been traced.
Neither miss has been fixed, so ``make views`` fails.

Run 3, models and SDC mended
----------------------------

Both misses of run 2 were traced and mended at their cause (commits 664d56b and b763cb1).

*Models.* ``report_dcalc`` on the arc of run 1 (``_36029_``, ``AO32x1_ASAP7_75t_R``, A2 to Y) in the router and
in sta, on the same database, SPEF and SDC at SS, gives the same tables, slew and load, and the same table
value (49.9 ps, late, falling); the router then prints ``Inputs that switch together: delay 5.899`` (rising)
and ``0.379`` (falling). Its timer takes the inputs of a gate that carry one signal as switching together,
and sta, which sign-off and the read-back use, takes them one by one. The models are now written with the
router set to take them one by one (``tools/views_hooks.tcl``, sourced by ``flow/views/liberty.tcl``), and
the partition's models are written by that script too instead of being copied from the routed views that
the top's layout reads. On the layouts of run 2 the models then came within 0.51 ps (partition) and 2.24 ps
(top) of the flat netlist at TT and FF, where run 2 had 11.3 and 9.5 ps.

*SDC.* The project SDC calls the sign-off helper's ``at_mean_arrival``, and the router runs the helper's
own branch for it. In sta, reading the project func SDC on the final top, the helper picks
``u_arbiter.g_port[7].u_fifo.g_entry[3].storage[139]$_DFF_P_/CLK`` (late 449.31, early 384.83 ps, mean of
all registers 417.07 ps); the router's branch had picked ``g_port[3]...storage[50]`` (late 450.08, early
384.46 ps). Both average to within 0.2 ps of the mean, but sta times setup from the reference pin's late
arrival, which differs by 0.77 ps: the whole of run 2's miss. The hand-off SDC is now written in sta
(``flow/views/sdc.tcl``). A first sta version still missed in scan mode (partition 1.74 ps, top 4.38 ps):
it read the kit's sequential libraries as they are, whose clock gate arc carries a ``when`` condition that
passes no rising edge with the test input held at 1, so the gated registers dropped out of the mean and
``u_arbiter.qm_out_data[76]$_DFFE_PP_`` was chosen. The read-back, like sign-off, reads a copy without that
condition; the writer now does the same, and names the same register in both modes. The writer stops on
an SDC name that matches nothing and on a kit whose sequential libraries no longer hold the condition;
both were seen to fail on a planted input (a ``set_load`` on ``no_such_port``: ``port 'no_such_port' not
found``, exit 1; a kit copy with the condition removed from the LVT library: ``no clock gate condition``,
exit 1).

``make views`` ran on the layouts that a clean clone of commit b32203e built from 15:56 (its ``make signoff`` was
stopped before any verdict, when the view scripts changed), into a scratch folder, on three cores, 16:34 to 17:21. The
layout inputs of b32203e and of the release commit b763cb1 are the same, and the two clones' final DEF, SPEF
and netlists of both levels are byte-equal; their GDS files differ only in the date fields of their
library and structure records (every other record equal, by an own record-by-record comparison). So these
are the views of the release run's layouts. Every view built, 110 read-back checks passed, none failed::

    views hpm_port: PASS, every check passed      (465 s)
    views hpm_top: PASS, every check passed       (2,077 s)
    views: PASS, every view built and read back

.. list-table:: Worst difference, run 3
   :header-rows: 1
   :widths: 14 10 16 16 44

   * - Level
     - Corner
     - Model setup
     - Model hold
     - Hand-off SDC against the project's, both modes
   * - ``hpm_port``
     - SS
     - -0.52 ps
     - -0.36 ps
     - 0.00 ps at 1,394 port slacks; reference ``u_upstream.u2_last_page[29]$_DFF_P_``
   * - ``hpm_port``
     - TT
     - -0.51 ps
     - -0.23 ps
     -
   * - ``hpm_port``
     - FF
     - -0.41 ps
     - -0.15 ps
     -
   * - ``hpm_top``
     - SS
     - -2.69 ps
     - -1.40 ps
     - 0.00 ps at 5,158 (func) and 5,302 (scan) port slacks; references
       ``u_arbiter.g_port[7].u_fifo.g_entry[3].storage[139]$_DFF_P_`` and
       ``u_ring_ctrl.u_ring_side.u_idle_sync.first_stage$_DFF_P_``
   * - ``hpm_top``
     - TT
     - -2.24 ps
     - -1.17 ps
     -
   * - ``hpm_top``
     - FF
     - -1.79 ps
     - -0.93 ps
     -

The top's remaining 2.7 ps are at ``host3_tx_data[83]`` (setup) and the scan inputs (hold); they were not
traced further and lie within the 5 ps the check allows.

The planted cases whose checks changed ran again on these views (``make views-fail`` with
``--plant-cases model_shift model_top_shift sdc_source sdc_delay sdc_unmatched``, 17:23 to 17:34). Each was
caught, and since the read-back of these views passes, each now turns a pass into a fail::

    model_shift      FAIL model SS ports: worst setup difference -20.09 ps (host_rx_valid), 1 beyond it
    model_top_shift  FAIL model SS ports: worst setup difference -19.85 ps (qm_in_valid), 1 beyond it
    sdc_delay        FAIL sdc func timing: worst setup difference +70.00 ps (host_rx_valid)
    sdc_source       FAIL sdc func self-contained: 1 that are no SDC constraint, first source
    sdc_unmatched    FAIL sdc func hand-off session: port 'no_such_port' not found
    views-fail: PASS, the clean case passed and every planted fault was caught

The other 25 cases were not run again on these views; their checks did not change since run 2.

Run 4, layouts U and AJ
-----------------------

``make views`` on the layouts that release 1.1 was first cut from (partition run U, top run AJ), copied from the clean clone of
commit f023ada once its layouts were built and named through ``VIEWS_PORT_BUILD`` and ``VIEWS_TOP_BUILD``
(03:05 to 04:20 on 21 December, two sessions at a time on two cores, beside the clone's sign-off). The
view scripts are those of run 3. Every view was built, and all 110 read-back checks passed::

    views hpm_port: PASS, every check passed
    views hpm_top: PASS, every check passed

.. list-table:: Models against flat timing, and hand-off SDC against the project SDC, run 4
   :header-rows: 1

   * - Level
     - Corner
     - Worst setup difference
     - Worst hold difference
     - SDC port slacks
   * - ``hpm_port``
     - SS
     - -0.52 ps
     - -0.28 ps
     - 0.00 ps at 1,394 port slacks in each mode
   * - ``hpm_port``
     - TT
     - -0.29 ps
     - -0.21 ps
     -
   * - ``hpm_port``
     - FF
     - -0.25 ps
     - -0.15 ps
     -
   * - ``hpm_top``
     - SS
     - -1.34 ps
     - +1.51 ps
     - 0.00 ps at 5,158 (func) and 5,302 (scan) port slacks
   * - ``hpm_top``
     - TT
     - -1.10 ps
     - +0.95 ps
     -
   * - ``hpm_top``
     - FF
     - -0.85 ps
     - +0.68 ps
     -

The planted cases of ``make views-fail`` were not run again on these views; the checks have not changed
since run 3.

Run 5, release 1.1
------------------

``make views`` on the layouts of release 1.1 (partition run Y, top run AK), copied from the clean clone of
commit 5a65dfb once its ``make signoff`` had built them (final DEFs byte-equal to runs Y and AK) and named
through ``VIEWS_PORT_BUILD`` and ``VIEWS_TOP_BUILD``, 10:37 to 11:28 on 21 December, two sessions at a time
on two cores beside the clone's sign-off. The view scripts are those of runs 3 and 4. Every view was built,
and all 110 read-back checks passed (partition 586 s, top 2,242 s)::

    views hpm_port: PASS, every check passed
    views hpm_top: PASS, every check passed

The hand-off SDC names ``u_upstream.fence_copy[18]$_DFF_P_`` as the reference register of the partition's
port delays, and ``g_spine[6].u_down.out_data[80]$_DFF_P_`` (``core_clk``) and
``u_ring_ctrl.u_ring_side.ring_rsp_rdata[24]$_DFFE_PP_`` (``ring_clk``) at the top, in both modes.

.. list-table:: Models against flat timing, and hand-off SDC against the project SDC, run 5
   :header-rows: 1

   * - Level
     - Corner
     - Worst setup difference
     - Worst hold difference
     - SDC port slacks
   * - ``hpm_port``
     - SS
     - -0.55 ps
     - -0.27 ps
     - 0.00 ps at 1,394 port slacks in each mode
   * - ``hpm_port``
     - TT
     - -0.49 ps
     - -0.23 ps
     -
   * - ``hpm_port``
     - FF
     - -0.36 ps
     - -0.20 ps
     -
   * - ``hpm_top``
     - SS
     - -3.07 ps
     - +2.33 ps
     - 0.00 ps at 5,158 (func) and 5,302 (scan) port slacks
   * - ``hpm_top``
     - TT
     - -2.48 ps
     - +1.72 ps
     -
   * - ``hpm_top``
     - FF
     - -1.74 ps
     - +0.93 ps
     -

The top's worst setup difference grew from -1.34 ps (run 4) to -3.07 ps at SS, on ``host3_tx_data[88]``,
within the check's 5 ps. The cause was not traced. The planted cases of ``make views-fail`` were not run
again on these views; the checks have not changed since run 3.

Run 6, release 1.2
------------------

``make views`` in the clean clone of commit 3161d7a, on the layouts of release 1.2 (partition run AA, top
run AM) that the clone's ``make signoff`` had built, 03:38 to 04:04 on 22 December with ``VIEWS_CPUS=8-14``,
beside the top's release run. The view scripts are those of runs 3 to 5. Every view was built, and all 110
read-back checks passed (partition 309 s, top 1,055 s)::

    views hpm_port: PASS, every check passed
    views hpm_top: PASS, every check passed
    views: PASS, every view built and read back

The hand-off SDC names ``u_flr_engine.g_fence[3].group[22]$_SDFF_PP0_`` as the reference register of the
partition's port delays, and ``g_spine[2].u_up.out_data[22]$_DFF_P_`` (``core_clk``) and
``u_ring_ctrl.u_ring_side.u_idle_sync.sync_out$_DFF_P_`` (``ring_clk``) at the top, in both modes. The
register nearest the mean arrival moves with every layout.

.. list-table:: Models against flat timing, and hand-off SDC against the project SDC, run 6
   :header-rows: 1

   * - Level
     - Corner
     - Worst setup difference
     - Worst hold difference
     - SDC port slacks
   * - ``hpm_port``
     - SS
     - -0.61 ps
     - -0.28 ps
     - 0.00 ps at 1,394 port slacks in each mode
   * - ``hpm_port``
     - TT
     - -0.29 ps
     - -0.25 ps
     -
   * - ``hpm_port``
     - FF
     - -0.30 ps
     - -0.22 ps
     -
   * - ``hpm_top``
     - SS
     - -1.48 ps
     - +2.21 ps
     - 0.00 ps at 5,158 (func) and 5,302 (scan) port slacks
   * - ``hpm_top``
     - TT
     - -1.19 ps
     - +1.00 ps
     -
   * - ``hpm_top``
     - FF
     - -0.90 ps
     - +0.70 ps
     -

.. list-table:: ``core_clk`` arrival at the registers in the check's flat sessions, run 6
   :header-rows: 1

   * - Level
     - SS latest, mean
     - TT latest, mean
     - FF latest, mean
   * - ``hpm_top`` (92,824 registers of both levels)
     - 436.9, 383.2 ps
     - 338.5, 295.3 ps
     - 283.9, 246.0 ps
   * - ``hpm_port`` (10,453 registers and SRAM clocks)
     - 212.3, 180.2 ps
     - 158.7, 133.6 ps
     - 128.8, 107.5 ps

``ring_clk`` reaches its 106 registers within 88.1, 66.8 and 55.3 ps at SS, TT and FF (mean 79.9, 60.5 and
49.7 ps). The planted cases of ``make views-fail`` were not run again on these views; the checks have not
changed since run 3.
