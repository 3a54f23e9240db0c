# Static IR drop of the top grid, fed at the bump points

source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/design.tcl

read_libraries TT [list $::env(PORT_LIB_TT)]
read_db $results_dir/6_final.odb
read_constraints $::env(SDC_FILE)
read_spef $results_dir/final.spef

# Layer resistances
# The kit's technology LEF gives none, so the values that sign-off takes
# are set here, in ohm a square and ohm a cut.
set sheet_ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401}
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
set tech [ord::get_db_tech]
dict for {layer ohms} [dict merge $sheet_ohms $cut_ohms] {
  [$tech findLayer $layer] setResistance $ohms
}

# Partition power
# Each copy draws the power of the partition's own sign-off run, spread by
# the solver over its supply pins.
set port_watts [expr {$::env(PORT_POWER_MW) / 1000.0}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "hpm_port"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $port_watts
  }
}

# TT supply, as sign-off takes it
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $results_dir/power_sources_$net.csv -enable_em \
    -voltage_file $reports_dir/6_ir_$net.voltage.csv -em_outfile $reports_dir/6_ir_$net.current.csv
}
