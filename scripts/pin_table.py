#!/usr/bin/env python3
"""Pin and supply tables of the final layout, for the integration notes."""

import argparse
import collections
import re
import sys

SIDES = ("north", "east", "south", "west")


def read(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nPINS"):text.index("\nEND PINS")]
    pins = []
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0].replace("\\[", "[").replace("\\]", "]")
        direction = re.search(r"DIRECTION (\w+)", block).group(1)
        use = re.search(r"USE (\w+)", block).group(1)
        shapes = re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        origin = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if not shapes or not origin:
            sys.exit("pin_table: pin %s has no placed shape" % name)
        x0, y0 = int(origin.group(1)) / units, int(origin.group(2)) / units
        boxes = [(layer, x0 + int(a) / units, y0 + int(b) / units, x0 + int(c) / units, y0 + int(d) / units)
                 for layer, a, b, c, d in shapes]
        pins.append((name, direction, use, boxes))
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    masters = {match.group(1): match.group(2) for match in re.finditer(r"^\s*- (\S+) (\S+)", section, re.M)}
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    cells = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]* \))*)", section, re.M):
        pairs = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        for instance, pin in pairs:
            if instance == "PIN":
                cells[pin.replace("\\[", "[").replace("\\]", "]")] = [masters[other] for other, _ in pairs
                                                                        if other != "PIN"]
    return die, pins, cells


def side_of(box, die):
    _, x1, y1, x2, y2 = box
    gaps = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
    side = min(gaps, key=gaps.get)
    if gaps[side] > 0.01:
        sys.exit("pin_table: a pin shape at (%.2f, %.2f) is not on the die edge" % (x1, y1))
    return side


def bit_ranges(bits):
    """[7, 6, 5, 3] as '7:5, 3'."""
    bits = sorted(bits, reverse=True)
    ranges = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous - 1:
            previous = bit
            continue
        ranges.append("%d:%d" % (start, previous) if start != previous else "%d" % start)
        if bit is not None:
            start = previous = bit
    return ", ".join(ranges)


def summary(masters):
    if not masters:
        return "none"
    counts = collections.Counter(masters)
    return ", ".join(master if len(counts) == 1 and count == 1 else "%s (%d)" % (master, count)
                     for master, count in sorted(counts.items(), key=lambda item: -item[1]))


def list_table(title, header, rows):
    lines = [".. list-table:: " + title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines += ["     - " + cell if cell else "     -" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="run that built the layout")
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("out", help="reStructuredText tables to write")
    options = parser.parse_args()
    die, pins, cells = read(options.layout)

    # Signal pins, one row for each bus on one side and layer
    groups = collections.OrderedDict()
    for name, direction, use, boxes in pins:
        if use in ("POWER", "GROUND"):
            continue
        box = boxes[0]
        side = side_of(box, die)
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = groups.setdefault((base, side, box[0]), {"bits": [], "at": [], "cells": [], "size": set(),
                                                         "direction": direction.lower()})
        if bit is not None:
            entry["bits"].append(bit)
        along = (box[1] + box[3]) / 2 if side in ("north", "south") else (box[2] + box[4]) / 2
        entry["at"].append(along)
        entry["cells"] += cells.get(name, [])
        entry["size"].add("%.2f x %.2f" % (box[3] - box[1], box[4] - box[2]))
    rows = []
    for (base, side, layer), entry in sorted(groups.items(), key=lambda item: (SIDES.index(item[0][1]),
                                                                                min(item[1]["at"]))):
        name = "``%s[%s]``" % (base, bit_ranges(entry["bits"])) if entry["bits"] else "``%s``" % base
        low, high = min(entry["at"]), max(entry["at"])
        place = "%.2f" % low if len(entry["at"]) == 1 else "%.2f to %.2f" % (low, high)
        inside = ("driven by " if entry["direction"] == "output" else "") + summary(entry["cells"])
        rows.append([name, entry["direction"], side, layer, place, ", ".join(sorted(entry["size"])), inside])
    if not rows:
        sys.exit("pin_table: no signal pin in " + options.layout)

    # Supply pins
    supplies = []
    for name, direction, use, boxes in pins:
        if use not in ("POWER", "GROUND"):
            continue
        for layer in sorted({box[0] for box in boxes}):
            straps = sorted(box for box in boxes if box[0] == layer)
            centres = [(box[1] + box[3]) / 2 for box in straps]
            pitches = {round(b - a, 2) for a, b in zip(centres, centres[1:])}
            widths = {round(box[3] - box[1], 2) for box in straps}
            supplies.append(["``%s``" % name, layer, "%d" % len(straps), ", ".join("%.2f" % w for w in sorted(widths)),
                             "%.2f to %.2f" % (centres[0], centres[-1]),
                             ", ".join("%.2f" % p for p in sorted(pitches)),
                             "%.2f to %.2f" % (min(box[2] for box in straps), max(box[4] for box in straps))])
    if len(supplies) < 2:
        sys.exit("pin_table: no VDD and VSS pins in " + options.layout)

    lines = [".. Generated by scripts/pin_table.py (make pin-table) from %s: do not edit." % options.layout, ""]
    lines += list_table("Signal pins (run ``%s``, die coordinates in um)" % options.run,
                        ["Pin", "Direction", "Side", "Layer", "Position along the edge", "Shape (um)",
                         "Cells on the pin's net"], rows)
    lines += list_table("Supply pins (run ``%s``, die coordinates in um)" % options.run,
                        ["Net", "Layer", "Straps", "Width", "Strap centres, x", "Pitch", "Extent, y"], supplies)
    with open(options.out, "w") as out:
        out.write("\n".join(lines))
    print("pin_table: %d signal pins in %d rows, %d supply rows, in %s"
          % (sum(len(entry["at"]) for entry in groups.values()), len(rows), len(supplies), options.out))


if __name__ == "__main__":
    main()
