# hpm_port, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift and the test bypasses are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode opens the clock gates, so it must be low to time the gated registers as they run.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs ship only a typical view, so their own arcs get 10% each way in place of a slow and a fast corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_256x32}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at our registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Host port
set host_inputs [get_ports {host_rx_valid host_rx_data[*] host_tx_ready}]
set host_outputs [get_ports {host_rx_ready host_tx_valid host_tx_data[*]}]
set_input_delay {*}$outside -max 470 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 470 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# Spine and credits
set spine_inputs [get_ports {down_valid down_data[*] up_credit}]
set spine_outputs [get_ports {up_valid up_data[*] fifo_credit tag_credit}]
set_input_delay {*}$outside -max 613 $spine_inputs
# The top's spine registers drive these pins, so a change reaches them no earlier than
# their clock-to-output and the spine wire after the mean arrival.
set_input_delay {*}$outside -min 25 $spine_inputs
set_output_delay {*}$outside -max 613 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$outside -max 613 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 613 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Reset from the top's synchronizer
set_input_delay {*}$outside -max 613 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Scan ports, idle in this mode
set_input_delay {*}$outside -max 613 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 613 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
