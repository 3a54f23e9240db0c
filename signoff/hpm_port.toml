# hpm_port sign-off: the implementation's files on top of the specification's limits
include = "signoff/hpm_port.limits.toml"
design = "designs/hpm_port.json"

[files]
synth = "build/syn/hpm_port/hpm_port.v"
def = "build/hpm_port/final.def"
gds = "build/hpm_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hpm_port.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/hpm_port.scan.sdc"]

# Port budgets
# Host pins get the top's 425 ps plus 45 ps of top buffer and wire. Spine, credit, ring and reset pins
# are registered at both ends and keep about 35% of the period inside. The budgets hold in both modes.
[[timing.port]]
name = "host_*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "up_*"
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]

[[timing.port]]
name = "down_*"
input_ns = [0.0, 0.613]

[[timing.port]]
name = "*_credit"
output_ns = [0.0, 0.613]

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.613]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]

[[timing.port]]
name = "scan_*"
modes = ["scan"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SRAMs, with the project's own behavioural models
[[macro]]
name = "fakeram7_128x64"
model = ["model/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched after global placement, and the RTL ties scan_out low"
