hpm_port-O: routed partition with a gap between the bank rows
==============================================================

Run N stopped at two M4 spacing markers where the D banks stand directly on the U banks. This run repeats it on
a copy of the project in which ``flow/hpm_port/floorplan.tcl`` leaves one macro step (2.16 um) between the two
rows. The D banks stay at y 54.00 and the U banks move down from 32.40 to 30.24. Everything else, netlist
included, is as in run N. The copy lay in ``build/hpm_port/scratch/gap_tree``. The committed floorplan has no
gap yet, so these figures hold for the committed flow only once the floorplan takes the same two lines.
The floorplan took them in commit 5d0d9b6, and ``make final-port`` on the committed tree then gave the same
figures: placement +49.7 ps, no router violation, final setup +19.9 ps at the slow corner and hold +12.2 ps at
the fast one.

Detailed routing ended clean, and the flow went on to the final database, DEF, netlist, SPEF, the GDS and the
three routed views. Running the stages from the tree onwards a second time gave the same DEF and netlist, byte for
byte. The worst setup path at the slow corner is a header register into the classifier's BAR match::

    Startpoint: u_downstream.r0_header[109]$_DFF_P_
    Endpoint: u_downstream.u_classifier.r1_bar_hit[3][3]$_SDFF_PP0_
    6_final slow setup worst 19.9 ps total negative 0.0 ps
    6_final fast hold worst 12.2 ps total negative 0.0 ps

The worst hold path at the fast corner runs from scan_in[5] to the SI pin of an input FIFO flop, with +12.2 ps
(``excerpts/hpm_port-O.txt``).

The sign-off timing groups (``signoff run signoff/hpm_port.toml --only slack,clocks,electrical,parasitics,corners``,
17 minutes, run from the copy into ``build/signoff_port_timing``) passed every item of their own. Each group still
failed on its row in ``signoff/pending``, because a row under which nothing fails must go::

    figures: period_ns=0.943 setup_slack_ns=0.029274 hold_slack_ns=0.012968
    FAIL  clocks       10 of 11 items passed, 1003 s
            fail pending/*: nothing fails under the pending row hpm_port:clocks: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - Run N (stopped)
     - Run O, the flow
     - Run O, sign-off
   * - Setup slack, slow / fast
     - +23.6 / +165.0 ps (global route)
     - +19.9 / +166.1 ps (extracted)
     - +29.3 / +168.2 ps (TT +122.1)
   * - Hold slack, slow / fast
     - +25.3 / +13.1 ps (global route)
     - +26.6 / +12.2 ps
     - +28.3 / +13.0 ps, the same in scan mode
   * - Clock insertion, skew
     - 215.3 to 232.3 ps, 17.0 ps (tree)
     - 209.7 to 231.3 ps, 21.6 ps (tree)
     - mean arrival 197.8 ps (SS), skew 30.4 ps, port skew 11.4 ps, slew 33.0 ps (TT)
   * - Global route
     - no overflow, 20.0% of tracks, tightest gcell 97%
     - no overflow, 20.2% of tracks, tightest gcell 97%
     -
   * - Router violations
     - 2
     - 0
     -
   * - Cells without fill, utilization
     - 41,476, 58.3%
     - 41,697, 58.4%
     -
   * - Wire, vias
     - 293,311 um, 420,441
     - 295,688 um, 422,147
     -

The sign-off layout groups (``--only placement,macros,grid,routing,antenna``, 6 minutes, into
``build/signoff_port_layout``) also passed every item of their own and failed only on their pending rows. The
router's checker, run afresh by sign-off, found no marker, and no net runs above M6::

    figures: die_area_um2=17180 core_area_um2=16610 cell_area_um2=6780.8 wire_length_um=2.9569e+05
    placed_cells 39454, utilisation_pct 58.37, router_violations 0, vias 422147
    FAIL  routing      6 of 7 items passed, 381 s
            fail pending/*: nothing fails under the pending row hpm_port:routing: remove the row
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The antenna group has nothing to judge, because the kit has no antenna rules. The flow's own check_antennas
found no net either.

Run times on 8 cores: floorplan 4 s, power grid 2 s, placement 37 s, tree and repair 18 to 39 s, routing 21 to
44 s, final database and extraction 12 s, GDS 10 s, views 10 to 19 s a corner. The sign-off timing run took
17 minutes, 16 of them in the clocks check, and the layout run 6 minutes.

Of the 2,557 hold buffers in the final database, 1,594 end at a scan flop's SI, 639 at a D pin and the rest at
logic inputs. None ends at an SRAM pin, which confirms that the SRAMs are clocked with their flops. The shift
paths take most of the hold buffers because neighbours on a chain are stitched by place before the tree is
built and often hang on different leaves.

Not checked in this run: DRC and LVS decks on the GDS, power and IR drop, the sign-off groups sdc,
constrained and exceptions, equivalence and simulation of the routed netlist, and the top on the routed views. The SRAM cells in the GDS are
empty, because the kit has no layout for them. The fakeram timing is typical only, so paths through the
SRAMs are estimates.
