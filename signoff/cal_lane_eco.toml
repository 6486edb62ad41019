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
except = [
    # The node's old read cone of bit 1 of ring_out_data, which the copied cone with the bypass bit replaces.
    "u_ring.u_node._0537_", "u_ring.u_node._0538_", "u_ring.u_node._0539_", "u_ring.u_node._0540_",
    "u_ring.u_node._0541_", "u_ring.u_node._0542_", "u_ring.u_node._0543_", "u_ring.u_node._0544_",
    "u_ring.u_node._0545_", "u_ring.u_node._0546_", "u_ring.u_node._0547_", "u_ring.u_node._0548_",
    "u_ring.u_node._0549_", "u_ring.u_node._0550_", "u_ring.u_node._0551_",
    # Sized up by the round's setup repair and moved to free sites beside their old places: the inverters
    # after the corrected registers, which now also feed the output mux, those registers, and two cells of the
    # loop on the same paths.
    "_5776_", "_5778_", "_5959_", "error_early[3][14]$_DFF_P_",
    "g_correct[0].u_correct.corrected[4]$_DFF_P_", "g_correct[1].u_correct.corrected[0]$_DFF_P_",
    "g_correct[2].u_correct.corrected[4]$_DFF_P_", "g_correct[3].u_correct.corrected[1]$_DFF_P_",
    "u_lms._4168_", "u_lms._4185_",
    # The registers that the change adds, each on the clock net of its anchor.
    "g_correct[*].u_correct.sample_late[*]$_DFF_P_", "u_ring.u_regs.cfg_bypass$_SDFFE_PP0P_",
    "u_ring.u_regs.copy_bypass$_DFFE_PP_", "u_ring.u_node.exec_data[1]$_DFFE_PP_",
    "u_ring.u_node.request_data[1]$_DFFE_PP_",
]
reason = "a functional ECO: the bypass field of CONFIG in release 1.1's routed lane"

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 100
