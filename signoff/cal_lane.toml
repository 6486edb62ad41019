include = "signoff/cal_lane.limits.toml"
design = "designs/cal_lane.json"

[files]
synth = "build/cal_lane/synth/cal_lane.v"
def = "build/cal_lane/final.def"
gds = "build/cal_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cal_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cal_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan"

# The lane's port budgets are the project's, derived from the top's floorplan in the lane's interface constraints.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
