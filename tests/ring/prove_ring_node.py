import argparse
import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "tests"))
from miter_proof import abc_verdict, report, run_script  # noqa: E402
NODE = os.path.join(ROOT, "rtl", "ring", "ring_node.sv")
REGS = os.path.join(ROOT, "rtl", "ring", "lane_regs.sv")
SYNC = os.path.join(ROOT, "rtl", "common", "sync_bit.sv")
MITER = os.path.join(ROOT, "tests", "ring", "ring_node_miter.sv")

ACK_LINE = "    end else if (active && !exec && !settle && !exec_wait) begin\n"
SETTLE_LINE = "      settle <= exec;\n"
ADDRESS_LINE = "      exec_address <= request_address;\n"
TAKE_BLOCK = "  always_ff @(posedge clk_smp) begin\n    if (take) begin\n"
HOLD_LINE = "  assign copy_hold = ack;\n"

# The miter ties exec_wait low, reads exec_address only under apply and copy_hold only in rst_smp, which holds
# while lane_regs has these lines.
REGS_LINES = ["  assign exec_wait = 1'b0;\n", "  assign apply = exec && !exec_reload;\n",
              "    end else if (apply && (exec_address == ADDRESS_CONFIG)) begin\n",
              "      snapshot_take <= apply && (exec_address == ADDRESS_SNAPSHOT);\n",
              "  assign rst_source = rst_smp && !copy_hold;\n"]


def replace_once(text, old, new):
    if text.count(old) != 1:
        raise ValueError(old.strip())
    return text.replace(old, new)


# Sign-off's mutants of lane 0's node
def settle_term_dropped(text):
    return replace_once(text, ACK_LINE, "    end else if (active && !exec && !exec_wait) begin\n")


def settle_stuck_low(text):
    return replace_once(text, SETTLE_LINE, "      settle <= 1'b0;\n")


def take_inverted(text):
    text = replace_once(text, ADDRESS_LINE, "")
    return replace_once(text, TAKE_BLOCK, "  always_ff @(posedge clk_smp) begin\n    if (!take) begin\n"
                        "      exec_address <= request_address;\n    end\n  end\n\n" + TAKE_BLOCK)


# Controls that the miter must find. With settle stuck high the acknowledge never comes, an address taken from
# the passing word instead of the held one is wrong in the executed cycle, and with copy_hold low the copy sources
# take rst_smp under a raised acknowledge.
def settle_stuck_high(text):
    return replace_once(text, SETTLE_LINE, "      settle <= 1'b1;\n")


def address_from_ring(text):
    return replace_once(text, ADDRESS_LINE, "      exec_address <= decode_address;\n")


def hold_stuck_low(text):
    return replace_once(text, HOLD_LINE, "  assign copy_hold = 1'b0;\n")


def run(folder, name, changed, parameters, engine):
    with open(NODE) as handle:
        text = handle.read()
    with open(REGS) as handle:
        regs = handle.read()
    missing = [line.strip() for line in REGS_LINES if regs.count(line) != 1]
    if missing or regs.count("exec_address") != 3 or regs.count("copy_hold") != 2:
        print(f"{name}: rtl/ring/lane_regs.sv no longer drives exec_wait low, reads exec_address only under apply "
              "and copy_hold only in rst_smp")
        return "error"
    try:
        changed_text = changed(text).replace("module ring_node", "module ring_node_changed")
    except ValueError as line:
        print(f"{name}: rtl/ring/ring_node.sv no longer has the line '{line}'")
        return "error"
    with open(os.path.join(folder, f"{name}.sv"), "w") as handle:
        handle.write(changed_text)
    settings = "\n".join(f"chparam -set {key} {value} ring_node_miter" for key, value in parameters.items())
    script = f"""read_verilog -sv -formal {SYNC} {NODE} {name}.sv {MITER}
{settings}
hierarchy -top ring_node_miter
proc
flatten
opt_clean
clk2fflogic
opt -fast
techmap
opt -fast
dffunmap
aigmap
opt_clean
setundef -zero -init
write_aiger -zinit {name}.aig
"""
    if not run_script(folder, name, script)[0]:
        return "error"
    return abc_verdict(folder, name, engine)


PROOF = "pdr -T 900"
SEARCH = "bmc3 -F 120 -T 300"

# name, change, parameters, engine, verdict wanted
CASES = [
    # An acknowledge raised through rst_smp is held until the request falls, so the settle mutants' early
    # acknowledge can outlive a reset that cuts the original's, and NODE_STATUS bit 0 differs during rst_smp.
    # Both outcomes keep to the Resets section, so the testbench passes them, and the copy hold bench checks the
    # settle cycles instead.
    ("settle_term_dropped", settle_term_dropped, {}, SEARCH, "differs"),
    ("settle_stuck_low", settle_stuck_low, {}, SEARCH, "differs"),
    ("take_inverted", take_inverted, {}, PROOF, "proved"),
    ("settle_stuck_high", settle_stuck_high, {}, SEARCH, "differs"),
    ("address_from_ring", address_from_ring, {}, SEARCH, "differs"),
    ("hold_stuck_low", hold_stuck_low, {}, SEARCH, "differs"),
    # With nine clk_smp edges in a clk_ring period, the early acknowledge can reach the ring a cycle early.
    ("settle_stuck_low_gap9", settle_stuck_low, {"RING_GAP": 9}, SEARCH, "differs"),
    # Between executions exec_address follows the held address, which lane_regs does not read.
    ("take_inverted_address_always", take_inverted, {"ADDRESS_ALWAYS": 1}, SEARCH, "differs"),
]


def main():
    parser = argparse.ArgumentParser(description="Prove lane 0's ring-node mutants that no port can show equivalent.")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "ring_node_proof"))
    parser.add_argument("--only", help="run the named case alone")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    verdicts = [(name, run(args.out, name, changed, parameters, engine), wanted)
                for name, changed, parameters, engine, wanted in CASES if not args.only or name == args.only]
    return report(verdicts)


if __name__ == "__main__":
    sys.exit(main())
