Solwezi-HPM integration notes
=============================

Solwezi-HPM is delivered as one hard block, ``hpm_top``, of 741.64 x
359.10 um on ASAP7 at its latest placement (run hpm_top-M). It contains
eight placed copies of the hardened partition ``hpm_port``, each 155.95 x
110.16 um, and 56 SRAM macros. Both sizes follow the partition's cell area
until its outline is fixed at RTL freeze. It runs on ``core_clk`` at
1.06 GHz (943 ps) with a 100 MHz ``ring_clk`` for register access. The
behaviour at every port and register is stated in the Solwezi-HPM interface
specification.

Hand-off views
--------------

Each view is built by make from a clean checkout into ``build/``, and no view
is committed. The make target that collects them is still to be written.
Neither level is routed yet, so only the SDC and the kit script exist in
their final form. The partition's LEF and its Liberty views at three corners
are written today from the placed partition (``make views-port``, run
hpm_port-K), and the top was placed against them. Their clock pin still
shows the unbuffered clock net, because the partition has no clock tree yet.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - View
     - ``hpm_top``
     - ``hpm_port``
     - Notes
   * - GDS
     - yes
     - yes
     - The top's GDS contains the eight partition copies and the macros.
   * - LEF
     - yes
     - yes
     - The partition's LEF is the one that the top was placed against.
   * - Liberty
     - SS, TT, FF
     - SS, TT, FF
     - One file per corner, each written in a session of its own so that
       no corner's clock-to-output leaks into another. Outputs that the
       partition ties off carry their constant.
   * - Netlist
     - yes
     - yes
     - Routed, with scan flops and stitched chains.
   * - SPEF
     - yes
     - yes
     - ASAP7 has one RC set, so one SPEF per level.
   * - SDC
     - ``func``, ``scan``
     - ``func``, ``scan``
     - In ``constraints/``, one file per level and mode.
   * - Kit change
     - script
     -
     - See below.

The memory release withdrew the 256x128 SRAM. The block uses none, and the
build makes its own copy of the installed ASAP7 platform with every view of
``fakeram_256x128`` removed by a committed script
(``scripts/make_platform.sh``, run by ``make kit``). Synthesis and layout read
only that copy. Chip integration should build against a kit copy made by the
same script, so that no other block can bring the withdrawn shape back.

The SRAM timing comes from the macros' typical-only views with a 10% derate,
so every figure that rests on it is an estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Pin
     - Edge
     - Expectation
   * - ``core_clk``
     - south, middle
     - 943 ps. The block's insertion is to be at most 600 ps from this pin to
       any flop or macro clock pin, which will be measured after the first
       clock tree of both levels. The host controllers and the QM must be
       clocked from the same balanced tree, because the port budgets count
       from the mean clock arrival at the block's registers. The Liberty
       views give that arrival.
   * - ``ring_clk``
     - east
     - 10 ns, with no phase relation to ``core_clk``.
   * - ``core_rst_n``, ``ring_rst_n``
     - east
     - Active low. They may assert asynchronously and are released inside
       the block on their own clocks. Either may be asserted alone.

The pin sits in the middle of the south edge, in the channel between
``u_port1`` and ``u_port2``, because from there the farthest partition clock
pin is about 490 um away. On the east edge it would be about 720 um away,
which puts the insertion above the 600 ps limit.

Neighbours
----------

The block relies on its neighbours for what the interface specification
requires of them. In short:

* The host controllers keep ``host{h}_tx_ready`` low only for a bounded time
  and keep their own queue per class ("Flow control", "Ordering").
* The QM spends credits as stated, learns the tracker size from the tag
  credits that it gets after a reset, accepts ``qm_out`` at full rate
  whatever the state of ``qm_in``, and reserves room for every completion
  that it asked for ("Flow control", "Tag tracker"). It takes the fall of
  ``qm_in_ready`` as the end of every read that it has outstanding
  ("Resets").
* Firmware aligns the VF BARs as stated ("Functions"), sets QUARANTINE x
  TICK above the hosts' longest completion latency ("Tag tracker"), and
  rewrites a function's table entries before it clears the fence
  ("Function-level reset"). The block has 24 tracker entries, so host tags
  stay below 32 and the Extended Tag Field Enable is not needed.

.. list-table:: Port timing outside the block
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Outside
     - Clock
   * - ``host{h}_rx_*``, ``host{h}_tx_*``
     - 425 ps
     - ``core_clk``
   * - ``qm_out_*``, ``qm_in_*``
     - 377 ps
     - ``core_clk``
   * - ``ring_req_*``, ``ring_rsp_*``
     - 4 ns
     - ``ring_clk``

Every output comes straight from a register and every input goes to a
register first, so no path crosses the block inside one cycle. The SDC
assumes a driver of ``BUFx4_ASAP7_75t_R`` on every input and a load of 10 fF
on every output. In ``func`` the scan pins are idle. Their setup is not
timed there, because ``scan_en`` is 0 and no flop captures ``scan_in``, and
their hold is timed with 200 ps outside.

Scan
----

In the ``scan`` mode ``test_mode`` and ``scan_en`` are held at 1 and both
clocks run at 10 ns (100 MHz shift). ``test_mode`` forces the clock gates
open and holds the internal resets inactive, so the reset pins reach only the
synchronizers' first two stages and the shift is never disturbed by a reset.
In ``func`` both are 0.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Ports
     - Chains
     - Domain
   * - ``scan_in[8p+7:8p]``, ``scan_out[8p+7:8p]``
     - eight in ``u_port{p}``
     - ``core_clk``
   * - ``scan_in[70:64]``, ``scan_out[70:64]``
     - seven at the top
     - ``core_clk``
   * - ``scan_in[71]``, ``scan_out[71]``
     - one at the top
     - ``ring_clk``

Each chain holds at most 1,600 flops. Only the sixteen reset synchronizer
flops at the top are off the chains. In the latest placements a partition
chain holds 1,302 or 1,303 flops (run hpm_port-K), a top ``core_clk`` chain
1,313 or 1,314, and the ``ring_clk`` chain 98 (run hpm_top-U). The final
lengths come from the routed netlist, and ``make sim-scan-top`` shifts a
pattern through all 72 chains of the routed top with the partition netlist in
its eight places.

Power
-----

The supplies are ``VDD`` and ``VSS``. The block's grid has its main straps
on M8 and M9, and it is fed at points on its M9 straps (21.6 um pitch). We
plan on a checkerboard of ``VDD`` and ``VSS`` bumps at 43.2 um in both
directions, about 50 points per net, each fed on the nearest M9 strap of its
net. Chip integration must confirm that pitch. The block's static IR limit of
3% counts from those feed points (2.0% in the top grid and 1.0% inside a
partition), so the drop up to the bumps belongs to the chip. No IR figure
exists yet. The sign-off run of each level will give it after routing.

For IR analysis each ``fakeram7_128x64`` draws 1.5 mW, each
``fakeram_256x64`` 2.5 mW and each ``fakeram7_256x32`` 1.2 mW, 87.2 mW for
all 56 macros.

Placement
---------

The block expects to be placed with its ports on three edges and none on the
west edge.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Ports
   * - South
     - ``host0`` to ``host3``, each beside its partition, west to east, and
       ``core_clk`` in the middle
   * - North
     - ``host4`` to ``host7``, each beside its partition, west to east
   * - East
     - ``qm_out_*``, ``qm_in_*``, the ring ports, ``ring_clk``, the resets
       and the test ports

The host controllers belong along the north and south edges next to their
ports, and the QM and the ring master along the east edge. The block is to
route signals on M1 to M7 and holds its grid up to M9, so chip wires go
around it.
