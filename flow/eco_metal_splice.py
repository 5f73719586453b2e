#!/usr/bin/env python3
# The touched nets' wiring from the scratch route, spliced into the edited layout's DEF
#
# Usage: eco_metal_splice.py EDITED.def ROUTED.def TOUCHED_NETS FINAL.def
# Every other line of the edited DEF is kept as it is, so the held nets keep their wires to the byte.

import re
import sys


def fail(reason):
    print(f"Error: eco_metal_splice: {reason}")
    sys.exit(1)


def net_blocks(text):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail("no NETS section")
    section = text[start:end]
    blocks = {}
    for match in re.finditer(r"\n    - (\S+) .*?;(?=\n)", section, re.S):
        blocks[match.group(1)] = match.group(0)
    return start, end, blocks


def section(text, name):
    match = re.search(rf"\n{name} \d+ ;\n(.*?)\nEND {name}\n", text, re.S)
    return match.group(1) if match else ""


def main():
    if len(sys.argv) != 5:
        fail("usage: eco_metal_splice.py EDITED.def ROUTED.def TOUCHED_NETS FINAL.def")
    edited_path, routed_path, touched_path, final_path = sys.argv[1:]
    edited = open(edited_path).read()
    routed = open(routed_path).read()
    touched = [line.split()[0] for line in open(touched_path) if len(line.split()) == 1]

    if section(routed, "VIAS") != section(edited, "VIAS"):
        fail("the route made vias of its own, which the edited DEF lacks")

    _, _, routed_blocks = net_blocks(routed)
    start, end, edited_blocks = net_blocks(edited)
    body = edited[start:end]
    for name in touched:
        if name not in edited_blocks or name not in routed_blocks:
            fail(f"net {name} is missing from one DEF")
        old = edited_blocks[name]
        new = routed_blocks[name]
        head = lambda block: re.sub(r"\s+", " ", block.split("+ ROUTED")[0].split("+ USE")[0]).strip()
        if head(old) != head(new):
            fail(f"net {name} has other pins in the route")
        if "+ ROUTED" in old:
            fail(f"net {name} still has wires in the edited DEF")
        if "+ ROUTED" not in new and len(re.findall(r"\( \S+ \S+ \)", head(new))) > 1:
            fail(f"net {name} has no wires in the route")
        body = body.replace(old, new, 1)
    with open(final_path, "w") as stream:
        stream.write(edited[:start] + body + edited[end:])
    print(f"ECO: {len(touched)} nets spliced into {final_path}")


if __name__ == "__main__":
    main()
