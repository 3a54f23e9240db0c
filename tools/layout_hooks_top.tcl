# Router settings of the top's own, on top of those of both levels

source [file join [file dirname [info script]] layout_hooks.tcl]

# Hold repair mends only the ends under its margin. Without this the router
# also pads ends that meet the margin narrowly, which took the top's 4,800
# scan shift paths past its cell budget.
set ::hold_repair_options {-hold_missed_only}

# One round of hold repair on extracted wires, with the router's own
# rerouting and extraction, then its own check of the routed result.
proc repair_extracted_hold {margin rules drc_report} {
  repair_routed_timing -hold_margin $margin -hold_args {-hold_missed_only} -skip_design -rounds 1 \
    -extract_args [list -ext_model_file $rules]
  file delete -force $drc_report
  detailed_route -check_only -output_drc $drc_report
}

# One round of repair of the static test nets on extracted wires, with the
# router's own rerouting, then its own check of the routed result. Every
# other net is held, and hold is left to the round before.
proc repair_routed_static_nets {ports rules drc_report} {
  set held [hold_other_nets [static_nets $ports]]
  unset_case_analysis [get_ports $ports]
  repair_routed_timing -skip_hold -rounds 1 -extract_args [list -ext_model_file $rules]
  set_case_analysis 0 [get_ports $ports]
  release_nets $held
  file delete -force $drc_report
  detailed_route -check_only -output_drc $drc_report
}
