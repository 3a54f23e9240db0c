hpm_top-AF: run AE with the crosstalk cures on
==============================================

Run AF is run AE's flow with one line left out of the hook file, the one that turns the router's crosstalk
cures off, so that the cures on resets, block inputs and wires over the partitions stay on. It was built beside AE
(hook file copied outside the project with that line commented) to price the cures on the same netlist, views
and flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run AE (cures off)
     - Run AF (cures on)
   * - Placed cells besides taps and macros, after placement, tree, global route, final
     - 27,375 / 28,703 / 28,792 / 28,806
     - 29,123 / 28,552 / 29,283 / 29,312
   * - Repair buffers, repair inverters, clock buffers (final)
     - 7,798 / 2,336 / 624
     - 10,356 / 29 / 588
   * - Buffers put into the static test nets on global routes
     - 2 in 2 nets
     - 622 in 466 nets
   * - Setup SS, hold FF (flow's final report)
     - +78.3, +10.2 ps
     - +72.9, +11.1 ps
   * - Flat timing (flow's report), SS setup, FF hold
     - +36.8, +10.2 ps
     - +36.8, +11.1 ps
   * - Router violations
     - 0
     - 0
   * - Stage times (place, tree, route)
     - 34, 44, 202 s
     - 48, 79, 566 s (beside AE's sign-off run)

With the cures on, the placer's repair builds with buffers alone, and the tree stage's setup repair then takes
more of them out, so AF is lower than AE behind the tree. The static nets' cure on global routes tips it back.
AF was not given to sign-off.
