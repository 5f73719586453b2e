#!/usr/bin/env python3
# Standard-cell power at idle and at partial load as shares of full load, on the final netlist

import json
import os
import re
import shlex
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim

CHECK = "power_ratio"
LOADS = ("workload", "idle", "partial")
LIMITS = {"idle": 15.0, "partial": 40.0}
SCOPE = "power_dump/bench/dut"
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_report.tcl")

# Each run is simulated twice. The plain run must pass and prints its window (load_start_ns to load_end_ns).
# The bench then runs unchanged inside this harness, which dumps the design under test from the window's
# start and ends the simulation at its end, because the timer takes the dump's first and last times as the
# span of its activity.
HARNESS = """\
`timescale 1ns/1ps
module power_dump;
  @BENCH@ bench ();
  real from_ns;
  real to_ns;
  string file_name;

  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
        || !$value$plusargs("dump_file=%s", file_name))
      $fatal(1, "dump window not given");
    #(from_ns);
    $dumpfile(file_name);
    $dumpvars(0, bench.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $finish;
  end
endmodule
"""


def corner_libraries():
    # One corner for all three runs, the typical one unless POWER_LIB_FILES names another
    names = os.environ.get("POWER_LIB_FILES", "").split()
    if not names:
        platform = os.environ.get("PLATFORM_DIR", "")
        sram = os.environ.get("SRAM_DIR", "")
        if not platform or not sram:
            netlist_sim.fail(CHECK, "neither POWER_LIB_FILES nor PLATFORM_DIR and SRAM_DIR are set")
        names = [f"{platform}/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
        names += [f"{sram}/lib/{macro}_typ_1p20V_25C.lib" for macro in netlist_sim.MACROS]
    for name in names:
        if not os.path.isfile(name):
            netlist_sim.fail(CHECK, f"no Liberty file {name}")
    return names


def figure(text, name, log):
    match = re.search(rf"^FIGURE {name} (\d+)$", text, re.M)
    if not match:
        netlist_sim.fail(CHECK, f"no FIGURE {name} in {log}")
    return int(match.group(1))


def simulate(load, netlist, bench, period, work):
    """Plain run and dump run of one load; returns the window in ns and the dump's path."""
    models = netlist_sim.model_files(CHECK)
    sources = bench["files"] + [netlist] + models
    plusargs = [f"+test={load}", f"+period_ns={period}"]
    text = netlist_sim.run(CHECK, work, sources, bench["top"], plusargs, log_name=f"{load}.log")
    log = os.path.join(work, f"{load}.log")
    if "BENCH FAIL" in text or not re.search(r"^BENCH PASS$", text, re.M):
        netlist_sim.fail(CHECK, f"the {load} run does not pass on the netlist, see {log}")
    start = figure(text, "load_start_ns", log)
    end = figure(text, "load_end_ns", log)
    if end <= start:
        netlist_sim.fail(CHECK, f"empty window {start} to {end} ns in {log}")

    harness = os.path.join(work, "power_dump.sv")
    with open(harness, "w") as stream:
        stream.write(HARNESS.replace("@BENCH@", bench["top"]))
    dump = os.path.join(work, f"{load}.vcd")
    if os.path.exists(dump):
        os.remove(dump)
    plusargs += [f"+dump_from_ns={start}", f"+dump_to_ns={end}", f"+dump_file={os.path.abspath(dump)}"]
    text = netlist_sim.run(CHECK, work, [harness] + sources, "power_dump", plusargs,
                           log_name=f"{load}_dump.log")
    if figure(text, "load_start_ns", os.path.join(work, f"{load}_dump.log")) != start:
        netlist_sim.fail(CHECK, f"the {load} dump run's window does not match the plain run's")
    if not os.path.isfile(dump) or os.path.getsize(dump) == 0:
        netlist_sim.fail(CHECK, f"the {load} dump run wrote no {dump}")
    return start, end, dump


def analyse(load, netlist, spef, dump, libraries, work):
    """Standard-cell power in mW and the annotated share of the pins."""
    # PNR runs a Tcl script of OpenROAD's commands
    command = shlex.split(os.environ.get("PNR", ""))
    if not command:
        netlist_sim.fail(CHECK, "PNR names no command for a Tcl script")
    result = os.path.join(work, f"{load}_power.json")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ, DESIGN_FILE=netlist, SPEF_FILE=spef, LIB_FILES=" ".join(libraries),
                       VCD_FILE=dump, VCD_SCOPE=SCOPE, POWER_JSON=result)
    log = os.path.join(work, f"{load}_power.log")
    with open(log, "w") as stream:
        status = subprocess.run(command + [SCRIPT], stdin=subprocess.DEVNULL, stdout=stream,
                                stderr=subprocess.STDOUT, env=environment).returncode
    with open(log) as stream:
        text = stream.read()
    if status != 0 or not os.path.isfile(result):
        print("\n".join(text.splitlines()[-10:]))
        netlist_sim.fail(CHECK, f"the power report of {load} ended with status {status}, see {log}")

    annotated = re.search(r"^vcd\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not annotated or not unannotated:
        netlist_sim.fail(CHECK, f"no annotation counts in {log}")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    share = 100.0 * int(annotated.group(1)) / pins if pins else 0.0

    with open(result) as stream:
        groups = json.load(stream)
    try:
        cells = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
        macros = groups["Macro"]["total"]
    except (KeyError, TypeError):
        netlist_sim.fail(CHECK, f"{result} has no Total, Macro and Pad groups")
    if cells <= 0:
        netlist_sim.fail(CHECK, f"no standard-cell power in {result}")
    return 1000.0 * cells, 1000.0 * macros, share


def main():
    if len(sys.argv) != 4:
        netlist_sim.fail(CHECK, "usage: power_ratio.py NETLIST SPEF WORK_DIR")
    netlist, spef, work = sys.argv[1:]
    for name in (netlist, spef, "design.json"):
        if not os.path.isfile(name):
            netlist_sim.fail(CHECK, f"no file {name}")
    os.makedirs(work, exist_ok=True)
    with open("design.json") as stream:
        design = json.load(stream)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    libraries = corner_libraries()

    power = {}
    for load in LOADS:
        start, end, dump = simulate(load, netlist, bench, period, work)
        cells, macros, share = analyse(load, netlist, spef, dump, libraries, work)
        # A workload dump takes about 1.7 GB
        if os.environ.get("KEEP_VCD") != "1":
            os.remove(dump)
        if share < 95.0:
            netlist_sim.fail(CHECK, f"only {share:.1f}% of the pins annotated from the {load} dump")
        power[load] = cells
        print(f"  {load:8s} {start} to {end} ns: standard cells {cells:.3f} mW, macros {macros:.3f} mW, "
              f"{share:.1f}% of pins annotated")
        print(f"FIGURE power_{load}_mw {cells:.3f}")

    corner = os.path.basename(libraries[0])
    missed = []
    for load, limit in LIMITS.items():
        percent = 100.0 * power[load] / power["workload"]
        print(f"FIGURE {load}_power_pct {percent:.1f}")
        if percent > limit:
            missed.append(f"{load} {percent:.1f}% over {limit:.0f}%")
    print(f"  {corner}, standard cells only, activity of the netlist simulated over each run's window")
    if missed:
        netlist_sim.fail(CHECK, ", ".join(missed) + " of full load")
    print(f"PASS  {CHECK}: idle {100.0 * power['idle'] / power['workload']:.1f}% (at most 15%), "
          f"partial {100.0 * power['partial'] / power['workload']:.1f}% (at most 40%) of full load")


if __name__ == "__main__":
    main()
