# Hand-off constraints of a routed level, with the port budgets resolved
#
# Runs in sta, sign-off's timer. The project's SDC places each port budget at
# the register nearest the mean clock arrival (-reference_pin), and the timer
# that reads it picks that register by its own arrivals. The router's copy of
# the sign-off helper picked another one, whose early and late arrivals average
# to the same mean but whose late arrival is 0.77 ps later (top, views run 2),
# so the budgets written there sat 0.77 ps from sign-off's reading. Written in
# sign-off's timer, the hand-off SDC names sign-off's own reference registers.

proc fail {message} {
  puts stderr "views: $message"
  exit 1
}

if {[catch {
  source $::env(FLOW_DIR)/common/settings.tcl
  # The kit's clock gate arc holds a when condition, which with the enable or
  # the test input held at 1 passes no rising edge in this timer, so in scan
  # mode the gated registers would drop out of the mean arrival and another
  # register would be chosen. As sign-off does, the sequential libraries are
  # read from a copy without that condition.
  foreach lib [dict get $corner_libs SS] {
    if {![string match *_SEQ_* [file tail $lib]]} {
      read_liberty $lib
      continue
    }
    set channel [open $lib]
    set lines [split [read $channel] \n]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$}]
    if {[llength $kept] == [llength $lines]} {
      fail "no clock gate condition in $lib"
    }
    set copy_dir $::env(RESULTS_DIR)/[file tail $::env(VIEW_SDC)].libs
    file mkdir $copy_dir
    set copy $copy_dir/[file tail $lib]
    set channel [open $copy w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    read_liberty $copy
  }
  foreach master $sram_masters {
    read_liberty $lib_dir/$master.lib
  }
  if {[info exists ::env(BLOCK_LIB)] && $::env(BLOCK_LIB) ne ""} {
    read_liberty $::env(BLOCK_LIB)
  }
  read_verilog $::env(VIEW_NETLIST)
  link_design $::env(DESIGN_NAME)

  # The budgets count from the mean clock arrival over the built tree, so the
  # parasitics come before the SDC, and again after it for the loads that it
  # sets. A name in the SDC that matches nothing stops the session.
  set ::clock_tree_built 1
  read_spef $::env(VIEW_SPEF)
  set log $::env(VIEW_SDC).log
  log_begin $log
  read_sdc $::env(SDC_FILE)
  log_end
  set channel [open $log]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    if {[regexp {not found|[Ee]rror} $line]} {
      fail "$::env(SDC_FILE): $line"
    }
  }
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)

  set part $::env(VIEW_SDC).part
  write_sdc -digits 4 $part

  # The file says where it came from and what its reference pins mean.
  set channel [open $part]
  set body [read $channel]
  close $channel
  if {![regexp -- {-reference_pin} $body]} {
    fail "$part places no budget at a reference register"
  }
  set channel [open $part w]
  puts $channel "# Written by make views from $::env(SDC_FILE) on the routed database, with its budgets resolved."
  puts $channel "# Port delays count from the clock's arrival at the -reference_pin register, the one nearest the"
  puts $channel "# mean arrival over the level's registers at SS. Generated; edit the source SDC instead."
  puts -nonewline $channel $body
  close $channel
  file rename -force $part $::env(VIEW_SDC)
} message]} {
  fail $message
}
exit 0
