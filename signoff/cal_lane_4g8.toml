include = "signoff/cal_lane_4g8.limits.toml"
design = "designs/cal_lane_4g8.json"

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

# The lane's port budgets are the project's, derived from the top's floorplan in the lane's grade constraints.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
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
# The monitor binds into the lane, which the design check refuses of a main bench, so it stays an extra bench.
[[extra_bench]]
top = "cal_top_figures_tb"
files = [
    "rtl/ring/top_regs.sv",
    "rtl/ring/ring_top.sv",
    "rtl/top/capture.sv",
    "rtl/top/estimate_log.sv",
    "rtl/top/hist_buffer.sv",
    "rtl/top/in_stage.sv",
    "rtl/top/jitter_divider.sv",
    "rtl/top/lane_stage.sv",
    "rtl/top/sequencer.sv",
    "rtl/top/top_clocks.sv",
    "rtl/top/trim_regs.sv",
    "rtl/top/cal_top.sv",
    "tb/cal_top_tb.sv",
    "tb/cal_top_figures_tb.sv",
]
plusargs = [
    "+test=jitter +then=bypass_case +cases=tests/cases",
    # The ring run at 9.9 ns with spread, which left the main bench to make room for the band case (a bench
    # holds twelve runs at most), runs here and in the top's regional clock monitor.
    "+test=ring +ring_ns=9.9 +ring_spread_ns=0.1 +seed=2 +then=bypass_config",
]

# COVERAGE
# The upper clamp of the epoch length request never acts: cfg_epoch_log2 resets to 8, and the ring node executes a
# CONFIG write only when write_legal holds, which needs 8 to 16. Release 1.2 left the same branch uncovered.
[[coverage.exclude]]
module = "lane_epoch"
text = ["end else if (epoch_log2 > 5'd16) begin"]
reason = "cfg_epoch_log2 is 8 from reset and CONFIG writes outside 8 to 16 are refused (lane_regs write_legal), so the clamp above 16 is unreachable"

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

