hpm_port run U: polarity inverters, and the register policy of synthesis
========================================================================

The partition's synthesis netlist holds 6,999 inverters among 34,214 cells, and 5,842 of them take their
input straight from a flop's QN. Every flop of the kit that can become a scan flop has only an inverted
output, and synthesis keeps each register's name and polarity because sign-off's RTL check pairs registers
by name. ``scripts/netlist_causes.py`` sorts the inverters by what drives them and what they drive:

.. list-table:: Inverters of the synthesis netlist
   :header-rows: 1

   * - Cause
     - Count
   * - A register's QN into one other register's D alone (pipeline copies such as ``r0_header`` to
       ``r1_header``)
     - 1,102, and 118 more whose QN has other readers too
   * - A register's QN into logic, while the same QN also feeds other logic directly
     - 3,468
   * - A register's QN into output ports, alone or with logic
     - 346
   * - A register's QN into a D pin and logic
     - 460
   * - Logic into logic or into a D pin, and the rest
     - about 1,100

Only the pipeline copies need an inverter because of the register's polarity. The 3,468 in the second row
are there because both polarities of one register are read, and the mapper could take the inverted output
for most of those readers.

Two ways were tried.

Registers that store their complement. A netlist step let 679 pipeline registers store the complement, so
that a chain ``r0`` to ``r1`` to ``r2`` loses every inverter (1,095 inverters fewer). The equivalence check
proved that netlist equal to the RTL once the hints named the flipped registers, but sign-off's ``rtl`` check
compares each register's next state with the RTL's and does not follow a complement::

    FAIL  rtl          4 of 6 items passed, 368 s
            fail registers: 2836 of 10389 registers' next states differ from the RTL: u_downstream.r1_header[0], ...

With the flipped netlist as the synthesis netlist ``equiv`` passed and ``rtl`` failed the same way, so the
step was dropped and is not in the project. The flipped layout also took 290 more clock buffers and about 200
more hold buffers.

The register policy. Synthesis ran with the policy that holds the logic between registers close to the RTL's
choices (``keep``) together with the setting that keeps every register. With the other policy (``free``) and
the same setting, synthesis keeps all 10,419 registers under their names and polarity (the equivalence check
paired them one to one against the old netlist, with no polarity allowance), and the mapper uses the inverted
outputs where it can. The synthesis netlist falls from 34,214 to 33,274 standard cells, 1,079 of them
inverters of the second row, and synthesis still meets the clock by its layout estimate (4 ps to spare, 5 ps
before). ``tools/synth.tcl`` takes the policy from ``SYN_REGISTER_POLICY``, which ``tools/synth.mk`` sets for the
partition. The top stays on ``keep``: the same change there saved 327 cells and left synthesis 2 ps to spare
instead of 17.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run T
     - Run U
   * - Synthesis cells (standard cells)
     - 34,214
     - 33,274
   * - Placed cells besides taps and fill
     - 38,002
     - 37,190
   * - Logic cells, buffers (placed)
     - 24,206, 3,288
     - 23,447, 3,235
   * - Hold, repair, clock buffers
     - 528, 1,538, 516
     - 419, 1,559, 508
   * - Setup at SS, hold at FF (final report)
     - +36.8, +13.2 ps
     - +28.2, +13.1 ps
   * - Router violations
     - 0
     - 0

Sign-off ``--only slack,rtl,equiv,power`` on run U (a copy of the configuration that names the run's files,
02:25 to 02:50)::

    PASS  equiv        6 of 6 items passed, 290 s
    PASS  rtl          6 of 6 items passed, 310 s
    PASS  slack        36 of 36 items passed, 422 s
    figures: power_mw=45.501 period_ns=0.943 setup_slack_ns=0.037099 hold_slack_ns=0.011331

Setup at SS is +37.1 ps and hold at FF +11.3 ps. Power at TT is 45.50 mW against 45.40 mW in release 1.0.
The instance report of the power check puts all of the difference in the clock tree (4.34 mW against
4.23 mW), whose buffers and wires follow the placement, while the logic, buffers and hold buffers together
draw about 0.1 mW at either release and the flops 9.28 mW at both. The SRAMs take 31.8 mW of the 45.5.

The scan shift and four-state runs, the equivalence check of the placed netlist and the other sign-off
checks of run U ran in the release run only (see its record).
