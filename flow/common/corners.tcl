# Slow and fast corners in one session, for the stages behind placement

# A hardened block's views come from BLOCK_LIB_SS and BLOCK_LIB_FF, where
# a level has them.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach {scene corner} {slow SS fast FF} {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty -corner $scene $lib
    }
    foreach master $::sram_masters {
      read_liberty -corner $scene $::lib_dir/$master.lib
    }
    if {[info exists ::env(BLOCK_LIB_$corner)] && $::env(BLOCK_LIB_$corner) ne ""} {
      read_liberty -corner $scene $::env(BLOCK_LIB_$corner)
    }
  }
}

# Port budgets count from the mean clock arrival once the tree stands, so
# clock_tree_built must be set before the SDC is read.
proc open_corners_stage {database tree_built} {
  set ::clock_tree_built $tree_built
  read_corner_libraries
  read_db $database
  read_constraints $::env(SDC_FILE)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_wire_values
  set_dont_use $::dont_use_cells
  if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
  }
}

# Slack by corner, worst paths, endpoints and area, with propagated clocks
proc report_corner_summary {stage {paths 0}} {
  set file $::reports_dir/${stage}_corners.rpt
  set channel [open $file w]
  foreach scene {slow fast} {
    foreach {side name} {max setup min hold} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
      set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
      puts $channel [format "%s %s %s worst %.1f ps total negative %.1f ps" $stage $scene $name $slack $tns]
      utl::info FLW 71 [format "%s %s %s: worst slack %.1f ps, TNS %.1f ps" $stage $scene $name $slack $tns]
    }
  }
  close $channel
  if {!$paths} {
    return
  }
  foreach scene {slow fast} {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew capacitance fanout} -format full_clock_expanded >> $file
    report_checks -path_delay min -scenes $scene -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew capacitance fanout} -format full_clock_expanded >> $file
  }
  report_checks -path_delay max -group_path_count 200 -format end > $::reports_dir/${stage}_endpoints.rpt
  report_design_area > $::reports_dir/${stage}_area.rpt
  report_cell_usage -verbose >> $::reports_dir/${stage}_area.rpt
}

proc report_clock_tree {stage} {
  set file $::reports_dir/${stage}_clock.rpt
  close [open $file w]
  foreach scene {slow fast} {
    report_clock_latency -scenes $scene -digits 1 >> $file
    report_clock_skew -scenes $scene -digits 1 >> $file
    report_clock_skew -hold -scenes $scene -digits 1 >> $file
  }
}
