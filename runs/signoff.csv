name,figure,value
hpm_port,bench_lookup_latency_cycles,8
hpm_port,bench_port_rx_per_kcycle,1000
hpm_port,bench_port_tx_per_kcycle,1000
hpm_port,bench_qm_in_per_kcycle,1000
hpm_port,bench_qm_out_per_kcycle,1000
hpm_port,cell_area_um2,6630.37
hpm_port,core_area_um2,16656.2
hpm_port,die_area_um2,17227.3
hpm_port,excepted_endpoints,0
hpm_port,exceptions,4
hpm_port,hold_slack_ns,0.011898
hpm_port,period_ns,0.943
hpm_port,power_mw,45.2848
hpm_port,setup_slack_ns,0.032931
hpm_port,synth_cells,33181
hpm_port,timed_endpoints,43542
hpm_port,wire_length_um,297726
hpm_top,bench_lookup_latency_cycles,8
hpm_top,bench_port_rx_per_kcycle,1000
hpm_top,bench_port_tx_per_kcycle,1000
hpm_top,bench_qm_in_per_kcycle,1000
hpm_top,bench_qm_out_per_kcycle,1000
hpm_top,cell_area_um2,5550.07
hpm_top,core_area_um2,250283
hpm_top,die_area_um2,252573
hpm_top,excepted_endpoints,542
hpm_top,exceptions,18
hpm_top,hold_slack_ns,0.011683
hpm_top,max_delays_ns,0.943
hpm_top,period_ns,0.943
hpm_top,power_mw,366.601
hpm_top,setup_slack_ns,0.091696
hpm_top,synth_cells,18323
hpm_top,timed_endpoints,45272
hpm_top,wire_length_um,757090
