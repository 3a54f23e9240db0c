# hpm_top, scan shift mode (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# Shift with the clock gates held open, as the tester runs it.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds every internal reset inactive and opens every clock gate through its test input.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at our registers, because the host controllers and the
# queue manager hang on the same balanced tree. The data ports keep their functional budgets.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Host ports
set host_inputs [get_ports {host*_rx_valid host*_rx_data[*] host*_tx_ready}]
set host_outputs [get_ports {host*_rx_ready host*_tx_valid host*_tx_data[*]}]
set_input_delay {*}$core_outside -max 425 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max 425 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# Queue manager
set qm_inputs [get_ports {qm_out_ready qm_in_valid qm_in_data[*]}]
set qm_outputs [get_ports {qm_out_valid qm_out_data[*] qm_in_ready}]
set_input_delay {*}$core_outside -max 377 $qm_inputs
set_input_delay {*}$core_outside -min 0 $qm_inputs
set_output_delay {*}$core_outside -max 377 $qm_outputs
set_output_delay {*}$core_outside -min 0 $qm_outputs

# Register ring access
set ring_inputs [get_ports {ring_req_valid ring_req_write ring_req_addr[*] ring_req_wdata[*] ring_rsp_ready}]
set ring_outputs [get_ports {ring_req_ready ring_rsp_valid ring_rsp_rdata[*] ring_rsp_error}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports
# The last chain runs on ring_clk and all others on core_clk. The tester takes 4 ns of the shift cycle.
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_chains {}
for {set chain 0} {$chain < $ring_chain} {incr chain} { lappend core_chains $chain }
set core_scan_inputs [get_ports [lmap chain $core_chains { string cat "scan_in\[" $chain "\]" }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { string cat "scan_out\[" $chain "\]" }]]
set ring_scan_input [get_ports "scan_in\[$ring_chain\]"]
set ring_scan_output [get_ports "scan_out\[$ring_chain\]"]
set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 4000 $ring_scan_input
set_input_delay {*}$ring_outside -min 0 $ring_scan_input
set_output_delay {*}$ring_outside -max 4000 $ring_scan_output
set_output_delay {*}$ring_outside -min 0 $ring_scan_output

# Asynchronous resets
# Both reset pins reach only the asynchronous clears of the synchronizers' first two stages, in
# this mode as in functional mode. The pin paths are bounded to one core period, and hold is left
# out because the release is timed on the clock.
set_max_delay 943 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Hold on the reset pins is covered by the release path through the synchronizers.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Ring handshake and reset views between core_clk and ring_clk
# The only paths between the clocks are the request and acknowledge toggles with the words they
# qualify, and each side's view of the other's reset. The toggles pass two-flop synchronizers and the
# words are held for at least two destination cycles, so a bound of one core period keeps the skew
# between a word and its toggle under one cycle. Hold does not apply between unrelated clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same bound towards the ring side: acknowledge, answer words and the core reset view.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Crossing words are sampled only after their toggle has been synchronized.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same towards the ring side.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
