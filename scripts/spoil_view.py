#!/usr/bin/env python3
"""Copy of a Liberty view with every delay and check of one pin made later by a given time."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: spoil_view.py VIEW.lib OUT.lib PIN PICOSECONDS")
    source, target, pin, picoseconds = sys.argv[1:]
    shift = float(picoseconds) / 1000.0
    lines = open(source).read().split("\n")
    start = lines.index('    pin("%s") {' % pin)
    end = lines.index("    }", start)
    table = False
    changed = 0
    for index in range(start, end):
        line = lines[index]
        if re.match(r"^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\b", line):
            table = True
        if table and ("values(" in line or line.startswith(' "')):
            lines[index] = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: "%g" % (float(number.group(0)) + shift), line)
            changed += 1
        if table and line.strip() == "}":
            table = False
    if not changed:
        sys.exit("spoil_view: no delay or check of %s in %s" % (pin, source))
    with open(target, "w") as out:
        out.write("\n".join(lines))
    print("spoil_view: %d table rows of %s moved by %s ps" % (changed, pin, picoseconds))


if __name__ == "__main__":
    main()
