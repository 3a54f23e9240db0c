# Planted router hooks: antenna rules that appear once detailed routing is done
# The kit has no antenna rules. With these rules in the technology before routing, the router
# reroutes nearly every net to repair them and does not finish in a useful time, so they are
# added after it: a partial area ratio of 1 on every routing layer and 0.001 um2 of gate on each
# cell input, which nearly every routed net breaks.

if {[info exists ::env(BASE_HOOKS)] && $::env(BASE_HOOKS) ne ""} {
  source $::env(BASE_HOOKS)
}

rename detailed_route detailed_route_without_rules
proc detailed_route {args} {
  detailed_route_without_rules {*}$args
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      [$layer createDefaultAntennaRule] setPAR 1.0
    }
  }
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        continue
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
          [$mterm createDefaultAntennaModel] addGateAreaEntry 0.001
        }
      }
    }
  }
  puts "antenna rules added after detailed routing"
}
