import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=["cal_lane", "cal_top"])
parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
parser.add_argument("--out", required=True)
parser.add_argument("--lane-netlist", required=True, help="the lane netlist that sign-off reads")
parser.add_argument("--lane-chains", required=True, help="the lane's scan chain report")
parser.add_argument("--top-netlist", default="build/cal_top/final.v", help="the top netlist that sign-off reads")
parser.add_argument("--top-chains", required=True, help="the top's scan chain report")
parser.add_argument("--break-chain", type=int, help="cut the scan input of this chain's first flop, to see the check fail")
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)


def read_chains(report):
    lines = Path(report).read_text().splitlines()
    columns = lines[0].split()
    return {int(fields["chain"]): fields for fields in (dict(zip(columns, line.split())) for line in lines[1:])}


# CHAINS
# Each chain's length and the first flop of the level that is simulated. At the top, chain 16c+k passes chain k of
# lane c, and its flops are the top's part from the top's report and the lane's from the lane's own report.
lane_chains = read_chains(args.lane_chains)
if args.level == "cal_lane":
    chains = {chain: (int(fields["flops"]), fields["first"]) for chain, fields in lane_chains.items()}
    netlists = [Path(args.lane_netlist)]
else:
    chains = {}
    for chain, fields in read_chains(args.top_chains).items():
        top, lane, first = int(fields["top_flops"]), int(fields["lane_flops"]), fields["first"]
        if chain < 64:
            lane_chain = lane_chains[chain % 16]
            if lane != int(lane_chain["flops"]):
                sys.exit(f"scan shift: the top was stitched with {lane} flops in lane chain {chain % 16}, "
                         f"the lane's report gives {lane_chain['flops']}")
            if top == 0:
                first = lane_chain["first"]
        chains[chain] = (top + lane, first)
    netlists = [Path(args.lane_netlist), Path(args.top_netlist)]

# A broken chain: the first flop of the chain takes 0 in place of its scan input.
if args.break_chain is not None:
    first = chains[args.break_chain][1].replace("\\", "")
    broken = []
    for netlist in netlists:
        text = netlist.read_text()
        start = max(text.find(f"\\{first} "), text.find(f" {first} "))
        if start >= 0:
            open_at = text.index(".SI(", start) + 4
            close_at = text.index(")", open_at)
            text = text[:open_at] + "1'b0" + text[close_at:]
            print(f"broke chain {args.break_chain} at {first}")
        copy = out / f"broken_{netlist.name}"
        copy.write_text(text)
        broken.append(copy)
    netlists = broken

# PORTS
top_text = netlists[-1].read_text()
module = re.search(rf"module {args.level}\b.*?endmodule", top_text, re.S).group(0)
inputs = {name: width for width, name in re.findall(r"^\s*input\s+(\[[^\]]+\]\s*)?(\w+)\s*;", module, re.M)}
outputs = {name: width for width, name in re.findall(r"^\s*output\s+(\[[^\]]+\]\s*)?(\w+)\s*;", module, re.M)}
idle = {"rst_smp_n": "1'b1", "rst_ring_n": "1'b1"}
clocks = ["clk_smp", "clk_ring"]
count = int(re.search(r"\[(\d+):0\]", inputs["scan_in"]).group(1)) + 1
if sorted(chains) != list(range(count)):
    sys.exit(f"scan shift: the reports name chains {sorted(chains)}, the netlist has {count} scan inputs")

# TESTBENCH
# Random bits go in on every chain at each falling edge. A bit put in before rising edge k must come out at the
# falling edge after rising edge k + length - 1, with one polarity for the whole chain.
cycles = max(length for length, _ in chains.values()) + 64
lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
for name, width in inputs.items():
    value = "1'b1" if name == "scan_en" else idle.get(name, "'0")
    lines.append(f"  logic {width or ''}{name} = {value};")
for name, width in outputs.items():
    lines.append(f"  wire {width or ''}{name};")
lines += [
    f"  localparam int CHAINS = {count};",
    f"  localparam int CYCLES = {cycles};",
    "  int length [CHAINS] = '{" + ", ".join(str(chains[chain][0]) for chain in range(count)) + "};",
    "  logic [CHAINS-1:0] sent [CYCLES];",
    "  logic polarity [CHAINS];",
    "  logic known [CHAINS];",
    "  int failures;",
    f"  {args.level} dut (" + ", ".join(f".{name}({name})" for name in list(inputs) + list(outputs)) + ");",
    "  always #5 clk_smp = ~clk_smp;",
    "  always #5 clk_ring = ~clk_ring;",
    "  initial begin",
    "    failures = 0;",
    "    for (int chain = 0; chain < CHAINS; chain++) known[chain] = 1'b0;",
    "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
    "      @(negedge clk_smp);",
    "      for (int chain = 0; chain < CHAINS; chain++) begin",
    "        if (cycle >= length[chain]) begin",
    "          logic expected;",
    "          expected = sent[cycle - length[chain]][chain];",
    "          if ($isunknown(scan_out[chain])) begin",
    "            if (failures < 20) $display(\"chain %0d: unknown output at cycle %0d\", chain, cycle);",
    "            failures++;",
    "          end else if (!known[chain]) begin",
    "            polarity[chain] = scan_out[chain] ^ expected;",
    "            known[chain] = 1'b1;",
    "          end else if ((scan_out[chain] ^ expected) !== polarity[chain]) begin",
    "            if (failures < 20) $display(\"chain %0d: wrong bit at cycle %0d\", chain, cycle);",
    "            failures++;",
    "          end",
    "        end",
    "      end",
    "      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = $urandom_range(1);",
    "      sent[cycle] = scan_in;",
    "    end",
    "    for (int chain = 0; chain < CHAINS; chain++)",
    "      $display(\"chain %0d: %0d flops, %s\", chain, length[chain], polarity[chain] ? \"inverted\" : \"upright\");",
    "    if (failures != 0) begin",
    "      $error(\"SCAN SHIFT FAIL: %0d wrong or unknown bits\", failures);",
    "    end else begin",
    f"      $display(\"SCAN SHIFT PASS: {args.level}, %0d chains, %0d cycles\", CHAINS, CYCLES);",
    "    end",
    "    $finish;",
    "  end",
    "endmodule",
]
bench = out / f"scan_shift_{args.level}_tb.sv"
bench.write_text("\n".join(lines) + "\n")

files = out / f"scan_shift_{args.level}.f"
files.write_text("\n".join([*args.models, *map(str, netlists), str(bench)]) + "\n")
print(f"wrote {bench} and {files}")
