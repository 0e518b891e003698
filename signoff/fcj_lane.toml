include = "signoff/fcj_lane.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/fcj_lane/synth/fcj_lane.v"
def = "build/fcj_lane/final/fcj_lane.def"
gds = "build/fcj_lane/final/fcj_lane.gds"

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

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Power
[power]
workload = "test=workload"
