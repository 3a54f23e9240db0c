# Partition placement

source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/static_nets.tcl

open_stage $results_dir/2_pdn.odb SS
set top_layer [dict get $signal_layers_max hpm_port]
set_routing_layers -signal $signal_layers_min-$top_layer -clock $clock_layers_min-$top_layer

# Global placement
global_placement -timing_driven -density $place_density

# Scan chains
stitch_scan_chains $port_scan_chains north {first_stage}

# Port buffers, repair and legalize
estimate_parasitics -placement
buffer_ports
buffer_remaining_inputs {core_clk} $port_buffer_cell
repair_design -case_ports

# Static test nets
# The scan_en and test_mode trees are built here with a quarter of the slew
# limit in hand and then held. Setup repair after the tree otherwise resized
# them for area and rebuilt them with 150 more buffers (run S).
repair_static_nets $static_ports 25 -placement
foreach net [dict values [static_nets $static_ports]] {
  $net setDoNotTouch 1
}
detailed_placement

# Setup repair
# Sizing and buffering only: the logic keeps its form for the equivalence
# check of the placed netlist.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

require_constrained
require_legal_macros
require_connected_supplies {VDD VSS}
report_timing_summary 3_place
save_stage 3_place 1
write_verilog $results_dir/3_place.v

# Congestion estimate
global_route -allow_congestion -congestion_report_file $reports_dir/3_place_congestion.rpt -verbose
