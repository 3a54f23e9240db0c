# Hand-off constraints of a routed level, with the port budgets resolved

source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/design.tcl

set block_libs {}
if {[info exists ::env(BLOCK_LIB)] && $::env(BLOCK_LIB) ne ""} {
  set block_libs [list $::env(BLOCK_LIB)]
}
read_libraries SS $block_libs
read_db $::env(VIEW_DB)
set_wire_values

# The budgets count from the mean clock arrival over the built tree, so the
# parasitics come before the SDC, and again after it for the loads that it sets.
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_sdc -digits 4 $::env(VIEW_SDC)

# The file says where it came from and what its reference pins mean.
set channel [open $::env(VIEW_SDC)]
set body [read $channel]
close $channel
set channel [open $::env(VIEW_SDC) w]
puts $channel "# Written by make views from $::env(SDC_FILE) on the routed database, with its budgets resolved."
puts $channel "# Port delays count from the clock's arrival at the -reference_pin register, the one nearest the"
puts $channel "# mean arrival over the level's registers at SS. Generated; edit the source SDC instead."
puts -nonewline $channel $body
close $channel
