#!/usr/bin/env python3
# Clock-gate efficiency of the workload run on a netlist, by gate, register bit and unit

import argparse
import bisect
import collections
import hashlib
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim

CHECK = "gate_activity"
ROOTS = ("clk_core", "pclk")
GATE_CELL = "sg13g2_slgcp_1"
SCOPE = "bench.dut"
SAMPLE_LEAD_NS = 0.001


def fail(reason):
    netlist_sim.fail(CHECK, reason)


# Netlist

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)", re.S)


def read_netlist(path):
    """Cells of the flat netlist as name -> (cell, {pin: net})."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read the netlist {path} ({error})")
    header = re.search(r"^\s*module\s+\w+\s*\(.*?\);", text, re.M | re.S)
    if not header:
        fail(f"no module header in {path}")
    cells = {}
    for match in INSTANCE.finditer(text, header.end()):
        cells[match.group(2)] = (match.group(1), dict(PIN.findall(match.group(3))))
    if not cells:
        fail(f"no cells read from {path}")
    gates = sum(1 for cell, _ in cells.values() if cell == GATE_CELL)
    if gates == 0:
        fail(f"no {GATE_CELL} in {path}")
    return cells


def is_flop(cell):
    return re.match(r"sg13g2_s?df\w*$", cell) is not None


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate)\w*$", cell) is not None


def unit_of(name):
    """Unit of a cell from the first level of its name; unit gates count with their unit."""
    if "." not in name:
        return "top"
    first = re.sub(r"^u_gate_", "", name.lstrip("\\").split(".")[0])
    return re.sub(r"^u_", "", first)


def trace_clocks(cells):
    """Walks each root's tree through buffers and gates down to flops and macros."""
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if is_flop(cell) and pin == "CLK" or cell == GATE_CELL and pin == "CLK" \
                    or cell.startswith("RM_") and pin == "A_CLK":
                loads[net].append((name, pin))
            elif (is_buffer(cell) or cell.startswith("sg13g2_inv")) and pin == "A":
                loads[net].append((name, pin))
            elif pin in ("X", "Y", "GCLK", "L_LO", "L_HI"):
                drivers[net] = name

    gates = {}
    flops = {}
    macros = {}
    buffers = {}
    for root in ROOTS:
        stack = [(root, None)]
        seen = set()
        while stack:
            net, gate = stack.pop()
            if net in seen:
                fail(f"clock net {net} reached twice from {root}")
            seen.add(net)
            for name, pin in loads.get(net, []):
                cell, pins = cells[name]
                if cell == GATE_CELL:
                    gates[name] = {"root": root, "parent": gate, "net": pins["GCLK"], "flops": [], "macros": [],
                                   "children": [], "buffers": []}
                    if gate:
                        gates[gate]["children"].append(name)
                    stack.append((pins["GCLK"], name))
                elif is_flop(cell):
                    flops[name] = {"cell": cell, "root": root, "gate": gate, "pins": pins}
                    if gate:
                        gates[gate]["flops"].append(name)
                elif cell.startswith("RM_"):
                    macros[name] = gate
                    if gate:
                        gates[gate]["macros"].append(name)
                elif is_buffer(cell):
                    buffers[name] = gate
                    if gate:
                        gates[gate]["buffers"].append(name)
                    stack.append((pins["X"], gate))
                else:
                    fail(f"{name} ({cell}) inverts the clock below {root}; the trace takes buffers only")

    # Every gate and flop must sit on a traced tree, except spare flops whose clock is tied off
    spares = []
    for name, (cell, pins) in cells.items():
        if cell == GATE_CELL and name not in gates:
            fail(f"gate {name} is on no clock tree (its CLK is {pins.get('CLK')})")
        if is_flop(cell) and name not in flops:
            driver = drivers.get(pins.get("CLK"))
            if driver and cells[driver][0] in ("sg13g2_tielo", "sg13g2_tiehi"):
                spares.append(name)
            else:
                fail(f"flop {name} is on no clock tree (its CLK is {pins.get('CLK')})")
    for name, gate in gates.items():
        if not gate["flops"] and not gate["macros"] and not gate["children"]:
            fail(f"gate {name} has no registers, macros or gates behind it")
    return gates, flops, macros, buffers, spares


def chain(gates, gate):
    names = []
    while gate:
        names.append(gate)
        gate = gates[gate]["parent"]
    return names


# Monitor

def reference(name):
    """Hierarchical name of a netlist cell under the bench."""
    return f"{SCOPE}.{name} " if name.startswith("\\") else f"{SCOPE}.{name}"


def signature(gate_index, flop_index):
    """Short sum of the counted cells, which ties a counts file to its netlist."""
    names = "\n".join(list(gate_index) + list(flop_index))
    return hashlib.sha256(names.encode()).hexdigest()[:16]


def write_monitor(path, bench_top, gates, flops, gate_index, flop_index):
    lines = ["`timescale 1ns/1ps", "module gate_activity_run;", f"  {bench_top} bench ();", "",
             f"  localparam int FLOPS = {len(flop_index)};", f"  localparam int GATES = {len(gate_index)};",
             "  real from_ns;", "  real to_ns;", "  string file_name;", "  bit counting = 1'b0;",
             "  int cycles [2];", "  realtime last_edge [2];", "  realtime period [2];",
             "  int clocked [FLOPS];", "  int changed [FLOPS];", "  int toggled [FLOPS];", "  int stray [FLOPS];",
             "  bit pending [FLOPS];", "  realtime flop_edge [FLOPS];",
             "  int enabled [GATES];", "  int opened [GATES];", "  int busy [GATES];", "  realtime gate_busy [GATES];",
             "",
             "  function automatic void mark(int gate);",
             "    if (gate_busy[gate] != $realtime) begin",
             "      gate_busy[gate] = $realtime;",
             "      busy[gate]++;",
             "    end",
             "  endfunction", ""]

    # Window and result file
    lines += ["  initial begin",
              "    if (!$value$plusargs(\"count_from_ns=%f\", from_ns) || !$value$plusargs(\"count_to_ns=%f\", to_ns)",
              "        || !$value$plusargs(\"count_file=%s\", file_name))",
              "      $fatal(1, \"count window not given\");",
              "    #(from_ns);",
              "    counting = 1'b1;",
              "    #(to_ns - from_ns);",
              "    counting = 1'b0;",
              "    write_counts();",
              "    $finish;",
              "  end", ""]

    # Root edges and their periods
    for index, root in enumerate(ROOTS):
        lines += [f"  always @(posedge bench.{root}) begin",
                  f"    period[{index}] = $realtime - last_edge[{index}];",
                  f"    last_edge[{index}] = $realtime;",
                  f"    if (counting) cycles[{index}]++;",
                  "  end", ""]

    # Samples just ahead of each root edge: D against Q, and each gate's enable
    def effective_d(name):
        cell = flops[name]["cell"]
        ref = reference(name)
        if "sdf" in cell:
            return f"({ref}.SCE === 1'b1 ? {ref}.SCD : {ref}.D)"
        return f"{ref}.D"

    for index, root in enumerate(ROOTS):
        lines += ["  initial begin",
                  f"    @(posedge bench.{root});",
                  f"    @(posedge bench.{root});",
                  "    forever begin",
                  f"      #(period[{index}] - {SAMPLE_LEAD_NS});",
                  f"      sample_{root}();",
                  f"      @(posedge bench.{root});",
                  "    end",
                  "  end", "",
                  f"  task automatic sample_{root}();"]
        for name, number in flop_index.items():
            if flops[name]["root"] == root:
                lines.append(f"    pending[{number}] = {effective_d(name)} !== {reference(name)}.Q;")
        lines.append("    if (counting) begin")
        for name, number in gate_index.items():
            if gates[name]["root"] == root:
                ref = reference(name)
                lines.append(f"      if (({ref}.GATE | {ref}.SCE) === 1'b1) enabled[{number}]++;")
        lines += ["    end", "  endtask", ""]

    # Edges at each gate's output
    for name, number in gate_index.items():
        lines.append(f"  always @(posedge {reference(name)}.GCLK) if (counting) opened[{number}]++;")
    lines.append("")

    # Edges and changes at each flop
    for name, number in flop_index.items():
        ref = reference(name)
        marks = " ".join(f"mark({gate_index[gate]});" for gate in chain(gates, flops[name]["gate"]))
        lines += [f"  always @(posedge {ref}.CLK) if (counting) begin",
                  f"    clocked[{number}]++;",
                  f"    flop_edge[{number}] = $realtime;",
                  f"    if (pending[{number}]) begin changed[{number}]++; {marks} end",
                  "  end",
                  f"  always @({ref}.Q) if (counting) begin",
                  f"    if (flop_edge[{number}] == $realtime) toggled[{number}]++; else stray[{number}]++;",
                  "  end"]
    lines.append("")

    lines += ["  task automatic write_counts();",
              "    int file;",
              "    file = $fopen(file_name, \"w\");",
              "    if (file == 0) $fatal(1, \"cannot write %s\", file_name);",
              f"    $fdisplay(file, \"netlist {signature(gate_index, flop_index)}\");",
              "    $fdisplay(file, \"window %0d %0d\", $rtoi(from_ns), $rtoi(to_ns));"]
    for index, root in enumerate(ROOTS):
        lines.append(f"    $fdisplay(file, \"cycles {root} %0d\", cycles[{index}]);")
    lines += ["    for (int i = 0; i < GATES; i++)",
              "      $fdisplay(file, \"gate %0d %0d %0d %0d\", i, enabled[i], opened[i], busy[i]);",
              "    for (int i = 0; i < FLOPS; i++)",
              "      $fdisplay(file, \"flop %0d %0d %0d %0d %0d\", i, clocked[i], changed[i], toggled[i], stray[i]);",
              "    $fdisplay(file, \"end\");",
              "    $fclose(file);",
              "  endtask", "",
              "endmodule"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def figure(text, name, log):
    match = re.search(rf"^FIGURE {name} (\d+)$", text, re.M)
    if not match:
        fail(f"no FIGURE {name} in {log}")
    return int(match.group(1))


def simulate(netlist, bench, period, work, gates, flops, gate_index, flop_index):
    """Plain workload run for its window, then the counting run over that window."""
    models = netlist_sim.model_files(CHECK)
    sources = bench["files"] + [netlist] + models
    plusargs = ["+test=workload", f"+period_ns={period}"]
    text = netlist_sim.run(CHECK, work, sources, bench["top"], plusargs, log_name="workload.log")
    log = os.path.join(work, "workload.log")
    if "BENCH FAIL" in text or not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"the workload run does not pass on the netlist, see {log}")
    start = figure(text, "load_start_ns", log)
    end = figure(text, "load_end_ns", log)
    if end <= start:
        fail(f"empty window {start} to {end} ns in {log}")

    monitor = os.path.join(work, "gate_activity_run.sv")
    write_monitor(monitor, bench["top"], gates, flops, gate_index, flop_index)
    counts = os.path.join(work, "counts.txt")
    if os.path.exists(counts):
        os.remove(counts)
    plusargs += [f"+count_from_ns={start}", f"+count_to_ns={end}", f"+count_file={os.path.abspath(counts)}"]
    netlist_sim.run(CHECK, work, [monitor] + sources, "gate_activity_run", plusargs, log_name="counting.log")
    return counts


def read_counts(path, gate_index, flop_index):
    """Counts of the monitor; every gate and flop must have its line."""
    if not os.path.isfile(path):
        fail(f"no counts file {path}")
    gate_count, flop_count = len(gate_index), len(flop_index)
    netlist = None
    window = None
    cycles = {}
    gates = {}
    flops = {}
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            try:
                if words[0] == "netlist":
                    netlist = words[1]
                elif words[0] == "window":
                    window = (int(words[1]), int(words[2]))
                elif words[0] == "cycles":
                    cycles[words[1]] = int(words[2])
                elif words[0] == "gate":
                    gates[int(words[1])] = tuple(int(word) for word in words[2:5])
                elif words[0] == "flop":
                    flops[int(words[1])] = tuple(int(word) for word in words[2:6])
                elif words[0] == "end":
                    ended = True
                else:
                    raise ValueError(words[0])
            except (IndexError, ValueError) as error:
                fail(f"line {number} of {path} is not understood ({error})")
    if not ended or window is None or set(cycles) != set(ROOTS):
        fail(f"{path} is incomplete")
    if netlist != signature(gate_index, flop_index):
        fail(f"{path} was not counted on this netlist")
    if sorted(gates) != list(range(gate_count)) or sorted(flops) != list(range(flop_count)):
        fail(f"{path} holds {len(gates)} of {gate_count} gates and {len(flops)} of {flop_count} flops")
    if cycles["clk_core"] == 0:
        fail(f"no clk_core edge counted in {path}")
    return window, cycles, gates, flops


# Energy

def liberty_cell(text, cell):
    start = re.search(rf"\bcell\s*\(\s*\"?{cell}\"?\s*\)\s*{{", text)
    if not start:
        fail(f"no cell {cell} in the Liberty file")
    return block(text, start.end() - 1)


def block(text, open_brace):
    depth = 0
    for position in range(open_brace, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:position]
    fail("unbalanced braces in the Liberty file")


def groups(text, kind):
    """Each top-level group of one kind in a block, with its argument."""
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(\s*([^)]*?)\s*\)\s*{{", text):
        found.append((match.group(1).strip('"'), block(text, match.end() - 1), match.start()))
    return found


def table_at(text, slew):
    """A one-index power table at a slew, by linear interpolation."""
    values = re.search(r"values\s*\(([^)]*)\)", text)
    if not values:
        fail("a power table without values in the Liberty file")
    numbers = [float(word) for word in re.findall(r"[-+0-9.eE]+", values.group(1).replace("\\", " "))]
    index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"\s*\)", text)
    if not index:
        if len(numbers) != 1:
            fail("a power table without index_1 in the Liberty file")
        return numbers[0]
    points = [float(word) for word in index.group(1).split(",")]
    if len(points) != len(numbers):
        fail("a two-index power table on a clock pin in the Liberty file")
    position = min(max(bisect.bisect_left(points, slew), 1), len(points) - 1)
    low, high = points[position - 1], points[position]
    weight = (slew - low) / (high - low)
    return numbers[position - 1] + weight * (numbers[position] - numbers[position - 1])


def holds(condition, values):
    for literal in re.split(r"\s*[*&]\s*", condition.strip("() ")):
        name = literal.lstrip("!")
        if name not in values:
            return None
        if values[name] == literal.startswith("!"):
            return False
    return True


def flop_clock_energy(text, cell, slew):
    """Internal energy of one clock cycle at CLK with D equal to Q, out of scan and reset, and the pin's
    capacitance; energies in pJ, capacitance in pF."""
    body = liberty_cell(text, cell)
    pins = [(name, content) for name, content, _ in groups(body, "pin") if name == "CLK"]
    if not pins:
        fail(f"no pin CLK in {cell}")
    pin = pins[0][1]
    capacitance = re.search(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)", pin, re.M)
    if not capacitance:
        fail(f"no capacitance of {cell}/CLK")
    energies = []
    unconditional = 0.0
    for _, power, _ in groups(pin, "internal_power"):
        when = re.search(r"when\s*:\s*\"([^\"]*)\"", power)
        if not when:
            rise = [table_at(content, slew) for _, content, _ in groups(power, "rise_power")]
            fall = [table_at(content, slew) for _, content, _ in groups(power, "fall_power")]
            if len(rise) == 1 and len(fall) == 1:
                unconditional = rise[0] + fall[0]
            continue
        for level in (0, 1):
            values = {"RESET_B": True, "SCE": False, "D": bool(level), "Q": bool(level)}
            if holds(when.group(1), values):
                rise = [table_at(content, slew) for _, content, _ in groups(power, "rise_power")]
                fall = [table_at(content, slew) for _, content, _ in groups(power, "fall_power")]
                if len(rise) != 1 or len(fall) != 1:
                    fail(f"an internal power group of {cell}/CLK without one rise and one fall table")
                energies.append(rise[0] + fall[0])
    if not energies:
        fail(f"no internal power of {cell}/CLK with D equal to Q out of reset and scan")
    return sum(energies) / len(energies), unconditional, float(capacitance.group(1))


def gate_clock_energy(text, slew):
    """Internal energy of one clock cycle at a gate's CLK, open or closed, in pJ."""
    body = liberty_cell(text, GATE_CELL)
    pins = [content for name, content, _ in groups(body, "pin") if name == "CLK"]
    if not pins:
        fail(f"no pin CLK in {GATE_CELL}")
    energies = []
    for _, power, _ in groups(pins[0], "internal_power"):
        rise = [table_at(content, slew) for _, content, _ in groups(power, "rise_power")]
        fall = [table_at(content, slew) for _, content, _ in groups(power, "fall_power")]
        if len(rise) == 1 and len(fall) == 1:
            energies.append(rise[0] + fall[0])
    if not energies:
        fail(f"no internal power of {GATE_CELL}/CLK")
    return max(energies)


def read_liberty(path, cells, slew):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read the Liberty file {path} ({error})")
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    energy_unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text)
    if not voltage or not energy_unit:
        fail(f"{path} gives no nominal voltage or no capacitance in pF")
    supply = float(voltage.group(1))
    result = {}
    for cell in sorted(cells):
        internal, unconditional, capacitance = flop_clock_energy(text, cell, slew)
        result[cell] = {"internal_pj": internal, "unconditional_pj": unconditional, "pin_pf": capacitance,
                        "pin_pj": capacitance * supply * supply}
    return result, supply, gate_clock_energy(text, slew)


def read_instance_power(path):
    """Sign-off's power by instance in W, with the names as the netlist writes them."""
    power = {}
    try:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            columns = {name: header.index(name) for name in ("instance", "switching_w", "total_w")}
            for line in stream:
                words = line.rstrip("\n").split("\t")
                power[words[columns["instance"]]] = (float(words[columns["switching_w"]]),
                                                     float(words[columns["total_w"]]))
    except (OSError, ValueError, IndexError) as error:
        fail(f"{path} is no table of power by instance ({error})")
    if not power:
        fail(f"no rows in {path}")
    return power


def tree_power(gates, power):
    """Power of each gate's own part of the tree at full load: its output net and the buffers up to its
    registers or the next gates, from sign-off's power by instance."""
    trees = {}
    for name, gate in gates.items():
        key = name.lstrip("\\")
        if key not in power:
            fail(f"gate {key} has no row in the power table")
        total = power[key][0]
        for buffer in gate["buffers"]:
            buffer_key = buffer.lstrip("\\")
            if buffer_key not in power:
                fail(f"clock buffer {buffer_key} has no row in the power table")
            total += power[buffer_key][1]
        trees[name] = total
    return trees


def activity_check(path, cells, gates, rows, power, supply, window_ns):
    """Median ratio of sign-off's switching power of each gate's and buffer's clock net to the power that
    the counted edges give on that net's capacitance."""
    capacitance = {}
    try:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            net_column, total_column = header.index("net"), header.index("total_pf")
            for line in stream:
                words = line.rstrip("\n").split("\t")
                capacitance[words[net_column].lstrip("\\")] = float(words[total_column])
    except (OSError, ValueError, IndexError) as error:
        fail(f"{path} is no table of clock nets ({error})")
    opened = {row["gate"]: row["opened"] for row in rows}
    ratios = []
    for name, gate in gates.items():
        edges = opened[name.lstrip("\\")]
        for driver in [name] + gate["buffers"]:
            cell, pins = cells[driver]
            net = (pins["GCLK"] if driver == name else pins["X"]).lstrip("\\")
            if edges and net in capacitance and driver.lstrip("\\") in power:
                counted = capacitance[net] * supply * supply * edges / window_ns * 1e-3
                ratios.append(power[driver.lstrip("\\")][0] / counted)
    if not ratios:
        fail(f"no clock net of a gate or buffer found in {path}")
    ratios.sort()
    return ratios[len(ratios) // 2], len(ratios)


# Report

def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description="Clock-gate efficiency of the workload run on a netlist")
    parser.add_argument("netlist")
    parser.add_argument("work")
    parser.add_argument("--liberty", required=True, help="typical Liberty of the standard cells")
    parser.add_argument("--periods", nargs="+", type=float, default=[8.51, 7.40],
                        help="clock periods in ns at which to state the saving, same cycle count")
    parser.add_argument("--clock-slew", type=float, default=0.13, help="clock-pin slew in ns for Liberty")
    parser.add_argument("--instance-power", help="sign-off's power by instance of this netlist's layout")
    parser.add_argument("--clock-nets",
                        help="capacitance of the layout's clock nets, to hold the tree power to the counts")
    parser.add_argument("--counts", help="read this counts file and run no simulation")
    parser.add_argument("--label", default="", help="name of the netlist in the report")
    parser.add_argument("--top", type=int, default=15, help="rows of the ranking")
    options = parser.parse_args()

    design_file = os.environ.get("DESIGN_JSON", "design.json")
    for name in (options.netlist, design_file):
        if not os.path.isfile(name):
            fail(f"no file {name}")
    os.makedirs(options.work, exist_ok=True)
    with open(design_file) as stream:
        design = json.load(stream)
    period = design["clocks"][0]["period_ns"]

    cells = read_netlist(options.netlist)
    gates, flops, macros, buffers, spares = trace_clocks(cells)
    gate_index = {name: number for number, name in enumerate(sorted(gates))}
    flop_index = {name: number for number, name in enumerate(sorted(flops))}
    print(f"  {options.netlist}: {len(gates)} gates, {len(flops)} clocked flops, {len(macros)} macros, "
          f"{len(buffers)} clock buffers, {len(spares)} spare flops with a tied clock")

    if options.counts:
        counts = options.counts
    else:
        counts = simulate(options.netlist, design["bench"], period, options.work, gates, flops, gate_index,
                          flop_index)
    window, cycles, gate_counts, flop_counts = read_counts(counts, gate_index, flop_index)
    core_cycles = cycles["clk_core"]
    expected = (window[1] - window[0]) / period
    if abs(core_cycles - expected) > 1.5:
        fail(f"{core_cycles} clk_core edges counted in a window of {expected:.1f} periods")

    # Both ways of counting a change must agree
    disagree = [name for name, number in flop_index.items()
                if flop_counts[number][1] != flop_counts[number][2]]
    stray = sum(entry[3] for entry in flop_counts.values())
    if disagree:
        name = disagree[0]
        fail(f"{len(disagree)} flops where D against Q and Q's own changes disagree, first {name} "
             f"{flop_counts[flop_index[name]]}")
    if stray:
        fail(f"{stray} changes of Q without a clock edge in the window")

    flop_types = {flop["cell"] for flop in flops.values()}
    energy, supply, gate_pj = read_liberty(options.liberty, flop_types, options.clock_slew)
    power = read_instance_power(options.instance_power) if options.instance_power else None
    trees = tree_power(gates, power) if power else None

    # By gate
    rows = []
    for name, number in gate_index.items():
        gate = gates[name]
        enabled, opened, busy = gate_counts[number]
        direct = [flop_counts[flop_index[flop]] for flop in gate["flops"]]
        clocked = sum(count[0] for count in direct)
        changed = sum(count[1] for count in direct)
        # A tighter enable opens the gate only where something behind it changes
        gate_needless = sum(count[0] - busy for count in direct)
        flop_pj = sum(energy[flops[flop]["cell"]]["internal_pj"]
                      + (0.0 if trees else energy[flops[flop]["cell"]]["pin_pj"]) for flop in gate["flops"])
        bit_pj = sum(energy[flops[flop]["cell"]]["internal_pj"] + energy[flops[flop]["cell"]]["pin_pj"]
                     for flop in gate["flops"])
        extra_pj = sum(energy[flops[flop]["cell"]]["unconditional_pj"] for flop in gate["flops"])
        kind = "unit" if re.search(r"u_gate_\w+\.u_gate$", name) else ("macro" if gate["macros"] else "fine")
        rows.append({"gate": name.lstrip("\\"), "unit": unit_of(name), "kind": kind, "root": gate["root"],
                     "parent": (gate["parent"] or "").lstrip("\\"), "bits": len(gate["flops"]),
                     "macros": len(gate["macros"]), "gates_below": len(gate["children"]),
                     "enabled": enabled, "opened": opened, "busy": busy, "clocked": clocked, "changed": changed,
                     "needless_bits": clocked - changed, "gate_needless_bits": gate_needless,
                     "flop_pj": flop_pj, "bit_pj": bit_pj, "extra_pj": extra_pj,
                     "tree_w": trees[name] if trees else None})

    # Energy of the loads a tighter gate enable would remove, at the measured period. A gate ahead of macros
    # is left out, because a macro's clock has no register change to judge it by.
    window_ns = core_cycles * period
    for row in rows:
        row["gate_saving_pj"] = 0.0
        row["parts_pj"] = (0.0, 0.0, 0.0)
        row["extra_saving_pj"] = 0.0
        row["tree_mw"] = row["tree_w"] * 1000.0 if row["tree_w"] is not None else 0.0
        row["bit_saving_pj"] = row["needless_bits"] * row["bit_pj"] / row["bits"] if row["bits"] else 0.0
        if row["kind"] == "macro" or not row["opened"]:
            continue
        needless = row["opened"] - row["busy"]
        flop_part = row["gate_needless_bits"] * row["flop_pj"] / row["bits"] if row["bits"] else 0.0
        gates_part = row["gates_below"] * gate_pj * needless
        tree_part = 0.0
        if row["tree_w"]:
            tree_part = row["tree_w"] * 1e12 * window_ns * 1e-9 * needless / row["opened"]
        row["gate_saving_pj"] = flop_part + gates_part + tree_part
        row["parts_pj"] = (flop_part, gates_part, tree_part)
        row["extra_saving_pj"] = row["gate_needless_bits"] * row["extra_pj"] / row["bits"] if row["bits"] else 0.0

    # The tree power stands only where sign-off's activity matches the counted edges
    agreement = None
    if trees and options.clock_nets:
        agreement = activity_check(options.clock_nets, cells, gates, rows, power, supply, core_cycles * period)
        if not 0.8 <= agreement[0] <= 1.25:
            fail(f"sign-off's clock switching is {agreement[0]:.2f} times what the counted edges give")

    # Register bits
    bit_lines = ["flop\tunit\tcell\troot\tgate\tclocked\tchanged\tneedless"]
    units = collections.defaultdict(lambda: collections.Counter())
    for name, number in flop_index.items():
        clocked, changed, _, _ = flop_counts[number]
        flop = flops[name]
        unit = unit_of(name)
        bit_lines.append(f"{name.lstrip(chr(92))}\t{unit}\t{flop['cell']}\t{flop['root']}\t"
                         f"{(flop['gate'] or '').lstrip(chr(92))}\t{clocked}\t{changed}\t{clocked - changed}")
        units[unit]["bits"] += 1
        units[unit]["clocked"] += clocked
        units[unit]["changed"] += changed
        if not flop["gate"]:
            units[unit]["ungated_bits"] += 1
            units[unit]["ungated_needless"] += clocked - changed
    for row in rows:
        units[row["unit"]]["gates"] += 1
        units[row["unit"]]["gate_saving_pj"] += row["gate_saving_pj"]
        units[row["unit"]]["bit_saving_pj"] += row["bit_saving_pj"]
        units[row["unit"]]["gate_needless_bits"] += row["gate_needless_bits"]
    with open(os.path.join(options.work, "registers.tsv"), "w") as stream:
        stream.write("\n".join(bit_lines) + "\n")
    fields = ["gate", "unit", "kind", "root", "parent", "bits", "macros", "gates_below", "enabled", "opened", "busy",
              "clocked", "changed", "needless_bits", "gate_needless_bits", "tree_mw", "gate_saving_pj", "bit_saving_pj"]
    with open(os.path.join(options.work, "gates.tsv"), "w") as stream:
        stream.write("\t".join(fields) + "\n")
        for row in rows:
            stream.write("\t".join(f"{row[field]:.3f}" if isinstance(row[field], float) else str(row[field])
                                   for field in fields) + "\n")

    def milliwatts(picojoules, at_period):
        return picojoules / (core_cycles * at_period) if core_cycles else 0.0

    lines = [f"Clock-gate activity of +test=workload on {options.label or options.netlist}", "",
             f"Netlist       {options.netlist}",
             f"Window        {window[0]} to {window[1]} ns, {core_cycles} clk_core and {cycles['pclk']} pclk edges "
             f"at {period} ns",
             f"Cells         {len(gates)} gates, {len(flops)} clocked flops, {len(macros)} macros, "
             f"{len(buffers)} clock buffers, {len(spares)} spare flops left out",
             f"Liberty       {options.liberty} at {options.clock_slew} ns clock slew, {supply} V"]
    for cell, values in sorted(energy.items()):
        lines.append(f"              {cell}: {values['internal_pj'] * 1000:.2f} fJ internal a cycle with D equal to Q, "
                     f"{values['unconditional_pj'] * 1000:.2f} fJ more in the group without a condition, "
                     f"{values['pin_pf'] * 1000:.2f} fF at CLK ({values['pin_pj'] * 1000:.2f} fJ)")
    lines.append(f"              {GATE_CELL}: {gate_pj * 1000:.2f} fJ internal a cycle at CLK")
    lines.append("Tree power    " + (f"{options.instance_power}, {sum(trees.values()) * 1000:.3f} mW below the gates"
                                     if trees else "not given, flops, their pins and the gates below only"))
    if agreement:
        lines.append(f"              switching on {agreement[1]} clock nets is {agreement[0]:.3f} times the counted "
                     f"edges on their capacitance (median)")
    lines += ["", "Changes are counted twice, as D against Q just ahead of each edge and as changes of Q at it,",
              "and the two counts agree on every flop.", ""]

    header = (f"{'Unit':16s}{'Gates':>6s}{'Bits':>6s}{'Ungated':>8s}{'Clocked':>12s}{'Changed':>11s}{'Needless':>9s}"
              f"{'Gate-exact':>11s}" + "".join(f"{'mW ' + format(p, '.2f'):>11s}" for p in options.periods)
              + f"{'Per bit':>11s}")
    lines += ["By unit: bit-cycles clocked and changed. Gate-exact is the share of clocked bit-cycles that an enable",
              "opening each gate only where something behind it changes would remove, with the power that saves at",
              "each period. Per bit is the flops' own clock power in every needless bit-cycle at the first period,",
              "which only an enable for each bit would save.", header]
    totals = collections.Counter()
    for unit in sorted(units, key=lambda item: -units[item]["gate_saving_pj"]):
        data = units[unit]
        totals.update(data)
        lines.append(f"{unit:16s}{data['gates']:6d}{data['bits']:6d}{data['ungated_bits']:8d}{data['clocked']:12d}"
                     f"{data['changed']:11d}{percent(data['clocked'] - data['changed'], data['clocked']):8.1f}%"
                     f"{percent(data['gate_needless_bits'], data['clocked']):10.1f}%"
                     + "".join(f"{milliwatts(data['gate_saving_pj'], p):11.3f}" for p in options.periods)
                     + f"{milliwatts(data['bit_saving_pj'], options.periods[0]):11.3f}")
    lines.append(f"{'total':16s}{totals['gates']:6d}{totals['bits']:6d}{totals['ungated_bits']:8d}"
                 f"{totals['clocked']:12d}{totals['changed']:11d}"
                 f"{percent(totals['clocked'] - totals['changed'], totals['clocked']):8.1f}%"
                 f"{percent(totals['gate_needless_bits'], totals['clocked']):10.1f}%"
                 + "".join(f"{milliwatts(totals['gate_saving_pj'], p):11.3f}" for p in options.periods)
                 + f"{milliwatts(totals['bit_saving_pj'], options.periods[0]):11.3f}")

    lines += ["", "Largest needless loads by gate: open and busy cycles, bit-cycles a gate-exact enable removes,",
              "and the saving",
              f"{'Gate':38s}{'Kind':>5s}{'Bits':>5s}{'Below':>6s}{'Open':>7s}{'Busy':>7s}{'Needless':>10s}"
              + "".join(f"{'mW ' + format(p, '.2f'):>10s}" for p in options.periods)]
    ranked = sorted(rows, key=lambda row: -row["gate_saving_pj"])
    for row in ranked[:options.top]:
        lines.append(f"{row['gate'][:38]:38s}{row['kind']:>5s}{row['bits']:5d}{row['gates_below']:6d}{row['opened']:7d}"
                     f"{row['busy']:7d}{row['gate_needless_bits']:10d}"
                     + "".join(f"{milliwatts(row['gate_saving_pj'], p):10.3f}" for p in options.periods))

    if trees:
        lines += ["", f"Unit gates: power of the gate's own tree at full load, and the saving at "
                  f"{options.periods[0]} ns split into the flops behind it, the CLK pins of the gates below it and "
                  "its tree, mW",
                  f"{'Gate':32s}{'Tree power':>11s}{'Flops':>8s}{'Gates':>8s}{'Tree':>8s}{'Total':>8s}"]
        for row in ranked:
            if row["kind"] == "unit":
                parts = [milliwatts(part, options.periods[0]) for part in row["parts_pj"]]
                lines.append(f"{row['gate'][:32]:32s}{row['tree_mw']:11.3f}" + "".join(f"{part:8.3f}" for part in parts)
                             + f"{sum(parts):8.3f}")
    kinds = collections.Counter()
    for row in rows:
        kinds[row["kind"]] += row["gate_saving_pj"]
    if power:
        # Sign-off's internal power of each flop against its counts, by least squares
        sums = [[0.0, 0.0, 0.0], [0.0, 0.0, 0.0]]
        for name, number in flop_index.items():
            key = name.lstrip("\\")
            if key not in power:
                fail(f"flop {key} has no row in the power table")
            clocked, changed = flop_counts[number][0], flop_counts[number][1]
            energy_fj = (power[key][1] - power[key][0]) * window_ns * 1e6
            sums[0][0] += clocked * clocked
            sums[0][1] += clocked * changed
            sums[1][1] += changed * changed
            sums[0][2] += clocked * energy_fj
            sums[1][2] += changed * energy_fj
        determinant = sums[0][0] * sums[1][1] - sums[0][1] * sums[0][1]
        if determinant <= 0:
            fail("the flops' counts give no fit of sign-off's flop power")
        per_clock = (sums[0][2] * sums[1][1] - sums[1][2] * sums[0][1]) / determinant
        per_change = (sums[0][0] * sums[1][2] - sums[0][1] * sums[0][2]) / determinant
        lines += ["", f"Sign-off's internal and leakage power of the flops fits {per_clock:.2f} fJ a clocked cycle and "
                  f"{per_change:.2f} fJ more a change"]
    extra = sum(row["extra_saving_pj"] for row in rows)
    lines += ["", "Where the timer adds the flop's clock group without a condition to the one whose condition holds,",
              "as sign-off's power check does, the gate-exact total rises to " + ", ".join(
                  f"{milliwatts(totals['gate_saving_pj'] + extra, p):.3f} mW at {p:.2f} ns" for p in options.periods)]
    lines += ["", f"Gate-exact saving by kind of gate at {options.periods[0]} ns, mW: " + ", ".join(
        f"{kind} {milliwatts(kinds[kind], options.periods[0]):.3f}" for kind in ("unit", "fine"))]
    lines += ["", "Gates ahead of macros, open cycles (not judged)"]
    for row in rows:
        if row["kind"] == "macro":
            lines.append(f"{row['gate']:44s}{row['opened']:7d}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(options.work, "gate_activity.rpt"), "w") as stream:
        stream.write(text)
    print(text)
    for at_period in options.periods:
        print(f"FIGURE gate_exact_saving_{at_period:.2f}ns_mw {milliwatts(totals['gate_saving_pj'], at_period):.3f}")
    print(f"FIGURE needless_bit_share_pct {percent(totals['clocked'] - totals['changed'], totals['clocked']):.1f}")
    print(f"PASS  {CHECK}: {len(gates)} gates and {len(flops)} flops counted over {core_cycles} cycles")


if __name__ == "__main__":
    main()
