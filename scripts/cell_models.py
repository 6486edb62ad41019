import argparse
import gzip
import re
import subprocess
import tempfile
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--lib", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Logic, flops and latches come from each cell's Liberty function, flops as nonblocking registers, so that a
# netlist with a clock tree runs without races at zero delay.
out = Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
gates = set()
with tempfile.TemporaryDirectory() as folder:
    plain = []
    for index, path in enumerate(args.lib):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        gates.update(re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?clock_gating_integrated_cell", text))
        copy = Path(folder) / f"{index}.lib"
        copy.write_text(text)
        plain.append(str(copy))
    script = "; ".join([f"read_liberty -ignore_miss_func -ignore_miss_dir {path}" for path in plain] + [f"write_verilog -noattr {out}"])
    subprocess.run(["yosys", "-q", "-p", script], check=True)

# The integrated clock gates have no function in Liberty: a latch open while CLK is low, then an AND.
with open(out, "a") as models:
    for name in sorted(gates):
        models.write(f"""
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""")
print(f"wrote {out}: {len(gates)} clock gates added")
