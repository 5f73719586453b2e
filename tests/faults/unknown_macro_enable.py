# Deliberate test fault: the flop nearest to A_MEN of corner-turn bank 0 left unknown, its reset pin tied off
# and its data pin disconnected

import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_edit import Netlist, fail

# The macro may be named as a second argument (u_ct_bank0.u_macro_low in the 150 MHz derivative)
MACRO = sys.argv[2] if len(sys.argv) == 3 else "u_ct_bank0.u_macro"

if len(sys.argv) not in (2, 3):
    fail("usage: unknown_macro_enable.py NETLIST [MACRO]")
netlist = Netlist(sys.argv[1])

# Nearest flop in the fan-in of A_MEN
# Both edits keep the flop unknown whether its clock runs or not. With its reset alone tied off it could load a
# known value at a clock edge, and with its data pin alone disconnected the held reset keeps it known.
flop = None
nets = [netlist.pin(MACRO, "A_MEN")]
seen = set(nets)
while nets and flop is None:
    following = []
    for net in nets:
        if net not in netlist.drivers:
            continue
        name = netlist.drivers[net]
        pins = netlist.instances[name][1]
        if "RESET_B" in pins and "D" in pins:
            flop = name
            break
        for pin, source in pins.items():
            if pin not in ("X", "Y", "Q", "Q_N") and source not in seen and not re.fullmatch(r"\d+'b[01]", source):
                seen.add(source)
                following.append(source)
    nets = following
if flop is None:
    fail(f"no flop with a reset pin in the fan-in of {MACRO}/A_MEN")

reset = netlist.reconnect(flop, "RESET_B", "1'b1")
data = netlist.reconnect(flop, "D", "")
netlist.write()
print(f"{flop}: RESET_B taken off {reset} and tied high, D taken off {data}")
