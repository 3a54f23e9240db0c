# Reading views, netlists and constraints

proc read_libraries {corner {extra_libs {}}} {
  foreach lib [dict get $::corner_libs $corner] {
    read_liberty $lib
  }
  foreach master $::sram_masters {
    read_liberty $::lib_dir/$master.lib
  }
  foreach lib $extra_libs {
    read_liberty $lib
  }
}

proc read_physical {{extra_lefs {}}} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach master $::sram_masters {
    read_lef $::platform_dir/lef/$master.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
}

# Any name in the SDC that matches nothing stops the flow, and so does an
# exception that matches no path, because both hide a constraint silently.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*(not found|does nothing|matches nothing).*$} $log]
  if {[llength $misses] > 0} {
    utl::error FLW 10 "[llength $misses] constraints in $sdc match nothing, first: [lindex $misses 0]"
  }
}

# Every endpoint, clock pin and output needs its constraint. Inputs need an
# input delay too, except the asynchronous ones named here, which carry only a
# set_max_delay.
proc require_constrained {{asynchronous_inputs {}}} {
  if {![check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops -generated_clocks]} {
    utl::error FLW 11 "the constraints leave endpoints, outputs or clock pins untimed (check_setup above)"
  }
  utl::redirectStringBegin
  check_setup -verbose -no_input_delay
  set report [utl::redirectStringEnd]
  set untimed {}
  foreach line [split $report \n] {
    if {[regexp {^\s+(\S+)$} $line -> port] && $port ni $asynchronous_inputs} {
      lappend untimed $port
    }
  }
  if {[llength $untimed] > 0} {
    utl::error FLW 12 "[llength $untimed] inputs have no input delay, first: [lindex $untimed 0]"
  }
}

proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  # The kit gives M8 and M9 no resistance, which stops grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Settings of the router's own come from a hook file outside the flow.
proc open_stage {database corner {extra_libs {}}} {
  read_libraries $corner $extra_libs
  read_db $database
  read_constraints $::env(SDC_FILE)
  set_wire_values
  set_dont_use $::dont_use_cells
  if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
  }
}

proc save_stage {name {with_def 0}} {
  write_db $::results_dir/$name.odb
  if {$with_def} {
    write_def $::results_dir/$name.def
  }
}

# buffer_ports leaves out inputs held by case analysis (scan_en, test_mode),
# and every port needs a buffer of its own, so those get one here.
proc buffer_remaining_inputs {clock_ports buffer_cell} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set loads [$net getITerms]
    set first_master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match BUF* [$first_master getName]]} {
      continue
    }
    set name [$bterm getName]
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name ${name}_port_buffer -net_name ${name}_buffered
  }
}
