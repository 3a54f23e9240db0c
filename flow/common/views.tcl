# Partition views for the top: abstract and one timing model per corner

source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/design.tcl

set corner $::env(CORNER)
set design $::env(DESIGN_NAME)
read_libraries $corner
read_db $results_dir/$::env(VIEW_SOURCE).odb

# The model must not count a port driver into its arcs, so the SDC is read
# without its set_driving_cell lines.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] \n]
close $source
set plain_sdc $results_dir/views_$corner.sdc
set target [open $plain_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $target
read_constraints $plain_sdc
set_wire_values
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $results_dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
}
