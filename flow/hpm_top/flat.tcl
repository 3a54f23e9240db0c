# Flat timing of the routed top with the routed partition netlist in each place

source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/design.tcl

# One corner a session, as at sign-off, so that no corner takes another's
# clock arrivals.
set corner $::env(CORNER)
read_libraries $corner
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(NETLIST)
link_design hpm_top

# Parasitics
# The partition's SPEF goes into every copy by its instance path. The SDC
# counts the port budgets from the mean clock arrival over the registers of
# both levels, and the parasitics are read again for the loads that it sets.
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach inst [lsort [lmap cell [get_cells u_port*] {get_full_name $cell}]] {
    read_spef -path $inst $::env(PORT_SPEF)
  }
}
set ::clock_tree_built 1
read_parasitics
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics

# Slack
set file $reports_dir/flat_$corner.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set channel [open $file w]
puts $channel [format "flat %s setup worst %.1f ps total negative %.1f ps" $corner $setup \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $channel [format "flat %s hold worst %.1f ps total negative %.1f ps" $corner $hold \
  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $channel
utl::info FLW 130 [format "flat %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner $setup $hold]

# Arrival at each partition's first clock buffer, the top's share of the insertion
set channel [open $file a]
foreach inst [lsort [lmap cell [get_cells u_port*] {get_full_name $cell}]] {
  set late 0.0
  foreach pin [get_pins -of_objects [get_nets $inst/core_clk] -filter "direction == input"] {
    set late [expr {max($late, [get_property $pin arrival_max_rise])}]
  }
  puts $channel [format "%s/core_clk first buffer, late arrival %.1f ps" $inst $late]
}
close $channel

# Clock arrival at every flop and macro clock pin of both levels
# The first reading keeps the SDC's derates (late arrival for insertion), the
# second drops them, so that its spread is the tree's own skew.
proc clock_arrivals {label pins} {
  set count 0
  set total 0.0
  set latest -1e9
  set earliest 1e9
  set latest_pin ""
  set earliest_pin ""
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    incr count
    set total [expr {$total + $late}]
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    if {$early < $earliest} {
      set earliest $early
      set earliest_pin [get_full_name $pin]
    }
  }
  set mean [expr {$total / $count}]
  set line [format "%s: %d clock pins, latest %.1f ps (%s), earliest %.1f ps (%s), mean of the late arrivals %.1f ps, spread %.1f ps" \
    $label $count $latest $latest_pin $earliest $earliest_pin $mean [expr {$latest - $earliest}]]
  utl::info FLW 131 $line
  return $line
}

# Top registers and partition leaves are also read apart, since the top's
# tree is balanced against the leaves behind the partitions' clock pins.
set groups [dict create all {} top {} partitions {}]
foreach pin [all_registers -clock core_clk -clock_pins] {
  dict lappend groups all $pin
  dict lappend groups [expr {[string match u_port* [get_full_name $pin]] ? "partitions" : "top"}] $pin
}
proc report_arrivals {file label} {
  set channel [open $file a]
  dict for {group pins} $::groups {
    puts $channel [clock_arrivals "$label, $group" $pins]
  }
  close $channel
}

report_arrivals $file "$corner with derates"
report_clock_latency -digits 1 >> $file
report_clock_skew -digits 1 >> $file
report_clock_skew -hold -digits 1 >> $file
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded >> $file
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded >> $file

unset_timing_derate
report_arrivals $file "$corner without derates"
