# Partition floorplan

source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/scan_swap.tcl

read_libraries SS
read_physical
read_verilog $::env(NETLIST)
link_design hpm_port
read_constraints $::env(SDC_FILE)
set_wire_values
require_constrained

# Outline from the cell area
# Flops are counted at their scan masters' size, since the swap follows.
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_name [scan_master_for [$master getName]]
  if {$scan_name ne ""} {
    set master [$db findMaster $scan_name]
    if {$master eq "NULL"} {
      utl::error FLW 41 "no scan master $scan_name in the libraries for [$inst getName]"
    }
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect [expr {92.0 / 130.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height_step [expr {8 * $row_height}]
set width_step [expr {8 * $site_width}]
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
} else {
  set core_width [expr {sqrt($core_area / $aspect)}]
  set core_height [expr {$core_width * $aspect}]
}
set core_width [expr {round($core_width / $width_step) * $width_step}]
set core_height [expr {round($core_height / $height_step) * $height_step}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
utl::info FLW 50 [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macros
# Function-table banks: D on the north row, U on the south row, the west
# column mirrored so that every pin edge faces the bank-mux channel.
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set middle_y [expr {($core_bottom + $core_top) / 2.0}]
set macro_step 2.16
set mux_channel 14.04

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc bank_of {inst} {
  if {![regexp -nocase {(?:^|[^a-z0-9])(?:[a-z]+_)?([du][01])(?:$|[^a-z0-9])} [$inst getName] -> bank]} {
    utl::error FLW 51 "cannot tell the bank of [$inst getName]"
  }
  return [string tolower $bank]
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set banks [macros_of fakeram7_128x64]
if {[llength $banks] != 4} {
  utl::error FLW 52 "expected four fakeram7_128x64, found [llength $banks]"
}
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
# One macro step between the bank rows, because a D bank's lowest pin sits
# 0.048 um above its edge and no M4 wire reaches it beside the U bank below.
set south_row_y [expr {floor(($middle_y - $bank_height - $macro_step / 2.0) / $macro_step) * $macro_step}]
set north_row_y [expr {$south_row_y + $bank_height + $macro_step}]
set east_column_x [expr {$core_left + $bank_width + $mux_channel}]
foreach inst $banks {
  switch [bank_of $inst] {
    d0 {place_at $inst $core_left $north_row_y MY}
    d1 {place_at $inst $east_column_x $north_row_y R0}
    u0 {place_at $inst $core_left $south_row_y MY}
    u1 {place_at $inst $east_column_x $south_row_y R0}
  }
}

# Window and remap tables at the east end, pins facing west
set remaps [macros_of fakeram7_256x32]
set windows [macros_of fakeram_256x64]
if {[llength $remaps] != 2 || [llength $windows] != 1} {
  utl::error FLW 53 "expected two fakeram7_256x32 and one fakeram_256x64"
}
set remap_width [ord::dbu_to_microns [[[lindex $remaps 0] getMaster] getWidth]]
set remap_height [ord::dbu_to_microns [[[lindex $remaps 0] getMaster] getHeight]]
set remap_x [expr {$core_right - $remap_width}]
set remap_low [expr {ceil($core_bottom / $macro_step) * $macro_step}]
set remap_high [expr {floor(($core_top - $remap_height) / $macro_step) * $macro_step}]
place_at [lindex $remaps 0] $remap_x $remap_low R0
place_at [lindex $remaps 1] $remap_x $remap_high R0
set window [lindex $windows 0]
set window_width [ord::dbu_to_microns [[$window getMaster] getWidth]]
set window_height [ord::dbu_to_microns [[$window getMaster] getHeight]]
set window_x [expr {$remap_x - $mux_channel - $window_width}]
set window_y [expr {round(($middle_y - $window_height / 2.0) / $macro_step) * $macro_step}]
place_at $window $window_x $window_y R0
require_legal_macros

# Keep-outs
# Rows stop a halo short of every macro. A soft strip in front of each pin
# edge keeps global placement out, so that pin and hold buffers find room.
set pin_strip 2.16
foreach inst [concat $banks $remaps $windows] {
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set y1 [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region [list $x1 $y0 [expr {$x1 + $macro_row_halo + $pin_strip}] $y1] -soft
  } else {
    create_blockage -region [list [expr {$x0 - $macro_row_halo - $pin_strip}] $y0 $x0 $y1] -soft
  }
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Pins
# Host pins on the outer (south) edge, spine pins on the inner (north) edge,
# ring pins at its two ends and the clock in its middle.
set ring_span 14.0
set east_end [expr {$die_width - $ring_span}]
set half_x [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names [get_ports {host_rx_*}] -region "bottom:0-$half_x"
set_io_pin_constraint -pin_names [get_ports {host_tx_*}] -region "bottom:$half_x-$die_width"
set_io_pin_constraint -pin_names [get_ports {ring_in_*}] -region "top:0-$ring_span"
set_io_pin_constraint -pin_names [get_ports {ring_out_*}] -region "top:$east_end-$die_width"
set_io_pin_constraint -pin_names [get_ports {up_* down_* fifo_credit tag_credit core_rst_n test_mode scan_*}] \
  -region "top:$ring_span-$east_end"
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $half_x $die_height] -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

# Scan swap
swap_scan_flops scan_en

report_design_area
save_stage 1_floorplan
