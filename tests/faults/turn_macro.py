# Deliberate test fault: template memory u_template1 turned from MX to R0, its pins away from the fit lanes

import re
import sys

if len(sys.argv) != 2:
    print("usage: turn_macro.py DEF")
    sys.exit(1)
path = sys.argv[1]
with open(path) as stream:
    text = stream.read()
pattern = re.compile(r"^(\s*- u_template1\.u_macro \w+ \+ FIXED \( -?\d+ -?\d+ \)) FS ;$", re.M)
text, count = pattern.subn(r"\1 N ;", text)
if count != 1:
    print(f"Error: {count} placements of u_template1.u_macro in MX (FS) in {path}")
    sys.exit(1)
with open(path, "w") as stream:
    stream.write(text)
print("u_template1.u_macro turned from FS (MX) to N (R0)")
