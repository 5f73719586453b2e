#!/usr/bin/env python3
# Turns an output port of a flat Verilog netlist into an inner wire, in place.
# Usage: drop_port.py PORT NETLIST

import re
import sys

port, path = sys.argv[1:]
text = open(path).read()
header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
if not header:
    sys.exit(f"drop_port: no module header in {path}")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"drop_port: {path} has no port {port}")
names.remove(port)
text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?" + re.escape(port) + r"\s*;)", r"\1wire\2", text, flags=re.M)
if count != 1:
    sys.exit(f"drop_port: no single output declaration of {port} in {path}")
open(path, "w").write(text)
