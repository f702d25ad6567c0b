"""Picture of the final layout with the spare cells, free and used, and the revision cells marked.

usage: spare_picture.py GDS SPARE_LIST DEF IMAGE
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

# outline, macros, Metal2 wiring, spare cells and revision cells, each drawn on a layer of its own
SHOWN = {
    (10, 0): ("Metal2", 0xd8d8d8),
}
OUTLINE_LAYER = (1002, 0)
MACRO_LAYER = (1003, 0)
SPARE_LAYER = (1000, 0)
REVISION_LAYER = (1001, 0)
USED_LAYER = (1004, 0)
MARK_UM = 16.0


def revision_cells(def_path):
    """Places of the revision cells, from the final DEF's component section."""
    units = 1000
    places = []
    pattern = re.compile(r"^\s*-\s+(\S*u_revision_bit\S*)\s+\S+\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match:
                places.append((int(match.group(2)) / units, int(match.group(3)) / units))
    return places


def main():
    gds_path, spare_path, def_path, image_path = sys.argv[1:5]
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()

    spares = []
    used = []
    with open(spare_path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            place = (float(fields[2]), float(fields[3]))
            (used if fields[-1] == "used" else spares).append(place)
    revisions = revision_cells(def_path)
    if not spares or len(revisions) != 16:
        sys.exit(f"found {len(spares)} spare cells and {len(revisions)} revision cells")

    outline = layout.layer(*OUTLINE_LAYER)
    top.shapes(outline).insert(top.dbbox())
    macros = layout.layer(*MACRO_LAYER)
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_IHPSG13"):
            top.shapes(macros).insert(instance.dbbox())

    for layer, places in ((SPARE_LAYER, spares), (REVISION_LAYER, revisions), (USED_LAYER, used)):
        index = layout.layer(*layer)
        for x, y in places:
            half = MARK_UM / 2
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
    entries[SPARE_LAYER] = ("spare cells", 0xd01010)
    entries[REVISION_LAYER] = ("revision cells", 0x1040e0)
    entries[USED_LAYER] = ("used spare cells", 0x101010)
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
