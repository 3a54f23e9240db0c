# Timing model of a routed level at one corner, its hardened blocks linked by their own models

source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/design.tcl

set corner $::env(CORNER)
set design $::env(DESIGN_NAME)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

set block_libs {}
if {[info exists ::env(BLOCK_LIB)] && $::env(BLOCK_LIB) ne ""} {
  set block_libs [list $::env(BLOCK_LIB)]
}
read_libraries $corner $block_libs
read_db $::env(VIEW_DB)
set_wire_values

# The model must not count a port driver into its arcs, so the SDC is read
# without its set_driving_cell lines.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] \n]
close $source
set plain_sdc $results_dir/${design}_$corner.model.sdc
set target [open $plain_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $target

# Parasitics before the SDC, so that the budgets count from the built tree,
# and again after it for the loads that it sets
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_constraints $plain_sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# The router's own settings for a model that times as sign-off does
if {[info exists ::env(VIEWS_HOOKS)] && $::env(VIEWS_HOOKS) ne ""} {
  source $::env(VIEWS_HOOKS)
}

set model_file $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model_file

# Constant outputs
# An output that is tied off, here or inside a block, gets neither arcs nor a
# value in the model, and would look like an unconstrained port. Each gets
# its constant as a function instead, traced back through buffers and
# inverters to a tie cell or to a block pin whose own model holds a constant.
set block_constants [dict create]
foreach lib $block_libs {
  set channel [open $lib]
  set cell ""
  set pin ""
  while {[gets $channel line] >= 0} {
    regexp {^\s*cell \("?([^")]+)"?\) \{} $line -> cell
    regexp {^\s*pin\("(.+)"\) \{} $line -> pin
    if {$pin ne "" && [regexp {^\s*function : "([01])";} $line -> value]} {
      dict set block_constants $cell $pin $value
    }
  }
  close $channel
}

proc constant_of {bterm} {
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
    set name [$master getName]
    if {[dict exists $::block_constants $name [[$driver getMTerm] getName]]} {
      set value [dict get $::block_constants $name [[$driver getMTerm] getName]]
      return [expr {$inverted ? !$value : $value}]
    }
    switch -regexp -- $name {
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

set constants [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    set value [constant_of $bterm]
    if {$value ne ""} {
      dict set constants [$bterm getName] $value
    }
  }
}

set source [open $model_file]
set lines [split [read $source] \n]
close $source
set target [open $model_file w]
set pin ""
set marked 0
foreach line $lines {
  puts $target $line
  if {[regexp {^\s*pin\("(.+)"\) \{} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [dict exists $constants $pin] && [regexp {^(\s*)direction : output;} $line -> indent]} {
    puts $target "${indent}function : \"[dict get $constants $pin]\";"
    incr marked
  }
}
close $target
if {$marked != [dict size $constants]} {
  utl::error FLW 150 "[dict size $constants] constant outputs, but $marked of them found in $model_file"
}
utl::info FLW 151 "$marked constant outputs written as functions"
