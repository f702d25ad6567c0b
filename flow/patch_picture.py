"""Picture of the patched layout with the cells that the patch added and removed marked.

usage: patch_picture.py GDS BASE_DEF PATCHED_DEF IMAGE
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

SHOWN = {
    (10, 0): ("Metal2", 0xd8d8d8),
}
OUTLINE_LAYER = (1002, 0)
MACRO_LAYER = (1003, 0)
ADDED_LAYER = (1000, 0)
REMOVED_LAYER = (1001, 0)
MARK_UM = 6.0


def components(def_path):
    """places of the cells in a DEF's component section, fill left out"""
    units = 1000
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match and not match.group(1).startswith("FILLER_"):
                places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def main():
    gds_path, base_def, patched_def, image_path = sys.argv[1:5]
    base = components(base_def)
    patched = components(patched_def)
    added = [place for name, place in patched.items() if name not in base]
    removed = [place for name, place in base.items() if name not in patched]
    if not added:
        sys.exit(f"{patched_def} adds no cell to {base_def}")
    print(f"{len(added)} cells added and {len(removed)} removed, fill apart")

    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    top.shapes(layout.layer(*OUTLINE_LAYER)).insert(top.dbbox())
    macros = layout.layer(*MACRO_LAYER)
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_IHPSG13"):
            top.shapes(macros).insert(instance.dbbox())
    half = MARK_UM / 2
    for layer, places in ((REMOVED_LAYER, removed), (ADDED_LAYER, added)):
        index = layout.layer(*layer)
        for x, y in places:
            top.shapes(index).insert(db.DBox(x - half, y - half, x + half, y + half))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    cellview = view.cellview(view.create_layout(False))
    view.active_cellview().layout().assign(layout)
    view.select_cell(view.active_cellview().layout().top_cell().cell_index(), 0)
    view.max_hier()

    entries = dict(SHOWN)
    entries[OUTLINE_LAYER] = ("outline", 0x404040)
    entries[MACRO_LAYER] = ("macros", 0x9fd89f)
    entries[REMOVED_LAYER] = ("cells removed", 0x1040e0)
    entries[ADDED_LAYER] = ("cells added", 0xd01010)
    for info in layout.layer_infos():
        key = (info.layer, info.datatype)
        if key not in entries:
            continue
        name, color = entries[key]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.name = name
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 1 if key == OUTLINE_LAYER else 0
        view.insert_layer(view.end_layers(), properties)
    del cellview
    view.zoom_fit()
    view.save_image(image_path, 1024, 768)


if __name__ == "__main__":
    main()
