# Top placement

source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/common/static_nets.tcl

open_stage $results_dir/2_pdn.odb SS [list $::env(PORT_LIB)]
set top_layer [dict get $signal_layers_max hpm_top]
set_routing_layers -signal $signal_layers_min-$top_layer -clock $clock_layers_min-$top_layer

# Global placement
global_placement -timing_driven -density $place_density

# Scan chains
stitch_scan_chains $top_scan_chains east {first_stage}

# Port buffers, repair and legalize
estimate_parasitics -placement
buffer_ports
buffer_remaining_inputs {core_clk ring_clk} $port_buffer_cell
repair_design -case_ports
detailed_placement

# Setup repair
# The long spine and reset paths cross the die in one cycle, and need
# sizing and buffers before the clock tree is built.
estimate_parasitics -placement
repair_timing -setup

# Static test nets
# Built after setup repair, which rebuffers them too. Extraction read their
# slew up to 24% above the placement estimate (run Z), so the trees are
# built with 30% of the limit in hand.
repair_static_nets $static_ports 30 -placement
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

require_constrained {core_rst_n ring_rst_n}
require_static_slew $static_ports 25 3_place -placement
require_legal_macros
require_connected_supplies {VDD VSS}
report_timing_summary 3_place
save_stage 3_place 1
write_verilog $results_dir/3_place.v

# Congestion estimate
global_route -allow_congestion -congestion_report_file $reports_dir/3_place_congestion.rpt -verbose
