# Top power grid

source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/checks.tcl

open_stage $results_dir/1_floorplan.odb SS [list $::env(PORT_LIB)]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name Core -power VDD -ground VSS

# Strap offsets
# M6 and M8 straps share one pitch and lie over the partitions' M6 straps,
# which every copy has at the same heights modulo that pitch, so each M7
# strap joins a partition strap and the M8 strap above it by stacked vias.
# The offset is read from the first partition's VSS pin.
set block [ord::get_db_block]
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set partition [$block findInst u_port0]
set vss_pin [[$partition getMaster] findMTerm VSS]
set local_y {}
foreach mpin [$vss_pin getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend local_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
set origin_y [[$partition getBBox] yMin]
set vss_y [ord::dbu_to_microns [expr {$origin_y + [lindex [lsort -integer $local_y] 0]}]]
set supply_offset [expr {fmod($vss_y - $core_y0, $supply_pitch)}]
set m5_offset [expr {$m5_pitch / 4.0}]

# M7 straps in pairs
# Sign-off's grid analysis draws each partition's current from one point on
# each of its M6 supply pins, at the partition's centre line, and the pins
# are 0.288 um wide. With the M7 straps 5.3 um away, that stretch of M6 took
# 11 mV of the 25.4 mV drop (run Z). Each VDD and VSS pair of M7 straps now
# straddles that line, 0.6 um to either side, at a pitch that divides the
# partitions' column pitch, so that every partition sees the same pattern.
set m7_width 0.544
set m7_pair_gap 1.2
set second_partition [$block findInst u_port1]
set column_pitch [ord::dbu_to_microns [expr {[[$second_partition getBBox] xMin] - [[$partition getBBox] xMin]}]]
set m7_pitch [expr {$column_pitch / 18.0}]
set partition_centre [ord::dbu_to_microns [expr {([[$partition getBBox] xMin] + [[$partition getBBox] xMax]) / 2}]]
set m7_offset [format %.3f [expr {fmod($partition_centre - $m7_pair_gap / 2.0 - $core_x0, $m7_pitch)}]]

# M8 and M9
# M9 carries the bump current along the die's height and M8 spreads it
# across, so both are wide and M9 has a strap of each rail every 10.8 um.
set m8_width 1.600
set m9_width 1.600
set m9_pitch 10.800
define_pdn_grid -name core -voltage_domains Core -pins M9 -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2.0 - $m5_width}] -offset $m5_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $supply_pitch \
  -spacing [expr {$supply_pitch / 2.0 - $m6_width}] -offset $supply_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pair_gap - $m7_width}] -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $supply_pitch \
  -spacing [expr {$supply_pitch / 2.0 - $m8_width}] -offset $supply_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2.0 - $m9_width}] -offset [expr {$m9_pitch / 4.0}] -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The halo keeps the top's M6 straps clear of the partitions' M6 obstruction.
# Without it pdngen ends a strap at the first M7 strap outside the partition,
# which can lie 52 nm from its edge, under the M6 spacing rule for wide metal.
set partition_halo $macro_row_halo
define_pdn_grid -name partitions -macro -cells {^hpm_port$} -voltage_domains Core \
  -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
require_connected_supplies {VDD VSS}

# The M7 pair must straddle every partition's centre line, within 0.1 um
# (the straps land on tracks, and the partitions on sites).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hpm_port"} {
    continue
  }
  set centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  foreach net {VDD VSS} side {-1 1} {
    set expected [expr {$centre + $side * [ord::microns_to_dbu [expr {$m7_pair_gap / 2.0}]]}]
    set nearest ""
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
          set distance [expr {([$box xMin] + [$box xMax]) / 2 - $expected}]
          if {$nearest eq "" || abs($distance) < abs($nearest)} {
            set nearest $distance
          }
        }
      }
    }
    if {$nearest eq "" || abs($nearest) > [ord::microns_to_dbu 0.1]} {
      utl::error FLW 84 [format "no %s M7 strap %.1f um beside the centre line of %s, nearest %.3f um off" \
        $net [expr {$m7_pair_gap / 2.0}] [$inst getName] [ord::dbu_to_microns $nearest]]
    }
  }
}

save_stage 2_pdn
