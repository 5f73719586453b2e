#!/usr/bin/env python3
"""Bad input for the pin order comparison: a copy of an abstract with two pins' shapes exchanged."""

import re
import sys


def pin_body(text, name):
    match = re.search(r"^(\s*PIN %s\n)(.*?)(^\s*END %s\s*$)" % (re.escape(name), re.escape(name)), text, re.M | re.S)
    if not match:
        sys.exit(f"swap_pins: no PIN {name}")
    return match


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: swap_pins.py ABSTRACT.lef PIN PIN OUTPUT.lef")
    source, first, second, output = sys.argv[1:]
    text = open(source).read()
    shapes = {}
    for name in (first, second):
        body = pin_body(text, name).group(2)
        port = re.search(r"^\s*PORT\n.*?^\s*END\s*$", body, re.M | re.S)
        if not port:
            sys.exit(f"swap_pins: PIN {name} has no PORT")
        shapes[name] = port.group(0)
    for name, other in ((first, second), (second, first)):
        match = pin_body(text, name)
        body = match.group(2).replace(shapes[name], shapes[other])
        text = text[:match.start(2)] + body + text[match.end(2):]
    open(output, "w").write(text)
    print(f"swap_pins: {first} and {second} exchanged in {output}")


if __name__ == "__main__":
    main()
