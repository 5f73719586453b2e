# Deliberate test fault: the enable of the corner-turn reader's coarse clock gate stuck on

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_edit import Netlist, fail

if len(sys.argv) != 2:
    fail("usage: stick_gate_enable.py NETLIST")
netlist = Netlist(sys.argv[1])
gate = "u_gate_ct_read.u_gate"
old = netlist.reconnect(gate, "GATE", "1'b1")
netlist.write()
print(f"{gate}: GATE taken off {old} and tied high")
