# Partition power grid

source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/checks.tcl

open_stage $results_dir/1_floorplan.odb SS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name Core -power VDD -ground VSS

# Strap offsets
# Straps alternate VSS and VDD at half their pitch, with a VSS strap on each
# center line, so the grid maps onto itself in every mirrored copy. The M6
# pitch is the top's M8 pitch, which puts every copy's M6 under the top's M8.
# pdngen takes the offset to the first strap's centre line.
proc centred_offset {low high pitch width} {
  set centre [expr {($low + $high) / 2.0}]
  set step [expr {$pitch / 2.0}]
  set count [expr {int(floor(($centre - $low - $width) / $step))}]
  if {$count % 2} {
    incr count -1
  }
  return [expr {$centre - $count * $step - $low}]
}
set core [ord::get_core_area]
lassign $core core_x0 core_y0 core_x1 core_y1
set m5_offset [centred_offset $core_x0 $core_x1 $m5_pitch $m5_width]
set m6_offset [centred_offset $core_y0 $core_y1 $supply_pitch $m6_width]

define_pdn_grid -name core -voltage_domains Core -pins M6 -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2.0 - $m5_width}] -offset $m5_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $supply_pitch \
  -spacing [expr {$supply_pitch / 2.0 - $m6_width}] -offset $m6_offset -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins run on M4 across the macro.
define_pdn_grid -name sram -macro -cells [lmap master $sram_masters {string cat ^ $master $}] -voltage_domains Core -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
require_connected_supplies {VDD VSS}

save_stage 2_pdn
