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

# The spine inputs (down_*, up_credit) come from the top's spine registers, at least a clock-to-output
# after the mean arrival, so their earliest change is budgeted at 25 ps.
[[timing.port]]
name = "up_*"
input_ns = [0.025, 0.613]
output_ns = [0.0, 0.613]

[[timing.port]]
name = "down_*"
input_ns = [0.025, 0.613]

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

# Netlist structure
[[allow]]
what = "constant_output"
names = ["host_tx_data[128]", "host_tx_data[129]", "host_tx_data[130]", "host_tx_data[131]",
  "host_tx_data[132]", "host_tx_data[133]", "host_tx_data[134]", "host_tx_data[135]", "host_tx_data[136]",
  "host_tx_data[137]", "host_tx_data[138]", "host_tx_data[139]", "host_tx_data[140]", "host_tx_data[141]",
  "host_tx_data[142]", "host_tx_data[143]", "host_tx_data[144]", "host_tx_data[145]", "host_tx_data[146]",
  "host_tx_data[147]", "host_tx_data[148]", "host_tx_data[149]", "host_tx_data[150]", "host_tx_data[151]",
  "host_tx_data[152]", "host_tx_data[153]", "host_tx_data[154]", "host_tx_data[155]", "host_tx_data[156]",
  "host_tx_data[157]", "host_tx_data[158]", "up_data[148]", "up_data[149]", "up_data[150]", "up_data[151]",
  "up_data[152]", "up_data[153]", "up_data[154]", "up_data[155]", "up_data[157]", "up_data[158]",
  "up_data[159]"]
reason = "the host sideband carries only the discard flag (bit 159), and the up word's credit fields and reserved bits are filled in by the top's arbiter"

[[allow]]
what = "unread_input"
names = ["down_data[131]", "down_data[132]", "down_data[133]", "down_data[142]", "down_data[143]",
  "down_data[144]", "down_data[145]", "down_data[146]", "down_data[147]", "down_data[148]", "down_data[149]",
  "down_data[150]", "down_data[151]", "down_data[152]", "down_data[153]", "down_data[154]", "down_data[155]",
  "down_data[156]", "down_data[157]", "down_data[158]", "down_data[159]", "host_rx_data[128]",
  "host_rx_data[129]", "host_rx_data[130]", "host_rx_data[131]", "host_rx_data[132]", "host_rx_data[133]",
  "host_rx_data[134]", "host_rx_data[135]", "host_rx_data[136]", "host_rx_data[137]", "host_rx_data[138]",
  "host_rx_data[139]", "host_rx_data[140]", "host_rx_data[141]", "host_rx_data[142]", "host_rx_data[143]",
  "host_rx_data[144]", "host_rx_data[145]", "host_rx_data[146]", "host_rx_data[147]", "host_rx_data[148]",
  "host_rx_data[149]", "host_rx_data[150]", "host_rx_data[151]", "host_rx_data[152]", "host_rx_data[153]",
  "host_rx_data[154]", "host_rx_data[155]", "host_rx_data[156]", "host_rx_data[157]", "host_rx_data[158]",
  "host_rx_data[159]"]
reason = "the host sideband is reserved and ignored, and the QM sideband's port, BAR, status, discard, credit, final and reserved fields mean nothing on the way in"
