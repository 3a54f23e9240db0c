Layout runs
===========

Every layout run of the partition (``hpm_port``) and the top (``hpm_top``) that decided something is listed
here, failed ones included, with a record of its own in ``runs/LEVEL-RUN.rst``. Runs A to J were made on
19 December on earlier netlists (the partition before the 24-entry tracker, the top before the arbiter's skid
register), and their figures come from the notes kept at the time. The partition runs before K carry the letter
of the first top run that read their views.

Timing is at the slow corner with the functional SDC (5% derates on cells and nets, 10% on the SRAMs, 28 ps of
setup uncertainty), ideal clocks and placement parasitics. Hold is the worst hold slack with ideal clocks.
Overflow is that of the global-route estimate after placement, in gcell edges short of tracks. DRC stays n/a
until a run is routed. Cells are the placed instances with taps, port and repair buffers (the top counts each
partition as one), where the run kept its area report, and otherwise the netlist's count. Utilization is the
placed share of the core, and area the die in um. Top figures rest on the partition's abstract and Liberty
view and on SRAM models that have only a typical view, so they are estimates.

From run N on, the partition is timed behind its clock tree, with propagated clocks, at the slow and the fast
corner in one session. WNS and TNS are then those of the slow corner and hold is the worse of the two corners,
taken at global route for a run that stops before the end and on extracted wires for a routed run. Overflow is
that of the global route itself, DRC the router's own count of violations, and cells leave out the fillers.

.. csv-table::
   :header: "Level", "Run", "Date", "Netlist", "Stage reached", "WNS (ps)", "TNS (ps)", "Hold (ps)", "Overflow", "DRC", "Cells", "Utilization", "Area (um)"
   :widths: 8, 4, 10, 16, 14, 7, 8, 6, 8, 4, 12, 7, 12

   "hpm_port", "A", "2026-12-19", "22:54, 4 chains", "placement, chain check failed", "+34.3", "0", "not kept", "not kept", "n/a", "24,601 (netlist)", "not kept", "not kept"
   "hpm_port", "D", "2026-12-19", "23:17, 8 chains", "placement", "+17.8", "0", "not kept", "not kept", "n/a", "26,303 (netlist)", "not kept", "not kept"
   "hpm_port", "G", "2026-12-19", "23:17, port buffers", "placement", "+36.6", "0", "not kept", "not kept", "n/a", "26,303 (netlist)", "not kept", "not kept"
   "hpm_port", "H", "2026-12-19", "23:26, no setup repair", "placement", "-64.7", "-683.3", "not kept", "not kept", "n/a", "35,535 (netlist)", "not kept", "not kept"
   "hpm_port", "J", "2026-12-19", "23:26, setup repair", "placement", "-56.3", "-470.2", "+19.2", "0", "n/a", "41,078", "56.4%", "159.41 x 112.32"
   "hpm_top", "A", "2026-12-19", "top 22:50, partition 22:54", "placement", "+26.9", "0", "not kept", "0", "n/a", "not kept", "not kept", "not kept"
   "hpm_top", "B", "2026-12-19", "as A", "placement, routing overflow", "+52.2", "0", "not kept", "213,801", "n/a", "not kept", "not kept", "not kept"
   "hpm_top", "C", "2026-12-19", "as A", "placement", "-16.7", "-31.6", "not kept", "0", "n/a", "not kept", "not kept", "not kept"
   "hpm_top", "D", "2026-12-19", "top 23:16, partition 23:17", "placement", "-82.1", "-1,952", "not kept", "0", "n/a", "not kept", "not kept", "not kept"
   "hpm_top", "E", "2026-12-19", "as D", "placement", "-27.1", "-556.3", "not kept", "0", "n/a", "not kept", "not kept", "not kept"
   "hpm_top", "F", "2026-12-19", "as D", "placement, routing overflow", "-567.7", "-31,251", "not kept", "65,983", "n/a", "not kept", "not kept", "not kept"
   "hpm_top", "G", "2026-12-19", "as D, port buffers", "placement", "-20.9", "-38.5", "not kept", "0", "n/a", "not kept", "not kept", "not kept"
   "hpm_top", "H", "2026-12-19", "top 23:16, partition H", "placement", "-106.7", "-4,026.9", "not kept", "0", "n/a", "not kept", "not kept", "not kept"
   "hpm_top", "I", "2026-12-19", "top 23:16, partition 23:26", "placement", "-206.5", "-19,443", "not kept", "0", "n/a", "not kept", "not kept", "not kept"
   "hpm_top", "J", "2026-12-19", "as I", "placement", "-177.2", "-1,603.0", "+41.4", "0", "n/a", "39,902", "54.2%", "755.46 x 366.66"
   "hpm_port", "K", "2026-12-20", "00:26, 24 entries", "placement, views", "+33.4", "0", "+10.7", "0", "n/a", "38,444", "56.5%", "155.95 x 110.16"
   "hpm_top", "K", "2026-12-20", "top 00:28, partition K", "floorplan, stopped", "n/a", "n/a", "n/a", "n/a", "n/a", "18,246 (netlist)", "n/a", "741.64 x 359.10"
   "hpm_top", "L", "2026-12-20", "as K", "placement", "+41.1", "0", "+32.8", "0", "n/a", "40,376", "54.2%", "741.64 x 359.10"
   "hpm_top", "M", "2026-12-20", "as K, constant partition outputs", "placement", "+61.5", "0", "+44.2", "0", "n/a", "40,047", "54.2%", "741.64 x 359.10"
   "hpm_port", "N", "2026-12-20", "01:18, 33,239 cells", "detailed route, stopped at 2 violations", "+23.6", "0", "+13.1", "0", "2", "41,476", "58.3%", "155.95 x 110.16"
   "hpm_port", "O", "2026-12-20", "as N, gap between the bank rows", "final, GDS, views, sign-off timing and layout", "+19.9", "0", "+12.2", "0", "0", "41,697", "58.4%", "155.95 x 110.16"
   "hpm_top", "N", "2026-12-20", "as K, partition views of the bank-row gap", "placement", "+29.9", "0", "+40.4", "0", "n/a", "40,464", "54.2%", "741.64 x 359.10"
   "hpm_port", "P", "2026-12-20", "04:33 (frozen RTL), discard form of dropped completions", "final, GDS, views, sign-off of layout and timing", "+35.9", "0", "+6.0", "0", "0", "40,026", "58.1%", "156.38 x 110.16"
   "hpm_port", "Q", "2026-12-20", "as P, core fixed at 154.224 x 108, hold margin 20 ps", "final, GDS, views, whole sign-off (PASS)", "+27.7", "0", "+13.2", "0", "0", "41,306", "58.6%", "156.38 x 110.16"
   "hpm_top", "O", "2026-12-20", "top 04:16, partition 04:15", "tree, stopped at the cell ceiling", "+28.7", "0", "+14.8", "n/a", "n/a", "44,861", "54%", "743.36 x 359.10"
   "hpm_top", "P", "2026-12-20", "as O", "detailed route, stopped at 21 violations", "+52.2", "0", "+10.0", "0", "21", "43,007", "54%", "743.36 x 359.10"
   "hpm_top", "Q", "2026-12-20", "as O", "final, GDS, flat timing", "+80.7", "0", "+3.6", "0", "0", "41,394", "54%", "743.36 x 359.10"
   "hpm_top", "R", "2026-12-20", "as O, decaps before routing", "final, GDS, flat timing", "+80.2", "0", "+3.6", "0", "0", "41,394", "54%", "743.36 x 359.10"
   "hpm_top", "S", "2026-12-20", "top 04:49, partition 05:05", "final, GDS, flat timing", "+45.3", "0", "+1.5", "0", "0", "42,347", "54%", "743.36 x 359.10"
   "hpm_top", "T", "2026-12-20", "as S, hold repair on extracted wires", "final, GDS, flat timing, feed points", "+45.3", "0", "+5.9", "0", "0", "42,360", "54%", "743.36 x 359.10"
   "hpm_top", "U", "2026-12-20", "top 06:12 (frozen RTL), partition 05:05", "final, GDS, flat timing, feed points", "+86.8", "0", "+5.1", "0", "0", "41,085", "54%", "743.36 x 359.10"
   "hpm_top", "V", "2026-12-20", "top 06:38, resets held inactive in scan", "final, GDS, flat timing, feed points", "+83.9", "0", "+4.2", "0", "0", "not kept", "54%", "743.36 x 359.10"
   "hpm_top", "W", "2026-12-20", "as V, margin 10 ps on extracted wires", "final, GDS, flat timing, feed points", "+83.9", "0", "+4.3", "0", "0", "not kept", "54%", "743.36 x 359.10"
   "hpm_top", "X", "2026-12-20", "as V, 14 ps hold uncertainty on extracted wires", "final, GDS, flat timing, feed points, sign-off stopped at slew", "+84.5", "0", "+10.9", "0", "0", "not kept", "54%", "743.36 x 359.10"
   "hpm_top", "Y", "2026-12-20", "as X, test_mode nets repaired", "final, GDS, flat timing, feed points, whole sign-off", "+67.9", "0", "+10.3", "0", "0", "see record", "54%", "743.36 x 359.10"
   "hpm_top", "Z", "2026-12-20", "as Y, static test nets built at placement and global route, ECO stage", "final, GDS, flat timing, feed points", "+17.0", "0", "+11.0", "0", "0", "not kept", "55%", "743.36 x 359.10"
   "hpm_top", "AA", "2026-12-20", "as Z, M7 pairs at the partitions' centre lines, M8 1.6 um, M9 every 10.8 um, 25 ps setup margin on global routes", "final, GDS, flat timing, feed points, sign-off ir, slack, electrical", "+74.5", "0", "+9.8", "0", "0", "not kept", "54%", "743.36 x 359.10"
   "hpm_top", "AB", "2026-12-20", "as AA, east region 40 um (4 threads)", "final, GDS, flat timing, feed points, sign-off ir, slack, electrical, routing", "+76.5", "0", "+10.4", "0", "0", "not kept", "57%", "703.35 x 359.10"
   "hpm_port", "R", "2026-12-21", "as Q, chains by clock leaf, shift paths apart, hold repair on extracted wires", "final, GDS, views, sign-off slack", "+34.6", "0", "+11.6", "0", "0", "38,431", "57.4%", "156.38 x 110.16"
   "hpm_port", "S", "2026-12-21", "as R, spine inputs from 25 ps", "final, GDS, views", "+42.1", "0", "+12.9", "0", "0", "38,234", "57.4%", "156.38 x 110.16"
   "hpm_port", "T", "2026-12-21", "as S, static nets held from placement", "final, GDS, views, sign-off slack, sdc, electrical", "+36.8", "0", "+13.2", "0", "0", "38,002", "57.3%", "156.38 x 110.16"
   "hpm_top", "AC", "2026-12-21", "as AB, no top buffer on straight port nets, chains by clock leaf, hold repair keeps the setup margin", "final, GDS, flat timing, feed points, sign-off slack, electrical (port_buffers failed)", "+55.7", "0", "+10.2", "0", "0", "37,577", "57%", "703.35 x 359.10"
   "hpm_top", "AD", "2026-12-21", "as AC, crosstalk cures off", "global route, stopped at hold -0.1 ps", "+34.8", "0", "-0.1", "0", "n/a", "37,761", "57%", "703.35 x 359.10"
   "hpm_top", "AE", "2026-12-21", "as AD, port buffers kept, second hold round on global routes", "final, GDS, flat timing, feed points, sign-off slack, electrical", "+78.3", "0", "+10.2", "0", "0", "38,818", "57%", "703.35 x 359.10"
   "hpm_top", "AF", "2026-12-21", "as AE, crosstalk cures on", "final, GDS, flat timing, feed points", "+72.9", "0", "+11.1", "0", "0", "39,324", "57%", "703.35 x 359.10"
   "hpm_top", "AG", "2026-12-21", "as AE, hold repair behind the tree in two steps", "final, GDS, flat timing, feed points, sign-off slack, electrical", "+78.2", "0", "+9.2", "0", "0", "38,585", "57%", "703.35 x 359.10"
   "hpm_top", "AH", "2026-12-21", "as AG, partition views of run T", "final, GDS, flat timing, feed points, sign-off slack, electrical", "+78.1", "0", "+11.0", "0", "0", "39,937", "57.3%", "703.35 x 359.10"
   "hpm_port", "U", "2026-12-21", "as T, synthesis with the free register policy (33,274 cells)", "final, GDS, views, sign-off slack, rtl, equiv, power", "+28.2", "0", "+13.1", "0", "0", "37,190", "57%", "156.38 x 110.16"
   "hpm_top", "AI", "2026-12-21", "as AG, partition views of run U", "final, GDS, flat timing, feed points, sign-off slack, electrical, make flat-timing", "+55.9", "0", "+10.0", "0", "0", "39,390", "57%", "703.35 x 359.10"
   "hpm_top", "AJ", "2026-12-21", "as AI, hold margin 9 ps on extracted wires", "final, GDS, flat timing, feed points, sign-off slack, electrical, make flat-timing", "+54.7", "0", "+11.9", "0", "0", "39,619", "57%", "703.35 x 359.10"
   "hpm_port", "V", "2026-12-21", "as U, clock leaves aim at 62.6 ps of slew", "final, GDS, sign-off slack, power", "+39.6", "0", "+12.3", "0", "0", "37,294", "57%", "156.38 x 110.16"
   "hpm_port", "W", "2026-12-21", "as U, clock leaves on BUFx6f", "final, GDS, sign-off slack and power stopped", "+27.7", "0", "+10.1", "0", "0", "37,349", "57%", "156.38 x 110.16"
   "hpm_port", "X", "2026-12-21", "as U, clock nets at double spacing", "final, GDS, sign-off slack, power", "+32.7", "0", "+13.1", "0", "0", "37,259", "57%", "156.38 x 110.16"
   "hpm_port", "Y", "2026-12-21", "as U, W and X together", "final, GDS, views, sign-off slack, power, layout checks", "+34.1", "0", "+11.7", "0", "0", "37,401", "57%", "156.38 x 110.16"
   "hpm_top", "AK", "2026-12-21", "as AJ, partition views of run Y", "final, GDS, flat timing, feed points, sign-off slack, electrical, power, make flat-timing", "+45.3", "0", "+15.0", "0", "0", "39,584", "57%", "703.35 x 359.10"
   "hpm_port", "Z", "2026-12-21", "as Y, repaired classifier and tracker", "final, GDS, views, sign-off without the bench (rtl failed)", "+26.6", "0", "+13.2", "0", "0", "37,412", "57%", "156.38 x 110.16"
   "hpm_top", "AL", "2026-12-21", "as AK, partition views of run Z", "final, GDS, flat timing, feed points, sign-off crossings", "+91.0", "0", "+12.8", "0", "0", "not kept", "57%", "703.35 x 359.10"
   "hpm_port", "AA", "2026-12-22", "as Z, packed compare registers", "final, GDS, views, whole sign-off", "+21.7", "0", "+13.1", "0", "0", "37,323", "57%", "156.38 x 110.16"
   "hpm_top", "AM", "2026-12-22", "as AL, partition views of run AA, slew repair in the ECO stage", "final, GDS, flat timing, feed points, whole sign-off", "+90.0", "0", "+13.8", "0", "0", "30,254", "57%", "703.35 x 359.10"

The latest placements are pictured in ``hpm_port-place.png`` (run O) and ``hpm_top-place.png`` (run N), drawn by
``make pictures`` from the placed DEF and reduced by ``make run-pictures``. The routed partition is in
``hpm_port-route.png`` (run AA), and the routed top in ``hpm_top-route.png`` (run AM), each from its final DEF.

From run O on, the top reads the routed partition views and is timed like the partition, behind its tree at
both corners. Its WNS is that of the top against the partition's timing view, and the flat timing of both
routed levels is in each run's record. Cells count each partition as one and include the taps, without
fillers and decaps. ``excerpts/`` holds the worst path of
each run whose timing report was kept, cut by ``scripts/timing_excerpt.py``.

``synthesis.rst`` records the synthesis runs, ``ci.rst`` the CI runs and ``own_checks.rst`` each of the
project's own checks with the bad input that it was seen to fail on, or the plain statement that it was not.
Runs hpm_port-Q and hpm_top-Y were built again from a clean checkout on another machine (20 December, 10:03 to
10:13), with the same figures in every stage report. Run AB, runs AC to AG and runs V and W were routed on 4 threads, runs X and Y on 3, and every other run on 8; run Y built again on 8 threads gave a byte-equal final DEF. Runs AC to AG read the partition
views of run Q; run AH reads those of run T.

``hpm_port-signoff-1.rst`` to ``hpm_port-signoff-7.rst`` record the whole sign-off runs of the partition, and
``hpm_top-signoff-1.rst`` to ``hpm_top-signoff-6.rst`` the top's. Run 4 of the partition and run 3 of the top are
release 1.0's: ``make signoff`` on a clean clone of commit b763cb1, both SIGNOFF PASS, on layouts hpm_port-Q and
hpm_top-AB built again there. Run 6 of the partition and run 5 of the top are release 1.1's: ``make signoff`` on a
clean clone of commit 5a65dfb, both SIGNOFF PASS, on layouts hpm_port-Y and hpm_top-AK built again there, with
the release runs on the same clone. Run 7 of the partition and run 6 of the top are release 1.2's: ``make
signoff`` on a clean clone of commit 3161d7a, both SIGNOFF PASS, on layouts hpm_port-AA and hpm_top-AM built
again there, with the release runs on the same clone. ``views.rst`` records the hand-off views, run 3 on release 1.0's layouts and
run 5 on release 1.1's.
``bench.rst`` records the testbench and mutant runs, with the survivors left and the bench's known weaknesses.
