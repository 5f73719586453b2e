# Deliberate test fault: the flop behind m_axis_tvalid left without reset, its reset pin tied off

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_edit import Netlist, fail

if len(sys.argv) != 2:
    fail("usage: untie_reset.py NETLIST")
netlist = Netlist(sys.argv[1])
flop = netlist.source("m_axis_tvalid")
if "RESET_B" not in netlist.instances[flop][1]:
    fail(f"m_axis_tvalid comes from {flop}, which has no reset pin")
old = netlist.reconnect(flop, "RESET_B", "1'b1")
netlist.write()
print(f"{flop}: RESET_B taken off {old} and tied high")
