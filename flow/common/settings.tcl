# Layout settings of both levels, by stage

set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

# Kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set sram_masters {fakeram7_128x64 fakeram_256x64 fakeram7_256x32}
set lib_dir $platform_dir/lib/NLDM
set corner_libs [dict create]
foreach corner {SS TT FF} {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
    }
  }
  dict set corner_libs $corner $libs
}

# Floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set core_margin 1.08
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo 1.08
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Power grid
set rail_width 0.018
set m5_width 0.120
set m5_pitch 5.400
set m6_width 0.288
# The top's M8 pitch: every partition M6 strap set repeats at it.
set supply_pitch 5.400

# Placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx* DFFLQx* DFFASRHQN* SDF* ICG* *_ASAP7_75t_SL}
set place_density 0.62
set port_buffer_cell BUFx4_ASAP7_75t_R
set signal_layers_min M2
set clock_layers_min M4

# Routing layers by level
set signal_layers_max [dict create hpm_port M6 hpm_top M7]

# Scan
set scan_swap_map {DFFHQN SDFH DFFLQN SDFL}
set scan_chain_limit 1600
set port_scan_chains {core_clk {0 1 2 3 4 5 6 7}}
set top_scan_chains {core_clk {64 65 66 67 68 69 70} ring_clk {71}}
