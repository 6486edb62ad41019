import os
import re
import subprocess


# YOSYS RUN
# The script is written beside its log and run quietly. Returns whether it ended cleanly and what it printed.
def run_script(folder, name, script, slang=False):
    with open(os.path.join(folder, f"{name}.ys"), "w") as handle:
        handle.write(script)
    command = ["yosys", "-m", "slang"] if slang else ["yosys"]
    result = subprocess.run(command + ["-q", f"{name}.ys"], cwd=folder, capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(folder, f"{name}.yosys.log"), "w") as log:
        log.write(output)
    return result.returncode == 0, output


# ABC RUN
# The miter's AIGER file is reduced by register and signal correspondence, then given to the engine. Only a proof or
# a counterexample is a verdict; a time-out or any other ending is an error.
def abc_verdict(folder, name, engine, proved=("Property proved",)):
    result = subprocess.run(["yosys-abc", "-c", f"read_aiger {name}.aig; strash; &get; &lcorr; &scorr; &put; {engine}"],
                            cwd=folder, capture_output=True, text=True)
    with open(os.path.join(folder, f"{name}.abc.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if any(phrase in result.stdout for phrase in proved):
        return "proved"
    if "was asserted" in result.stdout:
        return "differs"
    return "error"


# SBY RUN
# The job is written into the folder and run there. A proof or a counterexample from the start is a verdict, and the
# second comes with every assertion that failed in that run. An induction that fails without one is undecided, and a
# time-out or any other ending is an error.
def sby_verdict(folder, name, job):
    with open(os.path.join(folder, f"{name}.sby"), "w") as handle:
        handle.write(job)
    result = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=folder, capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(folder, f"{name}.sby.log"), "w") as log:
        log.write(output)
    failed = sorted(set(re.findall(r"failed assertion \S+?\.(\w+) at .* step \d+", output)))
    if "DONE (PASS, rc=0)" in output:
        return "proved", failed
    if "DONE (FAIL, rc=2)" in output and failed:
        return "differs", failed
    if "DONE (UNKNOWN, rc=4)" in output:
        return "undecided", failed
    return "error", failed


# REPORT
def report(verdicts):
    failed = False
    for what, verdict, wanted in verdicts:
        print(f"{what}: {verdict}, expected {wanted}")
        failed |= verdict != wanted
    print("PROOF FAIL" if failed else "PROOF PASS")
    return 1 if failed else 0
