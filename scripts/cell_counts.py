#!/usr/bin/env python3
"""Cell counts of a synthesized msr_top netlist, by kind and by unit."""

import collections
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
LIBERTY = [os.path.join(PLATFORM, "lib/sg13g2_stdcell_slow_1p08V_125C.lib")]
FLOPS = re.compile(r"^sg13g2_s?dfrbpq?_\d$")
BUFFERS = re.compile(r"^sg13g2_(buf|inv)_\d+$")
TIES = {"sg13g2_tiehi", "sg13g2_tielo"}
GATE = "sg13g2_slgcp_1"
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)


def areas():
    found = {}
    for path in LIBERTY:
        text = open(path).read()
        for match in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)", text):
            found[match.group(1)] = float(match.group(2))
    return found


def unit_of(name):
    head = name.lstrip("\\").split(".")[0]
    return re.sub(r"\[\d+\]", "[*]", head) if "." in name else "(top)"


def main(netlist):
    area_of = areas()
    text = open(netlist).read()
    kinds = collections.Counter()
    area = collections.Counter()
    unit_flops = collections.Counter()
    gated_nets = set()
    flop_clocks = []
    for master, name, pins in INSTANCE.findall(text):
        if master.startswith("RM_"):
            kind = "macros"
        elif FLOPS.match(master):
            kind = "flops"
            unit_flops[unit_of(name)] += 1
            clock = re.search(r"\.CLK\(\s*([^)]*?)\s*\)", pins)
            flop_clocks.append(clock.group(1) if clock else "")
        elif master == GATE:
            kind = "clock gates"
            output = re.search(r"\.GCLK\(\s*([^)]*?)\s*\)", pins)
            if output:
                gated_nets.add(output.group(1))
        elif BUFFERS.match(master):
            kind = "buffers and inverters"
        elif master in TIES:
            kind = "tie cells"
        else:
            kind = "logic"
        kinds[kind] += 1
        area[kind] += area_of.get(master, 0.0)
    if not kinds["flops"]:
        sys.exit(f"cell_counts: no flop found in {netlist}")
    cells = sum(count for kind, count in kinds.items() if kind != "macros")
    gated = sum(1 for clock in flop_clocks if clock in gated_nets)
    print(f"netlist {netlist}")
    print(f"{'kind':24s} {'cells':>8s} {'area um2':>12s}")
    for kind in ("logic", "flops", "clock gates", "buffers and inverters", "tie cells"):
        print(f"{kind:24s} {kinds[kind]:8d} {area[kind]:12.0f}")
    print(f"{'standard cells':24s} {cells:8d} {sum(area.values()) - area['macros']:12.0f}")
    print(f"{'without buffers, ties':24s} {cells - kinds['buffers and inverters'] - kinds['tie cells']:8d}")
    print(f"{'macros':24s} {kinds['macros']:8d}")
    print(f"flops behind a clock gate {gated} of {kinds['flops']} ({100.0 * gated / kinds['flops']:.1f}%)")
    print("flops by unit")
    for unit, count in unit_flops.most_common():
        print(f"  {unit:22s} {count:7d}")


if __name__ == "__main__":
    if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
        sys.exit("usage: cell_counts.py NETLIST")
    main(sys.argv[1])
