include = "signoff/cal_top_4g8.limits.toml"
design = "designs/cal_top_4g8.json"

[files]
synth = "build/cal_top/synth/cal_top.v"
def = "build/cal_top/eco.def"
gds = "build/cal_top/eco.gds"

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
lib = { slow = "build/cal_lane/signoff_views/cal_lane_SS.lib", typical = "build/cal_lane/signoff_views/cal_lane_TT.lib", fast = "build/cal_lane/signoff_views/cal_lane_FF.lib" }
report = "build/signoff/cal_lane_4g8/report.json"

# REGIONAL CLOCKS
# The testbench inside a monitor of the lanes' clock pins and the capture gate, which the testbench itself may
# not reach. It counts for coverage and mutants; the project's own checks run it on both netlists.
[[extra_bench]]
top = "cal_top_clocks_tb"
files = ["tb/cal_top_tb.sv", "tb/cal_top_clocks_tb.sv"]
plusargs = [
    "+test=workload",
    "+test=loop",
    "+test=resets +op=write +then=bypass_resets",
    "+test=resets +op=snapshot +ring_ns=10.1",
    "+test=ring +then=bypass_config",
    "+test=ring +ring_ns=9.9 +ring_spread_ns=0.1 +seed=2 +then=bypass_config",
    "+test=pause",
    "+test=capture +then=bypass_traffic +watchdog_us=400",
    "+test=trim +ring_spread_ns=0.1 +seed=3",
    "+test=jitter +then=bypass_case +cases=tests/cases",
    "+test=jitter +case=blips",
    "+test=converge +then=bypass_freeze",
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.292]
output_ns = [0.0, 0.434]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Supply bumps, 16 um square, on a 48 um pitch for each rail: VDD over the M9 straps at x = 7.68 + 48j and
# y = 13 + 48i, VSS over those at x = 21.08 + 48j and y = 37 + 48i. Each bump feeds its strap at three points
# 6 um apart under it.
[power]
sources.VDD = [
    ["M9", 7.68, 7.0], ["M9", 7.68, 13.0], ["M9", 7.68, 19.0], ["M9", 7.68, 55.0], ["M9", 7.68, 61.0], ["M9", 7.68, 67.0],
    ["M9", 7.68, 103.0], ["M9", 7.68, 109.0], ["M9", 7.68, 115.0], ["M9", 7.68, 151.0], ["M9", 7.68, 157.0], ["M9", 7.68, 163.0],
    ["M9", 55.68, 7.0], ["M9", 55.68, 13.0], ["M9", 55.68, 19.0], ["M9", 55.68, 55.0], ["M9", 55.68, 61.0], ["M9", 55.68, 67.0],
    ["M9", 55.68, 103.0], ["M9", 55.68, 109.0], ["M9", 55.68, 115.0], ["M9", 55.68, 151.0], ["M9", 55.68, 157.0], ["M9", 55.68, 163.0],
    ["M9", 103.68, 7.0], ["M9", 103.68, 13.0], ["M9", 103.68, 19.0], ["M9", 103.68, 55.0], ["M9", 103.68, 61.0], ["M9", 103.68, 67.0],
    ["M9", 103.68, 103.0], ["M9", 103.68, 109.0], ["M9", 103.68, 115.0], ["M9", 103.68, 151.0], ["M9", 103.68, 157.0], ["M9", 103.68, 163.0],
    ["M9", 151.68, 7.0], ["M9", 151.68, 13.0], ["M9", 151.68, 19.0], ["M9", 151.68, 55.0], ["M9", 151.68, 61.0], ["M9", 151.68, 67.0],
    ["M9", 151.68, 103.0], ["M9", 151.68, 109.0], ["M9", 151.68, 115.0], ["M9", 151.68, 151.0], ["M9", 151.68, 157.0], ["M9", 151.68, 163.0],
    ["M9", 199.68, 7.0], ["M9", 199.68, 13.0], ["M9", 199.68, 19.0], ["M9", 199.68, 55.0], ["M9", 199.68, 61.0], ["M9", 199.68, 67.0],
    ["M9", 199.68, 103.0], ["M9", 199.68, 109.0], ["M9", 199.68, 115.0], ["M9", 199.68, 151.0], ["M9", 199.68, 157.0], ["M9", 199.68, 163.0],
    ["M9", 247.68, 7.0], ["M9", 247.68, 13.0], ["M9", 247.68, 19.0], ["M9", 247.68, 55.0], ["M9", 247.68, 61.0], ["M9", 247.68, 67.0],
    ["M9", 247.68, 103.0], ["M9", 247.68, 109.0], ["M9", 247.68, 115.0], ["M9", 247.68, 151.0], ["M9", 247.68, 157.0], ["M9", 247.68, 163.0],
    ["M9", 295.68, 7.0], ["M9", 295.68, 13.0], ["M9", 295.68, 19.0], ["M9", 295.68, 55.0], ["M9", 295.68, 61.0], ["M9", 295.68, 67.0],
    ["M9", 295.68, 103.0], ["M9", 295.68, 109.0], ["M9", 295.68, 115.0], ["M9", 295.68, 151.0], ["M9", 295.68, 157.0], ["M9", 295.68, 163.0],
    ["M9", 343.68, 7.0], ["M9", 343.68, 13.0], ["M9", 343.68, 19.0], ["M9", 343.68, 55.0], ["M9", 343.68, 61.0], ["M9", 343.68, 67.0],
    ["M9", 343.68, 103.0], ["M9", 343.68, 109.0], ["M9", 343.68, 115.0], ["M9", 343.68, 151.0], ["M9", 343.68, 157.0], ["M9", 343.68, 163.0],
]
sources.VSS = [
    ["M9", 21.08, 31.0], ["M9", 21.08, 37.0], ["M9", 21.08, 43.0], ["M9", 21.08, 79.0], ["M9", 21.08, 85.0], ["M9", 21.08, 91.0],
    ["M9", 21.08, 127.0], ["M9", 21.08, 133.0], ["M9", 21.08, 139.0], ["M9", 69.08, 31.0], ["M9", 69.08, 37.0], ["M9", 69.08, 43.0],
    ["M9", 69.08, 79.0], ["M9", 69.08, 85.0], ["M9", 69.08, 91.0], ["M9", 69.08, 127.0], ["M9", 69.08, 133.0], ["M9", 69.08, 139.0],
    ["M9", 117.08, 31.0], ["M9", 117.08, 37.0], ["M9", 117.08, 43.0], ["M9", 117.08, 79.0], ["M9", 117.08, 85.0], ["M9", 117.08, 91.0],
    ["M9", 117.08, 127.0], ["M9", 117.08, 133.0], ["M9", 117.08, 139.0], ["M9", 165.08, 31.0], ["M9", 165.08, 37.0], ["M9", 165.08, 43.0],
    ["M9", 165.08, 79.0], ["M9", 165.08, 85.0], ["M9", 165.08, 91.0], ["M9", 165.08, 127.0], ["M9", 165.08, 133.0], ["M9", 165.08, 139.0],
    ["M9", 213.08, 31.0], ["M9", 213.08, 37.0], ["M9", 213.08, 43.0], ["M9", 213.08, 79.0], ["M9", 213.08, 85.0], ["M9", 213.08, 91.0],
    ["M9", 213.08, 127.0], ["M9", 213.08, 133.0], ["M9", 213.08, 139.0], ["M9", 261.08, 31.0], ["M9", 261.08, 37.0], ["M9", 261.08, 43.0],
    ["M9", 261.08, 79.0], ["M9", 261.08, 85.0], ["M9", 261.08, 91.0], ["M9", 261.08, 127.0], ["M9", 261.08, 133.0], ["M9", 261.08, 139.0],
    ["M9", 309.08, 31.0], ["M9", 309.08, 37.0], ["M9", 309.08, 43.0], ["M9", 309.08, 79.0], ["M9", 309.08, 85.0], ["M9", 309.08, 91.0],
    ["M9", 309.08, 127.0], ["M9", 309.08, 133.0], ["M9", 309.08, 139.0],
]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from a late to an early branch of its clock"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_ring_n"]
reason = "asynchronous reset pins, each into its own synchroniser (three stages on clk_smp, two on clk_ring)"

[[crossing]]
scheme = "reset"
from = ["rst_smp_top"]
reason = "rst_smp enters clk_ring through node 0's two-stage synchroniser, so the ring answers BUSY while the clk_smp side is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.request", "u_ring.u_node.ack", "u_lane*.ring_busy"]
reason = "request and acknowledge of node 0's handshake, and each lane's ring_busy into the root clk_smp, each a level held until the other side has answered"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.request_*", "u_ring.u_regs.*", "u_trim.trim_shadow", "u_cap.rdbk_data"]
reason = "held steady for the whole handshake and taken only after the synchronised request or acknowledge has risen"

