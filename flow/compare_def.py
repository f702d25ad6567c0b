#!/usr/bin/env python3
"""Compare the final DEF of an ECO with that of its base, cell by cell, port by port and net by net.

A cell is its master, placement status, location and orientation, a port its placed shapes, and a net its
connections and its wires, segment by segment. An ECO with no patch must leave every one of them as it was.
"""

import argparse
import collections
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def statements(lines):
    """each '- NAME ... ;' statement of a section, as one string"""
    text = []
    for line in lines:
        stripped = line.strip()
        if not text and not stripped.startswith("- "):
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    sections = collections.defaultdict(list)
    section = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;", line)
            if match:
                section = match.group(1)
                continue
            if section and line.startswith("END " + section):
                section = None
                continue
            if section:
                sections[section].append(line)

    cells = {}
    for statement in statements(sections["COMPONENTS"]):
        words = statement.rstrip(";").split()
        name, master = words[1], words[2]
        placement = "unplaced"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                placement = f"{word} ({words[index + 2]} {words[index + 3]}) {words[index + 5]}"
        cells[name] = (master, placement)

    ports = {}
    for statement in statements(sections["PINS"]):
        words = statement.rstrip(";").split()
        ports[words[1]] = " ".join(words[2:])

    nets = {}
    for section in ("SPECIALNETS", "NETS"):
        for statement in statements(sections[section]):
            body = statement.rstrip(";")
            name = body.split()[1]
            head, _, routing = body.partition(" + ROUTED ")
            if not routing:
                head, _, routing = body.partition(" + FIXED ")
            connections = sorted(CONNECTION.findall(head))
            # the wire is compared as a set of segments, in whatever order the writer lists them
            segments = collections.Counter(" ".join(segment.split()) for segment in re.split(r"\bNEW\b", routing) if segment.strip())
            properties = " ".join(re.findall(r"\+ (?:USE|SOURCE) \S+", head))
            nets[(section, name)] = (connections, segments, properties)
    return cells, ports, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--shown", type=int, default=10)
    arguments = parser.parse_args()

    base_cells, base_ports, base_nets = read_def(arguments.base)
    eco_cells, eco_ports, eco_nets = read_def(arguments.eco)
    if not base_cells or not base_nets:
        print(f"ECO NULL FAIL: no cells or no nets read from {arguments.base}")
        return 1

    cell_differences = []
    for name in sorted(set(base_cells) | set(eco_cells)):
        before = base_cells.get(name)
        after = eco_cells.get(name)
        if before == after:
            continue
        if before is None:
            cell_differences.append(f"cell {name} {after[0]} only in the ECO")
        elif after is None:
            cell_differences.append(f"cell {name} {before[0]} only in the base")
        elif before[0] != after[0]:
            cell_differences.append(f"cell {name} resized from {before[0]} to {after[0]}")
        else:
            cell_differences.append(f"cell {name} moved from {before[1]} to {after[1]}")

    port_differences = [f"port {name} differs" for name in sorted(set(base_ports) | set(eco_ports))
                        if base_ports.get(name) != eco_ports.get(name)]

    net_differences = []
    for key in sorted(set(base_nets) | set(eco_nets)):
        section, name = key
        kind = "special net" if section == "SPECIALNETS" else "net"
        before = base_nets.get(key)
        after = eco_nets.get(key)
        if before == after:
            continue
        if before is None or after is None:
            net_differences.append(f"{kind} {name} only in the {'ECO' if before is None else 'base'}")
            continue
        if before[0] != after[0]:
            gone = sorted(set(before[0]) - set(after[0]))
            new = sorted(set(after[0]) - set(before[0]))
            net_differences.append(f"{kind} {name} joins {' '.join(map(' '.join, new)) or 'nothing new'}"
                                   f" and leaves {' '.join(map(' '.join, gone)) or 'nothing'}")
        if before[1] != after[1]:
            gone = sum((before[1] - after[1]).values())
            new = sum((after[1] - before[1]).values())
            net_differences.append(f"{kind} {name} wires: {gone} segments only in the base, {new} only in the ECO")
        if before[2] != after[2]:
            net_differences.append(f"{kind} {name} properties {before[2]} against {after[2]}")

    print(f"base {arguments.base}: {len(base_cells)} cells, {len(base_ports)} ports, {len(base_nets)} nets")
    print(f"ECO  {arguments.eco}: {len(eco_cells)} cells, {len(eco_ports)} ports, {len(eco_nets)} nets")
    differences = cell_differences + port_differences + net_differences
    for difference in differences[:100]:
        print(f"MISS  {difference}")
    if differences:
        print(f"ECO NULL FAIL: {len(cell_differences)} cells, {len(port_differences)} ports and {len(net_differences)} nets"
              f" differ, first {'; '.join(differences[:arguments.shown])}")
        return 1
    print(f"ECO NULL PASS: {len(base_cells)} cells, {len(base_ports)} ports and {len(base_nets)} nets equal in master,"
          f" place, connections and wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
