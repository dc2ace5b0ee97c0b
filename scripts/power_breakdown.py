#!/usr/bin/env python3
"""Power of a routed layout on the workload by class, unit, clock gate and register, from a sign-off run."""

import argparse
import collections
import json
import os
import re
import sys

import units

UNITS = [
    ("input capture", ["u_capture"]),
    ("broadcast and weights", ["u_bcast", "u_weights"]),
    ("lanes", ["g_beam[*].u_lane"]),
    ("correlators", ["g_beam[*].u_corr"]),
    ("history writer and readers", ["u_hist_writer", "u_hist0", "u_hist1", "u_hist2"]),
    ("candidate manager", ["u_cand_mgr", "u_cand_arb", "u_cand0", "u_cand1"]),
    ("slicers", ["g_slicer[*].u_slicer"]),
    ("CRC and correction", ["u_crc_fix"]),
    ("merge", ["u_merge_out", "u_merge"]),
    ("CSR and bridge", ["u_csr", "u_apb_bridge", "u_core_reset", "u_apb_reset",
                        "u_core_reset_in_apb", "u_apb_reset_in_core"]),
]
UNIT_OF_KEY = {key: unit for unit, keys in UNITS for key in keys}
CLOCK_TREE = "clock tree"
SPARES = "spare cells"
OTHER = "other"
UNIT_ORDER = [unit for unit, _ in UNITS] + [SPARES, CLOCK_TREE, OTHER]

CLASSES = ["clock network", "sequential", "combinational", "macros"]
SIGNOFF_FIGURES = {
    "clock network": "clock_power_mw",
    "sequential": "sequential_power_mw",
    "combinational": "combinational_power_mw",
    "macros": "macro_power_mw",
}

BUFFER = re.compile(r"^sg13g2_buf_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = "sg13g2_slgcp_1"
NO_POWER = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
MACRO = re.compile(r"^RM_")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# A part of the tree that toggles in this share of its clock's cycles counts as running at full rate
FULL_RATE = 0.99
TOLERANCE = 0.001


def fail(message):
    sys.exit("power_breakdown: " + message)


def read_report(path):
    try:
        with open(path) as file:
            figures = json.load(file)["figures"]
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    except (ValueError, KeyError):
        fail("%s holds no figures" % path)
    return figures


def read_power(path):
    """Internal, switching and leakage power (mW) and the cell of every instance."""
    power = {}
    try:
        with open(path) as file:
            header = file.readline().rstrip("\n").split("\t")
            if header != POWER_HEADER:
                fail("%s does not begin with the header %s" % (path, " ".join(POWER_HEADER)))
            for number, line in enumerate(file, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    if len(fields) != 6:
                        raise ValueError
                    internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
                except ValueError:
                    fail("line %d of %s does not parse" % (number, path))
                power[fields[0]] = (fields[1], internal, switching, leakage)
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    if not power:
        fail("no instances in %s" % path)
    return power


def read_activity(path):
    """Toggles per second of every pin. The table ends at the loop that applies it."""
    rates = {}
    complete = False
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                if line.startswith("foreach "):
                    complete = True
                    break
                match = ACTIVITY.match(line.rstrip("\n"))
                if not match:
                    fail("line %d of %s does not parse" % (number, path))
                try:
                    rates[match.group(1).replace("\\", "")] = float(match.group(2))
                except ValueError:
                    fail("line %d of %s does not parse" % (number, path))
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    if not rates:
        fail("no pin activity in %s" % path)
    if not complete:
        fail("%s ends before the loop that applies it" % path)
    return rates


def rate(rates, pin):
    if pin not in rates:
        fail("no activity for %s" % pin)
    return rates[pin]


def register_of(name):
    """A flop's register, with generate indices as [*]: g_beam[*].u_corr.g_segment[*].entries_q."""
    base = re.sub(r"(\[\d+\])+$", "", name.split("$")[0])
    return re.sub(r"\[\d+\]", "[*]", base)


def unit_of_name(name):
    if name.startswith("spare_"):
        return SPARES
    key = units.unit_key(name)
    if key is None:
        return None
    return UNIT_OF_KEY.get(key, OTHER)


def trace_clocks(netlist, outputs, roots):
    """Cells of each clock's network with the gate above them and their buffer depth from the port."""
    loads = collections.defaultdict(list)
    pin_net = {}
    for net, pins in netlist.nets.items():
        for instance, pin in pins:
            pin_net[instance, pin] = net
            if pin not in outputs.get(netlist.master[instance], ()):
                loads[net].append((instance, pin))

    tree = {}
    sinks = {}
    for root in roots:
        if root not in netlist.nets:
            fail("the layout has no net %s" % root)
        pending = [(root, None, 0)]
        while pending:
            net, gate, depth = pending.pop()
            for instance, pin in loads[net]:
                cell = netlist.master[instance]
                if BUFFER.match(cell) or INVERTER.match(cell):
                    tree[instance] = (root, gate, depth + 1)
                    output = "X" if BUFFER.match(cell) else "Y"
                    pending.append((pin_net.get((instance, output)), gate, depth + 1))
                elif cell == CLOCK_GATE and pin == "CLK":
                    if gate:
                        fail("clock gate %s sits below %s" % (instance, gate))
                    tree[instance] = (root, None, depth)
                    pending.append((pin_net.get((instance, "GCLK")), instance, depth))
                else:
                    sinks[instance] = (root, gate, depth)
    return tree, sinks


def attribute(netlist, outputs, tree, gate_unit):
    """Unit of every cell. A cell named after no unit takes the unit that most of its loads belong to,
    nearest first, and failing that the unit of most of its drivers."""
    unit = {}
    for name, cell in netlist.master.items():
        if name in tree:
            unit[name] = CLOCK_TREE
        elif not NO_POWER.match(cell):
            found = unit_of_name(name)
            if found:
                unit[name] = found

    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for pins in netlist.nets.values():
        sources = [instance for instance, pin in pins if pin in outputs.get(netlist.master[instance], ())]
        others = [instance for instance, pin in pins if pin not in outputs.get(netlist.master[instance], ())]
        for source in sources:
            loads[source].extend(others)
        for other in others:
            drivers[other].extend(sources)

    # Logic into a clock gate's enable belongs to the gate's unit, not to the clock tree
    def vote_unit(name):
        return gate_unit.get(name) if name in gate_unit else unit.get(name)

    for neighbours in (loads, drivers):
        pending = {name for name, cell in netlist.master.items()
                   if name not in unit and not NO_POWER.match(cell)}
        while pending:
            settled = {}
            for name in pending:
                votes = collections.Counter(vote_unit(other) for other in neighbours[name])
                votes.pop(None, None)
                votes.pop(CLOCK_TREE, None)
                if votes:
                    best = max(votes.values())
                    settled[name] = min((UNIT_ORDER.index(key), key)
                                        for key, count in votes.items() if count == best)[1]
            if not settled:
                break
            unit.update(settled)
            pending -= set(settled)
    for name, cell in netlist.master.items():
        if not NO_POWER.match(cell):
            unit.setdefault(name, OTHER)
    return unit


def span(values):
    if not values:
        return ""
    if min(values) == max(values):
        return str(min(values))
    return "%d to %d" % (min(values), max(values))


def mw(value, digits=3):
    return "%.*f" % (digits, value)


def list_table(title, header, rows):
    lines = [".. list-table:: " + title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines += ["     - " + str(value) if str(value) else "     -" for value in row[1:]]
    return lines + [""]


def csv_table(title, header, rows):
    def quoted(values):
        return ", ".join('"%s"' % str(value).replace('"', '""') for value in values)

    lines = [".. csv-table:: " + title, "   :header: " + quoted(header), ""]
    lines += ["   " + quoted(row) for row in rows]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run that wrote the folder")
    parser.add_argument("--clock", action="append", help="a clock port, where the sign-off run timed nothing")
    parser.add_argument("signoff", help="a layout's folder of a sign-off run (report.json, power/, activity/)")
    parser.add_argument("layout", help="routed DEF of that layout")
    parser.add_argument("out", help="reStructuredText tables to write")
    parser.add_argument("lef", nargs="+", help="LEF of the cells and macros")
    options = parser.parse_args()

    report_path = os.path.join(options.signoff, "report.json")
    power_path = os.path.join(options.signoff, "power", "instances.tsv")
    activity_path = os.path.join(options.signoff, "activity", "activity.tcl")
    for path in [report_path, power_path, activity_path, options.layout] + options.lef:
        if not os.path.isfile(path):
            fail("cannot read %s (no such file)" % path)

    figures = read_report(report_path)
    power = read_power(power_path)
    rates = read_activity(activity_path)
    roots = options.clock or sorted(re.fullmatch(r"period_(\w+)_ns", key).group(1) for key in figures
                                    if re.fullmatch(r"period_(\w+)_ns", key))
    if not roots:
        fail("%s names no clock" % report_path)

    sizes, outputs = units.read_lefs(options.lef)
    try:
        netlist = units.read_def(options.layout, placement=False)
    except (ValueError, AttributeError):
        fail("%s has no COMPONENTS or NETS section" % options.layout)
    missing = sorted(set(netlist.master) - set(power))
    if missing:
        fail("%d instances of the layout have no power in %s, among them %s"
             % (len(missing), power_path, missing[0]))
    extra = sorted(set(power) - set(netlist.master))
    if extra:
        fail("%d instances of %s are not in the layout, among them %s" % (len(extra), power_path, extra[0]))
    unknown = sorted({cell for cell in netlist.master.values() if cell not in sizes})
    if unknown:
        fail("no LEF for " + ", ".join(unknown))

    # Clock network
    tree, sinks = trace_clocks(netlist, outputs, roots)
    cycles = {root: rate(rates, root) / 2 for root in roots}
    gates = sorted(name for name in tree if netlist.master[name] == CLOCK_GATE)
    flops = sorted(name for name in sinks if not MACRO.match(netlist.master[name]))
    if not flops:
        fail("no register hangs on %s" % ", ".join(roots))

    def total(name):
        return sum(power[name][1:])

    def toggles_per_cycle(name, pin):
        return rate(rates, "%s.%s" % (name, pin)) / cycles[(tree.get(name) or sinks[name])[0]]

    def output_pin(name):
        return sorted(outputs[netlist.master[name]])[0]

    clock_share = {name: toggles_per_cycle(name, "CLK") / 2 for name in flops}
    data_share = {name: toggles_per_cycle(name, output_pin(name)) for name in flops}
    open_share = {name: toggles_per_cycle(name, "GCLK") / 2 for name in gates}
    behind = collections.defaultdict(list)
    below = collections.defaultdict(list)
    for name in flops:
        if sinks[name][1]:
            behind[sinks[name][1]].append(name)
    for name, (_, gate, _) in tree.items():
        if gate:
            below[gate].append(name)

    # Classes
    def class_of(name):
        cell = netlist.master[name]
        if name in tree:
            return "clock network"
        if MACRO.match(cell):
            return "macros"
        if name in sinks:
            return "sequential"
        return "combinational"

    sums = {name: [0, 0.0, 0.0, 0.0] for name in CLASSES}
    apart = [0, 0.0]
    for name, cell in netlist.master.items():
        if NO_POWER.match(cell):
            apart[0] += 1
            apart[1] += total(name)
            continue
        row = sums[class_of(name)]
        row[0] += 1
        for index in range(3):
            row[index + 1] += power[name][index + 1]
    everything = [sum(sums[name][index] for name in CLASSES) for index in range(4)]
    everything[3] += apart[1]

    def check(label, ours, key):
        if key not in figures:
            fail("%s has no %s" % (report_path, key))
        theirs = figures[key]
        if abs(ours - theirs) > TOLERANCE * abs(theirs) + 1e-9:
            fail("%s %.4f mW differs from sign-off's %s %.4f mW by more than %g%%"
                 % (label, ours, key, theirs, 100 * TOLERANCE))

    for name in CLASSES:
        check(name, sum(sums[name][1:]), SIGNOFF_FIGURES[name])
    check("internal power", everything[1], "internal_power_mw")
    check("switching power", everything[2], "switching_power_mw")
    check("leakage", everything[3], "leakage_power_mw")
    all_power = sum(everything[1:])
    check("total power", all_power, "power_mw")

    # Units, with each clock gate in the unit of its name or else of most of its registers
    gate_unit = {}
    for gate in gates:
        owners = collections.Counter(unit_of_name(name) or OTHER for name in behind[gate])
        gate_unit[gate] = unit_of_name(gate) or (owners.most_common(1)[0][0] if owners else OTHER)
    unit = attribute(netlist, outputs, tree, gate_unit)
    by_unit = {name: collections.Counter() for name in UNIT_ORDER}
    for name, owner in unit.items():
        counts = by_unit[owner]
        counts["cells"] += 1
        counts[class_of(name)] += total(name)
        counts["leakage"] += power[name][3]
        if name in sinks and not MACRO.match(netlist.master[name]):
            counts["flops"] += 1
            if not sinks[name][1]:
                counts["ungated"] += 1
                counts["ungated power"] += total(name)
            if clock_share[name] >= FULL_RATE:
                counts["full rate"] += 1
                counts["full rate power"] += total(name)
    for gate in gates:
        by_unit[gate_unit[gate]]["gated tree"] += total(gate) + sum(total(name) for name in below[gate])

    lines = [".. Generated by scripts/power_breakdown.py (make power-breakdown) from %s and %s: do not edit."
             % (options.signoff, options.layout), ""]
    caption = "sign-off run ``%s``" % options.run

    rows = []
    for name in CLASSES:
        count, internal, switching, leakage = sums[name]
        rows.append([name, "{:,}".format(count), mw(internal), mw(switching), mw(leakage, 4),
                     mw(internal + switching + leakage), mw(figures[SIGNOFF_FIGURES[name]])])
    rows.append(["fill and antenna cells, counted apart", "{:,}".format(apart[0]), "", "", mw(apart[1], 4),
                 mw(apart[1]), ""])
    rows.append(["all", "{:,}".format(sum(sums[name][0] for name in CLASSES) + apart[0]), mw(everything[1]),
                 mw(everything[2]), mw(everything[3], 4), mw(all_power), mw(figures["power_mw"])])
    rows.append(["sign-off's figures", "", mw(figures["internal_power_mw"]), mw(figures["switching_power_mw"]),
                 mw(figures["leakage_power_mw"], 4), mw(figures["power_mw"]), ""])
    lines += list_table("Power by class, typical corner, on the workload (%s)" % caption,
                        ["Class", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
                         "Sign-off (mW)"], rows)

    rows = []
    for name in UNIT_ORDER:
        counts = by_unit[name]
        if not counts["cells"]:
            continue
        unit_total = sum(counts[key] for key in CLASSES)
        rows.append([name, "{:,}".format(counts["flops"]), "{:,}".format(counts["cells"]),
                     mw(counts["clock network"]), mw(counts["sequential"]), mw(counts["combinational"]),
                     mw(counts["macros"]), mw(counts["leakage"], 4), mw(unit_total),
                     "%.1f" % (100 * unit_total / all_power), mw(counts["gated tree"])])
    rows.append(["all", "{:,}".format(len(flops)), "{:,}".format(sum(by_unit[name]["cells"] for name in UNIT_ORDER)),
                 *(mw(sum(sums[name][1:])) for name in CLASSES), mw(everything[3], 4), mw(all_power), "100.0",
                 mw(sum(by_unit[name]["gated tree"] for name in UNIT_ORDER))])
    lines += list_table("Power by unit and class in mW (%s)" % caption,
                        ["Unit", "Flops", "Cells", "Clock network", "Sequential", "Combinational", "Macros",
                         "Leakage", "Total", "Share (%)", "Below the unit's gates, in the clock tree"], rows)

    # Tree above and below the gates
    rows = []
    for root in roots:
        parts = [
            ("buffers above the gates", [name for name in tree if tree[name][0] == root and not tree[name][1]
                                         and name not in gates]),
            ("clock gates", [name for name in gates if tree[name][0] == root]),
            ("buffers below the gates", [name for name in tree if tree[name][0] == root and tree[name][1]]),
        ]
        gate_depths = [tree[name][2] for name in parts[1][1]]
        ungated_depths = [sinks[name][2] for name in sinks if sinks[name][0] == root and not sinks[name][1]]
        gated_depths = [sinks[name][2] - tree[sinks[name][1]][2] for name in sinks
                        if sinks[name][0] == root and sinks[name][1]]
        levels = [
            "%s to a gate, %s to an ungated sink" % (span(gate_depths), span(ungated_depths))
            if gate_depths else span(ungated_depths),
            "",
            span(gated_depths),
        ]
        for (part, names), depth in zip(parts, levels):
            full = [name for name in names if toggles_per_cycle(name, output_pin(name)) / 2 >= FULL_RATE]
            rows.append([root, part, "{:,}".format(len(names)), depth, mw(sum(total(name) for name in names)),
                         "{:,}".format(len(full)), mw(sum(total(name) for name in full))])
    rows.append(["all", "", "{:,}".format(len(tree)), "", mw(sum(total(name) for name in tree)),
                 "", ""])
    lines += list_table("Clock network above and below the gates (%s). Buffer levels are counted from the clock "
                        "port, and below the gates from the gate. Full rate is at least %d%% of the clock's cycles."
                        % (caption, 100 * FULL_RATE),
                        ["Clock", "Part", "Cells", "Buffer levels", "Power (mW)", "Cells at full rate",
                         "Their power (mW)"], rows)

    rows = []
    for name in UNIT_ORDER:
        counts = by_unit[name]
        if counts["ungated"] or counts["full rate"]:
            rows.append([name, "{:,}".format(counts["flops"]), "{:,}".format(counts["ungated"]),
                         mw(counts["ungated power"]), "{:,}".format(counts["full rate"]),
                         mw(counts["full rate power"])])
    ungated = [name for name in flops if not sinks[name][1]]
    full_rate = [name for name in flops if clock_share[name] >= FULL_RATE]
    rows.append(["all", "{:,}".format(len(flops)), "{:,}".format(len(ungated)),
                 mw(sum(total(name) for name in ungated)), "{:,}".format(len(full_rate)),
                 mw(sum(total(name) for name in full_rate))])
    lines += list_table("Flops with no clock gate, and flops clocked in at least %d%% of cycles, by unit (%s)"
                        % (100 * FULL_RATE, caption),
                        ["Unit", "Flops", "Ungated", "Their power (mW)", "At full rate", "Their power (mW)"], rows)

    registers = collections.defaultdict(list)
    for name in ungated:
        registers[sinks[name][0], register_of(name)].append(name)
    rows = []
    by_power = sorted(registers.items(), key=lambda item: -sum(total(name) for name in item[1]))
    for (root, register), names in by_power:
        changes = [data_share[name] for name in names]
        rows.append([register, root, len(names), mw(sum(total(name) for name in names), 4),
                     "%.4f" % (sum(changes) / len(changes)), "%.4f" % max(changes)])
    lines += csv_table("Ungated flops by register, by power (%s). Data changes are per cycle of the "
                       "register's clock, mean and most of its flops." % caption,
                       ["Register", "Clock", "Flops", "Power (mW)", "Data changes, mean", "Data changes, most"],
                       rows)

    # Gates, one row each and by kind
    def gate_row(gate):
        names = behind[gate]
        changes = [data_share[name] for name in names] or [0.0]
        tree_power = total(gate) + sum(total(name) for name in below[gate])
        flop_power = sum(total(name) for name in names)
        return {"gate": gate, "unit": gate_unit[gate], "open": open_share[gate], "flops": len(names),
                "mean": sum(changes) / len(changes), "most": max(changes), "buffers": len(below[gate]),
                "tree": tree_power, "registers": flop_power, "power": tree_power + flop_power}

    gate_rows = sorted((gate_row(gate) for gate in gates), key=lambda row: -row["power"])
    kinds = collections.defaultdict(list)
    for row in gate_rows:
        kinds[re.sub(r"\[\d+\]", "[*]", row["gate"])].append(row)
    rows = []
    for kind, members in sorted(kinds.items(), key=lambda item: -sum(row["power"] for row in item[1])):
        shares = [row["open"] for row in members]
        opened = "%.3f" % shares[0]
        if max(shares) - min(shares) >= 0.0005:
            opened = "%.3f to %.3f" % (min(shares), max(shares))
        flop_count = sum(row["flops"] for row in members)
        rows.append([kind, len(members), opened, flop_count,
                     "%.4f" % (sum(row["mean"] * row["flops"] for row in members) / max(flop_count, 1)),
                     "%.4f" % max(row["most"] for row in members), sum(row["buffers"] for row in members),
                     mw(sum(row["tree"] for row in members)), mw(sum(row["registers"] for row in members)),
                     mw(sum(row["power"] for row in members))])
    lines += csv_table("Clock gates by kind, by power (%s). Open is the share of cycles the gated clock pulses, "
                       "data changes are per cycle and flop behind the gates, mean and most." % caption,
                       ["Gates", "Count", "Open", "Flops", "Data changes, mean", "Data changes, most",
                        "Buffers below", "Gate and buffers (mW)", "Flops (mW)", "Power (mW)"], rows)
    rows = [[row["gate"], row["unit"], "%.4f" % row["open"], row["flops"], "%.4f" % row["mean"],
             "%.4f" % row["most"], row["buffers"], mw(row["tree"], 4), mw(row["registers"], 4),
             mw(row["power"], 4)] for row in gate_rows]
    lines += csv_table("Every clock gate, by power (%s)" % caption,
                       ["Gate", "Unit", "Open", "Flops", "Data changes, mean", "Data changes, most",
                        "Buffers below", "Gate and buffers (mW)", "Flops (mW)", "Power (mW)"], rows)

    with open(options.out, "w") as out:
        out.write("\n".join(lines))
    print("power_breakdown: %.3f mW in four classes, within %g%% of sign-off; %d flops, %d of them ungated; "
          "%d clock gates, %d buffers; tables in %s"
          % (all_power, 100 * TOLERANCE, len(flops), len(ungated), len(gates), len(tree) - len(gates),
             options.out))


if __name__ == "__main__":
    main()
