# Flat timing of hpm_top with every partition copy linked in, one mode and one corner a session

set summary [open $::env(FLAT_SUMMARY) w]
set reports $::env(FLAT_REPORTS)
set clock_name $::env(FLAT_CLOCK)

proc emit {args} {
  puts $::summary [join $args \t]
  flush $::summary
}

proc ps {seconds} {
  format %.2f [sta::time_sta_ui $seconds]
}

# Libraries and netlists
# Warning 1212 is the kit's timing groups on output ports, which the reader skips.
sta::suppress_msg 1212
foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(FLAT_PORT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

# Every partition copy must be linked to the partition's netlist, not left a black box.
foreach instance $::env(FLAT_INSTANCES) {
  set cell [get_cells -quiet $instance]
  set children [expr {[llength $cell] ? [llength [get_cells -quiet $instance/*]] : 0}]
  emit instance $instance [expr {[llength $cell] ? [get_property $cell ref_name] : "missing"}] $children
}

# Leaf cells without a Liberty view
set black_boxes [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    dict incr black_boxes [get_property $cell ref_name]
  }
}
dict for {master count} $black_boxes {
  emit black_box $master $count
}

# Parasitics
# The top's SPEF goes first. Read after the partitions' copies, it leaves the nets across their
# edges partly annotated, and their wire beyond the partition pin is lost.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
  emit spef top $::env(FLAT_TOP_SPEF)
} else {
  emit spef top none
}
foreach instance $::env(FLAT_INSTANCES) {
  read_spef -path $instance $::env(FLAT_PORT_SPEF)
  emit spef $instance $::env(FLAT_PORT_SPEF)
}

# Constraints as sign-off reads them, on a built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The derates that sign-off holds the SDCs to, set here again after the top's SDC, because the
# partition's 10% on the typical-only SRAM views is not in it.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells -quiet [lmap master $::env(FLAT_SRAMS) { string cat */ $master }]]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}
emit derate cells 0.95 1.05 nets 0.95 1.05 srams 0.90 1.10 [llength $sram_cells]

# Annotation, with the loads of each driver that is not fully annotated
proc wire_loads {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      return -1
    }
    set pin [sta::get_port_pin $port]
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
  return $loads
}

report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set channel [open $reports/annotation.rpt]
set table [open $reports/unannotated.tsv w]
set kind ""
while {[gets $channel line] >= 0} {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> kind]} {
    continue
  }
  if {[regexp {^ (\S+)$} $line -> name]} {
    puts $table [join [list $kind $name [wire_loads $name]] \t]
  }
}
close $channel
close $table

# Slack
foreach {side name} {max setup min hold} {
  emit slack $name [ps [sta::worst_slack_cmd $side]] [ps [sta::total_negative_slack_cmd $side]]
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 2 > $reports/$name.rpt
}

# Clock arrival at every flop and SRAM clock pin of the clock, through the hierarchy
set clock [get_clocks $clock_name]
set flops [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
set srams {}
foreach master $::env(FLAT_SRAMS) {
  lappend srams {*}[get_cells -hierarchical -quiet -filter "ref_name == $master"]
}
set sram_pins {}
foreach instance $srams {
  lappend sram_pins {*}[get_pins -quiet -of_objects $instance -filter "is_clock"]
}
# The SRAMs' clock pins are among the registers' too, and are counted once, as SRAM pins.
set macro_pins [dict create]
foreach pin $sram_pins {
  dict set macro_pins [get_full_name $pin] 1
}
set flops [lmap pin $flops {
  if {[dict exists $macro_pins [get_full_name $pin]]} continue
  set pin
}]
emit sinks [llength $flops] [llength $srams] [llength $sram_pins]

set sinks [concat $flops $sram_pins]
set derated {}
foreach pin $sinks {
  lappend derated [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}
report_clock_skew -setup -digits 2 > $reports/clock_skew.rpt
report_clock_latency -digits 2 > $reports/clock_latency.rpt

# Nominal arrivals
# The skew limit is judged on the arrivals without derates. With them, the latest late against the earliest
# early arrival counts both derates as skew and takes no credit for the common path, so it is kept as a bound.
unset_timing_derate
set channel [open $reports/arrivals.tsv w]
foreach pin $sinks {early late} $derated {
  set nominal_early [get_property $pin arrival_min_rise]
  set nominal_late [get_property $pin arrival_max_rise]
  puts $channel [join [list [get_full_name $pin] $early $late $nominal_early $nominal_late] \t]
}
close $channel
emit arrivals [llength $sinks]
emit done
close $summary
