include = "signoff/fcj_lane.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/fcj_lane/synth/fcj_lane.v"
def = "build/fcj_lane/11_eco.def"
gds = "build/fcj_lane/fcj_lane.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fcj_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcj_lane_shift.sdc"]

# Delay buffer macros
[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# Ports: drivers and loads, scan, and the shift-mode budgets
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.2]

[[timing.port]]
name = "trig_in*"
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "trig_out*"
modes = ["shift"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "reg_req"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_write"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_addr*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_wdata*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_rdata*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "reg_ack"
modes = ["shift"]
output_ns = [0.0, 5.0]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Power: the workload window by default; the idle estimate runs the idle window by -D
[vars]
power_run = "test=workload"
power_from = "workload_start_ns"
power_to = "workload_end_ns"

[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
