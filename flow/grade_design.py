#!/usr/bin/env python3
"""Write the design description of a speed grade: design.json with the core clock's period and target changed.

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
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    with open(args.source) as source:
        design = json.load(source)
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit(f"GRADE FAIL: {args.source} has {len(clocks)} clocks on port {args.clock}")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    text = json.dumps(design, indent=2) + "\n"

    if args.check:
        try:
            with open(args.target) as target:
                current = target.read()
        except FileNotFoundError:
            sys.exit(f"GRADE FAIL: {args.target} is missing")
        if current != text:
            sys.exit(f"GRADE FAIL: {args.target} differs from {args.source} with {args.clock} at {args.period} ns")
        print(f"GRADE PASS: {args.target} is {args.source} with {args.clock} at {args.period} ns")
    else:
        with open(args.target, "w") as target:
            target.write(text)


if __name__ == "__main__":
    main()
