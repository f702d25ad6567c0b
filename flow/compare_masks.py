#!/usr/bin/env python3
"""Compare two GDS files of one block mask by mask.

Every cell below the top must be drawn alike in both, and the top must place the same cells in the same places.
Shapes drawn in the top itself (wires, vias, pins) may differ only on the layers given with --changing.
"""

import argparse
import collections
import sys

import klayout.db as kdb

LAYER_NAMES = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4",
    67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}


def layer_name(info):
    return LAYER_NAMES.get(info.layer, f"layer {info.layer}")


def shapes_by_layer(layout, cell):
    shapes = collections.defaultdict(collections.Counter)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes[(info.layer, info.datatype)][str(shape)] += 1
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--changing", nargs="*", default=[], help="layers whose top-level shapes may differ")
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
    if set(base_cells) != set(changed_cells):
        misses.append(f"cells differ: {sorted(set(base_cells) ^ set(changed_cells))[:5]}")
    drawn_alike = 0
    for name in sorted(set(base_cells) & set(changed_cells)):
        base_shapes = shapes_by_layer(base, base_cells[name])
        changed_shapes = shapes_by_layer(changed, changed_cells[name])
        if base_shapes != changed_shapes:
            misses.append(f"cell {name} is drawn differently")
        else:
            drawn_alike += 1
    print(f"{drawn_alike} cells below the top drawn alike")

    # Placements in the top: cells, and the router's vias, which the GDS holds as cells of their own and which
    # count here as shapes on each layer that they draw.
    def placements(layout, top, shapes):
        cells = collections.Counter()
        for instance in top.each_inst():
            cell = layout.cell(instance.cell_index)
            placement = (cell.name, str(instance.dcplx_trans))
            if cell.name.startswith("VIA"):
                for index in layout.layer_indexes():
                    if not cell.shapes(index).is_empty():
                        info = layout.get_info(index)
                        shapes[(info.layer, info.datatype)][str(placement)] += 1
            else:
                cells[placement] += 1
        return cells
    base_shapes = shapes_by_layer(base, base_top)
    changed_shapes = shapes_by_layer(changed, changed_top)
    base_placements = placements(base, base_top, base_shapes)
    changed_placements = placements(changed, changed_top, changed_shapes)
    moved = (base_placements - changed_placements) + (changed_placements - base_placements)
    if moved:
        misses.append(f"{sum(moved.values())} cell placements differ, such as {next(iter(moved))}")
    print(f"{sum(base_placements.values())} cell placements in the top, {sum(moved.values())} differ")

    # shapes and vias in the top, layer by layer
    layer_changes = collections.Counter()
    for key in sorted(set(base_shapes) | set(changed_shapes)):
        gone = base_shapes[key] - changed_shapes[key]
        new = changed_shapes[key] - base_shapes[key]
        name = layer_name(kdb.LayerInfo(*key))
        if gone or new:
            layer_changes[name] += sum(gone.values()) + sum(new.values())
            print(f"{name:10s} {key[0]}/{key[1]}: {sum(gone.values())} shapes gone, {sum(new.values())} new")
    for name, count in sorted(layer_changes.items()):
        if name not in args.changing:
            misses.append(f"{name} changed ({count} shapes) but is not a changing layer")
    unchanged = sorted(set(args.changing) - set(layer_changes))
    if unchanged:
        print(f"given as changing but unchanged: {' '.join(unchanged)}")

    for miss in misses:
        print(f"MISS  {miss}")
    if misses:
        print("MASK COMPARE FAIL")
        return 1
    print(f"MASK COMPARE PASS: top-level shapes differ on {' '.join(sorted(layer_changes)) or 'no layer'} alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
