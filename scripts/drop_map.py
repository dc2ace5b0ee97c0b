#!/usr/bin/env python3
"""Picture of the static drop at the cells' supply pins: VDD above, VSS below, on a scale up to the drop limit."""

import os
import re
import struct
import sys
import zlib

import numpy

# um of the die per cell of the map, two rows high, and pixels per cell
STEP = 7.56
ZOOM = 2
GAP = 12
BAR = 16
TICK = 5
BACKGROUND = (48, 48, 48)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
OVER = (255, 0, 255)

# The scale ends at the specification's limit per rail, 3% of the supply, so that the maps of every
# layout compare. A drop over the limit is drawn magenta, which the scale itself never reaches.
LIMIT_SHARE = 0.03
OVER_WIDTH = 64

# 5 x 7 glyphs, one number per row, most significant bit on the left
GLYPHS = {
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E),
    "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F),
    "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02),
    "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E),
    "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E),
    "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    ".": (0x00, 0x00, 0x00, 0x00, 0x00, 0x0C, 0x0C),
    "m": (0x00, 0x00, 0x1A, 0x15, 0x15, 0x11, 0x11),
    "V": (0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "D": (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E),
    "%": (0x18, 0x19, 0x02, 0x04, 0x08, 0x13, 0x03),
    "e": (0x00, 0x00, 0x0E, 0x11, 0x1F, 0x10, 0x0E),
    "i": (0x04, 0x00, 0x0C, 0x04, 0x04, 0x04, 0x0E),
    "l": (0x0C, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "o": (0x00, 0x00, 0x0E, 0x11, 0x11, 0x11, 0x0E),
    "r": (0x00, 0x00, 0x16, 0x19, 0x10, 0x10, 0x10),
    "t": (0x08, 0x08, 0x1C, 0x08, 0x08, 0x09, 0x06),
    "v": (0x00, 0x00, 0x11, 0x11, 0x11, 0x0A, 0x04),
    " ": (0x00,) * 7,
}
TEXT_ZOOM = 2
TEXT_HEIGHT = 7 * TEXT_ZOOM
MARGIN = 8


def text_width(text):
    return (6 * len(text) - 1) * TEXT_ZOOM


def draw_text(image, text, x, y):
    """Black text with its top left corner at pixel (x, y)."""
    for index, char in enumerate(text):
        rows = GLYPHS[char]
        bits = numpy.array([[(row >> (4 - column)) & 1 for column in range(5)] for row in rows], dtype=bool)
        bits = bits.repeat(TEXT_ZOOM, axis=0).repeat(TEXT_ZOOM, axis=1)
        left = x + 6 * TEXT_ZOOM * index
        image[y:y + bits.shape[0], left:left + bits.shape[1]][bits] = BLACK


def read_drops(path, volts):
    points = []
    try:
        with open(path) as file:
            next(file, None)
            for number, line in enumerate(file, 2):
                fields = line.strip().split(",")
                try:
                    points.append((float(fields[3]), float(fields[4]), abs(float(fields[5]) - volts)))
                except (IndexError, ValueError):
                    sys.exit("drop_map: line %d of %s is not a pin voltage" % (number, path))
    except OSError as error:
        sys.exit("drop_map: cannot read %s (%s)" % (path, error.strerror))
    if not points:
        sys.exit("drop_map: no pin voltages in %s" % path)
    return numpy.array(points)


def colours(values):
    """Blue through green and yellow to red, for values from 0 to 1, and magenta above 1."""
    clipped = numpy.clip(values, 0.0, 1.0)
    red = numpy.clip(2.0 * clipped - 0.5, 0.0, 1.0)
    green = numpy.clip(1.5 - numpy.abs(3.0 * clipped - 1.5), 0.0, 1.0)
    blue = numpy.clip(1.0 - 2.0 * clipped, 0.0, 1.0)
    image = (numpy.stack([red, green, blue], axis=-1) * 255).astype(numpy.uint8)
    image[values > 1.0] = OVER
    return image


def panel(points, width, height, limit):
    columns, rows = int(width / STEP) + 1, int(height / STEP) + 1
    worst = numpy.full((rows, columns), -1.0)
    x = numpy.minimum((points[:, 0] / STEP).astype(int), columns - 1)
    y = numpy.minimum((points[:, 1] / STEP).astype(int), rows - 1)
    numpy.maximum.at(worst, (rows - 1 - y, x), points[:, 2])
    image = colours(worst / limit)
    image[worst < 0] = BACKGROUND
    return image.repeat(ZOOM, axis=0).repeat(ZOOM, axis=1)


def picture(top, bottom, limit_mv, limit_label):
    """Both panels with their net names on the left, and below them the scale in mV up to the limit, with
    the colour of a drop over it."""
    panel_height, panel_width = top.shape[:2]
    left = MARGIN + text_width("VDD") + MARGIN
    bar_top = 2 * panel_height + 2 * GAP
    labels_top = bar_top + BAR + TICK + 3
    height = labels_top + 2 * (TEXT_HEIGHT + 3) + MARGIN
    image = numpy.full((height, left + panel_width + MARGIN, 3), WHITE, dtype=numpy.uint8)

    # Panels
    for row, (name, data) in enumerate((("VDD", top), ("VSS", bottom))):
        y = row * (panel_height + GAP)
        image[y:y + panel_height, left:left + panel_width] = data
        draw_text(image, name, MARGIN, y + (panel_height - TEXT_HEIGHT) // 2)

    # Scale from 0 to the limit in quarters, then a gap and the colour of a drop over the limit
    bar_width = panel_width - OVER_WIDTH - GAP
    image[bar_top:bar_top + BAR, left:left + bar_width] = colours(numpy.linspace(0.0, 1.0, bar_width))
    image[bar_top:bar_top + BAR, left + bar_width + GAP:left + panel_width] = OVER
    for step in range(5):
        x = left + round(step * (bar_width - 1) / 4)
        image[bar_top + BAR:bar_top + BAR + TICK, x - 1:x + 1] = BLACK
        label = "%g" % (limit_mv * step / 4)
        draw_text(image, label, x - (text_width(label) if step == 4 else text_width(label) // 2), labels_top)
    draw_text(image, "mV", MARGIN, bar_top + (BAR - TEXT_HEIGHT) // 2)

    # The limit: a mark through the bar's end and its name under the figure
    limit_x = left + bar_width - 1
    image[bar_top - TICK:bar_top + BAR + TICK, limit_x - 1:limit_x + 2] = BLACK
    draw_text(image, limit_label, limit_x - text_width(limit_label) + TEXT_ZOOM, labels_top + TEXT_HEIGHT + 3)
    over_x = left + bar_width + GAP
    draw_text(image, "over", over_x + (OVER_WIDTH - text_width("over")) // 2, labels_top)
    return image


def write_png(path, image):
    rows = b"".join(b"\x00" + row.tobytes() for row in image)
    height, width = image.shape[:2]

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def die_size(path):
    """Width and height of the die in um, from the head of a DEF."""
    units = None
    with open(path) as file:
        for line in file:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", line)
            if match and units:
                return int(match.group(1)) / units, int(match.group(2)) / units
    sys.exit("drop_map: no die area in %s" % path)


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: drop_map.py VDD.csv VSS.csv SUPPLY_V LAYOUT.def OUT.png")
    try:
        supply = float(sys.argv[3])
    except ValueError:
        supply = 0.0
    if supply <= 0:
        sys.exit("drop_map: the supply must be a voltage above 0 V, not %s" % sys.argv[3])
    vdd = read_drops(sys.argv[1], supply)
    vss = read_drops(sys.argv[2], 0.0)
    width, height = die_size(sys.argv[4])
    limit = LIMIT_SHARE * supply
    limit_mv = limit * 1e3
    image = picture(panel(vdd, width, height, limit), panel(vss, width, height, limit), limit_mv,
                    "%g%% limit" % (100 * LIMIT_SHARE))
    write_png(sys.argv[5], image)
    over = [int((drops[:, 2] > limit).sum()) for drops in (vdd, vss)]
    print("Drop map %s: VDD above, VSS below, from blue at 0 to red at the limit of %g mV (%g%% of %g V), "
          "magenta over it; worst VDD %.2f mV, VSS %.2f mV; pins over the limit VDD %d, VSS %d; grey has no cell pin"
          % (os.path.basename(sys.argv[5]), limit_mv, 100 * LIMIT_SHARE, supply, vdd[:, 2].max() * 1e3,
             vss[:, 2].max() * 1e3, over[0], over[1]))


if __name__ == "__main__":
    main()
