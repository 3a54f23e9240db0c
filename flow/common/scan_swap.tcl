# Scan flop swap

proc scan_master_for {master_name} {
  if {![regexp {^([A-Z]+)(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> kind drive flavour]} {
    return ""
  }
  if {![dict exists $::scan_swap_map $kind]} {
    return ""
  }
  return "[dict get $::scan_swap_map $kind]${drive}_ASAP7_75t_$flavour"
}

# Flops whose names match keep_pattern stay plain (the reset synchronizers).
# The kit's scan flops have no pin that a plain flop lacks but SE and SI, so a
# flop is rebuilt under its own name on the scan master and its nets are moved.
proc swap_scan_flops {scan_enable_port {keep_pattern {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_term [$block findBTerm $scan_enable_port]
  if {$enable_term eq "NULL"} {
    utl::error FLW 40 "no port $scan_enable_port for the scan enable"
  }
  set enable_net [$enable_term getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_term connect $enable_net
  }

  set swapped 0
  set kept 0
  set plain {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [$inst getName]
    set scan_name [scan_master_for $master_name]
    if {$scan_name eq ""} {
      if {[regexp {^(DFF|DHL|DLL)} $master_name] && !($keep_pattern ne "" && [regexp -- $keep_pattern $name])} {
        lappend plain "$name ($master_name)"
      }
      continue
    }
    if {$keep_pattern ne "" && [regexp -- $keep_pattern $name]} {
      incr kept
      continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      utl::error FLW 41 "no scan master $scan_name for $name"
    }
    set region [$inst getRegion]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$region ne "NULL"} {
      $region addInst $scan_inst
    }
    incr swapped
  }
  utl::info FLW 42 "scan swap: $swapped flops on scan masters, $kept kept plain"
  if {[llength $plain] > 0} {
    utl::warn FLW 43 "[llength $plain] registers have no scan twin and stay off the chains: [join [lrange $plain 0 9] {, }]"
  }
  return $swapped
}
