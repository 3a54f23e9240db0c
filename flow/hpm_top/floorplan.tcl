# Top floorplan

source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/scan_swap.tcl

read_libraries SS [list $::env(PORT_LIB)]
read_physical [list $::env(PORT_LEF)]
read_verilog $::env(NETLIST)
link_design hpm_top
read_constraints $::env(SDC_FILE)
set_wire_values
require_constrained {core_rst_n ring_rst_n}

# Outline
# Two rows of four partitions, the spine channel between them, the east
# region beside both rows and a strip for port buffers along each long edge.
set db [ord::get_db]
set block [ord::get_db_block]
set port_master [$db findMaster hpm_port]
set port_width [ord::dbu_to_microns [$port_master getWidth]]
set port_height [ord::dbu_to_microns [$port_master getHeight]]
set plain_channel 11.88
# The east region holds 440 cells of 129 um2 (run Z), and 128 of the 567
# QM, ring and scan pins on its edge lie outside the spine's span, so few
# wires turn along it. 40 um leaves room for their tracks and the pin buffers.
set east_region 40.0
set edge_strip 10.0
set spine_target 116.0
set macro_step 2.16

# The row pitch is a whole number of supply pitches, so that the north row's
# M6 straps land under the same M8 straps as the south row's.
set row_pitch [expr {ceil(($port_height + $spine_target) / $supply_pitch) * $supply_pitch}]
set spine_channel [expr {$row_pitch - $port_height}]
set column_pitch [expr {$port_width + $plain_channel}]
set core_width [expr {4 * $port_width + 3 * $plain_channel + $east_region}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set south_y [expr {round(($core_margin + $edge_strip) / $macro_step) * $macro_step}]
set north_y [expr {$south_y + $row_pitch}]
set core_top [expr {ceil(($north_y + $port_height + $edge_strip - $core_margin) / $row_height) * $row_height + $core_margin}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_top + $core_margin}]
utl::info FLW 80 [format "die %.2f x %.2f um, spine channel %.2f um, plain channels %.2f um" \
  $die_width $die_height $spine_channel $plain_channel]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Partitions
# South row west to east mirrored about the y axis, north row about the x
# axis, so that the ring snakes through both rows.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$core_margin + $column * $column_pitch}]
  foreach {index y orient} [list $column $south_y MY [expr {$column + 4}] $north_y MX] {
    set inst [$block findInst u_port$index]
    if {$inst eq "NULL"} {
      utl::error FLW 81 "no partition u_port$index"
    }
    place_macro -macro_name u_port$index -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
  }
}
require_legal_macros

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo -row_min_width 14

# Scan swap
# The reset synchronizers, and each ring controller side's view of the other's
# reset, stay plain and off the chains.
swap_scan_flops scan_en {reset_s(ync|een)\.}

# East region
# The completion return, ring controller and reset synchronizers are held
# beside the QM and ring pins. The arbiter stays free: held there, or at the
# east end of the spine channel, it packed against the region's edge and
# overflowed global routing where the buses enter.
set east_x [expr {$core_margin + 4 * $port_width + 3 * $plain_channel + $macro_row_halo}]
set east_region [odb::dbRegion_create $block east_region]
$east_region setRegionType INCLUSIVE
odb::dbBox_create $east_region [ord::microns_to_dbu $east_x] [ord::microns_to_dbu $core_margin] \
  [ord::microns_to_dbu [expr {$die_width - $core_margin}]] [ord::microns_to_dbu $core_top]
foreach prefix {u_completion_return. u_ring_ctrl. u_core_reset_sync. u_ring_reset_sync.} {
  set members 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      $east_region addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    utl::error FLW 82 "no cells of ${prefix}* for the east region"
  }
}

# Pins
# Host pins sit straight out from the partition's own host pins, on the
# long edge beside it.
proc edge_pins_beside {partition index edge_y} {
  set inst [[ord::get_db_block] findInst $partition]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match host_* $pin]} {
      continue
    }
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name [string map [list host_ host${index}_] $pin] -layer $::pin_layer_vertical \
      -location [list $x $edge_y] -force_to_die_boundary
  }
}
for {set index 0} {$index < 8} {incr index} {
  edge_pins_beside u_port$index $index [expr {$index < 4 ? 0.0 : $die_height}]
}

set clock_x [expr {$core_margin + 2 * $port_width + 1.5 * $plain_channel}]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $clock_x 0.0] -force_to_die_boundary

set_io_pin_constraint -pin_names [get_ports {qm_* ring_* core_rst_n test_mode scan_*}] -region right:*
place_pins -hor_layers [list $pin_layer_horizontal M6] -ver_layers $pin_layer_vertical \
  -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

report_design_area
save_stage 1_floorplan
