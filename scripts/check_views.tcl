# Read-back of the hand-off views in sta, one step a session

set summary [open $::env(CHECK_SUMMARY) w]
set step $::env(CHECK_STEP)

proc emit {args} {
  puts $::summary [join $args \t]
  flush $::summary
}

proc ps {seconds} {
  if {$seconds eq "" || abs($seconds) > 1e20} {
    return none
  }
  format %.2f [sta::time_sta_ui $seconds]
}

proc words {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# Warning 1212 is the kit's timing groups on output ports, which the reader skips.
sta::suppress_msg 1212
foreach liberty [words CHECK_LIBERTY] {
  read_liberty $liberty
}

# Liberty
# Each model is read on its own, and its cells, pins and arcs are listed.
if {$step eq "liberty"} {
  foreach lib_cell [get_lib_cells */*] {
    set name [get_name $lib_cell]
    emit cell $name [get_name [$lib_cell liberty_library]]
    set roles [dict create]
    foreach arc_set [$lib_cell timing_arc_sets] {
      set pin [get_name [$arc_set to]]
      set role [$arc_set role]
      dict set roles $pin $role 1
      if {$role in {setup hold}} {
        dict set roles $pin related_[get_name [$arc_set from]] 1
      }
    }
    set ports {}
    set iterator [$lib_cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_bus] || [$port is_bundle]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend ports [$members next]
        }
        $members finish
      } else {
        lappend ports $port
      }
    }
    $iterator finish
    foreach port $ports {
      set pin [get_name $port]
      set pin_roles [expr {[dict exists $roles $pin] ? [lsort [dict keys [dict get $roles $pin]]] : {}}]
      set function [$port function]
      emit pin $pin [get_property $port direction] [expr {$function eq "" ? "-" : $function}] [join $pin_roles ,]
    }
  }
  emit done
  close $summary
  exit
}

# Design
foreach netlist [words CHECK_NETLISTS] {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# Each SPEF is read once, the level's own first. Read again with -path, a
# partition's SPEF adds its wire a second time, and the top's SPEF read after
# the partitions' cuts the nets across their edges at the partition pin.
proc read_parasitics {} {
  if {[words CHECK_SPEF] ne ""} {
    read_spef $::env(CHECK_SPEF)
  }
  foreach instance [words CHECK_BLOCK_INSTANCES] {
    read_spef -path $instance $::env(CHECK_BLOCK_SPEF)
  }
}

# Netlist and parasitics
if {$step eq "netlist"} {
  foreach port [get_ports *] {
    emit port [get_full_name $port] [get_property $port direction]
  }
  set masters [dict create]
  set plain_flops {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[get_property $cell liberty_cell] in {"" NULL}} {
      dict incr masters "black_box $master"
    } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $master]} {
      dict incr masters "flop $master"
      if {![string match SDF* $master]} {
        lappend plain_flops [get_full_name $cell]
      }
    } elseif {[regexp {_ASAP7_75t_[RLS]+$} $master]} {
      dict incr masters "cell standard"
    } else {
      dict incr masters "block $master"
    }
  }
  dict for {key count} $masters {
    emit {*}$key $count
  }
  foreach name $plain_flops {
    emit plain_flop $name
  }

  read_parasitics
  emit spef [words CHECK_SPEF]
  report_parasitic_annotation -report_unannotated > $::env(CHECK_REPORTS)/annotation.rpt
  set channel [open $::env(CHECK_REPORTS)/annotation.rpt]
  set kind ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      emit annotation_count $kind $count
    } elseif {[regexp {^ {1,2}(\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        set pin [sta::get_port_pin [get_ports $name]]
      }
      set loads 0
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          if {[[$edges next] role] eq "wire"} {
            incr loads
          }
        }
        $edges finish
      }
      emit unannotated $kind $name $loads
    } elseif {[string trim $line] ne ""} {
      emit unparsed_annotation $line
    }
  }
  close $channel
  emit done
  close $summary
  exit
}

# Port timing
# The slack of every port under the given constraints, and the clock arrival
# at every register of the design.
# Budgets at the mean arrival need the parasitics before the SDC, and the
# loads that the SDC sets need them read again after it. Budgets at the clock
# edge need neither, so the SDC comes first there and each SPEF is read once.
set ::clock_tree_built [expr {[words CHECK_TREE_BUILT] eq "1"}]
if {$::clock_tree_built} {
  if {[words CHECK_BLOCK_INSTANCES] ne ""} {
    error "budgets at the mean arrival are read on one level only"
  }
  read_parasitics
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  read_parasitics
} else {
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  read_parasitics
}

foreach {side name} {max setup min hold} {
  emit slack $name [ps [sta::worst_slack_cmd $side]] [ps [sta::total_negative_slack_cmd $side]]
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
# An input that reaches no endpoint reads a slack of minus its own delay, so
# it is marked unconstrained by a walk through its fanout instead.
proc reaches_endpoint {pin outputs} {
  set seen [dict create [get_full_name $pin] 1]
  set queue [list $pin]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $outputs [get_full_name $current]]} {
      return 1
    }
    foreach vertex [$current vertices] {
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] in {setup hold recovery removal}} {
          $edges finish
          return 1
        }
      }
      $edges finish
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set next [[$edges next] to_pin]
        set name [get_full_name $next]
        if {![dict exists $seen $name]} {
          dict set seen $name 1
          lappend queue $next
        }
      }
      $edges finish
    }
  }
  return 0
}

proc slack_of {port side} {
  set value [get_property $port slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return none
  }
  format %.2f $value
}

set outputs [dict create]
foreach port [get_ports *] {
  if {[get_property $port direction] eq "output"} {
    dict set outputs [get_full_name $port] 1
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    emit clock_port $name
    continue
  }
  set direction [get_property $port direction]
  if {$direction eq "input" && ![reaches_endpoint [sta::get_port_pin $port] $outputs]} {
    emit port $name $direction none none
    continue
  }
  emit port $name $direction [slack_of $port max] [slack_of $port min]
}

foreach clock [all_clocks] {
  set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
  set count 0
  set total 0.0
  set latest -1e30
  set earliest 1e30
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      continue
    }
    incr count
    set total [expr {$total + ($late + $early) / 2.0}]
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $early)}]
  }
  if {$count} {
    emit arrivals [get_name $clock] $count [format %.2f $latest] [format %.2f $earliest] [format %.2f [expr {$total / $count}]]
  } else {
    emit arrivals [get_name $clock] 0 none none none
  }
}
emit done
close $summary
