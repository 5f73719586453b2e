# Deliberate test fault: the flop behind A_MEN of corner-turn bank 0 cleared again by the core reset, as in
# release 1.1

import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_edit import Netlist, fail

# The macro may be named as a second argument (u_ct_bank0.u_macro_low in the 150 MHz derivative)
MACRO = sys.argv[2] if len(sys.argv) == 3 else "u_ct_bank0.u_macro"
SOURCE = "u_ct_read.bank_owned"

if len(sys.argv) not in (2, 3):
    fail("usage: reset_macro_select.py NETLIST [MACRO]")
netlist = Netlist(sys.argv[1])

# Nearest flop in the fan-in of A_MEN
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
    fail(f"no flop in the fan-in of {MACRO}/A_MEN")

# The reset net of a flop that the core reset clears
owners = [name for name in netlist.instances if name.startswith(SOURCE) and "RESET_B" in netlist.instances[name][1]]
if not owners:
    fail(f"no flop named {SOURCE}* with a reset pin")
reset = netlist.instances[owners[0]][1]["RESET_B"]
old = netlist.reconnect(flop, "RESET_B", reset + " " if reset.startswith("\\") else reset)
netlist.write()
print(f"{flop}: RESET_B taken off {old} and joined to {reset}, the reset of {owners[0]}")
