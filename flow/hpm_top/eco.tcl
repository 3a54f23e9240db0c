# ECO of the routed top

source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/static_nets.tcl
source $::env(FLOW_DIR)/hpm_top/route_checks.tcl

open_corners_stage $results_dir/5_3_route.odb 1
set top_layer [dict get $signal_layers_max hpm_top]
set_routing_layers -signal $signal_layers_min-$top_layer -clock $clock_layers_min-$top_layer
set rules $platform_dir/rcx_patterns.rules

# Extracted wires
proc read_extraction {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $spef
}
read_extraction $rules $results_dir/5_eco.spef
report_corner_summary 5_eco_before

# Static nets on extracted wires
# Placement and global routes build their trees with margin, and what still
# misses the limit here gets one more round of repair with rerouting.
set misses [static_slew_misses $static_ports 0 5_eco_before ""]
if {$misses > 0} {
  set drc_report $reports_dir/5_eco_drc.rpt
  repair_routed_static_nets $static_ports $rules $drc_report
  require_clean_route $drc_report
  read_extraction $rules $results_dir/5_eco.spef
  require_static_slew $static_ports 0 5_eco ""
}

# Other nets on extracted wires
# Scan chains are stitched by clock leaf after placement, and a hop between
# two leaves can cross half the top (257 um in run AL) with nothing to
# buffer it, since timing repair leaves slew alone. Whatever misses the slew
# limit here gets one round of repair with rerouting, every other net held.
set slew_nets [slew_violator_nets 0]
utl::info FLW 125 "5_eco_before: [dict size $slew_nets] nets over the slew limit"
if {[dict size $slew_nets] > 0} {
  set drc_report $reports_dir/5_eco_slew_drc.rpt
  repair_routed_slew_nets $slew_nets $rules $drc_report
  require_clean_route $drc_report
  read_extraction $rules $results_dir/5_eco.spef
}
require_slew 5_eco
report_corner_summary 5_eco 1

require_legal_macros
require_connected_supplies {VDD VSS}
save_stage 5_route
