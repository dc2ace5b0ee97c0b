#!/usr/bin/env python3
"""Spoiled copies of a DEF, on which the clock checks must fail."""

import re
import sys


def detach_clock(text):
    """Moves the clock pin of the first scan flop off its leaf net onto the core_clk port."""
    flop = re.search(r"^\s*- (\S+) sg13g2_sdfrbpq_1 ", text, re.M).group(1)
    pin = "( %s CLK )" % flop
    head, nets = text.split("\nNETS ", 1)
    if pin not in nets:
        sys.exit("spoil_layout: %s not found" % pin)
    nets = nets.replace(" " + pin, "", 1)
    nets = re.sub(r"^(\s*- core_clk \( PIN core_clk \))", lambda m: m.group(1) + " " + pin, nets, count=1, flags=re.M)
    print("spoil_layout: %s now hangs on the core_clk port" % flop)
    return head + "\nNETS " + nets


def bypass_gates(text):
    """Gives every clock gate's loads the gate's own input clock."""
    gates = set(re.findall(r"^\s*- (\S+) sg13g2_slgcp_1 ", text, re.M))
    head, nets = text.split("\nNETS ", 1)
    source = {}
    loads = {}
    for match in re.finditer(r"^\s*- (\S+) (.*?);\s*$", nets, re.M | re.S):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])
        for inst, pin in pins:
            if inst in gates and pin == "CLK":
                source[inst] = match.group(1)
            if inst in gates and pin == "GCLK":
                loads[inst] = [p for p in pins if p != (inst, pin)]
    moved = {}
    for gate, pins in loads.items():
        moved.setdefault(source[gate], []).extend(pins)

    def rewrite(match):
        name, body = match.group(1), match.group(2)
        pins_text, plus, rest = body.partition("+")
        pins = re.findall(r"\( (\S+) (\S+) \)", pins_text)
        if any(inst in gates and pin == "GCLK" for inst, pin in pins):
            pins = [p for p in pins if p[1] == "GCLK" and p[0] in gates]
            plus, rest = "", ""
        elif name in moved:
            pins = pins + moved[name]
        else:
            return match.group(0)
        return match.group(0)[:match.start(2) - match.start(0)] + " ".join("( %s %s )" % p for p in pins) + " " + plus + rest + ";"

    nets = re.sub(r"^\s*- (\S+) (.*?);\s*$", rewrite, nets, flags=re.M | re.S)
    print("spoil_layout: %d clock gates bypassed" % len(loads))
    return head + "\nNETS " + nets


def main():
    spoils = {"detach-clock": detach_clock, "bypass-gates": bypass_gates}
    if len(sys.argv) != 4 or sys.argv[1] not in spoils:
        sys.exit("usage: spoil_layout.py detach-clock|bypass-gates IN.def OUT.def")
    text = open(sys.argv[2]).read()
    open(sys.argv[3], "w").write(spoils[sys.argv[1]](text))


if __name__ == "__main__":
    main()
