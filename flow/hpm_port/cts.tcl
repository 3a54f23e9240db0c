# Partition clock tree and timing repair

source $::env(FLOW_DIR)/common/settings.tcl
source $::env(FLOW_DIR)/common/design.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl

open_corners_stage $results_dir/3_place.odb 0
set top_layer [dict get $signal_layers_max hpm_port]
set_routing_layers -signal $signal_layers_min-$top_layer -clock $clock_layers_min-$top_layer
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops, which costs hold buffers on every SRAM input. They are
# taken off the clock here and hung on the register tree below.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 100 "SRAM [$inst getName] has no clock"
  }
  lappend sram_clocks $pin
  $pin disconnect
}

# Clock tree
set clock_root_cell BUFx12f_ASAP7_75t_L
set clock_tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_options {}
if {[info exists ::env(CTS_ARGS)]} {
  set tree_options $::env(CTS_ARGS)
}
# The leaves are driven by BUFx6f, which draws half the internal power of a
# BUFx8 for each edge at the same slew; the tree takes more, smaller clusters.
set clock_leaf_cell BUFx6f_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_tree_cells \
  -sink_clustering_buffer $clock_leaf_cell {*}$tree_options

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own beside the leaf buffer of the nearest flop
# whose clock comes through tree buffers alone. It has the same cell and the
# same input net, so the SRAM is clocked with the flops around it, and its
# 25 fF pin does not slow those flops down.
proc ungated_leaf {net clock_port} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $clock_port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
set leaf_flops {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {![dict exists $leaves [$net getName]]} {
    dict set leaves [$net getName] [ungated_leaf $net core_clk]
  }
  if {[dict get $leaves [$net getName]]} {
    lassign [$clock_pin getAvgXY] found x y
    lappend leaf_flops [list $x $y $net]
  }
}
foreach pin $sram_clocks {
  lassign [$pin getAvgXY] found sram_x sram_y
  set best ""
  set best_distance 1e30
  foreach flop $leaf_flops {
    lassign $flop x y net
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set sram [[$pin getInst] getName]
  $pin connect [[$leaf_buffer findITerm A] getNet]
  set sram_buffer [insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins $sram/clk] \
    -location [list [expr {[ord::dbu_to_microns $sram_x] - 4.0}] [ord::dbu_to_microns $sram_y]] \
    -buffer_name ${sram}_clock_buffer -net_name ${sram}_clock]
  utl::info FLW 101 [format "%s/clk beside %s (%s), nearest flop %.1f um away" \
    $sram [$leaf_buffer getName] [[$leaf_buffer getMaster] getName] [ord::dbu_to_microns $best_distance]]
}
estimate_parasitics -placement

# Clock nets at double spacing
# Most of the clock's power is the switching of its wires, and much of a
# minimum-pitch wire's capacitance is to its neighbours: the extracted clock
# wires lose about 6% of theirs.
create_ndr -name clock_double_spacing -spacing *2
assign_ndr -ndr clock_double_spacing -all_clocks

# Scan chains by clock leaf
# Chains stitched by place before the tree hop between leaves at most steps,
# and each hop is a shift path with the leaves' skew against its hold.
restitch_scan_chains_by_leaf $port_scan_chains {first_stage}
estimate_parasitics -placement

# Port budgets from the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree 4_cts_tree
report_corner_summary 4_cts_tree

# Setup and hold repair at both corners
# Sizing and buffering only, as at placement. The SRAMs' 50 ps hold is
# already in their Liberty, and routing ends with a hold repair of its own on
# extracted wires, so the margins here only keep most ends clear of it.
# Shift paths, from each flop to the next one's SI, share a leaf or run
# between neighbouring ones and get a smaller margin, in a second round with
# scan_en free. The kit's scan flops check SI against the clock whatever SE
# holds, so the first round cuts those checks from the scan masters.
set setup_margin 10
set hold_margin 10
set shift_hold_margin 5
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
set hold_options [expr {[info exists ::hold_repair_options] ? $::hold_repair_options : {}}]
set scan_masters [get_lib_cells -of_objects [get_cells -filter "ref_name =~ SDF*" *]]
set_disable_timing -from CLK -to SI $scan_masters
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
unset_disable_timing -from CLK -to SI $scan_masters
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $shift_hold_margin {*}$hold_options
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

require_legal_macros
require_connected_supplies {VDD VSS}
report_clock_tree 4_cts
report_corner_summary 4_cts 1
save_stage 4_cts
