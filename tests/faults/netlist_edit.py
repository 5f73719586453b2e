# Deliberate test faults: pin edits in a flat Verilog netlist of shr

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);", re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}


def fail(message):
    print(f"Error: {message}")
    sys.exit(1)


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            self.text = stream.read()
        self.instances = {}
        self.drivers = {}
        for match in INSTANCE.finditer(self.text):
            name = match.group(2).lstrip("\\")
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            self.instances[name] = (match.group(1), pins)
            for pin, net in pins.items():
                if pin in OUTPUTS and net:
                    self.drivers[net] = name

    def cell(self, name):
        if name not in self.instances:
            fail(f"no instance {name} in {self.path}")
        return self.instances[name][0]

    def pin(self, name, pin):
        self.cell(name)
        if pin not in self.instances[name][1]:
            fail(f"{name} has no pin {pin} in {self.path}")
        return self.instances[name][1][pin]

    def source(self, net):
        """The first cell behind a net that is no buffer or inverter."""
        while net in self.drivers:
            name = self.drivers[net]
            cell = self.cell(name)
            if not re.match(r"sg13g2_(buf|inv)_", cell):
                return name
            net = self.pin(name, "A")
        fail(f"net {net} has no driving cell in {self.path}")

    def reconnect(self, name, pin, value):
        """Connects one pin of one instance to value and returns what it had."""
        old = self.pin(name, pin)
        escaped = f"\\{name} " if not re.fullmatch(r"\w+", name) else name
        start = self.text.find(f" {escaped}")
        end = self.text.find(";", start)
        if start < 0 or end < 0:
            fail(f"{name} not found in the text of {self.path}")
        body, count = re.subn(rf"\.{pin}\s*\(\s*{re.escape(old)}\s*\)", f".{pin}({value})", self.text[start:end])
        if count != 1:
            fail(f"{count} connections of {name}/{pin} in {self.path}")
        self.text = self.text[:start] + body + self.text[end:]
        self.instances[name][1][pin] = value
        return old

    def write(self):
        with open(self.path, "w") as stream:
            stream.write(self.text)
