# Partition routing

source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/corners.tcl

open_corners_stage $results_dir/4_cts.odb 1
set top_layer [dict get $signal_layers_max hpm_port]
set_routing_layers -signal $signal_layers_min-$top_layer -clock $clock_layers_min-$top_layer

# Global route
# Any overflow stops the stage here, since detailed routing would not close it.
global_route -congestion_report_file $reports_dir/5_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_summary 5_global_route_first

# Repair on global routes
# Shift paths get their own round with scan_en free, and the SI checks are
# cut from the first round, as after the tree. Most ends keep their margin
# through detailed routing, and the few that drop below the final margin are
# mended on extracted wires.
set setup_margin 5
set hold_margin 12
set shift_hold_margin 8
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
set hold_options [expr {[info exists ::hold_repair_options] ? $::hold_repair_options : {}}]
set scan_masters [get_lib_cells -of_objects [get_cells -filter "ref_name =~ SDF*" *]]
set_disable_timing -from CLK -to SI $scan_masters
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
unset_disable_timing -from CLK -to SI $scan_masters
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $shift_hold_margin {*}$hold_options
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/5_global_route_congestion.rpt
estimate_parasitics -global_routing
report_corner_summary 5_global_route 1
save_stage 5_1_global_route

# Detailed routing starts only from a route that nearly meets setup and meets
# hold at both corners. A larger miss is mended more cheaply on global routes
# than on detailed wires.
set setup_floor -20.0
foreach scene {slow fast} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
  if {$setup < $setup_floor || $hold < 0} {
    utl::error FLW 110 [format "global route misses at %s: setup %.1f ps (floor %.1f), hold %.1f ps" \
      $scene $setup $setup_floor $hold]
  }
}

# Detailed route
# The router's report holds the violations left at the end, and is empty on a
# clean route.
set drc_report $reports_dir/5_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
save_stage 5_2_detailed_route
if {![file exists $drc_report]} {
  utl::error FLW 113 "the router wrote no $drc_report"
}
set channel [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$violations > 0} {
  utl::error FLW 111 "$violations routing violations left, see $drc_report"
}

# Repair on extracted wires
# Hold at the fast corner drops by up to 10 ps from global routes to
# extraction, most on port paths whose capture flop sits on a late leaf.
# The SDC is read again first, so that port budgets count from the mean
# arrival that sign-off will see. The ends under the margin get buffers and
# are routed again, shift paths included. The margin leaves about 10 ps
# after fill, since sign-off, one corner at a time, read the partition's hold
# 3.4 ps below this two-corner session, and flat timing across the hierarchy
# reads a few ps less again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set routed_hold_margin 13
set drc_report $reports_dir/5_route_repair_drc.rpt
unset_case_analysis [get_ports scan_en]
repair_routed_hold $routed_hold_margin $platform_dir/rcx_patterns.rules $drc_report
set_case_analysis 0 [get_ports scan_en]
set channel [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$violations > 0} {
  utl::error FLW 111 "$violations routing violations left after the repair, see $drc_report"
}
report_corner_summary 5_route_repair

# Antennas
set antenna_nets [check_antennas -report_file $reports_dir/5_route_antenna.rpt]
if {$antenna_nets > 0} {
  utl::error FLW 112 "$antenna_nets nets break the antenna rules"
}

# Fill
# Plain fillers only, since decaps placed after routing can break spacing to
# the wires. Each threshold voltage has its own.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

require_legal_macros
require_connected_supplies {VDD VSS}
save_stage 5_route
