# hpm_top sign-off: the implementation's files on top of the specification's limits
include = ["signoff/hpm_top.limits.toml", "signoff/hpm_top.bumps.toml"]
design = "designs/hpm_top.json"

[files]
synth = "build/syn/hpm_top/hpm_top.v"
def = "build/hpm_top/final.def"
gds = "build/hpm_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hpm_top.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/hpm_top.scan.sdc"]

# Port budgets beside the specification's
# The data ports keep their functional budgets in scan. Scan ports take 200 ps at the pins in func,
# which leaves about 400 ps of top wire to the partitions' 613 ps, and 4 ns of the shift cycle in scan.
[[timing.port]]
name = "host*"
modes = ["scan"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "qm_*"
modes = ["scan"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name = "ring_req_*"
modes = ["scan"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_rsp_*"
modes = ["scan"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_*"
modes = ["scan"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The partition, hardened once and placed eight times
[[macro]]
name = "hpm_port"
lef = "build/hpm_port/routed/hpm_port.lef"
gds = "build/hpm_port/final.gds"
lib = { slow = "build/hpm_port/routed/hpm_port_SS.lib", typical = "build/hpm_port/routed/hpm_port_TT.lib", fast = "build/hpm_port/routed/hpm_port_FF.lib" }

# SRAMs inside the partition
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
reason = "flops become scan flops after the floorplan and are stitched after global placement, and the RTL ties the top chains' scan_out bits low"

# Ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_ctrl.u_ring_side.request_sequence"]
gated_by = ["u_ring_ctrl.u_core_side.restart"]
reason = "request toggle, flipped once for each accepted ring request and held until it is answered; the core side's restart state holds its synchronizer clear after a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_ctrl.u_core_side.answer_sequence", "u_ring_ctrl.u_core_side.core_idle"]
reason = "acknowledge toggle and the core side's idle level"

[[crossing]]
scheme = "qualified"
from = ["u_ring_ctrl.u_ring_side.request_write", "u_ring_ctrl.u_ring_side.request_addr", "u_ring_ctrl.u_ring_side.request_wdata"]
reason = "request words, loaded before the request toggle flips and held until it is answered"

[[crossing]]
scheme = "qualified"
from = ["u_ring_ctrl.u_core_side.answer_rdata", "u_ring_ctrl.u_core_side.answer_error"]
reason = "answer words, loaded before the acknowledge toggle flips and held until the next request"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_ctrl.u_core_reset_seen.fourth_stage_n"]
reason = "the ring side's view of the core reset, echoed back so that the core side restarts the handshake only after the ring side has cleared its toggle"

# Scan inputs and tied outputs of the partitions
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "the partitions' chain inputs: in this mode scan_en holds every scan flop on its functional input, so nothing on scan_in is stored, and the scan mode times the shift"

[[crossing]]
scheme = "static"
from = ["u_port*.host_tx_data[128]", "u_port*.host_tx_data[129]", "u_port*.host_tx_data[130]",
  "u_port*.host_tx_data[131]", "u_port*.host_tx_data[132]", "u_port*.host_tx_data[133]",
  "u_port*.host_tx_data[134]", "u_port*.host_tx_data[135]", "u_port*.host_tx_data[136]",
  "u_port*.host_tx_data[137]", "u_port*.host_tx_data[138]", "u_port*.host_tx_data[139]",
  "u_port*.host_tx_data[140]", "u_port*.host_tx_data[141]", "u_port*.host_tx_data[142]",
  "u_port*.host_tx_data[143]", "u_port*.host_tx_data[144]", "u_port*.host_tx_data[145]",
  "u_port*.host_tx_data[146]", "u_port*.host_tx_data[147]", "u_port*.host_tx_data[148]",
  "u_port*.host_tx_data[149]", "u_port*.host_tx_data[150]", "u_port*.host_tx_data[151]",
  "u_port*.host_tx_data[152]", "u_port*.host_tx_data[153]", "u_port*.host_tx_data[154]",
  "u_port*.host_tx_data[155]", "u_port*.host_tx_data[156]", "u_port*.host_tx_data[157]",
  "u_port*.host_tx_data[158]"]
to = ["host*_tx_data[128]", "host*_tx_data[129]", "host*_tx_data[130]", "host*_tx_data[131]",
  "host*_tx_data[132]", "host*_tx_data[133]", "host*_tx_data[134]", "host*_tx_data[135]",
  "host*_tx_data[136]", "host*_tx_data[137]", "host*_tx_data[138]", "host*_tx_data[139]",
  "host*_tx_data[140]", "host*_tx_data[141]", "host*_tx_data[142]", "host*_tx_data[143]",
  "host*_tx_data[144]", "host*_tx_data[145]", "host*_tx_data[146]", "host*_tx_data[147]",
  "host*_tx_data[148]", "host*_tx_data[149]", "host*_tx_data[150]", "host*_tx_data[151]",
  "host*_tx_data[152]", "host*_tx_data[153]", "host*_tx_data[154]", "host*_tx_data[155]",
  "host*_tx_data[156]", "host*_tx_data[157]", "host*_tx_data[158]"]
reason = "sideband bits 158:128 of the host word, which the specification fixes at 0, tied off inside the partition, whose view gives them a constant and no arc"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, caught by two stages with an asynchronous clear and registered again on both edges by two plain stages"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.fourth_stage_n", "u_ring_reset_sync.fourth_stage_n"]
modes = ["func"]
reason = "each side of the ring controller sees the other side's registered reset through a synchronizer of the same kind, which catches a pulse however short"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["scan"]
reason = "test_mode holds the internal resets inactive, and the tester holds both reset pins steady while it shifts"
