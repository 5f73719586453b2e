#!/usr/bin/env python3
# Copy of a LEF abstract with the shapes of one pin shifted by 2 um along its edge

import argparse
import re
import sys
from decimal import Decimal

SHIFT = Decimal(2)

parser = argparse.ArgumentParser(description="Write a copy of a LEF with one pin moved by 2 um.")
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("pin", nargs="?", default="s_axis_tvalid")
arguments = parser.parse_args()

with open(arguments.input) as stream:
    lines = stream.read().splitlines(keepends=True)

size = next((re.findall(r"[-\d.]+", line) for line in lines if line.split()[:1] == ["SIZE"]), None)
if not size:
    sys.exit(f"Error: no SIZE in {arguments.input}")
width = Decimal(size[0])

start = next((i for i, line in enumerate(lines) if line.split() == ["PIN", arguments.pin]), None)
end = next((i for i, line in enumerate(lines) if line.split() == ["END", arguments.pin]), None)
if start is None or end is None or end < start:
    sys.exit(f"Error: no PIN {arguments.pin} in {arguments.input}")
shape_lines = [i for i in range(start, end) if lines[i].split()[:1] in (["RECT"], ["POLYGON"])]
if not shape_lines:
    sys.exit(f"Error: PIN {arguments.pin} has no RECT or POLYGON on a line of its own")

# Pins on the west or east edge slide in y and all others in x, so the copy stays on the outline
x_values = [Decimal(value) for i in shape_lines for value in lines[i].split()[1:-1:2]]
vertical = min(x_values) == 0 or max(x_values) == width
axis = 1 if vertical else 0

for i in shape_lines:
    indent = lines[i][:len(lines[i]) - len(lines[i].lstrip())]
    words = lines[i].split()
    values = [Decimal(value) for value in words[1:-1]]
    for k in range(axis, len(values), 2):
        values[k] += SHIFT
    lines[i] = indent + " ".join([words[0]] + [format(value.normalize(), "f") for value in values] + [";"]) + "\n"

with open(arguments.output, "w") as stream:
    stream.writelines(lines)
print(f"PIN {arguments.pin}: {len(shape_lines)} shapes shifted by {SHIFT} um in {'y' if vertical else 'x'}, "
      f"written to {arguments.output}")
