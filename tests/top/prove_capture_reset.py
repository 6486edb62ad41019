import argparse
import os
import re
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "tests"))
from miter_proof import abc_verdict, report, run_script  # noqa: E402
SOURCE = os.path.join(ROOT, "rtl", "top", "capture.sv")
SHARED = [os.path.join(ROOT, "rtl", "common", "sync_bit.sv"), os.path.join(ROOT, "rtl", "top", "sequencer.sv")]

SLOPE_RESET = """      if (rst) begin
        hist_write[lane] <= 1'b0;
        hist_enable_err[lane] <= 1'b0;
        hist_enable_slope[lane] <= 1'b0;
      end else if (capture_active && capture_lanes_held[lane]) begin
"""
READ_ADDRESS = "        hist_address[lane] <= readback_addr;\n"

# Clocks after the reset without a command or an epoch end, argued in the region below from the reset rules.
QUIET_CLOCKS = 8


# Sign-off's mutant inverts the reset value of hist_enable_slope[3], so the slope buffer of lane 3 is enabled
# for a read through rst_smp and on the first capture clock after it.
def mutant(text):
    return text.replace(SLOPE_RESET, SLOPE_RESET.replace("slope[lane] <= 1'b0", "slope[lane] <= lane == 3"))


# Besides the mutant with commands right after the reset, the proof must refuse two controls: the same
# buffer also written in reset, and lane 3 reading its buffers one word off.
def written_in_reset(text):
    return mutant(text).replace("hist_write[lane] <= 1'b0;\n        hist_enable_err", "hist_write[lane] <= lane == 3;\n"
                                "        hist_enable_err")


def read_off_by_one(text):
    return text.replace(READ_ADDRESS, "        hist_address[lane] <= readback_addr + 8'(lane == 3);\n")


# BUFFER CUT
# The nine buffers are cut out of both copies: their pins become outputs and their read words one set of free
# inputs that both copies share. That loses nothing the buffers can do, for these reasons:
# - rdbk_data is the only reader of a read word, and it takes the word one capture clock after the read that
#   read_start launched,
# - the region's outputs include every write (clock, pins and data) and every launched read (clock and
#   address), so the proof also shows that both copies write the same words and read the same addresses,
# - the buffers start with the same contents, so in every run both copies' buffers hold the same words and
#   return the same word to rdbk_data, which a shared input then gives them too.
# The capture gate passes exactly the clk_smp edges at which its enable flop is set (scan_en is 0 in function
# mode, Ports and registers, section Ports), so every capture flop is given that flop as an enable and the
# whole region runs on clk_smp.
MEMORIES = re.compile(r"  hist_buffer u_hist_err \[3:0\] \(.*?\);\n\n"
                      r"  hist_buffer u_hist_slope \[3:0\] \(.*?\);\n", re.S)
LOG_MEMORY = re.compile(r"  estimate_log u_est_log \(.*?\);\n", re.S)
CLOCK_PORT = "  input  logic             clk,\n"
FLOP = "always_ff @(posedge clk) begin"
CUT_PORTS = """  input  logic             clock_on,
  input  logic [3:0][63:0] cut_read_err,
  input  logic [3:0][63:0] cut_read_slope,
  input  logic [63:0]      cut_read_log,
  output logic [3:0]       cut_enable_err,
  output logic [3:0]       cut_enable_slope,
  output logic [3:0]       cut_write,
  output logic [3:0][7:0]  cut_address,
  output logic [3:0][63:0] cut_data_err,
  output logic [3:0][63:0] cut_data_slope,
  output logic             cut_log_enable,
  output logic             cut_log_write,
  output logic [6:0]       cut_log_address,
  output logic [63:0]      cut_log_data,
  output logic             cut_read_start,
"""
CUT_WIRES = """  assign hist_read_err = cut_read_err;
  assign hist_read_slope = cut_read_slope;
  assign log_read = cut_read_log;
  assign cut_enable_err = hist_enable_err;
  assign cut_enable_slope = hist_enable_slope;
  assign cut_write = hist_write;
  assign cut_address = hist_address;
  assign cut_data_err = hist_data_err;
  assign cut_data_slope = hist_data_slope;
  assign cut_log_enable = log_enable;
  assign cut_log_write = log_write;
  assign cut_log_address = log_address;
  assign cut_log_data = log_data;
  assign cut_read_start = read_start;
"""


def cut(text, name):
    text = text.replace(FLOP, "always_ff @(posedge clk) if (clock_on) begin")
    text = MEMORIES.sub("", text)
    text = LOG_MEMORY.sub(CUT_WIRES, text)
    text = text.replace(CLOCK_PORT, CLOCK_PORT + CUT_PORTS)
    return text.replace("module capture (", f"module capture_{name} (")


def source_fits(text):
    counts = [text.count(SLOPE_RESET), text.count(READ_ADDRESS), text.count(CLOCK_PORT), len(MEMORIES.findall(text)),
              len(LOG_MEMORY.findall(text))]
    readers = [len(re.findall(rf"\b{word}\b", text)) for word in ("hist_read_err", "hist_read_slope", "log_read")]
    return counts == [1, 1, 1, 1, 1] and text.count(FLOP) == 11 and readers == [3, 3, 3]


# REGION
# The sequencer, the capture gate's enable flop and the capture unit, with the registered reset copy that the
# top gives both. Everything else of the top is free inputs. rdbk_data takes rst only while node 0 does not hold
# its copy sources, so copy_hold is a free input that both copies share.
def region(name, quiet_clocks):
    return f"""module region_{name} (
  input  logic             clk,
  input  logic             rst_smp,
  input  logic             copy_hold,
  input  logic [3:0]       in_valid,
  input  logic [3:0]       ring_busy,
  input  logic [3:0]       force_run,
  input  logic [3:0]       divider_pending,
  input  logic             cap_start,
  input  logic [3:0]       cap_lanes,
  input  logic             rdbk_req,
  input  logic [3:0]       rdbk_sel,
  input  logic [7:0]       rdbk_addr,
  input  logic [3:0][63:0] cap_err,
  input  logic [3:0][63:0] cap_slope,
  input  logic [3:0][63:0] est_skew,
  input  logic [3:0][7:0]  fig_epoch,
  input  logic [3:0][63:0] read_err,
  input  logic [3:0][63:0] read_slope,
  input  logic [63:0]      read_log,
  output logic [3:0]       lane_enable_next,
  output logic             cap_busy,
  output logic [2:0]       log_level,
  output logic             log_overflow,
  output logic [6:0]       log_pointer,
  output logic             rdbk_done,
  output logic [63:0]      rdbk_data,
  output logic [8:0]       write_seen,
  output logic [8:0][71:0] write_word,
  output logic [8:0]       read_seen,
  output logic [8:0][7:0]  read_address
);

  logic             rst;
  logic             rst_readback;
  logic [3:0]       log_request;
  logic             start_toggle;
  logic [3:0]       start_lanes;
  logic             start_ack;
  logic             readback_toggle;
  logic [3:0]       readback_sel;
  logic [7:0]       readback_addr;
  logic             readback_ack;
  logic             capture_running;
  logic [3:0]       capture_lanes;
  logic             capture_work;
  logic             capture_enable_next;
  logic             capture_enable;
  logic [3:0]       quiet_count;
  logic             quiet;
  logic             command_start;
  logic             command_readback;
  logic [3:0][7:0]  epoch_held;
  logic [3:0][7:0]  epoch_in;
  logic [3:0]       enable_err;
  logic [3:0]       enable_slope;
  logic [3:0]       write;
  logic [3:0][7:0]  address;
  logic [3:0][63:0] data_err;
  logic [3:0][63:0] data_slope;
  logic             log_enable;
  logic             log_write;
  logic [6:0]       log_address;
  logic [63:0]      log_data;
  logic             read_start;

  always_ff @(posedge clk) begin
    rst <= rst_smp;
  end

  assign rst_readback = rst && !copy_hold;

  // COMMAND-FREE CLOCKS AFTER RESET
  // Ports and registers, section Resets, rst_smp_n alone: node 0 sees the end of rst_smp through its 2-stage
  // clk_ring synchroniser, then reloads its copies through one handshake and answers BUSY until that is done.
  // That takes several clk_ring cycles of more than 10 clk_smp cycles each (section Ports), so no CAPTURE or
  // READBACK command executes in the first {quiet_clocks} clk_smp cycles after rst ends.
  // Lane datapath, sections Reset and idle, Epoch and counting: rst_smp clears every lane's epoch count and an
  // epoch is at least 2^8 counted words, so fig_epoch keeps its value in those cycles too.
  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_count <= 4'd{quiet_clocks};
    end else if (quiet_count != 4'd0) begin
      quiet_count <= quiet_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    epoch_held <= epoch_in;
  end

  assign quiet = !rst && quiet_count != 4'd0;
  assign command_start = cap_start && !quiet;
  assign command_readback = rdbk_req && !quiet;
  assign epoch_in = quiet ? epoch_held : fig_epoch;

  // UNITS
  sequencer u_seq (
    .clk                (clk),
    .rst_smp            (rst_smp),
    .rst                (rst),
    .in_valid           (in_valid),
    .ring_busy          (ring_busy),
    .force_run          (force_run),
    .divider_pending    (divider_pending),
    .cap_start          (command_start),
    .cap_lanes          (cap_lanes),
    .rdbk_req           (command_readback),
    .rdbk_sel           (rdbk_sel),
    .rdbk_addr          (rdbk_addr),
    .start_ack          (start_ack),
    .readback_ack       (readback_ack),
    .capture_running    (capture_running),
    .capture_lanes      (capture_lanes),
    .capture_work       (capture_work),
    .fig_epoch          (epoch_in),
    .log_request        (log_request),
    .start_toggle       (start_toggle),
    .start_lanes        (start_lanes),
    .readback_toggle    (readback_toggle),
    .readback_sel       (readback_sel),
    .readback_addr      (readback_addr),
    .lane_enable_next   (lane_enable_next),
    .capture_enable_next(capture_enable_next)
  );

  always_ff @(posedge clk) begin
    capture_enable <= capture_enable_next;
  end

  capture_{name} u_cap (
    .clk             (clk),
    .clock_on        (capture_enable),
    .rst             (rst),
    .rst_readback    (rst_readback),
    .log_request     (log_request),
    .cap_err         (cap_err),
    .cap_slope       (cap_slope),
    .est_skew        (est_skew),
    .start_toggle    (start_toggle),
    .start_lanes     (start_lanes),
    .readback_toggle (readback_toggle),
    .readback_sel    (readback_sel),
    .readback_addr   (readback_addr),
    .start_ack       (start_ack),
    .readback_ack    (readback_ack),
    .capture_running (capture_running),
    .capture_lanes   (capture_lanes),
    .capture_work    (capture_work),
    .cap_busy        (cap_busy),
    .log_level       (log_level),
    .log_overflow    (log_overflow),
    .log_pointer     (log_pointer),
    .rdbk_done       (rdbk_done),
    .rdbk_data       (rdbk_data),
    .cut_read_err    (read_err),
    .cut_read_slope  (read_slope),
    .cut_read_log    (read_log),
    .cut_enable_err  (enable_err),
    .cut_enable_slope(enable_slope),
    .cut_write       (write),
    .cut_address     (address),
    .cut_data_err    (data_err),
    .cut_data_slope  (data_slope),
    .cut_log_enable  (log_enable),
    .cut_log_write   (log_write),
    .cut_log_address (log_address),
    .cut_log_data    (log_data),
    .cut_read_start  (read_start)
  );

  // BUFFER ACCESSES
  // Buffers 0 to 3 are the error buffers, 4 to 7 the slope buffers, 8 the log.
  for (genvar lane = 0; lane < 4; lane++) begin : buffer_pins
    assign write_seen[lane] = capture_enable && enable_err[lane] && write[lane];
    assign write_seen[lane + 4] = capture_enable && enable_slope[lane] && write[lane];
    assign write_word[lane] = write_seen[lane] ? {{address[lane], data_err[lane]}} : '0;
    assign write_word[lane + 4] = write_seen[lane + 4] ? {{address[lane], data_slope[lane]}} : '0;
    assign read_seen[lane] = read_start && capture_enable && enable_err[lane];
    assign read_seen[lane + 4] = read_start && capture_enable && enable_slope[lane];
    assign read_address[lane] = read_seen[lane] ? address[lane] : '0;
    assign read_address[lane + 4] = read_seen[lane + 4] ? address[lane] : '0;
  end

  assign write_seen[8] = capture_enable && log_enable && log_write;
  assign write_word[8] = write_seen[8] ? {{1'b0, log_address, log_data}} : '0;
  assign read_seen[8] = read_start && capture_enable && log_enable;
  assign read_address[8] = read_seen[8] ? {{1'b0, log_address}} : '0;

endmodule
"""


def prove(folder, name, changed, quiet_clocks, engine):
    with open(SOURCE) as handle:
        text = handle.read()
    if not source_fits(text):
        print(f"{name}: rtl/top/capture.sv no longer has the lines this proof changes")
        return "error"
    with open(os.path.join(folder, "gold.sv"), "w") as handle:
        handle.write(cut(text, "gold"))
    with open(os.path.join(folder, f"{name}.sv"), "w") as handle:
        handle.write(cut(changed(text), "gate"))
    with open(os.path.join(folder, f"{name}_region.sv"), "w") as handle:
        handle.write(region("gold", quiet_clocks) + region("gate", quiet_clocks))
    script = f"""read_slang --top region_gold --top region_gate {" ".join(SHARED)} gold.sv {name}.sv {name}_region.sv
proc
opt -fast
miter -equiv -flatten region_gold region_gate miter
hierarchy -top miter
flatten
techmap
opt -fast
dffunmap
techmap
aigmap
opt_clean
setundef -zero -init
write_aiger -zinit {name}.aig
"""
    if not run_script(folder, name, script, slang=True)[0]:
        return "error"
    return abc_verdict(folder, name, engine, proved=("Property proved", "Networks are equivalent"))


def main():
    parser = argparse.ArgumentParser(description="Prove the hist_enable_slope[3] reset mutant of the capture unit "
                                                 "equivalent.")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "capture_reset_proof"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    # dprove decided the mutant in 45 s, the property engine alone in 94 s.
    bmc = "bmc3 -F 40 -T 120"
    quiet = QUIET_CLOCKS
    verdicts = [
        ("mutant", prove(args.out, "mutant", mutant, quiet, "dprove -T 600"), "proved"),
        ("mutant with commands right after reset", prove(args.out, "early", mutant, 0, bmc), "differs"),
        ("slope buffer also written in reset", prove(args.out, "written", written_in_reset, quiet, bmc), "differs"),
        ("lane 3 read one word off", prove(args.out, "offset", read_off_by_one, quiet, bmc), "differs"),
    ]
    return report(verdicts)


if __name__ == "__main__":
    sys.exit(main())
