# Solwezi-HPM top hpm_top: the specification's limits.
kind = "block"
kit = "asap7"

# planned size 16,000 cells of its own; ceiling at twice that
cells = 32000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "host*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "qm_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name = "ring_req_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_rsp_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# 3% static drop shared between the levels: 2.0% here, 1.0% in each partition
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# QM side carries one header per cycle each way, from the workload run
[[goal]]
figure = "bench_qm_out_per_kcycle"
min = 1000

[[goal]]
figure = "bench_qm_in_per_kcycle"
min = 1000

# each port alone accepts one header per cycle in each direction
[[goal]]
figure = "bench_port_rx_per_kcycle"
min = 1000

[[goal]]
figure = "bench_port_tx_per_kcycle"
min = 1000

# lookup-to-issue latency, host-port input register to QM output register, uncontended
[[goal]]
figure = "bench_lookup_latency_cycles"
max = 10

# outline at RTL freeze: die 743.364 x 359.10 um, two rows of four partitions
# with the spine channel between them and the east region; it may shrink
[[goal]]
figure = "die_area_um2"
max = 266950
