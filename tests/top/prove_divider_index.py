import argparse
import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "tests"))
from miter_proof import abc_verdict, run_script  # noqa: E402
SOURCE = os.path.join(ROOT, "rtl", "top", "jitter_divider.sv")
LOAD_LINE = "      divide_index <= sample_index;\n"
DECLARATION = "  logic [3:0]  divide_index;\n"


# Sign-off's mutant inverts the Q pin of divide_index[3]. The flop's hold path reads that pin too, so the stored
# bit toggles on every clock without a load, and the mutant is written here the same way.
def mutant(text):
    text = text.replace(DECLARATION, DECLARATION + "  logic [3:0]  divide_index_q;\n"
                        "  assign divide_index = divide_index_q ^ 4'b1000;\n"
                        "  always_ff @(posedge clk) divide_index_q <= load ? sample_index : divide_index;\n")
    return text.replace(LOAD_LINE, "")


# The control swaps lanes 0 and 1 with lanes 2 and 3 on every write, which the miter must find. Bounded model
# checking finds it within 40 clocks, where the property engine alone ran out of time at one latency.
def swapped(text):
    return text.replace(LOAD_LINE, "      divide_index <= sample_index ^ 4'b1000;\n")


def prove(folder, name, changed, latency, engine):
    with open(SOURCE) as handle:
        text = handle.read()
    if text.count(LOAD_LINE) != 1 or text.count(DECLARATION) != 1:
        print(f"{name}: rtl/top/jitter_divider.sv no longer has the lines this proof changes")
        return "error"
    with open(os.path.join(folder, "gold.sv"), "w") as handle:
        handle.write(text.replace("module jitter_divider", "module gold"))
    with open(os.path.join(folder, f"{name}.sv"), "w") as handle:
        handle.write(changed(text).replace("module jitter_divider", "module gate"))
    script = f"""read_verilog -sv gold.sv {name}.sv
chparam -set FIGURE_LATENCY {latency} gold gate
proc
opt -fast
miter -equiv -flatten gold gate miter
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
    if not run_script(folder, name, script)[0]:
        return "error"
    return abc_verdict(folder, name, engine)


def main():
    parser = argparse.ArgumentParser(description="Prove the divide_index[3] mutant of the jitter divider equivalent.")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "divider_proof"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    failed = False
    for latency in (1, 2):
        folder = os.path.join(args.out, f"latency{latency}")
        os.makedirs(folder, exist_ok=True)
        verdict = prove(folder, "mutant", mutant, latency, "pdr -T 600")
        control = prove(folder, "swapped", swapped, latency, "bmc3 -F 60 -T 300")
        print(f"FIGURE_LATENCY {latency}: mutant {verdict}, swapped control {control}")
        failed |= verdict != "proved" or control != "differs"
    print("PROOF FAIL" if failed else "PROOF PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
