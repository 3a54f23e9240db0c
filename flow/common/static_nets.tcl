# Distribution of the test pins held constant in both modes

# test_mode and scan_en are held by set_case_analysis in the func and the scan
# SDC alike, so timing sees no slew on their nets and repair never buffers
# them. Sign-off still holds their slew, so the flow builds their trees in a
# step of its own, with both ports freed and every other net left as it is.
# The parasitics must be estimated again once the ports are freed, since
# nets under case analysis keep no wire estimate: a repair without that saw
# 54 ps where the routed net had 466 ps.
set static_ports {test_mode scan_en}

# The cells' max_transition at SS, the limit that sign-off reads
set max_slew_ps 320

# Nets of the ports and of the buffers and inverters behind them
proc static_nets {ports} {
  set block [ord::get_db_block]
  set frontier {}
  foreach port $ports {
    lappend frontier [[$block findBTerm $port] getNet]
  }
  set nets [dict create]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
      if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Every other signal net is held dont_touch while the static nets are
# repaired, so that the rest of the design keeps its buffering (a free
# repair on global routes rebuffered 10,404 nets and lost 380 ps of setup).
proc hold_other_nets {static} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [dict exists $static [$net getName]]} {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  return $held
}

proc release_nets {held} {
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# Repair of the static nets alone
proc repair_static_nets {ports slew_margin estimate} {
  set static [static_nets $ports]
  set held [hold_other_nets $static]
  unset_case_analysis [get_ports $ports]
  estimate_parasitics {*}$estimate
  repair_design -slew_margin $slew_margin -case_ports
  release_nets $held
  set_case_analysis 0 [get_ports $ports]
  estimate_parasitics {*}$estimate
  utl::info FLW 121 "static nets repaired: [dict size $static] nets behind $ports, slew margin $slew_margin%"
}

# Pins of the static nets over the cells' limit less a margin
# An empty estimate keeps the parasitics at hand, such as extracted ones.
proc static_slew_misses {ports slew_margin stage estimate} {
  set limit [expr {$::max_slew_ps * (1.0 - $slew_margin / 100.0)}]
  unset_case_analysis [get_ports $ports]
  if {$estimate ne ""} {
    estimate_parasitics {*}$estimate
  }
  set worst ""
  set worst_pin ""
  set violators 0
  foreach net [dict values [static_nets $ports]] {
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        incr violators
      }
      if {$worst eq "" || $slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  set_case_analysis 0 [get_ports $ports]
  if {$estimate ne ""} {
    estimate_parasitics {*}$estimate
  }
  if {$worst eq ""} {
    utl::error FLW 122 "$stage: no slew found on the static nets"
  }
  utl::info FLW 123 [format "%s: static nets, worst slew %.1f ps at %s, limit %.1f ps, %d pins over" \
    $stage $worst $worst_pin $limit $violators]
  return $violators
}

proc require_static_slew {ports slew_margin stage estimate} {
  set violators [static_slew_misses $ports $slew_margin $stage $estimate]
  if {$violators > 0} {
    utl::error FLW 124 "$stage: $violators pins of the static nets over the slew limit less $slew_margin%"
  }
}

# Signal nets with a pin over the slew limit less a margin, by name
# Case analysis hides the static nets' slew, so they are left to the procs
# above, and clock nets are left to the tree.
proc slew_violator_nets {slew_margin} {
  set limit [expr {$::max_slew_ps * (1.0 - $slew_margin / 100.0)}]
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set nets [$net getName] $net
  }
  return $nets
}

proc require_slew {stage} {
  set nets [slew_violator_nets 0]
  if {[dict size $nets] > 0} {
    utl::error FLW 127 "$stage: [dict size $nets] nets over the slew limit, first [lindex [dict keys $nets] 0]"
  }
}
