#!/usr/bin/env python3
"""Fails on negative placed slack that signoff/pending does not list."""
import argparse
import re
import sys

SLICE_LINE = re.compile(r"^placed: (\S+) setup WNS (\S+) TNS (\S+) over (\d+) endpoints$")
SLICE_HOLD = re.compile(r"^placed: worst hold slack (\S+)$")
TOP_LINE = re.compile(r"^(\S+)\s+(setup|hold)\s+worst\s+(\S+)\s+total\s+(\S+)\s+endpoints\s+(\d+)$")


def read_slack(level, path):
    slack = {}
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            match = SLICE_LINE.match(line)
            if match:
                slack[(match.group(1), "setup")] = float(match.group(2))
                continue
            match = SLICE_HOLD.match(line)
            if match:
                slack[("all", "hold")] = float(match.group(1))
                continue
            match = TOP_LINE.match(line)
            if match:
                slack[(match.group(1), match.group(2))] = float(match.group(3))
    return slack


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--clocks", nargs="+", required=True)
    args = parser.parse_args()

    slack = read_slack(args.level, args.report)
    pending = read_pending(args.pending)
    failures = 0

    # every expected clock must have been read
    for clock in args.clocks:
        if (clock, "setup") not in slack:
            print(f"FAIL  {args.level} {clock}: no setup slack in {args.report}")
            failures += 1
    if not any(kind == "hold" for _, kind in slack):
        print(f"FAIL  {args.level}: no hold slack in {args.report}")
        failures += 1

    for (clock, kind), value in sorted(slack.items()):
        key = f"placed_slack_{args.level}_{clock}_{kind}"
        if value >= 0.0:
            print(f"pass  {key} {value:.3f} ns")
        elif key in pending:
            print(f"open  {key} {value:.3f} ns, listed in {args.pending}")
        else:
            print(f"FAIL  {key} {value:.3f} ns, not listed in {args.pending}")
            failures += 1

    if failures:
        print(f"{failures} failed")
        return 1
    print("all passed or listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
