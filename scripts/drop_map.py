#!/usr/bin/env python3
"""Picture of the static drop at the cells' supply pins: VDD above, VSS below, one colour scale."""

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
BACKGROUND = (48, 48, 48)


def read_drops(path, volts):
    points = []
    with open(path) as file:
        next(file)
        for line in file:
            fields = line.strip().split(",")
            points.append((float(fields[3]), float(fields[4]), abs(float(fields[5]) - volts)))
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
    vdd = read_drops(sys.argv[1], float(sys.argv[3]))
    vss = read_drops(sys.argv[2], 0.0)
    width, height = die_size(sys.argv[4])
    scale = max(vdd[:, 2].max(), vss[:, 2].max())
    top = panel(vdd, width, height, scale)
    bottom = panel(vss, width, height, scale)
    bar = colours(numpy.linspace(0.0, 1.0, top.shape[1]))[numpy.newaxis, :, :].repeat(BAR, axis=0)
    space = numpy.full((GAP, top.shape[1], 3), 255, dtype=numpy.uint8)
    write_png(sys.argv[5], numpy.concatenate([top, space, bottom, space, bar]))
    print("Drop map %s: VDD above, VSS below, from blue at 0 to red at %.1f mV; grey has no cell pin"
          % (os.path.basename(sys.argv[5]), scale * 1e3))


if __name__ == "__main__":
    main()
