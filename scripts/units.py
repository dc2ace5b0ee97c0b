"""Units of the flat msr_top netlist: which RTL unit each cell of a netlist or DEF serves."""

import collections
import fnmatch
import re

# Groups of units, in data-flow order, by the instance names that the flat netlist keeps
GROUPS = [
    ("beam lanes", ["g_beam[*].u_lane"]),
    ("correlators", ["g_beam[*].u_corr"]),
    ("weight banks", ["u_weights"]),
    ("capture and broadcast", ["u_capture", "u_bcast"]),
    ("history writer and slicers", ["u_hist_writer", "g_slicer[*].u_slicer", "u_hist0", "u_hist1", "u_hist2"]),
    ("candidate manager", ["u_cand_mgr", "u_cand_arb", "u_cand0", "u_cand1"]),
    ("CRC unit", ["u_crc_fix"]),
    ("merge and output", ["u_merge_out", "u_merge"]),
    ("CSR and APB bridge", ["u_csr", "u_apb_bridge", "u_core_reset", "u_apb_reset",
                            "u_core_reset_in_apb", "u_apb_reset_in_core"]),
]

# Cells that layout adds for the trees, by the names it gives them
TREES = [
    ("clock tree", ["clkbuf_"]),
    ("scan control trees", ["scan_en_tree_", "scan_mode_tree_"]),
]

UNASSIGNED = "other"


def plain(name):
    """A name without Verilog or DEF escapes."""
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]").replace("\\.", ".").strip()


def unit_key(name):
    """The RTL unit of a hierarchical name (u_cand_mgr, g_beam[*].u_lane), or None."""
    parts = plain(name).split(".")
    if len(parts) < 2:
        return None
    head = re.sub(r"\[\d+\]", "[*]", parts[0])
    if head.startswith("g_") and len(parts) > 2:
        head += "." + re.sub(r"\[\d+\]", "[*]", parts[1])
    return head


def group_of_unit(unit):
    for group, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(unit, pattern.replace("[*]", "[[]*[]]")) for pattern in patterns):
            return group
    return None


def group_of_name(name):
    unit = unit_key(name)
    return group_of_unit(unit) if unit else None


# Library views

def read_lefs(paths):
    """Size (um) and output pins of every macro in the LEF files."""
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                if re.search(r"DIRECTION OUTPUT", pin_body):
                    outputs[name].add(re.sub(r"\[\d+\]$", "", pin))
    return sizes, outputs


# Netlists

class Netlist:
    """Instances (name to master) and nets (name to a list of instance and pin) of a flat design."""

    def __init__(self):
        self.master = {}
        self.nets = collections.defaultdict(list)
        self.place = {}

    def add(self, instance, pin, net):
        self.nets[net].append((instance, re.sub(r"\[\d+\]$", "", plain(pin))))


def read_verilog(path):
    netlist = Netlist()
    text = open(path).read()
    for master, name, pins in re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);",
                                         text, re.M | re.S):
        name = plain(name)
        netlist.master[name] = master
        for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            for net in nets.strip().strip("{}").split(","):
                net = net.strip()
                if net and "'" not in net:
                    netlist.add(name, pin, plain(net))
    return netlist


def read_def(path, placement=True):
    """A DEF's instances, with placement (um) if asked, and its nets."""
    netlist = Netlist()
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    netlist.die = tuple(int(value) / units for value in die.groups())
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)([^;]*);", section, re.M):
        name, master, rest = match.groups()
        name = plain(name)
        netlist.master[name] = master
        if placement:
            where = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if where:
                netlist.place[name] = (int(where.group(1)) / units, int(where.group(2)) / units, where.group(3))
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]* \))*)", section, re.M):
        net = plain(match.group(1))
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            if instance != "PIN":
                netlist.add(plain(instance), pin, net)
    return netlist


# Attribution

def attribute(netlist, outputs):
    """Group of every instance.

    Named instances carry their unit. A cell that synthesis or layout named after no unit takes the
    unit of the net it drives where that net has one, else the group most of its loads belong to,
    else the group most of its drivers belong to. Layout's tree buffers form groups of their own.
    """
    group = {}
    for name in netlist.master:
        found = group_of_name(name)
        if found is None:
            for tree, prefixes in TREES:
                if name.startswith(tuple(prefixes)):
                    found = tree
        if found:
            group[name] = found

    driven = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for net, pins in netlist.nets.items():
        sources = [instance for instance, pin in pins if pin in outputs.get(netlist.master.get(instance), ())]
        sinks = [instance for instance, pin in pins if pin not in outputs.get(netlist.master.get(instance), ())]
        for source in sources:
            driven[source].append(net)
            loads[source].extend(sinks)
        for sink in sinks:
            drivers[sink].extend(sources)

    for name in netlist.master:
        if name in group:
            continue
        for net in driven[name]:
            found = group_of_name(net)
            if found:
                group[name] = found
                break

    for neighbours in (loads, drivers):
        pending = [name for name in netlist.master if name not in group]
        while pending:
            settled = {}
            for name in pending:
                votes = collections.Counter(group[other] for other in neighbours[name] if other in group)
                if votes:
                    settled[name] = votes.most_common(1)[0][0]
            if not settled:
                break
            group.update(settled)
            pending = [name for name in pending if name not in group]

    for name in netlist.master:
        group.setdefault(name, UNASSIGNED)
    return group
