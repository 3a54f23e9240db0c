# Partition views for the top: abstract and one timing model per corner

source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/design.tcl

set corner $::env(CORNER)
set design $::env(DESIGN_NAME)
set view_dir $results_dir
if {[info exists ::env(VIEW_DIR)] && $::env(VIEW_DIR) ne ""} {
  set view_dir $::env(VIEW_DIR)
  file mkdir $view_dir
}

# A routed source comes with its extracted parasitics and a built tree.
set spef ""
if {[info exists ::env(VIEW_SPEF)]} {
  set spef $::env(VIEW_SPEF)
}
set ::clock_tree_built [expr {$spef ne ""}]
read_libraries $corner
read_db $results_dir/$::env(VIEW_SOURCE).odb

# The model must not count a port driver into its arcs, so the SDC is read
# without its set_driving_cell lines.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] \n]
close $source
set plain_sdc $view_dir/views_$corner.sdc
set target [open $plain_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $target
set_wire_values

# The port budgets count from the mean clock arrival, so the parasitics come
# before the SDC, and again after it for the loads that it sets.
if {$spef ne ""} {
  read_spef $spef
  read_constraints $plain_sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  read_constraints $plain_sdc
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# Tied outputs
# The model gives an output that the design ties off neither arcs nor a
# value, so the top and its sign-off would take it for an untimed port. Each
# such pin gets its constant as a function, found through the buffers and
# inverters between the port and its tie cell.
proc tied_value {bterm} {
  set net [$bterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    switch -regexp -- [$master getName] {
      {^TIELO} {return $inverted}
      {^TIEHI} {return [expr {!$inverted}]}
      {^(BUF|HB)} {}
      {^INV} {set inverted [expr {!$inverted}]}
      default {return ""}
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set tied [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    set value [tied_value $bterm]
    if {$value ne ""} {
      dict set tied [$bterm getName] $value
    }
  }
}
set model_file $view_dir/${design}_$corner.lib
set source [open $model_file]
set lines [split [read $source] \n]
close $source
set pin ""
set marked 0
set target [open $model_file w]
foreach line $lines {
  puts $target $line
  if {[regexp {^\s*pin\("(.+)"\) \{} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [dict exists $tied $pin] && [regexp {^(\s*)direction : output;} $line -> indent]} {
    puts $target "${indent}function : \"[dict get $tied $pin]\";"
    incr marked
  }
}
close $target
if {$marked != [dict size $tied]} {
  utl::error FLW 90 "[dict size $tied] tied outputs, but $marked of them found in $model_file"
}
utl::info FLW 91 "$marked tied outputs written as constants"

# Abstract
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
