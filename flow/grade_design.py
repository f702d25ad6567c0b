#!/usr/bin/env python3
"""Write a design description derived from design.json: a speed grade, with the core clock's period and target
changed, or the patched copy of a functional ECO, with the RTL and bench read from another folder.

With --check, compare the written text against the file that is there instead, and fail if it differs.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period", type=float)
    parser.add_argument("--sources", help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    with open(args.source) as source:
        design = json.load(source)
    change = []
    if args.period is not None:
        clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
        if len(clocks) != 1:
            sys.exit(f"GRADE FAIL: {args.source} has {len(clocks)} clocks on port {args.clock}")
        clocks[0]["period_ns"] = args.period
        clocks[0]["target_ns"] = args.period
        change.append(f"with {args.clock} at {args.period} ns")
    if args.sources:
        design["files"] = [f"{args.sources}/{name}" for name in design["files"]]
        design["bench"]["files"] = [f"{args.sources}/{name}" for name in design["bench"]["files"]]
        change.append(f"with sources in {args.sources}")
    text = json.dumps(design, indent=2) + "\n"

    if args.check:
        try:
            with open(args.target) as target:
                current = target.read()
        except FileNotFoundError:
            sys.exit(f"GRADE FAIL: {args.target} is missing")
        if current != text:
            sys.exit(f"GRADE FAIL: {args.target} differs from {args.source} {' and '.join(change)}")
        print(f"GRADE PASS: {args.target} is {args.source} {' and '.join(change)}")
    else:
        with open(args.target, "w") as target:
            target.write(text)


if __name__ == "__main__":
    main()
