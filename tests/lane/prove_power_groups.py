import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "tests"))
from miter_proof import report, sby_verdict  # noqa: E402
MITER = os.path.join(ROOT, "tests", "lane", "power_groups_miter.sv")
CURRENT_SUM = os.path.join(ROOT, "rtl", "lane", "lane_sum.sv")
CURRENT_EPOCH = os.path.join(ROOT, "rtl", "lane", "lane_epoch.sv")

# The last commit before the power groups (lane-power-1). Its lane_epoch instantiates lane_sum and no other module.
RELEASED = "ba7e8e87a34cc24e967d2170afb1566497291b66"
# How often each released file names each module: lane_sum once in its own file, lane_epoch once and its two
# instances of lane_sum in lane_epoch's.
RELEASED_NAMES = {"rtl/lane/lane_sum.sv": {"lane_sum": 1, "lane_epoch": 0},
                  "rtl/lane/lane_epoch.sv": {"lane_sum": 2, "lane_epoch": 1}}

REFRESH = "    fig_refresh <= rst || epoch_end;\n"
OUTPUTS = ["rotation", "shift", "primed", "est_skew", "epoch_count", "fig_err_pow", "fig_slope_pow", "hold_gradient",
           "hold_square"]


def unchanged(text):
    return text


# The control drops the reset term of the figure refresh, which is sign-off's lane mutant 106.
def refresh_without_reset(text):
    return text.replace(REFRESH, "    fig_refresh <= epoch_end;\n")


# RELEASED MODULES
# Both copies must live in one design, so the released modules are renamed. A clone without the commit (a shallow
# one) cannot give them, and the proof then fails.
def released_sources(folder):
    found = subprocess.run(["git", "-C", ROOT, "cat-file", "-e", f"{RELEASED}^{{commit}}"], capture_output=True)
    if found.returncode != 0:
        print(f"released RTL: commit {RELEASED[:7]} is not in this clone, which needs the full history "
              "(git fetch --unshallow)")
        return None
    files = []
    for path, names in RELEASED_NAMES.items():
        result = subprocess.run(["git", "-C", ROOT, "show", f"{RELEASED}:{path}"], capture_output=True, text=True)
        if result.returncode != 0:
            print(f"released RTL: git cannot read {path} at {RELEASED[:7]}: {result.stderr.strip()}")
            return None
        text = result.stdout
        for name, count in names.items():
            if len(re.findall(rf"\b{name}\b", text)) != count:
                print(f"released RTL: {path} at {RELEASED[:7]} does not name {name} {count} times")
                return None
            text = re.sub(rf"\b{name}\b", f"{name}_released", text)
        files.append(os.path.join(folder, os.path.basename(path).replace(".sv", "_released.sv")))
        with open(files[-1], "w") as handle:
            handle.write(text)
    return files


# PROOF
# k-induction on z3 with the bit-vector state encoding, which decided the induction in about two minutes where the
# default encoding ran past fifteen. Yices is left out because it can pass a false property on wide sums. The run
# goes on past the first failed assertion, so that a counterexample names every output that it shows differing.
def job(released, current):
    sources = released + [CURRENT_SUM, current, MITER]
    return f"""[options]
mode prove
depth 6
timeout 900

[engines]
smtbmc --keep-going --stbv z3

[script]
read_slang --top power_groups_miter {" ".join(os.path.basename(path) for path in sources)}
prep -top power_groups_miter

[files]
{chr(10).join(os.path.abspath(path) for path in sources)}
"""


def prove(folder, name, changed, released):
    with open(CURRENT_EPOCH) as handle:
        text = handle.read()
    if text.count(REFRESH) != 1:
        print(f"{name}: rtl/lane/lane_epoch.sv no longer has the line this proof changes")
        return "error"
    current = os.path.join(folder, f"{name}_lane_epoch.sv")
    with open(current, "w") as handle:
        handle.write(changed(text))
    verdict, failed = sby_verdict(folder, name, job(released, current))
    outputs = [output for output in OUTPUTS if f"{output}_equal" in failed]
    if verdict == "differs":
        return f"differs on {', '.join(outputs) or 'no output'}"
    return verdict


def main():
    parser = argparse.ArgumentParser(description="Prove every output of lane_epoch equal to that of its release "
                                                 "before the power groups.")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "power_groups_proof"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    released = released_sources(args.out)
    if released is None:
        return report([("released lane_epoch and lane_sum", "missing", "read from git")])
    verdicts = [
        ("current lane_epoch", prove(args.out, "current", unchanged, released), "proved"),
        ("fig_refresh without rst", prove(args.out, "control", refresh_without_reset, released),
         "differs on fig_err_pow, fig_slope_pow"),
    ]
    return report(verdicts)


if __name__ == "__main__":
    sys.exit(main())
