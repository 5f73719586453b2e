#!/usr/bin/env python3
# Functional ECO: the edits that give a routed netlist the registers' logic of a new synthesized netlist
#
# Usage: eco_netlist.py START.v NEW.v EDITS.tcl REPORT
# The start is the routed layout's netlist and the new one the resynthesized RTL. Every register's data and reset,
# every clock gate's enable, every macro input and every output port is compared between the two, as functions of
# the register outputs, input ports and macro outputs, with scan_en and scan_mode at 0. ABC proves the pairs in
# one multi-output miter. Where a pair differs, its fan-in cone is copied from the new netlist into the layout,
# back to nets that the layout already has with the same value under random simulation. The edited layout's
# netlist is then proved against the new one in the same way, and an endpoint that still differs is copied again
# without reuse. EDITS.tcl holds the edits as calls of the procedures of flow/eco_functional.tcl. The Liberty
# files of SLOW_LIB_FILES give the cells.

import copy
import hashlib
import os
import re
import subprocess
import sys
import tempfile

import numpy

WORDS = 64
HOLD = {"scan_en": 0, "scan_mode": 0}
REUSE_SHARE = 1.0 / 64


def fail(reason):
    print(f"Error: eco_netlist: {reason}")
    sys.exit(1)


# Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no Liberty file {path}")
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth = 1
            position = match.end()
            while depth and position < len(text):
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                position += 1
            body = text[match.end():position]
            cell = {"outputs": {}, "inputs": set(), "kind": "logic"}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():pin.end() + 6000]
                rest = rest[:rest.find("\n    pin") if "\n    pin" in rest else len(rest)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
                if direction is None and "[" in pin.group(2):
                    continue
                if direction is None:
                    fail(f"no direction for pin {pin.group(2)} of {name}")
                if direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", rest)
                    cell["outputs"][pin.group(2)] = function.group(1) if function else None
                else:
                    cell["inputs"].add(pin.group(2))
            if re.search(r"\bclock_gating_integrated_cell\b", body):
                cell["kind"] = "clock_gate"
            elif re.search(r"\b(ff|ff_bank)\s*\(", body):
                cell["kind"] = "register"
            elif re.search(r"\b(latch|latch_bank)\s*\(", body):
                cell["kind"] = "latch"
            elif name.startswith("RM_IHPSG13_"):
                cell["kind"] = "macro"
            elif re.search(r"_tie(hi|lo)$", name):
                cell["kind"] = "tie"
            elif not cell["outputs"]:
                cell["kind"] = "physical"
            cells[name] = cell
    return cells


def python_function(function):
    # Liberty's operators in Python's, for NumPy words
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s&|^~()]", expression):
        fail(f"function '{function}' has an operator that is not read")
    return compile(expression, function, "eval")


# Netlist
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def net_list(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:expression.rindex("}")]
    return [clean(part) for part in expression.split(",") if part.strip()]


class Netlist:
    def __init__(self, path, cells):
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        self.instances = {}
        self.ports = {"input": [], "output": []}
        self.alias = {}
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output"):
                match = re.match(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement)
                for name in match.group(4).split(","):
                    name = clean(name)
                    if match.group(2) is None:
                        self.ports[keyword].append(name)
                    else:
                        high, low = int(match.group(2)), int(match.group(3))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[keyword].append(f"{name}[{bit}]")
                continue
            if keyword in ("wire", "reg", "inout", "supply0", "supply1"):
                continue
            if keyword == "assign":
                match = re.match(r"assign\s+(" + NAME + r")\s*=\s*(" + NAME + r"|\d+'b[01])\s*$", statement)
                if match is None:
                    fail(f"unparsed statement in {path}: {statement[:120]}")
                self.alias[clean(match.group(1))] = clean(match.group(2))
                continue
            match = re.match(r"([\w$]+)\s+(" + NAME + r")\s*\((.*)\)\s*$", statement)
            if match is None:
                fail(f"unparsed statement in {path}: {statement[:120]}")
            master, name, connections = match.groups()
            if master not in cells:
                fail(f"cell {master} of {name} is in no Liberty file")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
                pins[pin.group(1)] = net_list(pin.group(2))
            self.instances[clean(name)] = (master, pins)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            outputs = cells[master]["outputs"]
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    if pin in outputs:
                        self.driver[net] = (name, pin, position)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, position))
        self.registers = {}
        for name, (master, _) in self.instances.items():
            if cells[master]["kind"] == "register":
                register = register_name(name)
                if register in self.registers:
                    fail(f"two registers named {register} in {path}")
                self.registers[register] = name

    def source(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def register_name(instance):
    # The register's name without the suffix that synthesis gives its kind of flop
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def random_word(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return numpy.random.default_rng(seed).integers(0, 2 ** 63, WORDS, dtype=numpy.uint64) * 2 + \
        numpy.random.default_rng(seed + 1).integers(0, 2, WORDS, dtype=numpy.uint64)


ONES = numpy.full(WORDS, numpy.iinfo(numpy.uint64).max, dtype=numpy.uint64)
ZEROS = numpy.zeros(WORDS, dtype=numpy.uint64)


class Simulation:
    """Values of a netlist's nets under the shared random leaves."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.values = {}
        self.leaf = {}
        self.functions = {}

    def leaf_key(self, net):
        netlist = self.netlist
        if re.fullmatch(r"\d+'b[01]", net):
            return ("constant", net[-1])
        if net in HOLD:
            return ("constant", str(HOLD[net]))
        if net in netlist.ports["input"]:
            return ("port", net)
        if net not in netlist.driver:
            return ("undriven", net)
        name, pin, position = netlist.driver[net]
        master, _ = netlist.instances[name]
        kind = self.cells[master]["kind"]
        if kind == "register":
            if pin != "Q":
                fail(f"{name} drives {net} from {pin}, and only Q is read")
            return ("register", register_name(name))
        if kind == "macro":
            return ("macro", f"{name}/{pin}#{position}")
        if kind in ("latch", "clock_gate"):
            return ("other", f"{name}/{pin}")
        if kind == "tie":
            return ("constant", "1" if master.endswith("tiehi") else "0")
        return None

    def value(self, net):
        net = self.netlist.source(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.leaf[current] = key
                if key[0] == "constant":
                    self.values[current] = ONES if key[1] == "1" else ZEROS
                elif key[0] == "undriven":
                    self.values[current] = ZEROS
                else:
                    self.values[current] = random_word(f"{key[0]}:{key[1]}")
                stack.pop()
                continue
            name, pin, _ = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            inputs = {}
            missing = []
            for input_pin in cell["inputs"]:
                if input_pin not in pins:
                    continue
                source = self.netlist.source(pins[input_pin][0])
                if source in self.values:
                    inputs[input_pin] = self.values[source]
                else:
                    missing.append(source)
            if missing:
                if len(stack) > 200000:
                    fail(f"combinational loop through {current}")
                stack.extend(missing)
                continue
            function = cell["outputs"][pin]
            if function is None:
                fail(f"{master}/{pin} has no function")
            if function not in self.functions:
                self.functions[function] = python_function(function)
            self.values[current] = numpy.asarray(eval(self.functions[function], {}, inputs), dtype=numpy.uint64)
            stack.pop()
        return self.values[net]


def gate_chain(netlist, cells, net):
    # The clock gates that a clock pin hangs from, nearest first, through the tree's single-input cells
    chain = []
    for _ in range(200):
        net = netlist.source(net)
        if net in netlist.ports["input"]:
            return chain
        if net not in netlist.driver:
            fail(f"clock net {net} has no driver")
        name, _, _ = netlist.driver[net]
        master, pins = netlist.instances[name]
        cell = cells[master]
        if cell["kind"] == "clock_gate":
            chain.append(name)
            net = pins["CLK"][0]
            continue
        inputs = [pin for pin in cell["inputs"] if pin in pins]
        if cell["kind"] != "logic" or len(inputs) != 1:
            fail(f"clock of {net} passes {name} ({master}), which is no buffer or inverter")
        net = pins[inputs[0]][0]
    fail(f"clock tree deeper than 200 cells at {net}")


def gate_enable_pin(cells, master):
    names = [pin for pin in cells[master]["inputs"] if pin in ("GATE", "E", "EN")]
    if len(names) != 1:
        fail(f"no enable pin on clock gate {master}")
    return names[0]


# Truth tables of the cells' outputs, for BLIF
truth_cache = {}


def truth_rows(cells, master, pin):
    key = (master, pin)
    if key not in truth_cache:
        function = cells[master]["outputs"][pin]
        if function is None:
            fail(f"{master}/{pin} has no function")
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
        code = python_function(function)
        rows = []
        for index in range(2 ** len(names)):
            values = {name: (index >> bit) & 1 for bit, name in enumerate(names)}
            if eval(code, {}, values) & 1:
                rows.append("".join(str(values[name]) for name in names))
        truth_cache[key] = (names, rows)
    return truth_cache[key]


def leaf_name(key):
    return "leaf_" + re.sub(r"[^A-Za-z0-9_]", "_", f"{key[0]}_{key[1]}") + "_" + \
        hashlib.sha256(f"{key[0]}:{key[1]}".encode()).hexdigest()[:8]


def write_blif(path, netlist, sim, endpoints, leaves):
    """Cones of the endpoints as one BLIF model. An endpoint is a net, or ('mux', select, data, output)."""
    lines = []
    names = {}
    done = set()

    def name(net):
        net = netlist.source(net)
        if net not in names:
            key = sim.leaf_key(net)
            if key is not None and key[0] not in ("constant", "undriven"):
                names[net] = leaf_name(key)
                leaves.add(names[net])
            else:
                names[net] = f"n{len(names)}"
        return names[net]

    def cone(net):
        stack = [netlist.source(net)]
        while stack:
            current = stack.pop()
            if current in done:
                continue
            done.add(current)
            key = sim.leaf_key(current)
            if key is not None:
                if key[0] == "constant":
                    lines.append(f".names {name(current)}" + ("\n1" if key[1] == "1" else ""))
                elif key[0] == "undriven":
                    lines.append(f".names {name(current)}")
                else:
                    name(current)
                continue
            instance, pin, _ = netlist.driver[current]
            master, pins = netlist.instances[instance]
            inputs, rows = truth_rows(sim.cells, master, pin)
            sources = [netlist.source(pins[input_pin][0]) for input_pin in inputs]
            lines.append(f".names {' '.join(name(source) for source in sources)} {name(current)}")
            lines.extend(f"{row} 1" for row in rows)
            stack.extend(sources)

    outputs = []
    for index, endpoint in enumerate(endpoints):
        output = f"endpoint_{index}"
        outputs.append(output)
        if isinstance(endpoint, tuple):
            _, select, data, register_output = endpoint
            for net in (select, data, register_output):
                cone(net)
            lines.append(f".names {name(select)} {name(data)} {name(register_output)} {output}")
            lines.append("11- 1\n0-1 1")
        else:
            cone(endpoint)
            lines.append(f".names {name(endpoint)} {output}\n1 1")
    return outputs, lines


def prove(endpoints_start, start, start_sim, endpoints_new, new, new_sim, work):
    """Indexes of the endpoint pairs that ABC does not prove equal."""
    leaves = set()
    start_outputs, start_lines = write_blif(None, start, start_sim, endpoints_start, leaves)
    new_outputs, new_lines = write_blif(None, new, new_sim, endpoints_new, leaves)

    # One miter: both cones, their internal names kept apart, and an output for each pair
    def renamed(lines, prefix):
        result = []
        for line in lines:
            if line.startswith(".names"):
                first, newline, rest = line.partition("\n")
                words = first.split()
                line = " ".join(words[:1] + [word if word.startswith("leaf_") else prefix + word for word in words[1:]])
                line += newline + rest
            result.append(line)
        return result

    inputs = sorted(leaves)
    outputs = [f"miter_{index}" for index in range(len(endpoints_start))]
    lines = renamed(start_lines, "start_") + renamed(new_lines, "new_")
    for index, output in enumerate(outputs):
        lines.append(f".names start_endpoint_{index} new_endpoint_{index} {output}\n10 1\n01 1")
    if os.path.exists(f"{work}/miter.blif"):
        os.remove(f"{work}/miter.blif")
    with open(f"{work}/pairs.blif", "w") as stream:
        stream.write(".model pairs\n.inputs " + " ".join(inputs) + "\n.outputs " + " ".join(outputs) + "\n")
        stream.write("\n".join(lines) + "\n.end\n")
    command = ["yosys-abc", "-c", f"read_blif {work}/pairs.blif; strash; fraig -C 5000; write_blif {work}/miter.blif"]
    result = subprocess.run(command, capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not os.path.isfile(f"{work}/miter.blif"):
        fail(f"ABC failed on the miter: {result.stdout[-500:]} {result.stderr[-500:]}")
    text = open(f"{work}/miter.blif").read()
    written = re.search(r"\.outputs((?:[^\n]*\\\n)*[^\n]*)", text).group(1).replace("\\\n", " ").split()
    if sorted(written) != sorted(outputs):
        fail(f"the miter's outputs are not the {len(outputs)} pairs")
    constant = set()
    for match in re.finditer(r"^\.names (\S+)\n(?=\.|\s*$)", text, re.M):
        constant.add(match.group(1))
    for match in re.finditer(r"^\.names (\S+)\n 0\n", text, re.M):
        constant.add(match.group(1))
    return [index for index, output in enumerate(outputs) if output not in constant]


def main():
    if len(sys.argv) != 5:
        fail("usage: eco_netlist.py START.v NEW.v EDITS.tcl REPORT")
    start_path, new_path, edits_path, report_path = sys.argv[1:]
    libraries = os.environ.get("SLOW_LIB_FILES", "").split()
    if not libraries:
        fail("SLOW_LIB_FILES names no Liberty file")
    cells = read_liberty(libraries)
    start = Netlist(start_path, cells)
    new = Netlist(new_path, cells)
    start_sim = Simulation(start, cells)
    new_sim = Simulation(new, cells)
    work = tempfile.mkdtemp(prefix="eco_netlist_", dir=os.path.dirname(os.path.abspath(report_path)))

    # Registers
    start_only = sorted(set(start.registers) - set(new.registers))
    new_only = sorted(set(new.registers) - set(start.registers))
    if start_only or new_only:
        fail(f"the register sets differ: {len(start_only)} only in the start ({start_only[:5]}), "
             f"{len(new_only)} only in the new netlist ({new_only[:5]}); removing or adding registers is not "
             f"supported")

    # Clock gates of each register, nearest first, and their pairs
    # Gates that the RTL places pair by name, and those that synthesis inferred pair by the registers that they
    # clock directly.
    def chains(netlist):
        chain_of = {}
        members = {}
        for register, instance in netlist.registers.items():
            chain = gate_chain(netlist, cells, netlist.instances[instance][1]["CLK"][0])
            chain_of[register] = chain
            if chain:
                members.setdefault(chain[0], set()).add(register)
        return chain_of, members

    start_chain, start_members = chains(start)
    new_chain, new_members = chains(new)
    start_gates = {gate for chain in start_chain.values() for gate in chain}
    new_gates = {gate for chain in new_chain.values() for gate in chain}
    pair = {}
    by_members = {frozenset(registers): gate for gate, registers in new_members.items() if "clockgate$" in gate}
    for gate in start_gates:
        if "clockgate$" in gate:
            registers = frozenset(start_members.get(gate, ()))
            if registers in by_members:
                pair[gate] = by_members[registers]
        elif gate in new_gates:
            pair[gate] = gate

    def enable_net(netlist, gate):
        master, pins = netlist.instances[gate]
        return pins[gate_enable_pin(cells, master)][0]

    # Endpoints: (description, start net, new net or mux, edit)
    # An edit is ('pin', instance, pin) for a pin that takes the new logic, with an optional extra gate.
    endpoints = []
    for gate in sorted(pair):
        endpoints.append((f"clock gate {gate}", enable_net(start, gate), enable_net(new, pair[gate]),
                          ("pin", gate, gate_enable_pin(cells, start.instances[gate][0]), pair[gate], None)))
    for register in sorted(start.registers):
        start_master, start_pins = start.instances[start.registers[register]]
        new_master, new_pins = new.instances[new.registers[register]]
        for pin in ("RESET_B", "SET_B"):
            if (pin in start_pins) != (pin in new_pins):
                fail(f"{register}: pin {pin} on one side only")
            if pin in start_pins:
                endpoints.append((f"register {register}: {pin}", start_pins[pin][0], new_pins[pin][0],
                                  ("pin", start.registers[register], pin, None, None)))
        paired = [pair.get(gate) for gate in start_chain[register]]
        if None in paired:
            fail(f"{register}: clock gate {start_chain[register][paired.index(None)]} has no counterpart")
        extra = [gate for gate in new_chain[register] if gate not in paired]
        if [gate for gate in new_chain[register] if gate in paired] != paired:
            fail(f"{register}: its clock gates {start_chain[register]} do not map onto {new_chain[register]}")
        if len(extra) > 1:
            fail(f"{register}: {len(extra)} more clock gates in the new netlist, and one is supported")
        new_data = new_pins["D"][0]
        if extra:
            # The start's register sees every edge that the new one sees, so its data takes the extra gate's
            # enable as a select between the new data and its own output.
            new_data = ("mux", enable_net(new, extra[0]), new_data, new_pins["Q"][0])
        endpoints.append((f"register {register}: D", start_pins["D"][0], new_data,
                          ("pin", start.registers[register], "D", None, extra[0] if extra else None)))
    for name, (master, pins) in sorted(start.instances.items()):
        if cells[master]["kind"] != "macro":
            continue
        if name not in new.instances:
            fail(f"macro {name} is missing from the new netlist")
        new_pins = new.instances[name][1]
        for pin in sorted(cells[master]["inputs"]):
            if pin.endswith("CLK") or pin not in pins:
                continue
            width = len(pins[pin])
            for position, net in enumerate(pins[pin]):
                bit = f"{pin}[{width - 1 - position}]" if width > 1 else pin
                endpoints.append((f"macro {name}: {bit}", net, new_pins[pin][position], ("pin", name, bit, None, None)))
        for gate in gate_chain(start, cells, pins["A_CLK"][0]):
            if gate not in new.instances:
                fail(f"clock gate {gate} of {name} is missing from the new netlist")
            if gate not in pair:
                endpoints.append((f"clock gate {gate}", enable_net(start, gate), enable_net(new, gate),
                                  ("pin", gate, gate_enable_pin(cells, start.instances[gate][0]), gate, None)))
                pair[gate] = gate
    for port in start.ports["output"]:
        endpoints.append((f"port {port}", port, port, ("port", port)))

    differing = prove([item[1] for item in endpoints], start, start_sim, [item[2] for item in endpoints], new,
                      new_sim, work)
    changes = [endpoints[index] for index in differing]
    for description, _, _, edit in changes:
        if edit[0] == "port":
            fail(f"{description} changes, which the edits do not support")
    if not changes:
        fail("no endpoint changes")

    # Nets of the layout by value, for reuse
    clock_values = {start_sim.value(port).tobytes() for port in ("clk_core", "pclk") if port in start.ports["input"]}
    balanced = {}
    for net in list(start.driver):
        name, pin, _ = start.driver[net]
        kind = cells[start.instances[name][0]]["kind"]
        if kind not in ("logic", "register"):
            continue
        value = start_sim.value(net)
        if value.tobytes() in clock_values:
            continue
        ones = int(sum(bin(int(word)).count("1") for word in value))
        share = ones / (64 * WORDS)
        if REUSE_SHARE <= share <= 1 - REUSE_SHARE:
            balanced.setdefault(value.tobytes(), net)

    # Edits as operations
    # A reference to a layout net is ('net', name), ('pin', instance, pin), ('port', name) or ('new', number).
    def make_edits(changes, no_reuse):
        operations = []
        copied = {}
        counter = {"cell": 0, "net": 0}

        def new_net():
            counter["net"] += 1
            operations.append(("net", counter["net"]))
            return ("new", counter["net"])

        def layout_net(net, reuse):
            net = new.source(net)
            if (net, reuse) in copied:
                return copied[(net, reuse)]
            key = new_sim.leaf_key(net)
            if key is not None:
                kind, item = key
                if kind == "register":
                    reference = ("pin", start.registers[item], "Q")
                elif kind == "port":
                    reference = ("port", item)
                elif kind == "macro":
                    instance, rest = item.split("/")
                    pin, position = rest.split("#")
                    width = len(new.instances[instance][1][pin])
                    reference = ("pin", instance, f"{pin}[{width - 1 - int(position)}]" if width > 1 else pin)
                elif kind == "constant":
                    reference = new_net()
                    counter["cell"] += 1
                    tie = "sg13g2_tiehi" if item == "1" else "sg13g2_tielo"
                    operations.append(("cell", tie, f"eco_tie_{counter['cell']}",
                                       [("L_HI" if item == "1" else "L_LO", reference)]))
                else:
                    fail(f"the new logic reads {kind} {item}, which has no counterpart in the layout")
                copied[(net, reuse)] = reference
                return reference
            value = new_sim.value(net)
            if reuse and value.tobytes() in balanced:
                reference = ("net", balanced[value.tobytes()])
                copied[(net, reuse)] = reference
                return reference
            name, pin, _ = new.driver[net]
            master, pins = new.instances[name]
            connections = [(input_pin, layout_net(pins[input_pin][0], reuse))
                           for input_pin in sorted(cells[master]["inputs"]) if input_pin in pins]
            reference = new_net()
            counter["cell"] += 1
            unit = name.split(".")[0] if "." in name else "top"
            operations.append(("cell", master, f"{unit}.eco_{counter['cell']}", connections + [(pin, reference)]))
            copied[(net, reuse)] = reference
            return reference

        for index, (description, _, new_side, edit) in enumerate(changes):
            reuse = index not in no_reuse
            _, instance, pin, new_gate, extra = edit
            if isinstance(new_side, tuple):
                _, select, data, _ = new_side
                reference = layout_net(data, reuse)
                select_reference = layout_net(select, reuse)
                output = new_net()
                counter["cell"] += 1
                unit = instance.split(".")[0]
                operations.append(("cell", "sg13g2_mux2_1", f"{unit}.eco_{counter['cell']}",
                                   [("A0", ("pin", instance, "Q")), ("A1", reference), ("S", select_reference),
                                    ("X", output)]))
                reference = output
            else:
                reference = layout_net(new_side, reuse)
            operations.append(("reconnect", instance, pin, reference))
        return operations

    # The edits applied to a copy of the start's netlist
    def apply(operations):
        edited = copy.deepcopy(start)

        def resolve(reference):
            if reference[0] == "net":
                return reference[1]
            if reference[0] == "port":
                return reference[1]
            if reference[0] == "new":
                return f"eco_net_{reference[1]}"
            _, instance, pin = reference
            return edited.instances[instance][1][pin_key(edited, instance, pin)[0]][pin_key(edited, instance, pin)[1]]

        def pin_key(netlist, instance, pin):
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            pins = netlist.instances[instance][1]
            if match and match.group(1) in pins:
                width = len(pins[match.group(1)])
                return match.group(1), width - 1 - int(match.group(2))
            return pin, 0

        for operation in operations:
            if operation[0] == "cell":
                _, master, name, connections = operation
                pins = {pin: [resolve(reference)] for pin, reference in connections}
                edited.instances[name] = (master, pins)
                for pin, nets in pins.items():
                    if pin in cells[master]["outputs"]:
                        edited.driver[nets[0]] = (name, pin, 0)
            elif operation[0] == "reconnect":
                _, instance, pin, reference = operation
                key, position = pin_key(edited, instance, pin)
                edited.instances[instance][1][key][position] = resolve(reference)
        return edited

    def endpoint_nets(netlist):
        nets = []
        for _, _, _, edit in endpoints:
            if edit[0] == "port":
                nets.append(edit[1])
                continue
            _, instance, pin, _, _ = edit
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            pins = netlist.instances[instance][1]
            if match and match.group(1) in pins:
                nets.append(pins[match.group(1)][len(pins[match.group(1)]) - 1 - int(match.group(2))])
            else:
                nets.append(pins[pin][0])
        return nets

    no_reuse = set()
    for attempt in range(2):
        operations = make_edits(changes, no_reuse)
        edited = apply(operations)
        edited_sim = Simulation(edited, cells)
        remaining = prove(endpoint_nets(edited), edited, edited_sim, [item[2] for item in endpoints], new, new_sim,
                          work)
        if not remaining:
            break
        described = {item[0] for item in changes}
        no_reuse = {index for index, item in enumerate(changes) if item[0] in
                    {endpoints[other][0] for other in remaining}}
        if not no_reuse or attempt == 1:
            fail(f"{len(remaining)} endpoints still differ after the edits: "
                 f"{[endpoints[index][0] for index in remaining[:5]]}")

    # Tcl
    def tcl(reference):
        if reference[0] == "net":
            return f"[eco_net {{{reference[1]}}}]"
        if reference[0] == "port":
            return f"[eco_port_net {{{reference[1]}}}]"
        if reference[0] == "new":
            return f"$new_net({reference[1]})"
        return f"[eco_pin_net {{{reference[1]}}} {{{reference[2]}}}]"

    lines = []
    added = {}
    for operation in operations:
        if operation[0] == "net":
            lines.append(f"set new_net({operation[1]}) [eco_new_net]")
        elif operation[0] == "cell":
            _, master, name, connections = operation
            added[master] = added.get(master, 0) + 1
            lines.append(f"eco_add_cell {master} {{{name}}} [list "
                         + " ".join(f"{pin} {tcl(reference)}" for pin, reference in connections) + "]")
        else:
            _, instance, pin, reference = operation
            lines.append(f"eco_reconnect {{{instance}}} {{{pin}}} {tcl(reference)}")
    with open(edits_path, "w") as stream:
        stream.write(f"# Generated by flow/eco_netlist.py from {start_path} and {new_path}; do not edit\n")
        stream.write("\n".join(lines) + "\n")
    total = sum(added.values())
    summary = [f"{len(endpoints)} endpoints compared, {len(changes)} differ, {total} cells are added, "
               f"{len(no_reuse)} endpoints copied without reuse; the edited netlist is proved equal at every endpoint"]
    summary += [f"  {count:5d} {master}" for master, count in sorted(added.items())]
    summary += [description for description, _, _, _ in changes]
    with open(report_path, "w") as stream:
        stream.write("\n".join(summary) + "\n")
    print("\n".join(summary[:len(added) + 1]))


if __name__ == "__main__":
    main()
