# Checks of a routed top

# The router's report holds the violations left at the end, and is empty on a
# clean route.
proc require_clean_route {drc_report} {
  if {![file exists $drc_report]} {
    utl::error FLW 113 "the router wrote no $drc_report"
  }
  set channel [open $drc_report]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  if {$violations > 0} {
    utl::error FLW 111 "$violations routing violations left, see $drc_report"
  }
}
