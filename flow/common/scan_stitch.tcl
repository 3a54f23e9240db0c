# Scan chains by location

proc clock_port_of {clock_iterm} {
  set net [$clock_iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    # clock gates pass CLK, buffers and inverters A
    set inst [$driver getInst]
    set net "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

proc port_term {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 60 "no port $name"
  }
  return $bterm
}

# Removes a net that drives nothing, with the tie cells, buffers and
# inverters that drove only it.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach driver $drivers {
    if {![regexp {^(TIE|BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return
    }
  }
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_net $input
  }
}

proc flop_output_net {block flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
    $output connect $net
  }
  return $net
}

# Orders one chain's flops in a U that starts and ends at the pin edge: out
# from the edge on one half of the stripe and back on the other, each half
# swept in columns of column_width. A flop's "along" coordinate is its
# distance from the pin edge and "across" runs parallel to that edge.
proc u_order {flops edge column_width} {
  set points {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    switch $edge {
      east {lappend points [list $flop [expr {-$x}] $y]}
      north {lappend points [list $flop [expr {-$y}] $x]}
      default {utl::error FLW 65 "no chain order for the $edge edge"}
    }
  }
  set points [lsort -integer -index 2 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach lane [list [lrange $points $half end] [lrange $points 0 [expr {$half - 1}]]] direction {1 -1} {
    set keyed {}
    foreach point $lane {
      lassign $point flop along across
      set column [expr {$direction * int(floor(double($along) / $column_width))}]
      set sweep [expr {$column % 2 ? -$across : $across}]
      lappend keyed [list $flop $column $sweep]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    lappend order {*}[lmap entry $keyed {lindex $entry 0}]
  }
  return $order
}

# chains is a dict from clock port to scan chain numbers. Every scan flop of
# a clock goes on that clock's chains, in stripes that run away from the edge
# that holds the scan pins. A chain never ends on a synchronizer's first
# stage, because a crossing check would read the scan output as an
# unsynchronized path.
proc stitch_scan_chains {chains pin_edge first_stage_pattern} {
  set block [ord::get_db_block]
  set column_width [ord::microns_to_dbu 5.4]
  set across_index [expr {$pin_edge eq "east" ? 1 : 0}]
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
      continue
    }
    set clock [clock_port_of [$inst findITerm CLK]]
    if {![dict exists $chains $clock]} {
      utl::error FLW 61 "scan flop [$inst getName] is clocked from '$clock', which has no chains"
    }
    dict lappend by_clock $clock $inst
  }

  set lengths {}
  dict for {clock numbers} $chains {
    if {![dict exists $by_clock $clock]} {
      utl::error FLW 62 "no scan flops on $clock"
    }
    set flops [lsort -integer -index 1 [lmap flop [dict get $by_clock $clock] {
      list $flop [lindex [$flop getLocation] $across_index]
    }]]
    set flops [lmap entry $flops {lindex $entry 0}]
    set count [llength $numbers]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      set order [u_order [lrange $flops $first $last] $pin_edge $column_width]
      set tail [llength $order]
      while {$tail > 1 && [regexp -- $first_stage_pattern [[lindex $order [expr {$tail - 1}]] getName]]} {
        incr tail -1
      }
      if {$tail < [llength $order]} {
        set order [concat [lrange $order 0 [expr {$tail - 2}]] [lrange $order $tail end] [list [lindex $order [expr {$tail - 1}]]]]
      }
      set number [lindex $numbers $chain]

      set scan_in [port_term $block "scan_in\[$number\]"]
      set net [$scan_in getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$number"]
        $scan_in connect $net
      }
      foreach flop $order {
        set scan_input [$flop findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
          $scan_input disconnect
        }
        $scan_input connect $net
        set net [flop_output_net $block $flop]
      }

      # The RTL ties the scan output low, so its tie cell and buffers go.
      set scan_out [port_term $block "scan_out\[$number\]"]
      set old [$scan_out getNet]
      if {$old ne "NULL"} {
        $scan_out disconnect
        remove_dead_net $old
      }
      $scan_out connect $net
      if {[llength $order] > $::scan_chain_limit} {
        utl::warn FLW 64 "scan chain $number holds [llength $order] flops, over $::scan_chain_limit"
      }
      lappend lengths "$number:[llength $order]"
    }
  }
  utl::info FLW 63 "scan chains stitched (chain:flops) $lengths"
  return $lengths
}

# The load of a net that is a scan input, looked for behind buffers and the
# inverter pairs of repair.
proc scan_input_behind {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set found [scan_input_behind [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Flops of one chain in shift order, from its scan_in port
proc chain_flops {block number} {
  set net [[port_term $block "scan_in\[$number\]"] getNet]
  set flops {}
  while {$net ne "NULL"} {
    set scan_input [scan_input_behind $net]
    if {$scan_input eq ""} {
      break
    }
    set flop [$scan_input getInst]
    if {[llength $flops] > 2 * $::scan_chain_limit} {
      utl::error FLW 66 "scan chain $number runs past twice the chain limit of $::scan_chain_limit flops"
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

# Orders each chain again once the clock tree stands. The flops that share
# a leaf net stay together, so that only the step from one leaf to the next
# crosses clock skew; leaves keep the order in which the chain first met them,
# which keeps the chain's path along the placement. Chain membership and the
# end points stay as stitched at placement, and so does the rule on the last
# flop.
proc restitch_scan_chains_by_leaf {chains first_stage_pattern} {
  set block [ord::get_db_block]
  set crossings_before 0
  set crossings_after 0
  dict for {clock numbers} $chains {
    foreach number $numbers {
      set flops [chain_flops $block $number]
      if {[llength $flops] == 0} {
        utl::error FLW 67 "scan chain $number holds no flop"
      }
      set leaf_order {}
      set by_leaf [dict create]
      set previous ""
      foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
          incr crossings_before
        }
        set previous $leaf
        if {![dict exists $by_leaf $leaf]} {
          lappend leaf_order $leaf
        }
        dict lappend by_leaf $leaf $flop
      }
      set order {}
      foreach leaf $leaf_order {
        lappend order {*}[dict get $by_leaf $leaf]
      }
      set tail [llength $order]
      while {$tail > 1 && [regexp -- $first_stage_pattern [[lindex $order [expr {$tail - 1}]] getName]]} {
        incr tail -1
      }
      if {$tail < [llength $order]} {
        set order [concat [lrange $order 0 [expr {$tail - 2}]] [lrange $order $tail end] [list [lindex $order [expr {$tail - 1}]]]]
      }

      # The chain's input net and the scan output's reader stay in place.
      set first_input [[lindex $flops 0] findITerm SI]
      set net [$first_input getNet]
      set last_output [[[lindex $flops end] findITerm QN] getNet]
      set out_reader [scan_input_behind_port $block $last_output $number]
      set old_nets {}
      foreach flop $flops {
        set scan_input [$flop findITerm SI]
        lappend old_nets [[$scan_input getNet] getName]
        $scan_input disconnect
      }
      set previous ""
      foreach flop $order {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
          incr crossings_after
        }
        set previous $leaf
        [$flop findITerm SI] connect $net
        set net [flop_output_net $block $flop]
      }
      $out_reader disconnect
      $out_reader connect $net
      foreach name [lsort -unique $old_nets] {
        set old [$block findNet $name]
        if {$old ne "NULL"} {
          remove_dead_net $old
        }
      }
    }
  }
  utl::info FLW 68 "scan chains ordered by clock leaf: $crossings_before steps between leaves before, $crossings_after after"
}

# The pin where a chain's own path to its scan_out port begins: the port
# itself, or the input of the first of the buffers and inverters that serve
# only that path. Its net is the last flop's output or one that functional
# loads share, so moving the pin leaves the function alone.
proc scan_input_behind_port {block net number} {
  set reader [port_term $block "scan_out\[$number\]"]
  set current [$reader getNet]
  for {set depth 0} {$depth < 16 && $current ne $net} {incr depth} {
    if {$current eq "NULL"} {
      break
    }
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      utl::error FLW 69 "no path from the last flop of chain $number to scan_out\[$number\]"
    }
    set reader [$driver findITerm A]
    set current [$reader getNet]
    if {$current ne "NULL" && ([llength [$current getITerms]] > 2 || [llength [$current getBTerms]] > 0)} {
      break
    }
  }
  if {$current eq "NULL"} {
    utl::error FLW 69 "no path from the last flop of chain $number to scan_out\[$number\]"
  }
  return $reader
}
