hpm_port runs S and T: spine input budget and held static test nets
====================================================================

Run R left 691 hold buffers, and 536 of them sit on input port paths: 310 behind ``host_rx_data``, 205
behind ``down_data`` and the rest behind ring, reset and scan inputs. Every input had a minimum delay of 0
from the mean clock arrival. That is right for the host pins, whose minimum at the top's own ports is 0 as
well, but the spine inputs (``down_*``, ``up_credit``) are driven by the top's spine registers, which sit
on the same balanced tree. Their data changes no earlier than a clock-to-output (about 20 ps at FF) and
the spine wire after the mean arrival. Run S budgets those inputs from 25 ps (``-min 25`` in both partition
SDCs and ``input_ns = [0.025, 0.613]`` in ``signoff/hpm_port.toml``). The top is timed against the
partition's Liberty view, which now carries the larger hold requirement on those pins, and flat timing
across both levels checks the real paths.

Run R's static trees (``scan_en`` and ``test_mode``) had 453 buffers after placement and 601 after the
tree: setup repair after the tree sized their buffers down for area, since nets under case analysis carry
no timing, and then rebuilt the trees. A copy of the flow that only held the trees after placement kept
them at 452 buffers, but their worst slew on extracted wires was 314.4 ps against the 320 ps limit.
Run T builds them once more at placement with a quarter of the limit in hand (``repair_static_nets`` of
``flow/common/static_nets.tcl``, as the top does) and then holds them with ``dont_touch``. Their worst slew
on extracted wires is then 234.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run R
     - Run S
     - Run T
   * - Placed cells besides taps and fill
     - 38,431
     - 38,234
     - 38,002
   * - Hold buffers
     - 691
     - 497
     - 528
   * - Static tree buffers
     - 601
     - 601
     - 452
   * - Setup at SS, hold at FF (final report)
     - +34.6, +11.6 ps
     - +42.1, +12.9 ps
     - +36.8, +13.2 ps
   * - Worst static net slew (flow, extracted)
     - 242.6 ps
     - not measured
     - 234.2 ps
   * - Router violations
     - 0
     - 0
     - 0

Sign-off's ``slack``, ``sdc`` and ``electrical`` groups passed on run T (``--only slack,sdc,electrical``,
16 minutes): setup +48.3 ps at SS and hold +11.3 ps at FF, in both modes, and the ``sdc`` check accepted the
new budgets against the configuration::

    PASS  electrical   13 of 13 items passed, 304 s
    PASS  slack        36 of 36 items passed, 305 s
    PASS  sdc          20 of 20 items passed, 943 s
    figures: period_ns=0.943 setup_slack_ns=0.048255 hold_slack_ns=0.011317

The scan shift through all eight chains and the four-state
run passed on run T's final netlist. Setup repair limited to the failing ends was tried on a copy of run
R and dropped: it saved 91 cells and left setup at +14.5 ps in the final report.
