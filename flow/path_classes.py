#!/usr/bin/env python3
"""Sort the endpoints of a path table (flow/failing_paths.tcl) into path classes.

Each endpoint goes to the first class whose rule matches its worst path. Prints one row per class with the
count, worst slack and total negative slack of the failing endpoints, and the count of those within the margin
bands given, then every failing path.
"""
import argparse
import re
import sys

MACRO_PIN = re.compile(r"\.u_macro/")
CLASSES = [
    ("ports", lambda start, end: "/" not in start or "/" not in end),
    ("reset recovery", lambda start, end: end.endswith("/RESET_B")),
    ("memory test", lambda start, end: any(re.search(p, name) for name in (start, end) for p in
                                            (r"^u_mbist_ctrl\.", r"bist_", r"\.check_", r"expected_ones_local"))),
    ("configuration", lambda start, end: any(name.startswith(("u_config_regs.", "u_apb_bridge.")) for name in (start, end))),
    ("macro read and write", lambda start, end: bool(MACRO_PIN.search(start) or MACRO_PIN.search(end))),
    ("complex multipliers", lambda start, end: bool(re.search(r"_by_|product_|weighted_", end))),
    ("bank and operand select", lambda start, end: bool(re.search(r"u_bank_port\.macro_|u_drain_unit\.target_|u_fft_engine\.|u_butterfly\.(sum|difference)_", end))),
    ("drain level", lambda start, end: end.startswith("u_drain_unit.")),
    ("other", lambda start, end: True),
]


def classify(start, end):
    for name, rule in CLASSES:
        if rule(start, end):
            return name
    raise AssertionError("no class")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--bands", default="0.3,0.6", help="upper edges of the margin bands in ns")
    args = parser.parse_args()
    bands = [float(edge) for edge in args.bands.split(",")]

    rows = []
    with open(args.table) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"PATH CLASS FAIL: unreadable line: {line.strip()}")
            slack, start, end = float(fields[0]), fields[1], fields[2]
            rows.append((slack, start, end, classify(start, end)))

    names = [name for name, _ in CLASSES]
    header = ["class", "failing", "worst (ns)", "TNS (ns)"] + [f"0 to {edge}" if i == 0 else f"{bands[i - 1]} to {edge}"
                                                              for i, edge in enumerate(bands)]
    print("\t".join(header))
    for name in names:
        members = [row for row in rows if row[3] == name]
        failing = [row[0] for row in members if row[0] < 0]
        counts = []
        lower = 0.0
        for edge in bands:
            counts.append(sum(1 for row in members if lower <= row[0] < edge))
            lower = edge
        worst = f"{min(failing):.3f}" if failing else "-"
        tns = f"{sum(failing):.3f}" if failing else "0"
        print("\t".join([name, str(len(failing)), worst, tns] + [str(count) for count in counts]))
    print(f"total\t{sum(1 for row in rows if row[0] < 0)}\t{min((row[0] for row in rows), default=0):.3f}\t"
          f"{sum(row[0] for row in rows if row[0] < 0):.3f}")
    print()
    for slack, start, end, name in sorted(rows):
        if slack < 0:
            print(f"{slack:.3f}\t{name}\t{start}\t{end}")


if __name__ == "__main__":
    main()
