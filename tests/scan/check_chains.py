#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Check the chains of a scan description against the scan targets.")
parser.add_argument("description")
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--groups", type=int, default=4)
parser.add_argument("--spread", type=float, default=0.02, help="largest (longest - shortest) / longest")
arguments = parser.parse_args()

header = re.compile(r"^chain (\d+) group (\d+) scan_in (\S+) scan_out (\S+) length (\d+)$")
chains = []
try:
    with open(arguments.description) as description:
        for line in description:
            match = header.match(line.rstrip())
            if match:
                number, group, scan_in, scan_out, length = match.groups()
                chains.append({"number": int(number), "group": int(group), "scan_in": scan_in,
                               "scan_out": scan_out, "length": int(length), "registers": []})
            elif line.startswith((" ", "\t")) and line.strip() and chains:
                chains[-1]["registers"].append(line.strip())
except OSError as error:
    print(f"MISS cannot read the scan description: {error}")
    print("CHAIN CHECK FAIL")
    sys.exit(1)

misses = []

# chains, groups and ports
chains_per_group = arguments.chains // arguments.groups
numbers = sorted(chain["number"] for chain in chains)
if numbers != list(range(arguments.chains)):
    misses.append(f"{len(chains)} chains numbered {numbers}, expected 0 to {arguments.chains - 1} once each")
for chain in chains:
    number = chain["number"]
    if chain["group"] != number // chains_per_group:
        misses.append(f"chain {number} on group {chain['group']}, expected group {number // chains_per_group}")
    if chain["scan_in"] != f"scan_in[{number}]" or chain["scan_out"] != f"scan_out[{number}]":
        misses.append(f"chain {number} runs from {chain['scan_in']} to {chain['scan_out']}")
    if chain["length"] != len(chain["registers"]):
        misses.append(f"chain {number} has length {chain['length']} but lists {len(chain['registers'])} registers")
for group in range(arguments.groups):
    count = sum(1 for chain in chains if chain["group"] == group)
    if count != chains_per_group:
        misses.append(f"group {group} holds {count} chains, expected {chains_per_group}")
seen = {}
for chain in chains:
    for register in chain["registers"]:
        if register in seen:
            misses.append(f"register {register} in chains {seen[register]} and {chain['number']}")
        seen[register] = chain["number"]

# lengths
lengths = [chain["length"] for chain in chains]
if lengths and max(lengths) > 0:
    shortest = min(lengths)
    longest = max(lengths)
    spread = (longest - shortest) / longest
    summary = f"lengths {shortest} to {longest}, {100 * spread:.1f}% apart ({100 * arguments.spread:g}% allowed)"
    if spread > arguments.spread:
        short = [chain["number"] for chain in chains if chain["length"] == shortest]
        long = [chain["number"] for chain in chains if chain["length"] == longest]
        misses.append(f"{summary}, shortest chains {short}, longest {long}")
else:
    summary = "no chain lengths"
    misses.append(summary)

for miss in misses:
    print(f"MISS {miss}")
if misses:
    print(f"CHAIN CHECK FAIL: {len(misses)} misses in {arguments.description}")
    sys.exit(1)
print(f"CHAIN CHECK PASS: {len(chains)} chains in {arguments.groups} groups, {summary}")
