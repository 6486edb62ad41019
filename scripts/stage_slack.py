#!/usr/bin/env python3
"""Worst setup slack by pipeline stage from sign-off's timing table, beside a reference run."""
import argparse
import re
import sys


def stage_of(pin):
    register = pin.rsplit("/", 1)[0]
    register = re.sub(r"\$_\w+$", "", register)
    register = re.sub(r"\[\d+\]", "[*]", register)
    return register


def worst_by_stage(path):
    worst = {}
    count = 0
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                sys.exit(f"stage_slack: unparsed line in {path}: {line.strip()}")
            kind, check, slack, end = fields[1], fields[2], fields[4], fields[5]
            if kind != "max" or check != "setup":
                continue
            if "/" not in end:
                continue
            count += 1
            stage = stage_of(end)
            value = float(slack) * 1000.0
            if stage not in worst or value < worst[stage]:
                worst[stage] = value
    if count == 0:
        sys.exit(f"stage_slack: no setup slack lines in {path}")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sta.tsv of the run to report")
    parser.add_argument("--reference", help="sta.tsv of the run to compare with")
    parser.add_argument("--period", type=float, required=True, help="period of the run, ps")
    parser.add_argument("--reference-period", type=float, help="period of the reference, ps")
    parser.add_argument("--count", type=int, default=15)
    args = parser.parse_args()

    worst = worst_by_stage(args.run)
    reference = worst_by_stage(args.reference) if args.reference else {}
    stages = sorted(worst, key=worst.get)[: args.count]
    if reference:
        print(f"{'stage (endpoint registers)':60s} {'slack at ' + str(args.reference_period):>14s} {'slack at ' + str(args.period):>14s}")
        for stage in stages:
            before = reference.get(stage)
            before_text = f"{before:+.1f}" if before is not None else "-"
            print(f"{stage:60s} {before_text:>14s} {worst[stage]:>+14.1f}")
    else:
        for stage in stages:
            print(f"{stage:60s} {worst[stage]:>+10.1f}")


if __name__ == "__main__":
    main()
