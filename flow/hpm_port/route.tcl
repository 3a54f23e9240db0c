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
# scan_en is freed for hold repair, as after the tree.
# The hold margin leaves about 15 ps after detailed routing, since flat
# timing across the hierarchy reads a few ps less hold inside a partition
# than the partition's own timing does.
set setup_margin 5
set hold_margin 20
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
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
