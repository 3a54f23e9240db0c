# Abstract of a routed level for the level above

source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/design.tcl

read_db $::env(VIEW_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
