# Clock arrival at the partitions' clock pins

# The pins' arrival is the top's share of the insertion. With both corners
# loaded, the early arrival is the fast corner's and the late one the slow
# corner's. The report with internal latency adds each partition's own tree
# from its model, which gives the insertion and skew across both levels by
# the views.
proc report_partition_clocks {stage} {
  set file $::reports_dir/${stage}_partition_clocks.rpt
  set channel [open $file w]
  set latest 0.0
  set earliest 1e9
  foreach inst [lsort [lmap pin [get_pins u_port*/core_clk] {get_full_name $pin}]] {
    set pin [get_pins $inst]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $early)}]
    puts $channel [format "%s early %.1f ps late %.1f ps" $inst $early $late]
  }
  close $channel
  utl::info FLW 120 [format "%s: partition clock pins from %.1f ps (early, fast) to %.1f ps (late, slow)" \
    $stage $earliest $latest]
  foreach scene {slow fast} {
    report_clock_latency -clocks core_clk -scenes $scene -include_internal_latency -digits 1 >> $file
  }
}
