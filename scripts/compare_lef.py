#!/usr/bin/env python3
"""Whether a block abstract can replace another: outline, pins and TopMetal1 supply straps."""

import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

STRAP_LAYER = "TopMetal1"
SUPPLY_USES = ("POWER", "GROUND")
TOKEN = re.compile(r'"[^"]*"|#.*|;|[^\s;"#]+')

# Pin statements that carry no geometry
PIN_IGNORED = ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY")

# Words that open or close a block. Found inside a statement they mean a missing semicolon.
BLOCK_WORDS = ("END", "PORT", "PIN", "OBS", "MACRO")


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.items = []
        for number, line in enumerate(text.splitlines(), 1):
            for word in TOKEN.findall(line):
                if word.startswith("#"):
                    break
                self.items.append((word, number))
        self.position = 0

    def error(self, message, line=None):
        if line is None:
            line = self.items[min(self.position, len(self.items) - 1)][1] if self.items else 0
        return LefError("%s, line %d: %s" % (self.path, line, message))

    def peek(self):
        return self.items[self.position][0] if self.position < len(self.items) else None

    def next(self):
        if self.position >= len(self.items):
            raise self.error("unexpected end of file")
        word, line = self.items[self.position]
        self.position += 1
        return word, line

    def statement(self):
        """Words up to the closing semicolon, with the line of the first."""
        words = []
        first = None
        while True:
            word, line = self.next()
            first = first or line
            if word == ";":
                return words, first
            if words and word in BLOCK_WORDS:
                raise self.error("no semicolon after %s" % " ".join(words), first)
            words.append(word)

    def expect_end(self, name):
        word, line = self.next()
        if word != "END":
            raise self.error("expected END %s, found %s" % (name, word), line)
        word, line = self.next()
        if word != name:
            raise self.error("expected END %s, found END %s" % (name, word), line)


def number(tokens, word, line):
    try:
        return Decimal(word).normalize()
    except InvalidOperation:
        raise tokens.error("not a number: %s" % word, line)


def text(value):
    return format(value, "f")


def shape_text(shape):
    return "%s %s" % (shape[0], " ".join(text(value) for value in shape[1]))


# PORT ... END
def parse_port(tokens, pin_name, shapes):
    layer = None
    while True:
        if tokens.peek() == "END":
            tokens.next()
            return
        words, line = tokens.statement()
        if not words:
            raise tokens.error("empty statement in PIN %s" % pin_name, line)
        keyword = words[0]
        if keyword == "LAYER" and (len(words) == 2 or len(words) == 4 and words[2] in ("SPACING", "DESIGNRULEWIDTH")):
            layer = words[1]
            shapes.setdefault(layer, Counter())
        elif keyword in ("CLASS", "WIDTH") and len(words) == 2:
            pass
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise tokens.error("%s before any LAYER" % keyword, line)
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            values = [number(tokens, word, line) for word in values]
            if keyword == "RECT":
                if len(values) != 4:
                    raise tokens.error("RECT needs four numbers: %s" % " ".join(words), line)
                x1, y1, x2, y2 = values
                values = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
            elif len(values) < 6 or len(values) % 2:
                raise tokens.error("POLYGON needs three or more points: %s" % " ".join(words), line)
            shapes[layer][(keyword, tuple(values))] += 1
        else:
            raise tokens.error("not understood in a PORT of PIN %s: %s" % (pin_name, " ".join(words)), line)


# PIN name ... END name
def parse_pin(tokens, name):
    pin = {"direction": None, "use": "SIGNAL", "ports": 0, "shapes": {}}
    while True:
        if tokens.peek() == "END":
            tokens.expect_end(name)
            return pin
        if tokens.peek() == "PORT":
            tokens.next()
            pin["ports"] += 1
            parse_port(tokens, name, pin["shapes"])
            continue
        words, line = tokens.statement()
        keyword = words[0] if words else ""
        if keyword == "DIRECTION" and len(words) in (2, 3):
            pin["direction"] = " ".join(words[1:])
        elif keyword == "USE" and len(words) == 2:
            pin["use"] = words[1]
        elif keyword.startswith("ANTENNA") or keyword in PIN_IGNORED:
            pass
        else:
            raise tokens.error("not understood in PIN %s: %s" % (name, " ".join(words)), line)


# Statements up to a bare END, as in OBS and DENSITY
def skip_block(tokens):
    while tokens.peek() != "END":
        tokens.statement()
    tokens.next()


# MACRO name ... END name
def parse_macro(tokens, name, line):
    macro = {"name": name, "class": None, "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}}
    while True:
        word = tokens.peek()
        if word == "END":
            tokens.expect_end(name)
            break
        if word == "PIN":
            tokens.next()
            pin_name, pin_line = tokens.next()
            if pin_name in macro["pins"]:
                raise tokens.error("PIN %s given twice" % pin_name, pin_line)
            macro["pins"][pin_name] = parse_pin(tokens, pin_name)
            continue
        if word in ("OBS", "DENSITY"):
            tokens.next()
            skip_block(tokens)
            continue
        words, statement_line = tokens.statement()
        keyword = words[0] if words else ""
        if keyword == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise tokens.error("SIZE not understood: %s" % " ".join(words), statement_line)
            macro["size"] = (number(tokens, words[1], statement_line), number(tokens, words[3], statement_line))
        elif keyword == "ORIGIN":
            if len(words) != 3:
                raise tokens.error("ORIGIN not understood: %s" % " ".join(words), statement_line)
            macro["origin"] = (number(tokens, words[1], statement_line), number(tokens, words[2], statement_line))
    if macro["size"] is None:
        raise tokens.error("MACRO %s has no SIZE" % name, line)
    return macro


def parse_lef(path):
    try:
        with open(path) as lef:
            tokens = Tokens(path, lef.read())
    except (OSError, UnicodeDecodeError) as error:
        raise LefError("cannot read %s: %s" % (path, getattr(error, "strerror", None) or error))
    macros = []
    while tokens.peek() is not None:
        word, line = tokens.next()
        if word == "PROPERTYDEFINITIONS":
            while tokens.peek() is not None and tokens.peek() != "END":
                tokens.statement()
            tokens.expect_end("PROPERTYDEFINITIONS")
        elif word == "MACRO":
            name, line = tokens.next()
            macros.append(parse_macro(tokens, name, line))
    if len(macros) != 1:
        raise LefError("%s: %d MACROs, a block abstract has exactly one" % (path, len(macros)))
    return macros[0]


def supply_shapes(macro):
    return sum(sum(pin["shapes"].get(STRAP_LAYER, Counter()).values())
               for pin in macro["pins"].values() if pin["use"] in SUPPLY_USES)


def listed(shapes, limit=3):
    if not shapes:
        return "none"
    names = [shape_text(shape) for shape in sorted(shapes.elements())]
    if len(names) > limit:
        return "%s and %d more" % (", ".join(names[:limit]), len(names) - limit)
    return ", ".join(names)


def compare(reference, candidate):
    faults = []

    # Outline
    if reference["name"] != candidate["name"]:
        faults.append("macro name %s, candidate %s" % (reference["name"], candidate["name"]))
    if reference["class"] != candidate["class"]:
        faults.append("class %s, candidate %s" % (reference["class"], candidate["class"]))
    for field, joint in (("size", " BY "), ("origin", " ")):
        if reference[field] != candidate[field]:
            faults.append("%s %s, candidate %s" % (field, joint.join(map(text, reference[field])),
                                                   joint.join(map(text, candidate[field]))))

    # Pin names
    reference_pins = reference["pins"]
    candidate_pins = candidate["pins"]
    for name in sorted(set(reference_pins) - set(candidate_pins)):
        faults.append("pin %s: missing from the candidate" % name)
    for name in sorted(set(candidate_pins) - set(reference_pins)):
        faults.append("pin %s: not in the reference" % name)

    # Pins in both, layer by layer
    for name in sorted(set(reference_pins) & set(candidate_pins)):
        old = reference_pins[name]
        new = candidate_pins[name]
        for field in ("direction", "use", "ports"):
            if old[field] != new[field]:
                faults.append("pin %s: %s %s, candidate %s" % (name, field, old[field], new[field]))
        for layer in sorted(set(old["shapes"]) | set(new["shapes"])):
            old_shapes = old["shapes"].get(layer, Counter())
            new_shapes = new["shapes"].get(layer, Counter())
            if old_shapes != new_shapes:
                faults.append("pin %s: %s shapes differ (reference only: %s; candidate only: %s)"
                              % (name, layer, listed(old_shapes - new_shapes), listed(new_shapes - old_shapes)))

    # A reference without straps would make the supply comparison empty
    if supply_shapes(reference) == 0:
        faults.append("reference: no supply shapes on %s" % STRAP_LAYER)
    return faults


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_lef.py REFERENCE.lef CANDIDATE.lef")
    reference_path, candidate_path = sys.argv[1:]
    try:
        reference = parse_lef(reference_path)
        candidate = parse_lef(candidate_path)
    except LefError as error:
        print("FAIL %s" % error)
        print("compare_lef: could not run")
        return 2

    print("compare_lef: obstructions (OBS) may differ and are not compared")
    faults = compare(reference, candidate)
    for fault in faults:
        print("FAIL %s" % fault)
    if faults:
        print("compare_lef: %d differences" % len(faults))
        return 1
    print("compare_lef: PASS, same outline, %d pins and %d supply shapes" % (len(reference["pins"]), supply_shapes(reference)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
