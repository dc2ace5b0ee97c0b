#!/usr/bin/env python3
"""Picture of the placed block with its spare cells marked over the other cells, drawn by KLayout."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

import units

CELLS = 0xc7c7c7
SPARES = 0xd62728
GATES = 0x1f77b4
USED = 0x2ca02c
OUTLINE = 0x000000
WIDTH_PIXELS = 1400
# A group is one row 35 um long, a few pixels across the die, so each is marked by a square this wide
MARK = 24.0
SOLID = 0
HOLLOW = 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="placed or final DEF")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("lef", nargs="+", help="LEF of the cells and macros")
    parser.add_argument("--used", help="list of the spare cells that an ECO used, marked apart")
    options = parser.parse_args()

    used = set()
    if options.used:
        with open(options.used) as file:
            used = {line.split("#")[0].strip() for line in file} - {""}

    sizes, outputs = units.read_lefs(options.lef)
    design = units.read_def(options.layout)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("msr_top")
    cells = layout.layer(1, 0)
    spares = layout.layer(2, 0)
    gates = layout.layer(3, 0)
    taken = layout.layer(4, 0)
    outline = layout.layer(100, 0)

    # Cells grey, macros as outlines; spare groups and spare clock gates marked where they stand
    counts = {"cells": 0, "spare cells": 0, "spare clock gates": 0, "used": 0}
    for name, master in design.master.items():
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap") or name not in design.place:
            continue
        if master not in sizes:
            sys.exit("spare_picture: no LEF for " + master)
        x, y, orientation = design.place[name]
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith("RM_"):
            top.shapes(outline).insert(box)
        elif name.startswith("spare_gate_"):
            top.shapes(gates).insert(db.DBox(x - MARK, y - MARK, x + MARK, y + MARK))
            counts["spare clock gates"] += master == "sg13g2_slgcp_1"
        elif name.startswith("spare_") and name.replace("\\", "") in used:
            top.shapes(taken).insert(db.DBox(x - MARK, y - MARK, x + MARK, y + MARK))
            counts["used"] += 1
        elif name.startswith("spare_"):
            top.shapes(spares).insert(db.DBox(x - MARK / 2, y - MARK / 2, x + MARK / 2, y + MARK / 2))
            counts["spare cells"] += 1
        else:
            top.shapes(cells).insert(box)
            counts["cells"] += 1
    if not counts["spare cells"]:
        sys.exit("spare_picture: no spare cell in " + options.layout)
    if counts["used"] != len(used):
        sys.exit("spare_picture: %d of the %d used spares listed are in %s" % (counts["used"], len(used), options.layout))
    left, bottom, right, die_top = design.die
    top.shapes(outline).insert(db.DBox(left, bottom, right, die_top))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, colour in ((cells, CELLS), (spares, SPARES), (gates, GATES), (taken, USED), (outline, OUTLINE)):
        info = layout.get_info(index)
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d@1" % (info.layer, info.datatype)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = HOLLOW if index == outline else SOLID
        node.width = 2 if index == outline else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    extent = top.dbbox()
    margin = 0.02 * extent.width()
    view.zoom_box(extent.enlarged(margin, margin))
    view.save_image(options.image, WIDTH_PIXELS, int(WIDTH_PIXELS * extent.height() / extent.width()))
    print("spare_picture: %(cells)d cells, %(spare cells)d spare cells (red), %(spare clock gates)d spare clock "
          "gates (blue), %(used)d spare cells used by an ECO (green)," % counts, "wrote", options.image)


if __name__ == "__main__":
    main()
