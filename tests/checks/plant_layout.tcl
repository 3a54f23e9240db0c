# Planted faults in a copy of a layout database, for the stops of the flow
# PLANT_CASE names the fault, PLANT_IN and PLANT_OUT the databases.

read_db $::env(PLANT_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "plant_layout: no instance $name"
  }
  return $inst
}

proc move_by {inst dx dy} {
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus $status
}

set bank u_function_table.u_d0.u_macro
set east_sram u_upstream.u_remap.u_high.u_macro

switch $::env(PLANT_CASE) {
  unfixed_macro {
    [find_instance $bank] setPlacementStatus PLACED
  }
  macro_outside_core {
    move_by [find_instance $east_sram] [ord::microns_to_dbu 1.08] 0
  }
  macro_off_grid {
    # The kit's grid is the database unit, so no placement can miss it. The
    # grid is coarsened to 2 nm here and the bank moved by 1 nm.
    $tech setManufacturingGrid 2
    move_by [find_instance $bank] 1 0
  }
  stray_strap {
    # A VDD strap piece on M5 in the bank-mux channel, touching nothing
    set layer [$tech findLayer M5]
    set swire [lindex [[$block findNet VDD] getSWires] 0]
    set x [ord::microns_to_dbu 24.0]
    set y [ord::microns_to_dbu 60.0]
    odb::dbSBox_create $swire $layer $x $y [expr {$x + 120}] [expr {$y + 2000}] STRIPE
  }
  sram_without_clock {
    [[find_instance $bank] findITerm clk] disconnect
  }
  scan_out_open {
    [$block findBTerm "scan_out\[2\]"] disconnect
  }
  scan_in_open {
    [$block findBTerm "scan_in\[5\]"] disconnect
  }
  default {
    error "plant_layout: no case $::env(PLANT_CASE)"
  }
}

write_db $::env(PLANT_OUT)
puts "plant_layout: $::env(PLANT_CASE) written to $::env(PLANT_OUT)"
