#!/usr/bin/env python3
# Standard-cell power at idle and at partial load as shares of full load, on the final netlist

import argparse
import glob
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
TYPICAL = "typ_1p20V_25C"
SCOPE = "power_dump/bench/dut"
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_report.tcl")
CELL_GROUPS = (("Clock", "Clock"), ("Sequential", "Sequential"), ("Combinational", "Combinational"))
PARTS = ("internal", "switching", "leakage", "total")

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


def corner_libraries(corner):
    """The standard cells' and the three macros' Liberty files of one corner."""
    platform = os.environ.get("PLATFORM_DIR", "")
    sram = os.environ.get("SRAM_DIR", "")
    if not platform or not sram:
        netlist_sim.fail(CHECK, "PLATFORM_DIR and SRAM_DIR are not set")
    names = [f"{platform}/lib/sg13g2_stdcell_{corner}.lib"]
    names += [f"{sram}/lib/{macro}_{corner}.lib" for macro in netlist_sim.MACROS]
    for name in names:
        if not os.path.isfile(name):
            netlist_sim.fail(CHECK, f"no Liberty file {name} for the corner {corner}")
    return names


def sram_corners():
    """Corners for which the kit has Liberty of every macro of the design."""
    sram = os.environ.get("SRAM_DIR", "")
    found = None
    for macro in netlist_sim.MACROS:
        corners = {os.path.basename(name)[len(macro) + 1:-4] for name in glob.glob(f"{sram}/lib/{macro}_*.lib")}
        found = corners if found is None else found & corners
    return sorted(found or ())


def short_name(corner):
    return corner.split("_")[0]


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


def read_groups(result):
    """Groups of one corner's report in mW, with the standard cells and macros summed up."""
    try:
        with open(result) as stream:
            report = json.load(stream)
        groups = {name: {part: 1000.0 * float(report[key][part]) for part in PARTS}
                  for name, key in CELL_GROUPS + (("Macros", "Macro"), ("Pads", "Pad"), ("Total", "Total"))}
    except (OSError, ValueError, KeyError, TypeError) as error:
        netlist_sim.fail(CHECK, f"{result} is no complete power report by group ({error})")
    groups["Standard cells"] = {part: groups["Total"][part] - groups["Macros"][part] - groups["Pads"][part]
                                for part in PARTS}
    parts = sum(groups["Total"][part] for part in PARTS[:3])
    if abs(parts - groups["Total"]["total"]) > 1e-3 * max(groups["Total"]["total"], 1e-6):
        netlist_sim.fail(CHECK, f"the parts of the total in {result} do not add up")
    if groups["Standard cells"]["total"] <= 0:
        netlist_sim.fail(CHECK, f"no standard-cell power in {result}")
    return groups


def analyse(load, netlist, spef, dump, libraries, work):
    """Power by group at each corner from one dump, and the annotated pins."""
    # PNR runs a Tcl script of OpenROAD's commands
    command = shlex.split(os.environ.get("PNR", ""))
    if not command:
        netlist_sim.fail(CHECK, "PNR names no command for a Tcl script")
    results = {corner: os.path.join(work, f"{load}_{corner}_power.json") for corner in libraries}
    environment = dict(os.environ, DESIGN_FILE=netlist, SPEF_FILE=spef, VCD_FILE=dump, VCD_SCOPE=SCOPE,
                       POWER_CORNERS=" ".join(libraries))
    for corner, names in libraries.items():
        environment[f"LIB_FILES_{corner}"] = " ".join(names)
        environment[f"POWER_JSON_{corner}"] = results[corner]
        if os.path.exists(results[corner]):
            os.remove(results[corner])
    log = os.path.join(work, f"{load}_power.log")
    with open(log, "w") as stream:
        status = subprocess.run(command + [SCRIPT], stdin=subprocess.DEVNULL, stdout=stream,
                                stderr=subprocess.STDOUT, env=environment).returncode
    with open(log) as stream:
        text = stream.read()
    if status != 0 or not all(os.path.isfile(name) for name in results.values()):
        print("\n".join(text.splitlines()[-10:]))
        netlist_sim.fail(CHECK, f"the power report of {load} ended with status {status}, see {log}")

    annotated = re.search(r"^vcd\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not annotated or not unannotated:
        netlist_sim.fail(CHECK, f"no annotation counts in {log}")
    pins = (int(annotated.group(1)), int(annotated.group(1)) + int(unannotated.group(1)))
    return {corner: read_groups(name) for corner, name in results.items()}, pins


def shown(path):
    real = os.path.realpath(path)
    return path if real == os.path.abspath(path) else f"{path} (link to {real})"


def write_load_report(name, load, corner, run, sources):
    groups = run["power"][corner]
    annotated, pins = run["pins"]
    total = groups["Total"]["total"]
    cells = groups["Standard cells"]["total"]
    lines = [f"shr power, {load} run at {corner}", "",
             f"Netlist       {shown(sources['netlist'])}",
             f"Parasitics    {shown(sources['spef'])}",
             f"Constraints   {sources['sdc']}"]
    lines += [f"{'Libraries' if index == 0 else '':14s}{os.path.basename(library)}"
              for index, library in enumerate(sources["libraries"][corner])]
    lines += [f"Activity      +test={load} on the netlist, simulated without delays, "
              f"{run['start']} to {run['end']} ns ({run['end'] - run['start']} ns)",
              f"Pins          {annotated} of {pins} annotated from the dump ({100.0 * annotated / pins:.1f}%)", "",
              f"{'Group (mW)':16s}{'Internal':>11s}{'Switching':>11s}{'Leakage':>11s}{'Total':>11s}"]
    for group in ("Clock", "Sequential", "Combinational", "Standard cells", "Macros", "Total"):
        lines.append(f"{group:16s}" + "".join(f"{groups[group][part]:11.4f}" for part in PARTS))
    lines += ["",
              f"Standard cells take {cells:.3f} mW, {100.0 * cells / total:.1f}% of the total of {total:.3f} mW.",
              f"Leakage of every cell and macro is {groups['Total']['leakage']:.4f} mW.",
              "The macro figures rest on the SRAM macros' own Liberty at this corner. They are estimates, because",
              "the timer weighs each access energy of a macro's clock pin by the duty cycles of its enable pins,",
              "taken as independent.",
              "Activity comes from a simulation without cell delays, so glitches are not counted."]
    with open(name, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_summary(name, runs, corners, ratios, sources):
    lines = ["shr power at three loads, " + " and ".join(corners), "",
             f"Netlist       {shown(sources['netlist'])}",
             f"Parasitics    {shown(sources['spef'])}, for every corner",
             f"Constraints   {sources['sdc']}",
             "Activity      each run's load window dumped once from the netlist, simulated without delays,",
             "              and timed at each corner", "",
             f"{'Load':10s}{'Window (ns)':>24s}{'Length (ns)':>13s}{'Pins annotated':>16s}"]
    for load, run in runs.items():
        annotated, pins = run["pins"]
        lines.append(f"{load:10s}{run['start']:>12d} to {run['end']:>8d}{run['end'] - run['start']:>13d}"
                     f"{100.0 * annotated / pins:>15.1f}%")
    header = (f"{'Load':10s}{'Clock':>9s}{'Seq.':>9s}{'Comb.':>9s}{'Cells':>9s}{'Leakage':>9s}"
              f"{'Macros':>9s}{'Total':>9s}{'Share':>8s}")
    for corner in corners:
        lines += ["", f"Power at {corner} in mW. Cells are the clock, sequential and combinational groups,",
                  "and their leakage is shown apart as well.", header]
        for load, run in runs.items():
            groups = run["power"][corner]
            cells = groups["Standard cells"]["total"]
            values = (groups["Clock"]["total"], groups["Sequential"]["total"], groups["Combinational"]["total"],
                      cells, groups["Standard cells"]["leakage"], groups["Macros"]["total"],
                      groups["Total"]["total"])
            lines.append(f"{load:10s}" + "".join(f"{value:9.3f}" for value in values)
                         + f"{100.0 * cells / groups['Total']['total']:7.1f}%")
    lines += ["", "Standard-cell power as a share of full load",
              f"{'Corner':18s}{'Load':10s}{'Share':>8s}{'Target':>8s}  Verdict"]
    for corner in corners:
        for load, limit in LIMITS.items():
            percent = ratios[corner][load]
            lines.append(f"{corner:18s}{load:10s}{percent:7.1f}%{limit:7.0f}%  "
                         + ("met" if percent <= limit else "missed"))
    lines += ["", "The kit has Liberty of the three SRAM macros at " + ", ".join(sram_corners()) + ".",
              "Every macro figure above rests on that Liberty at its own corner, and is an estimate, because the",
              "timer takes the enable pins of a macro as independent when it weighs the access energies.",
              "The targets are on standard-cell power and do not depend on the macros."]
    with open(name, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Power of the workload, idle and partial runs on a netlist")
    parser.add_argument("netlist")
    parser.add_argument("spef")
    parser.add_argument("work")
    parser.add_argument("--corners", nargs="+", default=[TYPICAL], help="Liberty corners, the first for the check")
    parser.add_argument("--views", help="folder for one report per load and corner and a summary")
    parser.add_argument("--full-load-only", action="store_true",
                        help="the workload alone, for an estimate at placement or after the tree; no ratios")
    options = parser.parse_args()

    # The grade's design description gives the bench and the core period
    design_file = os.environ.get("DESIGN_JSON", "design.json")
    for name in (options.netlist, options.spef, design_file):
        if not os.path.isfile(name):
            netlist_sim.fail(CHECK, f"no file {name}")
    os.makedirs(options.work, exist_ok=True)
    with open(design_file) as stream:
        design = json.load(stream)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    corners = list(dict.fromkeys(options.corners))
    libraries = {corner: corner_libraries(corner) for corner in corners}
    sdc = os.environ.get("SDC_FILE", "")

    runs = {}
    for load in LOADS[:1] if options.full_load_only else LOADS:
        start, end, dump = simulate(load, options.netlist, bench, period, options.work)
        power, pins = analyse(load, options.netlist, options.spef, dump, libraries, options.work)
        # A workload dump takes about 1.7 GB
        if os.environ.get("KEEP_VCD") != "1":
            os.remove(dump)
        share = 100.0 * pins[0] / pins[1] if pins[1] else 0.0
        if share < 95.0:
            netlist_sim.fail(CHECK, f"only {share:.1f}% of the pins annotated from the {load} dump")
        runs[load] = {"start": start, "end": end, "power": power, "pins": pins}
        for corner in corners:
            cells = power[corner]["Standard cells"]["total"]
            suffix = "" if corner == corners[0] else f"_{short_name(corner)}"
            print(f"  {load:8s} {start} to {end} ns, {corner}: standard cells {cells:.3f} mW, "
                  f"macros {power[corner]['Macros']['total']:.3f} mW, {share:.1f}% of pins annotated")
            print(f"FIGURE power_{load}{suffix}_mw {cells:.3f}")
            if options.full_load_only:
                for group in ("Clock", "Sequential", "Combinational", "Macros", "Total"):
                    print(f"FIGURE power_{load}_{group.lower()}{suffix}_mw {power[corner][group]['total']:.3f}")

    if options.full_load_only:
        print(f"  {corners[0]}, full load only, activity of the netlist simulated over the run's window")
        return

    ratios = {}
    missed = []
    for corner in corners:
        suffix = "" if corner == corners[0] else f"_{short_name(corner)}"
        full = runs["workload"]["power"][corner]["Standard cells"]["total"]
        ratios[corner] = {}
        for load, limit in LIMITS.items():
            percent = 100.0 * runs[load]["power"][corner]["Standard cells"]["total"] / full
            ratios[corner][load] = percent
            print(f"FIGURE {load}_power{suffix}_pct {percent:.1f}")
            if percent > limit:
                missed.append(f"{load} {percent:.1f}% over {limit:.0f}% at {corner}")

    if options.views:
        os.makedirs(options.views, exist_ok=True)
        sources = {"netlist": options.netlist, "spef": options.spef, "sdc": sdc, "libraries": libraries}
        for load, run in runs.items():
            for corner in corners:
                write_load_report(os.path.join(options.views, f"shr_power_{load}_{corner}.rpt"), load, corner,
                                  run, sources)
        write_summary(os.path.join(options.views, "shr_power_summary.rpt"), runs, corners, ratios, sources)
        print(f"  reports in {options.views}")

    print(f"  {', '.join(corners)}, standard cells only, activity of the netlist simulated over each run's window")
    if missed:
        netlist_sim.fail(CHECK, ", ".join(missed) + " of full load")
    figures = " and ".join(f"idle {ratios[corner]['idle']:.1f}%, partial {ratios[corner]['partial']:.1f}%"
                           + ("" if len(corners) == 1 else f" at {corner}") for corner in corners)
    print(f"PASS  {CHECK}: {figures} of full load (at most 15% and 40%)")


if __name__ == "__main__":
    main()
