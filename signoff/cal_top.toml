include = "signoff/cal_top.limits.toml"
design = "designs/cal_top.json"

[files]
synth = "build/cal_top/synth/cal_top.v"
def = "build/cal_top/final.def"
gds = "build/cal_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cal_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cal_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.sv"]

[[macro]]
name = "cal_lane"
lef = "build/cal_lane/cal_lane.lef"
gds = "build/cal_lane/final.gds"
lib = { slow = "build/cal_lane/views/cal_lane_SS.lib", typical = "build/cal_lane/views/cal_lane_TT.lib", fast = "build/cal_lane/views/cal_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.49]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
