#!/usr/bin/env python3
"""The specification's targets that sign-off does not measure, from the reports of our own checks."""

import re
import sys

# report file, line pattern, figure name, limit, how the figure must compare with it
TARGETS = [
    ("floorplan.log", r"^starting utilization ([\d.]+)%", "starting utilization (%)", 53.0, "within 1.5"),
    ("floorplan.log", r"^check_floorplan: \d+ passed, (\d+) failed", "floorplan and pin-side faults", 0, "at most"),
    ("clock.txt", r"^slow +sinks.*insertion ([\d.]+) ns", "core_clk insertion, slow (ns)", 2.7, "at most"),
    ("clock.txt", r"^typical +sinks.*insertion ([\d.]+) ns", "core_clk insertion, typical (ns)", 2.7, "at most"),
    ("clock.txt", r"^fast +sinks.*insertion ([\d.]+) ns", "core_clk insertion, fast (ns)", 2.7, "at most"),
    ("clock.txt", r"^slow +sinks.*skew ([\d.]+) ns", "core_clk skew, slow (ns)", 0.6, "at most"),
    ("clock.txt", r"^typical +sinks.*skew ([\d.]+) ns", "core_clk skew, typical (ns)", 0.6, "at most"),
    ("clock.txt", r"^fast +sinks.*skew ([\d.]+) ns", "core_clk skew, fast (ns)", 0.6, "at most"),
    ("clock.txt", r"^slow +macros.*farthest ([-+\d.]+) ns", "port registers from the mean, slow (ns)", 0.2, "size at most"),
    ("clock.txt", r"^fast +macros.*farthest ([-+\d.]+) ns", "port registers from the mean, fast (ns)", 0.2, "size at most"),
    ("gated.txt", r"^flops behind a clock gate: \d+ of \d+ \(([\d.]+)%\)", "flops behind a clock gate (%)", 75.0, "at least"),
]


def judge(value, limit, rule):
    if rule == "at most":
        return value <= limit
    if rule == "at least":
        return value >= limit
    if rule == "size at most":
        return abs(value) <= limit
    return abs(value - limit) <= float(rule.split()[1])


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_targets.py REPORT_FOLDER")
    folder = sys.argv[1]
    texts = {}
    failed = 0
    print("%-42s %-16s %s" % ("target", "limit", "measured"))
    for name, pattern, label, limit, rule in TARGETS:
        if name not in texts:
            try:
                texts[name] = open("%s/%s" % (folder, name)).read()
            except OSError:
                texts[name] = None
        text = texts[name]
        match = re.search(pattern, text, re.M) if text is not None else None
        if match is None:
            verdict, shown = "FAIL", "no figure in %s" % name
        else:
            value = float(match.group(1))
            verdict, shown = ("pass" if judge(value, limit, rule) else "FAIL"), match.group(1)
        failed += verdict == "FAIL"
        print("%-42s %-16s %-10s %s" % (label, "%s %g" % (rule, limit), shown, verdict))
    print("check_targets: %d passed, %d failed" % (len(TARGETS) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
