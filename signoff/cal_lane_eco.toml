include = "signoff/cal_lane.limits.toml"
design = "designs/cal_lane_eco.json"

[files]
synth = "build/eco/cal_lane/synth/cal_lane.v"
def = "build/eco/cal_lane/final.def"
gds = "build/eco/cal_lane/final.gds"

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

# The lane is tested where it stands, in the top's bench, which holds the capture SRAMs.
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.sv"]

# FIGURE OUTPUTS
# The testbench inside a monitor of each lane's figure outputs, which the top reads only after an epoch end, so that
# a figure left over from before a reset shows only at the lane pins. The bypass case run ends with such a reset.
[[extra_bench]]
top = "cal_top_figures_tb"
files = [
    "build/eco/src/rtl/ring/top_regs.sv",
    "build/eco/src/rtl/ring/ring_top.sv",
    "build/eco/src/rtl/top/capture.sv",
    "build/eco/src/rtl/top/estimate_log.sv",
    "build/eco/src/rtl/top/hist_buffer.sv",
    "build/eco/src/rtl/top/in_stage.sv",
    "build/eco/src/rtl/top/jitter_divider.sv",
    "build/eco/src/rtl/top/lane_stage.sv",
    "build/eco/src/rtl/top/sequencer.sv",
    "build/eco/src/rtl/top/top_clocks.sv",
    "build/eco/src/rtl/top/trim_regs.sv",
    "build/eco/src/rtl/top/cal_top.sv",
    "build/eco/src/tb/cal_top_tb.sv",
    "build/eco/src/tb/cal_top_figures_tb.sv",
]
plusargs = ["+test=jitter +then=bypass_case +cases=build/eco/src/tests/cases"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.request", "u_ring.u_node.ack"]
reason = "request and acknowledge of the ring handshake, each a level held until the other side has answered"

[[crossing]]
scheme = "reset"
from = ["rst_smp_local"]
reason = "rst_smp enters clk_ring through its own two-stage synchroniser, so the ring answers BUSY while the clk_smp side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.request_*", "u_ring.u_regs.cfg_*", "u_ring.u_regs.snapshot_*"]
reason = "held steady for the whole handshake and taken only after the synchronised request or acknowledge has risen"

# ECO
# The round on release 1.1's routed lane may add cells, rewire nets and connect the new registers' clock pins to the
# tree. Ports, pins, their order and the outline stay, and so does every other cell's place and the tree.
[frozen]
start = "build/cal_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO: the bypass field of CONFIG in release 1.1's routed lane"

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 100
