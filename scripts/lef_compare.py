#!/usr/bin/env python3
# Outline and pins of two LEF abstracts of one block, compared shape by shape

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
ANTENNA_WITH_LAYER = {
    "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA",
    "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR",
}
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK"}
SHAPES = {"ABUTMENT", "RING", "FEEDTHRU"}
SYMMETRIES = {"X", "Y", "R90"}


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.items = []
        for number, line in enumerate(text.splitlines(), 1):
            for token in re.findall(r'"[^"]*"|[^\s;]+|;', line):
                if token.startswith("#"):
                    break
                self.items.append((token, number))
        self.position = 0

    def fail(self, message, line=None):
        if line is None:
            line = self.items[min(self.position, len(self.items) - 1)][1] if self.items else 0
        raise LefError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position >= len(self.items):
            return None
        return self.items[self.position][0]

    def next(self, context):
        if self.position >= len(self.items):
            raise LefError(f"{self.path}: file ends inside {context}")
        token, line = self.items[self.position]
        self.position += 1
        return token, line

    def statement(self, context):
        words = []
        while True:
            token, line = self.next(context)
            if token == ";":
                return words
            words.append(token)


def number(text, tokens, line):
    if not NUMBER.match(text):
        tokens.fail(f"expected a number, found '{text}'", line)
    try:
        value = Decimal(text)
    except InvalidOperation:
        tokens.fail(f"expected a number, found '{text}'", line)
    if value == 0:
        value = Decimal(0)
    return format(value.normalize(), "f")


def numbers(words, tokens, line):
    return tuple(number(word, tokens, line) for word in words)


def shape(keyword, words, tokens, line, context):
    mask = ()
    if words[:1] == ["MASK"]:
        if len(words) < 2 or not words[1].isdigit():
            tokens.fail(f"bad MASK in {keyword} inside {context}", line)
        mask = ("MASK", words[1])
        words = words[2:]
    values = numbers(words, tokens, line)
    if keyword == "RECT":
        if len(values) != 4:
            tokens.fail(f"RECT needs 4 numbers inside {context}, found {len(values)}", line)
        # Corners are put in lower-left, upper-right order, because either diagonal describes the same box
        x1, y1, x2, y2 = values
        if Decimal(x1) > Decimal(x2):
            x1, x2 = x2, x1
        if Decimal(y1) > Decimal(y2):
            y1, y2 = y2, y1
        values = (x1, y1, x2, y2)
    elif len(values) < 6 or len(values) % 2:
        tokens.fail(f"POLYGON needs at least 3 points inside {context}", line)
    return (keyword,) + mask + values


def skip_header_block(tokens, name):
    while True:
        token, _ = tokens.next(name)
        if token == "END":
            closing, _ = tokens.next(name)
            if closing == name:
                return


def read_port(tokens, pin_name):
    context = f"PORT of PIN {pin_name}"
    layer = None
    shapes = []
    while True:
        token, line = tokens.next(context)
        if token == "END":
            if not shapes:
                tokens.fail(f"{context} has no RECT or POLYGON", line)
            return frozenset(Counter(shapes).items())
        words = tokens.statement(context)
        if token == "LAYER" and words:
            layer = words[0]
            if len(words) > 1:
                tokens.fail(f"cannot parse 'LAYER {' '.join(words)}' inside {context}", line)
        elif token in ("RECT", "POLYGON"):
            if layer is None:
                tokens.fail(f"{token} before any LAYER inside {context}", line)
            shapes.append((layer,) + shape(token, words, tokens, line, context))
        else:
            tokens.fail(f"cannot parse '{' '.join([token] + words)}' inside {context}", line)


def read_pin(tokens, name, macro):
    context = f"PIN {name}"
    pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": []}
    while True:
        token, line = tokens.next(context)
        if token == "PORT":
            pin["ports"].append(read_port(tokens, name))
            continue
        if token == "END":
            closing, line = tokens.next(context)
            if closing != name:
                tokens.fail(f"'END {closing}' closes PIN {name}", line)
            if not pin["ports"]:
                tokens.fail(f"PIN {name} has no PORT", line)
            return pin
        words = tokens.statement(context)
        text = " ".join([token] + words)
        if token == "DIRECTION" and words and words[0] in DIRECTIONS:
            if len(words) > 1 and words != ["OUTPUT", "TRISTATE"]:
                tokens.fail(f"cannot parse '{text}' inside {context}", line)
            pin["DIRECTION"] = " ".join(words)
        elif token == "USE" and len(words) == 1 and words[0] in USES:
            pin["USE"] = words[0]
        elif token == "SHAPE" and len(words) == 1 and words[0] in SHAPES:
            pin["SHAPE"] = words[0]
        elif token in ANTENNA_WITH_LAYER and len(words) in (1, 3) and (len(words) == 1 or words[1] == "LAYER"):
            number(words[0], tokens, line)
            macro["antenna"] += 1
        elif token == "ANTENNAMODEL" and len(words) == 1 and re.fullmatch(r"OXIDE\d+", words[0]):
            macro["antenna"] += 1
        else:
            tokens.fail(f"cannot parse '{text}' inside {context}", line)


def read_obs(tokens, macro):
    layer = None
    while True:
        token, line = tokens.next("OBS")
        if token == "END":
            return
        words = tokens.statement("OBS")
        if token == "LAYER" and words:
            layer = words[0]
        elif token in ("RECT", "POLYGON"):
            if layer is None:
                tokens.fail(f"{token} before any LAYER inside OBS", line)
            macro["obs"].append((layer,) + shape(token, words, tokens, line, "OBS"))
        else:
            tokens.fail(f"cannot parse '{' '.join([token] + words)}' inside OBS", line)


def read_macro(tokens, name):
    context = f"MACRO {name}"
    macro = {"name": name, "CLASS": None, "FOREIGN": None, "ORIGIN": None, "SIZE": None, "SYMMETRY": None,
             "SITE": [], "pins": {}, "order": [], "obs": [], "antenna": 0}
    while True:
        token, line = tokens.next(context)
        if token == "PIN":
            pin_name, line = tokens.next(context)
            if pin_name in macro["pins"]:
                tokens.fail(f"PIN {pin_name} appears twice", line)
            macro["pins"][pin_name] = read_pin(tokens, pin_name, macro)
            macro["order"].append(pin_name)
            continue
        if token == "OBS":
            read_obs(tokens, macro)
            continue
        if token == "END":
            closing, line = tokens.next(context)
            if closing != name:
                tokens.fail(f"'END {closing}' closes MACRO {name}", line)
            if macro["SIZE"] is None:
                tokens.fail(f"MACRO {name} has no SIZE", line)
            return macro
        words = tokens.statement(context)
        text = " ".join([token] + words)
        if token == "CLASS" and 1 <= len(words) <= 2:
            macro["CLASS"] = " ".join(words)
        elif token == "FOREIGN" and len(words) in (1, 3, 4):
            macro["FOREIGN"] = (words[0],) + numbers(words[1:3], tokens, line) + tuple(words[3:])
        elif token == "ORIGIN" and len(words) == 2:
            macro["ORIGIN"] = numbers(words, tokens, line)
        elif token == "SIZE" and len(words) == 3 and words[1] == "BY":
            macro["SIZE"] = numbers(words[0::2], tokens, line)
        elif token == "SYMMETRY" and words and set(words) <= SYMMETRIES:
            macro["SYMMETRY"] = " ".join(sorted(set(words)))
        elif token == "SITE" and words:
            macro["SITE"].append(" ".join(words))
        else:
            tokens.fail(f"cannot parse '{text}' inside {context}", line)


def read_lef(path):
    try:
        with open(path, encoding="ascii") as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"cannot read {path}: {error}")
    tokens = Tokens(path, text)
    macros = []
    ended = False
    while tokens.peek() is not None:
        token, line = tokens.next("the library")
        if ended:
            tokens.fail(f"'{token}' after END LIBRARY", line)
        if token == "MACRO":
            name, _ = tokens.next("MACRO")
            macros.append(read_macro(tokens, name))
        elif token == "END":
            closing, line = tokens.next("END LIBRARY")
            if closing != "LIBRARY":
                tokens.fail(f"stray 'END {closing}'", line)
            ended = True
        elif token in ("UNITS", "PROPERTYDEFINITIONS"):
            skip_header_block(tokens, token)
        elif token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                       "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"):
            tokens.statement(token)
        else:
            tokens.fail(f"cannot parse '{token}' outside a MACRO", line)
    if not macros:
        raise LefError(f"{path}: no MACRO")
    if len(macros) > 1:
        raise LefError(f"{path}: {len(macros)} MACROs ({', '.join(m['name'] for m in macros)}), expected one")
    # A writer that stops early can still close the MACRO, so the library's own END is required as well
    if not ended:
        raise LefError(f"{path}: no END LIBRARY, the file looks truncated")
    return macros[0]


def describe(shapes):
    return ", ".join(" ".join(item) for item in sorted(shapes)) or "nothing"


def pin_shapes(pin):
    total = Counter()
    for port in pin["ports"]:
        for item, count in port:
            total[item] += count
    return total


def compare_pins(name, reference, other):
    lines = []
    for key in ("DIRECTION", "USE", "SHAPE"):
        if reference[key] != other[key]:
            lines.append(f"PIN {name} {key} changed: {reference[key]} -> {other[key]}")
    reference_shapes = pin_shapes(reference)
    other_shapes = pin_shapes(other)
    if reference_shapes != other_shapes:
        removed = list((reference_shapes - other_shapes).elements())
        added = list((other_shapes - reference_shapes).elements())
        layers_changed = {item[0] for item in reference_shapes} != {item[0] for item in other_shapes}
        kind = "layer changed" if layers_changed else "moved"
        lines.append(f"PIN {name} {kind}: {describe(removed)} -> {describe(added)}")
    elif Counter(reference["ports"]) != Counter(other["ports"]):
        lines.append(f"PIN {name} same shapes in different PORT groups "
                     f"({len(reference['ports'])} -> {len(other['ports'])} PORTs)")
    return lines


def show(value):
    if value is None:
        return "(none)"
    if isinstance(value, tuple):
        return " ".join(value)
    return value


def compare(reference, other):
    lines = []
    for key in ("name", "CLASS", "FOREIGN", "SYMMETRY"):
        if reference[key] != other[key]:
            lines.append(f"MACRO {key} changed: {show(reference[key])} -> {show(other[key])}")

    # A missing ORIGIN means 0 0 in LEF
    reference_origin = reference["ORIGIN"] or ("0", "0")
    other_origin = other["ORIGIN"] or ("0", "0")
    if reference_origin != other_origin:
        lines.append(f"ORIGIN changed: {show(reference_origin)} -> {show(other_origin)}")
    if reference["SIZE"] != other["SIZE"]:
        lines.append(f"SIZE changed: {' BY '.join(reference['SIZE'])} -> {' BY '.join(other['SIZE'])}")
    if sorted(reference["SITE"]) != sorted(other["SITE"]):
        lines.append(f"SITE changed: {'; '.join(reference['SITE']) or '(none)'} -> "
                     f"{'; '.join(other['SITE']) or '(none)'}")

    for name in reference["order"]:
        if name not in other["pins"]:
            lines.append(f"PIN {name} missing: {describe(pin_shapes(reference['pins'][name]))}")
        else:
            lines.extend(compare_pins(name, reference["pins"][name], other["pins"][name]))
    for name in other["order"]:
        if name not in reference["pins"]:
            lines.append(f"PIN {name} added: {describe(pin_shapes(other['pins'][name]))}")
    return lines


def pin_side(name, pin, size):
    """Side of the outline that a signal pin touches, and its place along that side."""
    width, height = (Decimal(value) for value in size)
    shapes = [item for item in pin_shapes(pin) if item[1] == "RECT"]
    if len(shapes) != 1:
        raise LefError(f"PIN {name} has {len(shapes)} rectangles, one expected")
    x1, y1, x2, y2 = (Decimal(value) for value in shapes[0][-4:])
    sides = []
    if y2 == height:
        sides.append(("north", (x1 + x2) / 2))
    if y1 == 0:
        sides.append(("south", (x1 + x2) / 2))
    if x1 == 0:
        sides.append(("west", (y1 + y2) / 2))
    if x2 == width:
        sides.append(("east", (y1 + y2) / 2))
    if len(sides) != 1:
        raise LefError(f"PIN {name} touches {len(sides)} sides of the outline, one expected")
    return sides[0]


def side_order(macro):
    """Each side's pins as a list of groups at one place, in order along the side."""
    places = {}
    for name, pin in macro["pins"].items():
        if pin["USE"] in ("POWER", "GROUND"):
            continue
        side, place = pin_side(name, pin, macro["SIZE"])
        places.setdefault(side, {}).setdefault(place, []).append(name)
    return {side: [sorted(groups[place]) for place in sorted(groups)] for side, groups in places.items()}


def compare_sides_and_order(reference, other):
    """Names, directions, layers, sides and order of the signal pins; outline and positions are not compared."""
    lines = []
    for name in reference["order"]:
        if name not in other["pins"]:
            lines.append(f"PIN {name} missing")
            continue
        ours, theirs = reference["pins"][name], other["pins"][name]
        for key in ("DIRECTION", "USE"):
            if ours[key] != theirs[key]:
                lines.append(f"PIN {name} {key} changed: {ours[key]} -> {theirs[key]}")
        layers = sorted({item[0] for item in pin_shapes(ours)})
        new_layers = sorted({item[0] for item in pin_shapes(theirs)})
        if layers != new_layers:
            lines.append(f"PIN {name} layer changed: {' '.join(layers)} -> {' '.join(new_layers)}")
    for name in other["order"]:
        if name not in reference["pins"]:
            lines.append(f"PIN {name} added")
    if lines:
        return lines
    reference_sides = side_order(reference)
    other_sides = side_order(other)
    for side in sorted(set(reference_sides) | set(other_sides)):
        groups = reference_sides.get(side, [])
        new_groups = other_sides.get(side, [])
        names = {name for group in groups for name in group}
        new_names = {name for group in new_groups for name in group}
        for name in sorted(names - new_names):
            lines.append(f"PIN {name} left the {side} side")
        for name in sorted(new_names - names):
            lines.append(f"PIN {name} moved onto the {side} side")
        if names == new_names and groups != new_groups:
            for index, (group, new_group) in enumerate(zip(groups, new_groups)):
                if group != new_group:
                    lines.append(f"{side} side out of order at place {index + 1}: "
                                 f"{' '.join(group)} -> {' '.join(new_group)}")
                    break
            if len(groups) != len(new_groups):
                lines.append(f"{side} side has {len(groups)} places in the reference, {len(new_groups)} in the other")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of two LEF abstracts.")
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--sides-and-order", action="store_true",
                        help="compare the signal pins' names, directions, layers, sides and order alone")
    arguments = parser.parse_args()

    try:
        reference = read_lef(arguments.reference)
        other = read_lef(arguments.other)
        if arguments.sides_and_order:
            differences = compare_sides_and_order(reference, other)
    except LefError as error:
        print(f"Error: {error}")
        return 2

    if arguments.sides_and_order:
        for line in differences:
            print(line)
        print(f"SIZE: {' BY '.join(reference['SIZE'])} in the reference, {' BY '.join(other['SIZE'])} in the other, "
              f"not compared")
        if differences:
            print(f"PIN ORDER MISMATCH: {len(differences)} differences")
            return 1
        count = sum(1 for pin in reference["pins"].values() if pin["USE"] not in ("POWER", "GROUND"))
        print(f"PIN ORDER MATCH: {count} signal pins in the same names, layers, sides and order")
        return 0

    differences = compare(reference, other)
    for line in differences:
        print(line)

    # Blockages and antenna data follow the routing inside the block, so they are reported and not compared
    equal = "equal" if Counter(reference["obs"]) == Counter(other["obs"]) else "not equal"
    print(f"OBS: {len(reference['obs'])} shapes in the reference, {len(other['obs'])} in the other, {equal}")
    print(f"Antenna statements: {reference['antenna']} in the reference, {other['antenna']} in the other, "
          f"not compared")

    if differences:
        print(f"LEF MISMATCH: {len(differences)} differences")
        return 1
    print(f"LEF MATCH: {len(reference['pins'])} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
