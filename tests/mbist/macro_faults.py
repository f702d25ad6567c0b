#!/usr/bin/env python3
import re
import sys

MACRO_NAMES = ["weight_mem0", "weight_mem1"] + [f"buffer{b}_bank{n}" for b in range(3) for n in range(4)]

netlist_path, output_path = sys.argv[1], sys.argv[2]
instance = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+\s|\w+)\s*\(")
found = {}
with open(netlist_path) as netlist:
    for line in netlist:
        match = instance.match(line)
        if not match:
            continue
        path = match.group(2).rstrip()
        names = [name for name in MACRO_NAMES if re.search(rf"(^|[^\w]){name}([^\w]|$)", path.lstrip("\\"))]
        if len(names) != 1 or names[0] in found:
            sys.exit(f"macro instance {path} matches {names or 'no macro name'} in {netlist_path}")
        found[names[0]] = path

missing = [name for name in MACRO_NAMES if name not in found]
if missing:
    sys.exit(f"{netlist_path} lacks macros {' '.join(missing)}")

with open(output_path, "w") as output:
    for name in MACRO_NAMES:
        separator = " " if found[name].startswith("\\") else ""
        output.write(f'        "{name}": force dut.{found[name]}{separator}.A_DOUT[FAULT_BIT] = 1\'b0;\n')
