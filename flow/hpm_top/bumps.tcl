# Supply bumps and their feed points on the top's M9 straps

source $::env(FLOW_DIR)/common/settings.tcl

read_db $results_dir/6_final.odb
set block [ord::get_db_block]

# M9 straps by net, as centre lines in um
proc m9_straps {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  if {[llength $straps] == 0} {
    utl::error FLW 140 "no M9 straps on $net_name"
  }
  return [lsort -real -index 0 $straps]
}
set straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]

# Bump array
# Bumps sit on a square grid, centred on the die, and alternate VDD and VSS
# like a checkerboard. Each column lies halfway between a VSS and a VDD
# strap, so a pad covers one strap of either rail, 2.7 um from its centre.
set bump_pitch 43.2
set pad_size 16.0
set feed_offsets {-6.4 -3.2 0.0 3.2 6.4}
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set columns [expr {int(floor(($die_width - $pad_size) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
set centred_x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set row_y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]

set all_straps {}
foreach net {VDD VSS} {
  foreach strap [dict get $straps $net] {
    lappend all_straps [list [lindex $strap 0] $net]
  }
}
set all_straps [lsort -real -index 0 $all_straps]
set column_x0 ""
foreach left [lrange $all_straps 0 end-1] right [lrange $all_straps 1 end] {
  if {[lindex $left 1] eq [lindex $right 1]} {
    continue
  }
  set middle [expr {([lindex $left 0] + [lindex $right 0]) / 2.0}]
  if {$column_x0 eq "" || abs($middle - $centred_x0) < abs($column_x0 - $centred_x0)} {
    set column_x0 $middle
  }
}

# Feed points
# Each bump feeds its rail at points along the strap under its pad, which
# stands for the pad's vias down to M9.
set sources [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$row_y0 + $row * $bump_pitch}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$column_x0 + $column * $bump_pitch}]
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set best ""
    foreach strap [dict get $straps $net] {
      lassign $strap centre x0 x1 y0 y1
      if {$best eq "" || abs($centre - $x) < abs([lindex $best 0] - $x)} {
        set best $strap
      }
    }
    lassign $best centre x0 x1 y0 y1
    if {$x0 < $x - $pad_size / 2.0 || $x1 > $x + $pad_size / 2.0} {
      utl::error FLW 141 [format "no %s strap under the bump at (%.2f, %.2f)" $net $x $y]
    }
    foreach offset $feed_offsets {
      set feed_y [expr {$y + $offset}]
      if {$feed_y < $y0 || $feed_y > $y1} {
        utl::error FLW 142 [format "feed point (%.2f, %.2f) lies off the %s strap" $centre $feed_y $net]
      }
      dict lappend sources $net [list $centre $feed_y]
    }
    dict incr bumps $net
  }
}
utl::info FLW 143 [format "%d x %d bumps at %.1f um, first column at x = %.2f um, first row at y = %.2f um: %d VDD, %d VSS" \
  $columns $rows $bump_pitch $column_x0 $row_y0 [dict get $bumps VDD] [dict get $bumps VSS]]

# Sign-off's power sources, and the same points for the router's own analysis
set channel [open $results_dir/power_sources.toml w]
puts $channel "\[power\]"
foreach net {VDD VSS} {
  puts $channel "sources.$net = \["
  foreach point [dict get $sources $net] {
    puts $channel [format "  \[\"M9\", %.3f, %.3f\]," {*}$point]
  }
  puts $channel "\]"
}
close $channel
foreach net {VDD VSS} volts {0.7 0.0} {
  set channel [open $results_dir/power_sources_$net.csv w]
  foreach point [dict get $sources $net] {
    puts $channel [format "%.3f, %.3f, 0.5, %.2f" {*}$point $volts]
  }
  close $channel
}
