# Final database, netlist, parasitics and reports of a routed level

source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/corners.tcl

open_corners_stage $results_dir/5_route.odb 1

# The router's patches go with extraction, so the layout is written first.
save_stage 6_final
write_def $results_dir/final.def
write_verilog $results_dir/final.v

# Extraction
# The SDC is read again on the extracted wires, so that the port budgets
# count from the routed mean clock arrival, and the parasitics after it,
# since a load set by the SDC is timed right only from then on.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $results_dir/final.spef

# Reports
report_corner_summary 6_final 1
report_clock_tree 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_final_limits.rpt
