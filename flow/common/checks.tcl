# Stop conditions of the flow

proc require_legal_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isFixed]} {
      utl::error FLW 20 "macro $name is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 21 "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::error FLW 22 "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        utl::error FLW 23 "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc require_connected_supplies {nets} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $nets} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 30 "$open supply pins are not on [join $nets { or }]"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
}
