# Top routing

source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/hpm_top/clock_reports.tcl
source $::env(FLOW_DIR)/common/static_nets.tcl
source $::env(FLOW_DIR)/hpm_top/route_checks.tcl

open_corners_stage $results_dir/4_cts.odb 1
set top_layer [dict get $signal_layers_max hpm_top]
set_routing_layers -signal $signal_layers_min-$top_layer -clock $clock_layers_min-$top_layer

# Global route
# Any overflow stops the stage here, since detailed routing would not close it.
global_route -congestion_report_file $reports_dir/5_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_summary 5_global_route_first

# Repair on global routes
# The hold margin covers most of the step to extracted wires, which cost the
# partition 7 ps. A setup repair that stopped at 5 ps here ended at +17 ps
# on extracted wires (run Z), too close to sign-off, so global routes keep
# 25 ps in hand. Hold repair keeps that setup margin too, because a hold
# buffer at the root of qm_out_ready left its 160 paths at 7 ps in a trial
# of run AC. A second round without it mends the ends that still miss hold.
set setup_margin 25
set hold_margin 10
set hold_options [expr {[info exists ::hold_repair_options] ? $::hold_repair_options : {}}]
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$hold_options
repair_timing -hold -hold_margin 0 {*}$hold_options
set_case_analysis 0 [get_ports scan_en]

# Static test nets again
# Global routes read the scan_en tree up to 381 ps where placement had
# estimated 216 ps (run Z), so it is repaired once more on them. A margin
# of 15% here took 491 buffers into the east end of the spine channel, and
# detailed routing then left 43 violations there, so only the limit is held.
repair_static_nets $static_ports 0 -global_routing
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/5_global_route_congestion.rpt
estimate_parasitics -global_routing
report_partition_clocks 5_global_route
report_corner_summary 5_global_route 1
require_static_slew $static_ports 0 5_global_route -global_routing
save_stage 5_1_global_route

set setup_floor -20.0
foreach scene {slow fast} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
  if {$setup < $setup_floor || $hold < 0} {
    utl::error FLW 110 [format "global route misses at %s: setup %.1f ps (floor %.1f), hold %.1f ps" \
      $scene $setup $setup_floor $hold]
  }
}

# Fill
# The top's core is mostly empty beside the partitions, and plain fillers
# alone would take nearly four million instances. Decaps take most of it,
# before detailed routing so that the router sees them, and plain fillers
# of each threshold voltage close the narrow gaps.
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# Detailed route
set drc_report $reports_dir/5_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
save_stage 5_2_detailed_route
require_clean_route $drc_report

# Repair on extracted wires
# Hold at the fast corner drops by up to 9 ps from global routes to
# extraction, on shift and port paths that global routing left at its margin.
# The SDC is read again on extracted wires first, so that the port budgets
# count from the mean arrival that sign-off will see. The round of repair,
# rerouting and checking comes from the hook file. The round repairs only
# endpoints that miss, so it is given 6 ps more hold uncertainty than the
# SDC's 8 ps. Sign-off times each corner alone, and at the fast corner its
# mean-arrival reference pin lies later than this two-corner session's, so
# it read the qm_in port paths up to 5 ps worse (one missed by 0.5 ps, run U).
# Flat timing across both levels counts the budgets from the mean arrival of
# all registers, partitions included, and read the qm_in paths another 7 ps
# worse than sign-off of the top (+0.8 ps, run AI), so the margin is 9 ps.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set routed_hold_margin 9
set_clock_uncertainty -hold 14 [get_clocks {core_clk ring_clk}]
set drc_report $reports_dir/5_route_repair_drc.rpt
unset_case_analysis [get_ports scan_en]
repair_extracted_hold $routed_hold_margin $platform_dir/rcx_patterns.rules $drc_report
set_case_analysis 0 [get_ports scan_en]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]
require_clean_route $drc_report
report_corner_summary 5_route_repair

# Antennas
set antenna_nets [check_antennas -report_file $reports_dir/5_route_antenna.rpt]
if {$antenna_nets > 0} {
  utl::error FLW 112 "$antenna_nets nets break the antenna rules"
}

require_legal_macros
require_connected_supplies {VDD VSS}
save_stage 5_3_route
