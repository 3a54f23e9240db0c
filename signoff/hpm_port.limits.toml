# Solwezi-HPM partition hpm_port: the specification's limits.
kind = "block"
kit = "asap7"

# first estimate 24,000 cells, ceiling at twice that; synthesis with the
# tracker at 24 entries gives about 34,000, inside it
cells = 48000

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

# 3% static drop shared between the levels: 1.0% here, 2.0% at the top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_256x32 = 1.2

# outline fixed at RTL freeze: die 156.384 x 110.16 um around a 154.224 x 108 um
# core, which the frozen netlist fills to 54% at the floorplan
[[goal]]
figure = "die_area_um2"
min = 17200
max = 17230
