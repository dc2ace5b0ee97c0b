#!/usr/bin/env python3
"""Registers at which an equivalence report of two netlists finds a difference, held to a list.

The report is eqcheck's report.json of a sweep of all compare points (search: points), which ends
with exit 2 and one 'differs NAME:data' object for each register whose next state differs.
"""

import json
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: equiv_points.py REPORT EXPECTED")
        return 2
    report_path, expected_path = sys.argv[1:]
    try:
        with open(report_path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read {report_path}: {error}")
        return 1
    try:
        with open(expected_path) as file:
            expected = {line.split("#")[0].strip() for line in file} - {""}
    except OSError as error:
        print(f"FAIL cannot read {expected_path}: {error}")
        return 1

    reasons = report.get("reasons") or []
    sweep = [reason for reason in reasons if reason.get("code") == "points-left"]
    if report.get("exit_code") != 2 or len(sweep) != 1:
        print(f"FAIL {report_path} is no finished sweep of the compare points: {report.get('verdict')}, "
              f"exit {report.get('exit_code')}, {report.get('why')}")
        return 1
    found = set()
    failed = 0
    objects = sweep[0].get("objects", [])
    if len(objects) != sweep[0].get("objects_count"):
        print(f"FAIL the sweep lists {len(objects)} of its {sweep[0].get('objects_count')} points")
        failed += 1
    for item in objects:
        kind, _, point = item.partition(" ")
        if kind != "differs" or not point.endswith(":data"):
            print(f"FAIL {item}: not a register whose next state differs")
            failed += 1
            continue
        found.add(point[:-len(":data")])
    if "0 are not decided" not in sweep[0].get("detail", ""):
        print(f"FAIL some compare points are undecided: {report.get('why')}")
        failed += 1
    for name in sorted(found - expected):
        print(f"FAIL {name} differs but is not listed in {expected_path}")
        failed += 1
    for name in sorted(expected - found):
        print(f"FAIL {name} is listed but does not differ")
        failed += 1
    print(f"equiv_points: {len(found)} registers differ, {len(expected)} listed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
