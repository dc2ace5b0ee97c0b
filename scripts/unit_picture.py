#!/usr/bin/env python3
"""Picture of the placed block with its cells coloured by unit, drawn by KLayout."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

import units

COLOURS = {
    "beam lanes": 0xd62728,
    "correlators": 0xff9896,
    "weight banks": 0x8c564b,
    "capture and broadcast": 0xe377c2,
    "history writer and slicers": 0x1f77b4,
    "candidate manager": 0x2ca02c,
    "CRC unit": 0xbcbd22,
    "merge and output": 0xff7f0e,
    "CSR and APB bridge": 0x9467bd,
    "clock tree": 0x404040,
    "scan control trees": 0xa0a0a0,
    units.UNASSIGNED: 0xc7c7c7,
}
OUTLINE = 0x000000
LEGEND_TEXT = 60.0
# KLayout's third built-in font, the one drawn to the text's own size. The viewer marks each text's
# origin with a dot, so every origin sits on a line or square of the picture and the text starts with spaces.
STROKE_FONT = 2
WIDTH_PIXELS = 1400
SOLID = 0
HOLLOW = 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="placed or final DEF")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("lef", nargs="+", help="LEF of the cells and macros")
    options = parser.parse_args()

    sizes, outputs = units.read_lefs(options.lef)
    design = units.read_def(options.layout)
    groups = units.attribute(design, outputs)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("msr_top")
    layers = {group: layout.layer(index, 0) for index, group in enumerate(COLOURS)}
    outline = layout.layer(100, 0)
    labels = layout.layer(101, 0)

    # Cells by group, macros as outlines with their names
    drawn = dict.fromkeys(COLOURS, 0)
    macros = []
    for name, master in design.master.items():
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap") or name not in design.place:
            continue
        if master not in sizes:
            sys.exit("unit_picture: no LEF for " + master)
        x, y, orientation = design.place[name]
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith("RM_"):
            macros.append((name, box))
            continue
        top.shapes(layers[groups[name]]).insert(box)
        drawn[groups[name]] += 1
    if not macros or not sum(drawn.values()):
        sys.exit("unit_picture: no placed cells or macros in " + options.layout)
    for name, box in macros:
        top.shapes(outline).insert(box)
        top.shapes(labels).insert(db.DText(" " + name.split(".")[0], db.DTrans(db.DVector(box.left, box.top - 60)),
                                           0.8 * LEGEND_TEXT, STROKE_FONT))
    left, bottom, right, die_top = design.die
    top.shapes(outline).insert(db.DBox(left, bottom, right, die_top))

    # Legend east of the die, one line per group that has cells
    x = right + 80
    y = die_top - LEGEND_TEXT
    legend_right = x
    for group in COLOURS:
        if not drawn[group]:
            continue
        legend_right = max(legend_right, x + (2.0 + 0.7 * len(group)) * LEGEND_TEXT)
        top.shapes(layers[group]).insert(db.DBox(x, y, x + LEGEND_TEXT, y + LEGEND_TEXT))
        top.shapes(labels).insert(db.DText("  " + group, db.DTrans(db.DVector(x + 0.5 * LEGEND_TEXT, y + 0.15 * LEGEND_TEXT)),
                                           LEGEND_TEXT, STROKE_FONT))
        y -= 1.6 * LEGEND_TEXT
        print("unit_picture: %-28s %6d cells" % (group, drawn[group]))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.clear_layers()
    for group, colour in list(COLOURS.items()) + [("outline", OUTLINE), ("labels", OUTLINE)]:
        index = {"outline": outline, "labels": labels}.get(group, layers.get(group))
        info = layout.get_info(index)
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d@1" % (info.layer, info.datatype)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = HOLLOW if group == "outline" else SOLID
        node.width = 2 if group in ("outline", "labels") else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    # Texts have no extent of their own, so the legend's width is estimated from its longest line
    extent = top.dbbox() + db.DPoint(legend_right, die_top)
    margin = 0.02 * extent.width()
    view.zoom_box(extent.enlarged(margin, margin))
    height = int(WIDTH_PIXELS * extent.height() / extent.width())
    view.save_image(options.image, WIDTH_PIXELS, height)
    print("unit_picture: %d macros outlined, wrote %s" % (len(macros), options.image))


if __name__ == "__main__":
    main()
