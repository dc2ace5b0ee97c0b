#!/usr/bin/env python3
"""Picture of the static drop at the cells' supply pins: VDD above, VSS below, one fixed scale in mV."""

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

# One scale for every layout, so that the maps of two releases compare. A drop above full scale is
# drawn red.
FULL_SCALE_MV = 240.0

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
    """Blue through green and yellow to red, for values from 0 to 1."""
    values = numpy.clip(values, 0.0, 1.0)
    red = numpy.clip(2.0 * values - 0.5, 0.0, 1.0)
    green = numpy.clip(1.5 - numpy.abs(3.0 * values - 1.5), 0.0, 1.0)
    blue = numpy.clip(1.0 - 2.0 * values, 0.0, 1.0)
    return (numpy.stack([red, green, blue], axis=-1) * 255).astype(numpy.uint8)


def panel(points, width, height, scale):
    columns, rows = int(width / STEP) + 1, int(height / STEP) + 1
    worst = numpy.full((rows, columns), -1.0)
    x = numpy.minimum((points[:, 0] / STEP).astype(int), columns - 1)
    y = numpy.minimum((points[:, 1] / STEP).astype(int), rows - 1)
    numpy.maximum.at(worst, (rows - 1 - y, x), points[:, 2])
    image = colours(worst / scale)
    image[worst < 0] = BACKGROUND
    return image.repeat(ZOOM, axis=0).repeat(ZOOM, axis=1)


def picture(top, bottom, full_scale_mv):
    """Both panels with their net names on the left, and the colour bar below with ticks in mV."""
    panel_height, panel_width = top.shape[:2]
    left = MARGIN + text_width("VDD") + MARGIN
    right = MARGIN + text_width("mV") + MARGIN
    bar_top = 2 * panel_height + 2 * GAP
    height = bar_top + BAR + TICK + 3 + TEXT_HEIGHT + MARGIN
    image = numpy.full((height, left + panel_width + right, 3), WHITE, dtype=numpy.uint8)

    # Panels
    for row, (name, data) in enumerate((("VDD", top), ("VSS", bottom))):
        y = row * (panel_height + GAP)
        image[y:y + panel_height, left:left + panel_width] = data
        draw_text(image, name, MARGIN, y + (panel_height - TEXT_HEIGHT) // 2)

    # Colour bar and its ticks, four steps of a quarter of full scale
    image[bar_top:bar_top + BAR, left:left + panel_width] = colours(numpy.linspace(0.0, 1.0, panel_width))
    for step in range(5):
        x = left + round(step * (panel_width - 1) / 4)
        image[bar_top + BAR:bar_top + BAR + TICK, x - 1:x + 1] = BLACK
        label = "%g" % (full_scale_mv * step / 4)
        draw_text(image, label, x - text_width(label) // 2, bar_top + BAR + TICK + 3)
    draw_text(image, "mV", left + panel_width + MARGIN, bar_top + (BAR - TEXT_HEIGHT) // 2)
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
    if len(sys.argv) not in (6, 7):
        sys.exit("usage: drop_map.py VDD.csv VSS.csv SUPPLY_V LAYOUT.def OUT.png [FULL_SCALE_MV]")
    full_scale_mv = float(sys.argv[6]) if len(sys.argv) == 7 else FULL_SCALE_MV
    if full_scale_mv <= 0:
        sys.exit("drop_map: full scale must be above 0 mV")
    vdd = read_drops(sys.argv[1], float(sys.argv[3]))
    vss = read_drops(sys.argv[2], 0.0)
    width, height = die_size(sys.argv[4])
    scale = full_scale_mv * 1e-3
    image = picture(panel(vdd, width, height, scale), panel(vss, width, height, scale), full_scale_mv)
    write_png(sys.argv[5], image)
    print("Drop map %s: VDD above, VSS below, from blue at 0 to red at %g mV and above; worst VDD %.2f mV, "
          "VSS %.2f mV; grey has no cell pin"
          % (os.path.basename(sys.argv[5]), full_scale_mv, vdd[:, 2].max() * 1e3, vss[:, 2].max() * 1e3))


if __name__ == "__main__":
    main()
