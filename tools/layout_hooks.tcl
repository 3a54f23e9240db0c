# Router settings of its own, sourced by every layout stage after its design is read

# Repair takes on the ends within reach too when the worst end is not, so
# that one far scan or port path does not stop the repair of the rest.
set_opt_config -close_reachable 1

# Hold repair mends only the ends under its margin. Without this the router
# also pads ends that meet the margin narrowly, which took the top's 4,800
# scan shift paths past its cell budget.
set ::hold_repair_options {-hold_missed_only}

# One round of hold repair on extracted wires, with the router's own
# rerouting and extraction, then its own check of the routed result.
proc repair_routed_hold {margin rules drc_report} {
  repair_routed_timing -hold_margin $margin -hold_args $::hold_repair_options -skip_design -rounds 1 \
    -extract_args [list -ext_model_file $rules]
  file delete -force $drc_report
  detailed_route -check_only -output_drc $drc_report
}
