# Deliberate test fault: scan chain 3 cut halfway, between two neighbouring flops

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_edit import Netlist, fail

if len(sys.argv) != 3:
    fail("usage: cut_scan_chain.py NETLIST CHAINS")
netlist_path, chain_path = sys.argv[1:]

# Flops of chain 3 from the stitching's list
flops = []
with open(chain_path) as stream:
    inside = False
    for line in stream:
        words = line.split()
        if words and words[0] == "chain":
            inside = words[1] == "3"
        elif words and inside and not words[0].startswith("scan_out["):
            flops.append(words[0].replace("\\", ""))
if len(flops) < 2:
    fail(f"chain 3 has {len(flops)} flops in {chain_path}")

# The later flop's scan data pin is left open
netlist = Netlist(netlist_path)
before, after = flops[len(flops) // 2 - 1], flops[len(flops) // 2]
old = netlist.reconnect(after, "SCD", "")
netlist.write()
print(f"chain 3 cut between {before} and {after}: SCD taken off {old}")
