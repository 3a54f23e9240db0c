# Top clock tree and timing repair

source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/hpm_top/clock_reports.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl

open_corners_stage $results_dir/3_place.odb 0
set top_layer [dict get $signal_layers_max hpm_top]
set_routing_layers -signal $signal_layers_min-$top_layer -clock $clock_layers_min-$top_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Clock tree
# The partitions' clock pins are sinks whose models carry their own insertion
# (max_clock_tree_path), and the builder balances the top's flops against
# the leaves behind those pins.
set clock_root_cell BUFx12f_ASAP7_75t_L
set clock_tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_options {}
if {[info exists ::env(CTS_ARGS)]} {
  set tree_options $::env(CTS_ARGS)
}
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_tree_cells {*}$tree_options
estimate_parasitics -placement

# Scan chains by clock leaf
# Chains stitched by place hop between leaves at 6,650 of their steps (run AC),
# and each hop is a shift path with the skew of two leaves against its hold.
restitch_scan_chains_by_leaf $top_scan_chains {first_stage}
estimate_parasitics -placement

# Port budgets from the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree 4_cts_tree
report_partition_clocks 4_cts_tree
report_corner_summary 4_cts_tree

# Setup and hold repair at both corners
# scan_en is freed for hold repair, as in the partition, so that the shift
# paths get it too. About 4,800 flop-to-flop shift paths meet hold at the fast
# corner by 5 to 15 ps, and a margin of 15 ps gave them 5,200 buffers, more
# than the top's cell budget. The margin here is 5 ps, global routing raises
# it to 10, and the hook file's options keep the repair to the ends under it.
# Hold repair keeps the setup margin, as on global routes. One round from a
# wide miss pads far past its margin: the qm_in_data paths went from -32 ps
# to +25 ps at the fast corner, five buffers a bit. A first round to -15 ps
# left them at +8 ps, with 249 fewer hold buffers on run AE's placement.
set setup_margin 10
set hold_margin 5
set hold_first_step -15
set hold_options [expr {[info exists ::hold_repair_options] ? $::hold_repair_options : {}}]
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_first_step -setup_margin $setup_margin {*}$hold_options
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$hold_options
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

require_legal_macros
require_connected_supplies {VDD VSS}
report_clock_tree 4_cts
report_partition_clocks 4_cts
report_corner_summary 4_cts 1
save_stage 4_cts
