import argparse
import os
import shutil
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "tests"))
from miter_proof import abc_verdict, report, run_script  # noqa: E402
SOURCE = os.path.join(ROOT, "rtl", "lane", "lane_epoch.sv")
LANE = os.path.join(ROOT, "rtl", "lane", "cal_lane.sv")
SUM = os.path.join(ROOT, "rtl", "lane", "lane_sum.sv")

LAST_PORT = "  output logic [191:0]       hold_square\n);\n"
SLOPE_SUM = "  assign slope_sum = slope_acc[tag_rotation[TAG_STAGES - 1]] + {16'd0, slope_square};\n"
SLOPE_RESET = ("        err_acc[k] <= -$signed(JIT_FLOOR << (log2_request - 5'd2));\n"
               "        slope_acc[k] <= '0;\n")

# The lane gives lane_epoch 28-bit squares with four zero bits above each, and the harness below does the same
# with every other input left free. This covers every way the lane can drive lane_epoch.
LANE_LINES = ["  logic [27:0]  square [4];           // edge 13\n",
              "    assign square_term[32 * k +: 32] = {4'd0, square[k]};\n",
              "    .square_term  (square_term),\n"]

BASE_FRAMES = 20


# Sign-off's lane mutant 3 of releases 1.1 and 1.2 held bit 45 of slope_sum at 0. The proof shows that the bit is
# never set once rst has been high, so a mutant that holds it changes no output. One sum now serves the rotated
# sub-ADC's accumulator.
def unchanged(text):
    return text


# Controls that set bit 45 soon after a reset: the square added 16 bits up, which three words of one sub-ADC take
# past 2^45, and the slope accumulators left out of the reset, which then keep their power-up value.
def square_raised(text):
    return text.replace(SLOPE_SUM, "  assign slope_sum = slope_acc[tag_rotation[TAG_STAGES - 1]] + {slope_square, 16'd0};\n")


def kept_in_reset(text):
    return text.replace(SLOPE_RESET, SLOPE_RESET.splitlines(keepends=True)[0])


# LEMMAS
# Bit 45 alone is not inductive, so the check adds lemmas and the induction proves all of them together. passed
# counts the counted words that left the last tag stage since the accumulators were cleared. With the counted
# words still in the tags it makes the epoch counter, and while an epoch end is in the tags, passed and the words
# up to that end make at most 2^16. A square is below 2^28, so the upper 20 bits of an accumulator grow by at most
# one a word and stay at or below passed. An accumulator is then below 2^44, and bit 45 of its sum is never set.
def check(lemmas):
    broken = "reached || !lemmas" if lemmas else "reached"
    return f"""
  // SLOPE BOUND
  logic        reset_seen = 1'b0;
  logic [16:0] passed;
  logic        end_seen;
  logic [2:0]  ends;
  logic [16:0] newer;             // counted words in the tags after an epoch end, or all of them
  logic [16:0] older;             // counted words in the tags from an epoch end on
  logic        lemmas;
  logic        reached;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || epoch_end) begin
      passed <= '0;
    end else if (tag_counted[TAG_STAGES - 1]) begin
      passed <= passed + 17'd1;
    end
  end

  // Tag stage 0 holds the newest word.
  always_comb begin
    end_seen = 1'b0;
    ends = '0;
    newer = '0;
    older = '0;
    for (int i = 0; i < TAG_STAGES; i++) begin
      if (tag_end[i]) begin
        end_seen = 1'b1;
        ends = ends + 3'd1;
      end
      if (tag_counted[i] && end_seen) begin
        older = older + 17'd1;
      end else if (tag_counted[i]) begin
        newer = newer + 17'd1;
      end
    end
  end

  always_comb begin
    lemmas = (log2_count >= 5'd8) && (log2_count <= 5'd16) && (17'(index) < (17'd1 << log2_count));
    lemmas = lemmas && (passed < 17'h10000) && (slope_square[31:28] == 4'd0) && (ends <= 3'd1);
    for (int i = 0; i < TAG_STAGES; i++) begin
      lemmas = lemmas && (tag_counted[i] || !tag_end[i]);
    end
    if (ends == 3'd0) begin
      lemmas = lemmas && (17'(index) == passed + newer);
    end else begin
      lemmas = lemmas && (17'(index) == newer) && (passed + older <= 17'h10000);
    end
    for (int k = 0; k < 4; k++) begin
      lemmas = lemmas && (slope_acc[k][47:28] <= 20'(passed));
    end
    reached = slope_sum[45];
  end

  assign bound_broken = reset_seen && ({broken});

"""


HARNESS = """module slope_bound (
  input  logic         clk,
  input  logic         rst,
  input  logic         counted,
  input  logic [4:0]   epoch_log2,
  input  logic [31:0]  jitter_square,
  input  logic [127:0] gradient_term,
  input  logic [111:0] squares,
  input  logic [63:0]  estimate,
  input  logic [1:0]   fig_sel,
  output logic         bound_broken
);
  logic [127:0] square_term;

  for (genvar k = 0; k < 4; k++) begin : g_square
    assign square_term[32 * k +: 32] = {4'd0, squares[28 * k +: 28]};
  end

  lane_epoch u_epoch (
    .clk          (clk),
    .rst          (rst),
    .counted      (counted),
    .epoch_log2   (epoch_log2),
    .jitter_square(jitter_square),
    .gradient_term(gradient_term),
    .square_term  (square_term),
    .estimate     (estimate),
    .fig_sel      (fig_sel),
    .rotation     (),
    .shift        (),
    .primed       (),
    .est_skew     (),
    .epoch_count  (),
    .fig_err_pow  (),
    .fig_slope_pow(),
    .hold_gradient(),
    .hold_square  (),
    .bound_broken (bound_broken)
  );
endmodule
"""


def source_fits(text, lane):
    counts = [text.count(LAST_PORT), text.count(SLOPE_SUM), text.count(SLOPE_RESET)]
    return counts == [1, 1, 1] and text.endswith("endmodule\n") and all(lane.count(line) == 1 for line in LANE_LINES)


def with_check(text, lemmas):
    text = text.replace(LAST_PORT, LAST_PORT.replace("\n);", ",\n  output logic               bound_broken\n);"))
    end = text.rindex("endmodule")
    return text[:end] + check(lemmas) + text[end:]


# rst is free on every clock, and the check starts on the clock after its first high one. No flop is given an
# initial value except reset_seen, so write_aiger -zinit lets every other flop power up anywhere.
def run_yosys(folder, name, text):
    with open(os.path.join(folder, f"{name}.sv"), "w") as handle:
        handle.write(text)
    with open(os.path.join(folder, "slope_bound.sv"), "w") as handle:
        handle.write(HARNESS)
    script = f"""read_slang --ignore-assertions --no-implicit-memories --top slope_bound {SUM} {name}.sv slope_bound.sv
proc
opt_clean
techmap
opt -fast
dffunmap
techmap
aigmap
opt_clean
setundef -zero
write_aiger -zinit {name}.aig
"""
    return run_script(folder, name, script, slang=True)[0]


# INDUCTION
# pdr was still undecided after 300 s on the accumulator comparisons, so the bound is proved by one-step induction
# instead. bmc3 shows it in the first clocks, and ind -F 2 that every state that meets it is followed by one that
# does.
def induction(folder, name):
    shutil.copyfile(os.path.join(folder, f"{name}.aig"), os.path.join(folder, f"{name}_step.aig"))
    base = abc_verdict(folder, name, f"bmc3 -F {BASE_FRAMES} -T 120", (f"No output asserted in {BASE_FRAMES} frames",))
    step = abc_verdict(folder, f"{name}_step", "ind -F 2 -T 120", ("Networks are equivalent",))
    if base == "proved" and step == "proved":
        return "proved"
    return f"first clocks {base}, step {step}"


# The controls check bit 45 without the lemmas, so that a counterexample sets the bit itself.
def prove(folder, name, changed, lemmas):
    with open(SOURCE) as handle:
        text = handle.read()
    with open(LANE) as handle:
        lane = handle.read()
    if not source_fits(text, lane):
        print(f"{name}: rtl/lane/lane_epoch.sv or cal_lane.sv no longer has the lines this proof reads or changes")
        return "error"
    if not run_yosys(folder, name, with_check(changed(text), lemmas)):
        return "error"
    if lemmas:
        return induction(folder, name)
    verdict = abc_verdict(folder, name, "bmc3 -F 40 -T 120")
    return "reached" if verdict == "differs" else verdict


def main():
    parser = argparse.ArgumentParser(description="Prove that bit 45 of lane_epoch's slope sums is never set.")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "slope_bound_proof"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    verdicts = [
        ("bit 45 of slope_sum after a reset", prove(args.out, "bound", unchanged, True), "proved"),
        ("square 16 bits up", prove(args.out, "raised", square_raised, False), "reached"),
        ("slope accumulators kept through reset", prove(args.out, "kept", kept_in_reset, False), "reached"),
    ]
    return report(verdicts)


if __name__ == "__main__":
    sys.exit(main())
