# Router settings of the top's own, on top of those of both levels

source [file join [file dirname [info script]] layout_hooks.tcl]

# laypnr's repairs cure crosstalk on resets, block inputs and wires over the
# partitions by sharper edges (RSZ-9970, RSZ-9972), which no limit of the
# specification asks for. At the top it put about 620 buffers into the
# scan_en and test_mode trees on global routes, whose worst slew was then
# 79 ps against the 320 ps limit (run AC), and it cost about 500 cells in all
# (run AE against AF), so it is turned off here.
set_signoff_parts -noise_cures 0

# Sign-off wants a buffer at every port that switches. Without this a repair
# may take out a lone input buffer, as the tree stage's did at core_rst_n in
# run AC.
set_opt_config -keep_port_buffers 1

# One round of hold repair on extracted wires, with the router's own
# rerouting and extraction, then its own check of the routed result.
proc repair_extracted_hold {margin rules drc_report} {
  repair_routed_timing -hold_margin $margin -hold_args {-hold_missed_only} -skip_design -rounds 1 \
    -extract_args [list -ext_model_file $rules]
  file delete -force $drc_report
  detailed_route -check_only -output_drc $drc_report
}

# One round of repair of the given nets on extracted wires, with the
# router's own rerouting, then its own check of the routed result. Every
# other net is held, and hold is left to the round before.
proc repair_routed_slew_nets {nets rules drc_report} {
  set held [hold_other_nets $nets]
  repair_routed_timing -skip_hold -rounds 1 -extract_args [list -ext_model_file $rules]
  release_nets $held
  file delete -force $drc_report
  detailed_route -check_only -output_drc $drc_report
}

# The same for the static test nets, whose case analysis is lifted meanwhile.
proc repair_routed_static_nets {ports rules drc_report} {
  set held [hold_other_nets [static_nets $ports]]
  unset_case_analysis [get_ports $ports]
  repair_routed_timing -skip_hold -rounds 1 -extract_args [list -ext_model_file $rules]
  set_case_analysis 0 [get_ports $ports]
  release_nets $held
  file delete -force $drc_report
  detailed_route -check_only -output_drc $drc_report
}
