#!/usr/bin/env python3
"""Compare the GDS of a patched layout with the GDS of its base, mask by mask, and name the layers that changed.

Every cell below the top must be drawn alike in both. Placements in the top are sorted into fill and logic, and
the logic placements added and removed must be exactly the cells that the patch report counts. Each layer then
changed either through the placements (the layers that the added and removed cells draw) or through the top's own
wires and vias.
"""

import argparse
import collections
import os
import re
import sys

import klayout.db as kdb

FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")


def layer_names():
    """layer names from the kit's layer properties, by layer and datatype"""
    path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    names = {}
    text = open(path).read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)[^<]*</source>", text):
        layer, datatype = (int(value) for value in source.split("/"))
        names[(layer, datatype)] = name
    return names


NAMES = layer_names()


def layer_name(key):
    return NAMES.get(key, f"{key[0]}/{key[1]}")


def shapes_by_layer(layout, cell):
    shapes = collections.defaultdict(collections.Counter)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes[(info.layer, info.datatype)][str(shape)] += 1
    return shapes


def drawn_layers(layout, cell):
    """layers that a cell draws, its own cells included"""
    layers = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    return layers


def placements(layout, top, shapes):
    """cell placements in the top; the router's vias count as shapes on each layer that they draw"""
    cells = collections.Counter()
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        placement = (cell.name, str(instance.dcplx_trans))
        if cell.name.startswith("VIA") or cell.name.startswith("via"):
            for key in drawn_layers(layout, cell):
                shapes[key][str(placement)] += 1
        else:
            cells[placement] += 1
    return cells


def all_layers(layout):
    layers = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))
    return layers


def report_counts(path):
    with open(path) as report:
        for line in report:
            match = re.match(r"# cells apart from fill: (\d+) added, (\d+) removed", line)
            if match:
                return int(match.group(1)), int(match.group(2))
    sys.exit(f"MASK COMPARE FAIL: {path} gives no count of cells added and removed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--report", required=True, help="the patch report, with the cells added and removed")
    args = parser.parse_args()

    layouts = []
    for path in (args.base, args.changed):
        layout = kdb.Layout()
        layout.read(path)
        layouts.append(layout)
    base, changed = layouts
    misses = []

    # cells below the top
    base_top = base.top_cell()
    changed_top = changed.top_cell()
    base_cells = {cell.name: cell for cell in base.each_cell() if cell.cell_index() != base_top.cell_index()}
    changed_cells = {cell.name: cell for cell in changed.each_cell() if cell.cell_index() != changed_top.cell_index()}
    drawn_alike = 0
    for name in sorted(set(base_cells) & set(changed_cells)):
        if shapes_by_layer(base, base_cells[name]) != shapes_by_layer(changed, changed_cells[name]):
            misses.append(f"cell {name} is drawn differently")
        else:
            drawn_alike += 1
    print(f"{drawn_alike} cells below the top drawn alike, {len(set(changed_cells) - set(base_cells))} cells new "
          f"({' '.join(sorted(n for n in set(changed_cells) - set(base_cells) if not n.lower().startswith('via'))) or 'none'})")

    # placements in the top
    base_shapes = shapes_by_layer(base, base_top)
    changed_shapes = shapes_by_layer(changed, changed_top)
    base_placements = placements(base, base_top, base_shapes)
    changed_placements = placements(changed, changed_top, changed_shapes)
    removed = base_placements - changed_placements
    added = changed_placements - base_placements
    count = collections.Counter()
    placement_layers = set()
    for kind, difference, layout in (("removed", removed, base), ("added", added, changed)):
        for (name, _), number in difference.items():
            count[(kind, "fill" if FILL.match(name) else "logic")] += number
            placement_layers |= drawn_layers(layout, layout.cell(name))
    print(f"{sum(base_placements.values())} cell placements in the base; logic {count[('added', 'logic')]} added, "
          f"{count[('removed', 'logic')]} removed; fill {count[('added', 'fill')]} added, {count[('removed', 'fill')]} removed")
    # A cell that the patch removes and one that it adds of the same kind in the same place leave the masks alike,
    # so the placements may show fewer changes than the report, by the same number on both sides.
    expected_added, expected_removed = report_counts(args.report)
    in_place = expected_added - count[("added", "logic")]
    if in_place < 0 or expected_removed - count[("removed", "logic")] != in_place:
        misses.append(f"logic placements {count[('added', 'logic')]} added and {count[('removed', 'logic')]} removed, "
                      f"the patch report gives {expected_added} and {expected_removed}")
    else:
        print(f"the patch report gives {expected_added} added and {expected_removed} removed, {in_place} of each in place")

    # shapes and vias drawn in the top, layer by layer
    wire_layers = set()
    for key in sorted(set(base_shapes) | set(changed_shapes)):
        gone = sum((base_shapes[key] - changed_shapes[key]).values())
        new = sum((changed_shapes[key] - base_shapes[key]).values())
        if gone or new:
            wire_layers.add(key)
            print(f"top {layer_name(key):22s} {key[0]}/{key[1]}: {gone} shapes gone, {new} new")

    print("layers changed through placements: " + " ".join(sorted(layer_name(key) for key in placement_layers)))
    print("layers changed through wires and vias: " + " ".join(sorted(layer_name(key) for key in wire_layers)))
    unchanged = sorted(layer_name(key) for key in (all_layers(base) | all_layers(changed)) - placement_layers - wire_layers)
    print("layers unchanged: " + " ".join(unchanged))

    for miss in misses:
        print(f"MISS  {miss}")
    if misses:
        print("MASK COMPARE FAIL")
        return 1
    print(f"MASK COMPARE PASS: {len(placement_layers | wire_layers)} layers changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
