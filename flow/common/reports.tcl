# Stage reports

proc report_timing_summary {stage} {
  set file $::reports_dir/${stage}_timing.rpt
  set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set channel [open $file w]
  puts $channel [format "stage %s corner SS" $stage]
  puts $channel [format "worst setup slack %.1f ps" $slack]
  puts $channel [format "total negative setup slack %.1f ps" $tns]
  puts $channel [format "worst hold slack %.1f ps (ideal clocks)" $hold]
  close $channel
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded >> $file
  report_checks -path_delay max -group_path_count 200 -format end > $::reports_dir/${stage}_endpoints.rpt
  report_design_area > $::reports_dir/${stage}_area.rpt
  report_cell_usage -verbose >> $::reports_dir/${stage}_area.rpt
  utl::info FLW 70 [format "%s: worst slack %.1f ps, TNS %.1f ps" $stage $slack $tns]
}
