# Deliberate test fault: apb_pready moved from the north edge to the south edge in the stitched DEF

import re
import sys

if len(sys.argv) != 2:
    print("usage: move_pin.py DEF")
    sys.exit(1)
path = sys.argv[1]
with open(path) as stream:
    text = stream.read()
pattern = re.compile(r"(^\s*- apb_pready \+ NET apb_pready .*?\+ LAYER \w+ \( -?\d+ (-?\d+) \) \( -?\d+ -?\d+ \)\s*"
                     r"\+ (?:PLACED|FIXED) \( (-?\d+) )(-?\d+)( \) \w+ ;)", re.M | re.S)
match = pattern.search(text)
if not match:
    print(f"Error: no placed or fixed pin apb_pready in {path}")
    sys.exit(1)

# The shape's lower edge goes onto the die's lower edge at y = 0
y = -int(match.group(2))
text = text[:match.start()] + match.group(1) + str(y) + match.group(5) + text[match.end():]
with open(path, "w") as stream:
    stream.write(text)
print(f"apb_pready moved from y = {match.group(4)} to y = {y}")
