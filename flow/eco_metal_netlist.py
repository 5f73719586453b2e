#!/usr/bin/env python3
# Edits of a metal-only ECO: flow/eco_netlist.py with scan_mode left free and the spare cells set aside
#
# Usage: eco_metal_netlist.py START.v NEW.v EDITS.tcl REPORT
# The functional ECO compares the netlists with scan_mode at 0, which hides a change that acts only in scan
# mode, such as the reset bypass of release 1.3. Only scan_en stays at 0, since the scan muxes differ between the
# stitched layout and the new netlist. The scan outputs are the chains' ends in scan mode, which the new
# netlist ties low, so they stay out of the comparison as they are out of sign-off's. The start's spare cells and their tie cells drive no endpoint, and the
# spare flops have no counterpart in the new netlist, so they are left out of the comparison. Release 1.2's ECO
# named its new nets eco_net_N, as the edits name theirs, so the start's are renamed while the edits are worked
# out and named again in the edits file.

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlist

eco_netlist.HOLD = {"scan_en": 0}
EARLIER_NET = "eco_release_1_2_net_"
read_netlist = eco_netlist.Netlist.__init__


def read_without_spares(self, path, cells):
    read_netlist(self, path, cells)
    spares = {name for name in self.instances if name.startswith("spare_")}
    for name in spares:
        del self.instances[name]
    self.driver = {net: source for net, source in self.driver.items() if source[0] not in spares}
    self.loads = {net: [load for load in loads if load[0] not in spares] for net, loads in self.loads.items()}
    self.registers = {register: name for register, name in self.registers.items() if name not in spares}
    self.ports["output"] = [port for port in self.ports["output"] if not port.startswith("scan_out")]
    rename = lambda net: re.sub(r"^eco_net_", EARLIER_NET, net)
    self.instances = {name: (master, {pin: [rename(net) for net in nets] for pin, nets in pins.items()})
                      for name, (master, pins) in self.instances.items()}
    self.driver = {rename(net): source for net, source in self.driver.items()}
    self.loads = {rename(net): loads for net, loads in self.loads.items()}
    self.alias = {rename(net): rename(source) for net, source in self.alias.items()}


eco_netlist.Netlist.__init__ = read_without_spares

if __name__ == "__main__":
    eco_netlist.main()
    edits_path = sys.argv[3]
    with open(edits_path) as stream:
        text = stream.read()
    with open(edits_path, "w") as stream:
        stream.write(text.replace("{" + EARLIER_NET, "{eco_net_"))
