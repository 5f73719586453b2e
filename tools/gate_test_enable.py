#!/usr/bin/env python3
# Moves the test pin of every inferred clock gate in a flat netlist onto scan_en.
#
# gatesyn ties the SCE pin of the gates that it infers to a tie cell, but scan shift needs every gate open
# while scan_en is high. Only test pins on a tie cell move, and tie cells left without a load are removed.
# The check at the end fails unless every gate's test pin is scan_en or a buffer of it.

import re
import sys

GATE = "sg13g2_slgcp_1"
TEST_PIN = "SCE"
ENABLE = "scan_en"
TIE_OUTPUTS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
BUFFER = re.compile(r"sg13g2_buf_\d+$")

NAME = r"(?:\\\S+ |[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^  (\S+) (" + NAME + r") ?\(\n(.*?)\n  \);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    sys.exit(f"gate_test_enable: {message}")


def pins_of(body):
    return {pin.group(1): pin.group(2).strip() for pin in PIN.finditer(body)}


def connections(text):
    uses = {}
    for match in INSTANCE.finditer(text):
        for pin in PIN.finditer(match.group(3)):
            for name in re.findall(NAME, pin.group(2)):
                uses[name.strip()] = uses.get(name.strip(), 0) + 1
    for match in re.finditer(r"^  assign (.*);$", text, re.M):
        for name in re.findall(NAME, match.group(1)):
            uses[name.strip()] = uses.get(name.strip(), 0) + 1
    return uses


def main():
    if len(sys.argv) != 3:
        fail("usage: gate_test_enable.py NETLIST_IN NETLIST_OUT")
    source, target = sys.argv[1:]
    text = open(source).read()
    if len(re.findall(r"^module ", text, re.M)) != 1:
        fail(f"{source} is not a flat netlist of one module")
    if not re.search(r"^  input " + ENABLE + ";$", text, re.M):
        fail(f"{source} has no input port {ENABLE}")

    ties = set()
    for match in INSTANCE.finditer(text):
        if match.group(1) in TIE_OUTPUTS:
            ties.add(pins_of(match.group(3)).get(TIE_OUTPUTS[match.group(1)]))

    gates = 0
    moved = 0
    freed = set()

    def rewire(match):
        nonlocal gates, moved
        cell, name, body = match.groups()
        if cell != GATE:
            return match.group(0)
        gates += 1
        pins = pins_of(body)
        if TEST_PIN not in pins:
            fail(f"clock gate {name.strip()} has no {TEST_PIN} connection")
        if pins[TEST_PIN] not in ties:
            return match.group(0)
        freed.add(pins[TEST_PIN])
        moved += 1
        rewired = PIN.sub(lambda pin: f".{TEST_PIN}({ENABLE})" if pin.group(1) == TEST_PIN else pin.group(0), body)
        return match.group(0).replace(body, rewired)

    text = INSTANCE.sub(rewire, text)
    if gates == 0:
        fail(f"{source} holds no {GATE}")

    uses = connections(text)
    removed = 0

    def drop_idle_tie(match):
        nonlocal removed
        cell, name, body = match.groups()
        if cell in TIE_OUTPUTS:
            net = pins_of(body).get(TIE_OUTPUTS[cell])
            if net in freed and uses.get(net, 0) == 1:
                removed += 1
                return ""
        return match.group(0)

    text = INSTANCE.sub(drop_idle_tie, text)

    # Every gate must now have its test pin on the enable or on a buffer of it
    buffered = {}
    for match in INSTANCE.finditer(text):
        if BUFFER.match(match.group(1)):
            pins = pins_of(match.group(3))
            buffered[pins.get("X")] = pins.get("A")
    for match in INSTANCE.finditer(text):
        if match.group(1) != GATE:
            continue
        net = pins_of(match.group(3)).get(TEST_PIN)
        seen = set()
        while net in buffered and net not in seen:
            seen.add(net)
            net = buffered[net]
        if net != ENABLE:
            fail(f"clock gate {match.group(2).strip()} has {TEST_PIN} on {net}, not on {ENABLE}")

    open(target, "w").write(text)
    print(f"gate_test_enable: {gates} clock gates, {moved} test pins moved to {ENABLE}, "
          f"{removed} idle tie cells removed")


if __name__ == "__main__":
    main()
