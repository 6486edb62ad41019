import argparse
import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "tests"))
from miter_proof import abc_verdict, report, run_script  # noqa: E402
LANE_FILES = ["rtl/common/sync_bit.sv", "rtl/ring/ring_node.sv", "rtl/ring/lane_regs.sv", "rtl/ring/lane_ring.sv",
              "rtl/lane/lane_pkg.sv", "rtl/lane/lane_correct.sv", "rtl/lane/lane_diff.sv", "rtl/lane/lane_epoch.sv",
              "rtl/lane/lane_jitter.sv", "rtl/lane/lane_lms.sv", "rtl/lane/lane_product.sv",
              "rtl/lane/lane_square.sv", "rtl/lane/lane_sum.sv"]
SOURCE = os.path.join(ROOT, "rtl", "lane", "cal_lane.sv")
VALID_RESET = """      for (int i = 0; i < 8; i++) begin
        valid[i] <= 1'b0;
      end
"""
OUT_VALID_RESET = "      out_valid <= 1'b0;\n"

# Lane datapath, section Reset and idle: rst_smp must be held for at least 16 lane clocks.
RESET_CLOCKS = 16


# Sign-off's mutant leaves valid[3] out of the reset, so in reset it still takes valid[2].
def mutant(text):
    return text.replace(VALID_RESET, VALID_RESET + "      valid[3] <= valid[2];\n")


# The control keeps out_valid running through the reset, which any reset shows in its first clock.
def held_output(text):
    return text.replace(OUT_VALID_RESET, "      out_valid <= valid[7];\n")


# The port list of cal_lane, with rst_smp taken from the reset shaper below.
PORTS = """  input  logic         clk_smp,
  input  logic         clk_ring,
  input  logic         rst_request,
  input  logic         rst_ring,
  input  logic [47:0]  in_data,
  input  logic         in_valid,
  output logic [47:0]  out_data,
  output logic         out_valid,
  output logic [63:0]  cap_err,
  output logic [63:0]  cap_slope,
  output logic [63:0]  est_skew,
  input  logic [1:0]   fig_sel,
  output logic [47:0]  fig_err_pow,
  output logic [47:0]  fig_slope_pow,
  output logic [7:0]   fig_epoch,
  input  logic [47:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [47:0]  ring_out_data,
  output logic         ring_out_valid,
  output logic         ring_busy,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
"""


# Once rst_smp is high it stays high for reset_clocks lane clocks, whatever rst_request does. Every sequence
# that keeps the minimum is one of these.
def environment(name, reset_clocks):
    return f"""module env_{name} (
{PORTS});
  logic       rst_smp;
  logic [4:0] high_clocks;

  assign rst_smp = rst_request || (high_clocks != 5'd0 && high_clocks < 5'd{reset_clocks});

  always_ff @(posedge clk_smp) begin
    if (!rst_smp) begin
      high_clocks <= 5'd0;
    end else if (high_clocks != 5'd{reset_clocks}) begin
      high_clocks <= high_clocks + 5'd1;
    end
  end

  lane_{name} u_lane (.*);
endmodule
"""


# The valid pipeline is read only by itself, counted_now and out_valid, so the rest of the lane sees it through
# rst_smp_local, counted and out_valid alone. The script checks that cut on both copies, compares those
# signals and drops the rest of the lane, which is the same logic in both. All that is left runs on clk_smp.
CUT = ["w:u_lane.rst_smp_local", "w:u_lane.counted", "w:out_valid"]


def selection(names):
    return " ".join(names) + " %u" * (len(names) - 1)


# A cell outside the cone that reads an inner signal, or a name of one, breaks the cut.
def cut_check(boundary):
    return f"""select -set cone {selection(boundary)} %ci*
select -set inner @cone {selection(boundary + ["i:*"])} %d
select -set reach @inner %co1 {selection(boundary)} %d
select -assert-none @reach @reach %co1 %u @cone %d c:* %i
"""


def run_yosys(folder, name, gold, gate, reset_clocks, boundary):
    with open(os.path.join(folder, "gold.sv"), "w") as handle:
        handle.write(gold.replace("module cal_lane", "module lane_gold"))
    with open(os.path.join(folder, f"{name}.sv"), "w") as handle:
        handle.write(gate.replace("module cal_lane", "module lane_gate"))
    with open(os.path.join(folder, f"{name}_env.sv"), "w") as handle:
        handle.write(environment("gold", reset_clocks) + environment("gate", reset_clocks))
    files = " ".join(os.path.join(ROOT, path) for path in LANE_FILES)
    tops = "--top env_gold --top env_gate"
    script = f"""read_slang --ignore-assertions --no-implicit-memories {tops} {files} gold.sv {name}.sv {name}_env.sv
proc
opt_clean
{cut_check(boundary)}expose {" ".join(CUT[:2])}
delete -output o:* {selection(CUT)} %d
opt_clean
select -assert-none w:clk_ring %co1 c:* %i
miter -equiv -flatten env_gold env_gate miter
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
    built, output = run_script(folder, name, script, slang=True)
    if built:
        return "built"
    if "Assertion failed: selection is not empty" in output:
        return "refused"
    return "error"


def prove(folder, name, changed, reset_clocks, engine, boundary=CUT):
    with open(SOURCE) as handle:
        text = handle.read()
    if text.count(VALID_RESET) != 1 or text.count(OUT_VALID_RESET) != 1:
        print(f"{name}: rtl/lane/cal_lane.sv no longer has the lines this proof changes")
        return "error"
    built = run_yosys(folder, name, text, changed(text), reset_clocks, boundary)
    if built != "built":
        return built
    return abc_verdict(folder, name, engine)


def main():
    parser = argparse.ArgumentParser(description="Prove the valid[3] reset mutant of cal_lane equivalent.")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "valid_reset_proof"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    bmc = "bmc3 -F 40 -T 120"
    verdicts = [
        ("mutant", prove(args.out, "mutant", mutant, RESET_CLOCKS, "pdr -T 300"), "proved"),
        ("mutant with one-clock resets", prove(args.out, "short", mutant, 1, bmc), "differs"),
        ("out_valid held through reset", prove(args.out, "held", held_output, RESET_CLOCKS, bmc), "differs"),
        ("cut without counted", prove(args.out, "open_cut", mutant, RESET_CLOCKS, bmc, CUT[:1] + CUT[2:]), "refused"),
    ]
    return report(verdicts)


if __name__ == "__main__":
    sys.exit(main())
