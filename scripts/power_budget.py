#!/usr/bin/env python3
"""Full-load power budget of a routed layout by group, from sign-off's instances.tsv and the clock network's
classes and capacitances (scripts/power_budget.tcl)."""

import argparse
import csv
import re
import sys
from collections import defaultdict

CHECK = "power_budget"
FLOP = re.compile(r"sg13g2_(s?dfrbp|dfrbpq|dllrq|dlhq|dllq|sdfrbpq|sdfbbp|dfrbpq)")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp)")


def fail(message):
    print(f"FAIL  {CHECK}: {message}")
    sys.exit(1)


def read_tsv(path, columns):
    try:
        with open(path) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"can't read {path} ({error})")
    if not rows or any(column not in rows[0] for column in columns):
        fail(f"{path} has no rows with the columns {', '.join(columns)}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("budget_dir", help="folder of classes.tsv and clock_nets.tsv")
    parser.add_argument("--label", default="layout")
    options = parser.parse_args()

    instances = read_tsv(options.instances, ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"))
    classes = {row["instance"]: row["class"] for row in read_tsv(f"{options.budget_dir}/classes.tsv", ("instance", "class"))}
    nets = read_tsv(f"{options.budget_dir}/clock_nets.tsv", ("net", "driver", "total_pf", "pins_pf", "sinks"))
    pin_share = {}
    for net in nets:
        total = float(net["total_pf"])
        pins = float(net["pins_pf"])
        if total <= 0 or pins > total * 1.0001:
            fail(f"clock net {net['net']} has {pins} pF of pins in {total} pF")
        pin_share[net["driver"]] = pins / total

    groups = defaultdict(float)
    counts = defaultdict(int)
    clock_switching_seen = 0
    for row in instances:
        name, cell = row["instance"], row["cell"]
        internal = float(row["internal_w"]) + float(row["leakage_w"])
        switching = float(row["switching_w"])
        if PHYSICAL.match(cell):
            groups["Other: fill, decap and antenna cells"] += internal + switching
            continue
        if cell.startswith("RM_IHPSG13"):
            key = f"Macro {name.split('.')[0]}"
            groups[key] += internal + switching
            counts[key] += 1
            continue
        kind = classes.get(name)
        if kind:
            label = {"unit_gate": "unit gates", "macro_gate": "macro gates", "fine_gate": "fine gates",
                     "clock_buffer_below_trunk": "buffers of the trunk",
                     "clock_buffer_below_unit_gate": "buffers below unit gates",
                     "clock_buffer_below_macro_gate": "buffers below macro gates",
                     "clock_buffer_below_fine_gate": "buffers below fine gates"}.get(kind)
            if label is None:
                fail(f"unknown class {kind} of {name}")
            groups[f"Clock: {label}"] += internal
            counts[f"Clock: {label}"] += 1
            share = pin_share.get(name)
            if share is None:
                fail(f"clock cell {name} drives no clock net of the list")
            groups["Clock: sink pins"] += switching * share
            groups["Clock: wires"] += switching * (1 - share)
            clock_switching_seen += 1
            continue
        if FLOP.match(cell):
            groups["Flops: internal"] += internal
            groups["Flops: output nets"] += switching
            counts["Flops: internal"] += 1
        elif re.match(r"sg13g2_(buf|dlygate)", cell):
            groups["Logic: repair and port buffers"] += internal + switching
            counts["Logic: repair and port buffers"] += 1
        elif re.match(r"sg13g2_tie", cell):
            groups["Other: tie cells"] += internal + switching
        else:
            groups["Logic: gates"] += internal + switching
            counts["Logic: gates"] += 1
    if clock_switching_seen != len(classes):
        fail(f"{len(classes) - clock_switching_seen} clock cells of classes.tsv are not in {options.instances}")

    # The clock ports' nets are driven from outside and have no instance row
    total = sum(groups.values())
    print(f"Power budget of {options.label} at full load, mW (total {total * 1e3:.3f})")
    order = lambda key: (["Clock", "Flops", "Logic", "Macro", "Other"].index(key.split(":")[0].split(" ")[0]), key)
    for key in sorted(groups, key=order):
        count = f"{counts[key]:6d}" if counts[key] else "      "
        print(f"  {key:46s}{count} {groups[key] * 1e3:8.3f}")
        print(f"FIGURE budget {key} {groups[key] * 1e3:.4f}")
    for prefix in ("Clock", "Flops", "Logic", "Macro"):
        part = sum(value for key, value in groups.items() if key.startswith(prefix))
        print(f"FIGURE budget_group {prefix} {part * 1e3:.4f}")


if __name__ == "__main__":
    main()
