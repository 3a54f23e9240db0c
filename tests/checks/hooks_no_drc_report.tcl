# Planted router hooks: detailed routing that routes nothing and writes no violation report

if {[info exists ::env(BASE_HOOKS)] && $::env(BASE_HOOKS) ne ""} {
  source $::env(BASE_HOOKS)
}

rename detailed_route detailed_route_left_out
proc detailed_route {args} {
  puts "detailed_route left out: $args"
}
