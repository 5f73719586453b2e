#!/usr/bin/env python3
# Macro inputs of a netlist of shr against the registers that an asynchronous reset clears
#
# Usage: macro_input_resets.py NETLIST [REPORT]
# Every enable, write enable, read enable, address, data and mask pin of each SRAM macro, and the enable of the
# clock gate that gives the macro its clock, is traced back through combinational cells to registers, ports and
# macro outputs. A register in that fan-in whose clear or preset pin is not held inactive by a constant can
# change between clock edges, and fails the check. The Liberty files of SLOW_LIB_FILES give the cells.

import os
import re
import sys

CHECK = "macro_input_resets"
MACRO_PREFIX = "RM_IHPSG13_"
MACRO_INPUTS = re.compile(r"A_(MEN|WEN|REN|ADDR|DIN|BM)$")
MACRO_CLOCK = "A_CLK"


def fail(reason):
    print(f"FAIL  {CHECK}: {reason}")
    sys.exit(1)


# Liberty
# Each cell's pins by direction, and for registers the pins that clear or preset them asynchronously
def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no Liberty file {path}")
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            cell = {"outputs": set(), "inputs": set(), "kind": "logic", "async": set(), "clock": set()}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
                if direction is None:
                    fail(f"no direction for pin {pin.group(2)} of {name} in {path}")
                kind = direction.group(1)
                if kind == "output":
                    cell["outputs"].add(pin.group(2))
                elif kind in ("input", "inout"):
                    cell["inputs"].add(pin.group(2))
            if re.search(r"\bclock_gating_integrated_cell\b", body):
                cell["kind"] = "clock_gate"
            elif re.search(r"\b(ff|ff_bank)\s*\(", body):
                cell["kind"] = "register"
            elif re.search(r"\b(latch|latch_bank)\s*\(", body):
                cell["kind"] = "latch"
            elif name.startswith(MACRO_PREFIX):
                cell["kind"] = "macro"
            elif re.search(r"_tie(hi|lo)$", name):
                cell["kind"] = "tie"
            for attribute in re.finditer(r"\b(clear|preset)\s*:\s*\"([^\"]*)\"", body):
                cell["async"].update(re.findall(r"[A-Za-z_]\w*", attribute.group(2)))
            for attribute in re.finditer(r"\b(clocked_on|enable)\s*:\s*\"([^\"]*)\"", body):
                cell["clock"].update(re.findall(r"[A-Za-z_]\w*", attribute.group(2)))
            cells[name] = cell
    return cells


# Netlist
# Instances with their pins' nets; a bus pin joined to a concatenation gets every net of it
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:expression.rindex("}")]
    names = []
    for part in expression.split(","):
        part = part.strip()
        if part:
            names.append(part)
    return names


def read_netlist(path, cells):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, and the check reads one flat module")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    instances = {}
    assigns = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(" + NAME + r")\s*=\s*(" + NAME + r"|\d+'b[01])\s*$", statement)
            if match is None:
                fail(f"unparsed statement in {path}: {statement[:120]}")
            assigns.append((match.group(1), match.group(2)))
            continue
        match = re.match(r"([\w$]+)\s+(" + NAME + r")\s*\((.*)\)\s*$", statement)
        if match is None:
            fail(f"unparsed statement in {path}: {statement[:120]}")
        master, name, connections = match.groups()
        if master not in cells:
            fail(f"cell {master} of {name} is in no Liberty file")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
            pins[pin.group(1)] = net_names(pin.group(2))
        instances[name] = (master, pins)
    return instances, assigns


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: macro_input_resets.py NETLIST [REPORT]")
    libraries = os.environ.get("SLOW_LIB_FILES", "").split()
    if not libraries:
        fail("SLOW_LIB_FILES names no Liberty file")
    cells = read_liberty(libraries)
    instances, assigns = read_netlist(sys.argv[1], cells)

    # Drivers and loads of every net
    driver = {}
    loads = {}
    for name, (master, pins) in instances.items():
        cell = cells[master]
        for pin, nets in pins.items():
            for net in nets:
                if pin in cell["outputs"] or re.sub(r"\[\d+\]$", "", pin) in cell["outputs"]:
                    driver[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    alias = dict(assigns)

    def source(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    # Constant nets: tie cells, literals, and buffers or inverters behind them
    constant_cache = {}

    def constant(net):
        net = source(net)
        if re.fullmatch(r"\d+'b[01]", net):
            return True
        if net in constant_cache:
            return constant_cache[net]
        constant_cache[net] = False
        result = False
        if net in driver:
            name, _ = driver[net]
            master, pins = instances[name]
            cell = cells[master]
            if cell["kind"] == "tie":
                result = True
            elif cell["kind"] == "logic":
                inputs = [n for pin, nets in pins.items() if pin not in cell["outputs"] for n in nets]
                result = bool(inputs) and all(constant(n) for n in inputs)
        constant_cache[net] = result
        return result

    # Fan-in of one pin through combinational cells
    def fan_in(net):
        registers = set()
        stack = [net]
        visited = set()
        while stack:
            net = source(stack.pop())
            if net in visited:
                continue
            visited.add(net)
            if net not in driver:
                continue
            name, _ = driver[net]
            master, pins = instances[name]
            cell = cells[master]
            if cell["kind"] in ("register", "latch"):
                registers.add(name)
            elif cell["kind"] == "logic":
                for pin, nets in pins.items():
                    if pin not in cell["outputs"]:
                        stack.extend(nets)
        return registers

    # The clock gate ahead of a macro's clock pin, through the tree's buffers and inverters
    def clock_gate(net):
        for _ in range(64):
            net = source(net)
            if net not in driver:
                return None
            name, _ = driver[net]
            master, pins = instances[name]
            cell = cells[master]
            if cell["kind"] == "clock_gate":
                return name
            inputs = [n for pin, nets in pins.items() if pin not in cell["outputs"] for n in nets]
            if cell["kind"] != "logic" or len(inputs) != 1:
                return None
            net = inputs[0]
        return None

    macros = sorted(name for name, (master, _) in instances.items() if cells[master]["kind"] == "macro")
    if not macros:
        fail(f"no SRAM macro in {sys.argv[1]}")
    checked = {}
    for macro in macros:
        master, pins = instances[macro]
        for pin, nets in sorted(pins.items()):
            if MACRO_INPUTS.match(pin):
                checked.setdefault((macro, pin), []).extend(nets)
        if MACRO_CLOCK not in pins:
            fail(f"{macro} has no {MACRO_CLOCK} connection")
        gate = clock_gate(pins[MACRO_CLOCK][0])
        if gate is None:
            fail(f"no clock gate found ahead of {macro}/{MACRO_CLOCK}")
        gate_master, gate_pins = instances[gate]
        enables = [pin for pin in gate_pins if pin not in cells[gate_master]["outputs"]
                   and pin not in cells[gate_master]["clock"]]
        for pin in enables:
            checked.setdefault((gate, pin), []).extend(gate_pins[pin])

    # Registers cleared or preset by a net that is not constant
    cleared = {}
    for name, (master, pins) in instances.items():
        cell = cells[master]
        if cell["kind"] not in ("register", "latch"):
            continue
        for pin in cell["async"]:
            if pin in pins and not all(constant(net) for net in pins[pin]):
                cleared[name] = pin

    lines = []
    failures = 0
    pin_count = 0
    for (instance, pin), nets in sorted(checked.items()):
        registers = set()
        for net in nets:
            registers |= fan_in(net)
            pin_count += 1
        bad = sorted(register for register in registers if register in cleared)
        lines.append(f"{instance}/{pin}: {len(nets)} bits, {len(registers)} registers in the fan-in, "
                     f"{len(bad)} reset asynchronously")
        for register in bad:
            lines.append(f"    {register} ({cleared[register]})")
        failures += len(bad)

    report = "\n".join(lines) + "\n"
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as stream:
            stream.write(report)
    bad_registers = sorted({line.split()[0] for line in lines if line.startswith("    ")})
    summary = (f"{len(macros)} macros, {pin_count} input bits and clock gate enables, "
               f"{len(bad_registers)} asynchronously reset registers in their fan-in")
    if failures:
        print(report if len(report) < 20000 else report[:20000])
        fail(summary)
    print(f"PASS  {CHECK}: {summary}")


if __name__ == "__main__":
    main()
