# Deliberate test fault: the enable of the corner-turn reader's coarse clock gate stuck on, or of the unit gates
# given after the netlist

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_edit import Netlist, fail

if len(sys.argv) < 2:
    fail("usage: stick_gate_enable.py NETLIST [UNIT ...]")
netlist = Netlist(sys.argv[1])
for unit in sys.argv[2:] or ["ct_read"]:
    gate = f"u_gate_{unit}.u_gate"
    old = netlist.reconnect(gate, "GATE", "1'b1")
    print(f"{gate}: GATE taken off {old} and tied high")
netlist.write()
