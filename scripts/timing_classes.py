#!/usr/bin/env python3
"""Endpoints of timing_classes.tcl sorted into path classes, as an RST table."""

import argparse
import csv
import re
import sys

CLASSES = [
    ("reset release", lambda row: re.match(r"u_(core|apb)_reset", row["start"])),
    ("macro reads", lambda row: ".u_macro/" in row["start"]),
    ("port paths", lambda row: "/" not in row["start"] or "/" not in row["end"]),
    ("clock-gate enables", lambda row: row["end"].endswith("/GATE")),
    ("crossings", lambda row: "-" not in (row["start_clock"], row["end_clock"]) and row["start_clock"] != row["end_clock"]),
    ("lane complex multiply", lambda row: re.search(r"u_lane\.product_", row["end"])),
    ("lane accumulator", lambda row: re.search(r"u_lane\.sum_", row["end"])),
    ("lane magnitude", lambda row: re.search(r"u_lane\.mag", row["end"])),
    ("correlator sums", lambda row: "u_corr." in row["end"]),
    ("CRC and correction", lambda row: row["end"].startswith("u_crc_fix")),
]


def unit_of(row):
    name = row["start"] if ".u_macro/" in row["start"] else row["end"]
    return re.sub(r"\[\d+\]", "", name.split(".")[0].split("/")[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()
    try:
        rows = list(csv.DictReader(open(args.table)))
    except OSError as error:
        sys.exit("timing_classes: %s" % error)
    if not rows:
        sys.exit("timing_classes: no endpoint in %s" % args.table)

    found = {}
    for row in rows:
        row["slack"] = float(row["slack_ns"])
        name = next((name for name, test in CLASSES if test(row)), "other logic")
        entry = found.setdefault(name, {"failing": 0, "worst": None, "units": set()})
        entry["units"].add(unit_of(row))
        if row["slack"] < 0:
            entry["failing"] += 1
        if entry["worst"] is None or row["slack"] < entry["worst"]["slack"]:
            entry["worst"] = row

    lines = [args.title, "", ".. list-table::", "   :header-rows: 1", "",
             "   * - Class", "     - Units", "     - Failing endpoints", "     - Worst slack (ns)", "     - Cells on the worst path"]
    order = [name for name, _ in CLASSES] + ["other logic"]
    for name in sorted(found, key=lambda name: found[name]["worst"]["slack"]):
        entry = found[name]
        units = ", ".join(sorted(entry["units"]))
        lines += ["   * - %s" % name, "     - %s" % units, "     - %d" % entry["failing"],
                  "     - %.3f" % entry["worst"]["slack"], "     - %s" % entry["worst"]["cells"]]
    missing = [name for name in order if name not in found]
    if missing:
        lines += ["", "No endpoint within the listed slack: %s." % ", ".join(missing)]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
