#!/usr/bin/env python3
# Control outputs and macro enables of a netlist of shr after reset, in a four-state simulation

import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim

CHECK = "reset_xcheck"
NAMES = [f"scan_out[{bit}]" for bit in range(8)] + ["apb_pslverr", "apb_pready", "m_axis_tlast",
                                                     "m_axis_tvalid", "s_axis_tready"]

# Macro enables
# Each SRAM macro's enable pins, and the enable of the clock gate whose gated clock reaches its A_CLK
# The design's macro instances, which make gives in MACRO_INSTANCES (seven in the 117.5 and 135 MHz grades)
MACRO_COUNT = int(os.environ.get("MACRO_INSTANCES", "7"))
MACRO_CELL = re.compile(r"RM_IHPSG13_\w+$")
MACRO_ENABLES = ("A_MEN", "A_WEN", "A_REN")
GATE_CELL = "sg13g2_slgcp_1"
GATE_ENABLE = "GATE"
# Cells between a macro clock gate and its macro: tree buffers, inverters and the delay cells of a clock trim
CLOCK_BUFFERS = {re.compile(r"sg13g2_buf_\d+$"): ("A", "X"), re.compile(r"sg13g2_inv_\d+$"): ("A", "Y"),
                 re.compile(r"sg13g2_dlygate4sd\d_1$"): ("A", "X")}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);", re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", re.M)

# Inputs stay idle and both resets are asserted from time zero. The outputs and the macro enables are sampled
# on every falling clock edge from the third core cycle of reset to 64 core cycles after both resets have risen.
# The enables are read through hierarchical references to the pins of the macro and gate instances.
HARNESS = """\
`timescale 1ns/1ps
module reset_xcheck;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic sampling = 1'b0;
  wire [7:0] scan_out;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  shr dut (
    .clk_core(clk_core), .core_rst_n(core_rst_n), .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'b0),
    .scan_out(scan_out), .s_axis_tdata(16'b0), .s_axis_tuser(3'b0), .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0), .s_axis_tready(s_axis_tready), .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast), .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(1'b0), .pclk(pclk),
    .presetn(presetn), .apb_paddr(16'b0), .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0),
    .apb_pwdata(32'b0), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr)
  );

  always #4.255 clk_core = ~clk_core;

  initial begin
    #3.7;
    forever #20.0 pclk = ~pclk;
  end

  wire [12:0] controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, apb_pready, apb_pslverr, scan_out};
  string names [13] = @NAMES@;
  bit seen [13];
  int samples = 0;

  task automatic sample();
    samples++;
    for (int i = 0; i < 13; i++)
      if ($isunknown(controls[i]) && !seen[i]) begin
        seen[i] = 1'b1;
        $display("UNKNOWN %s %b at %0.2f ns", names[i], controls[i], $realtime);
      end
    sample_enables();
  endtask

  wire [@ENABLE_COUNT@-1:0] enables;
@ENABLE_ASSIGNS@
  string enable_names [@ENABLE_COUNT@] = @ENABLE_NAMES@;
  bit enable_seen [@ENABLE_COUNT@];

  task automatic sample_enables();
    for (int i = 0; i < @ENABLE_COUNT@; i++)
      if ($isunknown(enables[i]) && !enable_seen[i]) begin
        enable_seen[i] = 1'b1;
        $display("UNKNOWN_ENABLE %s %b at %0.2f ns", enable_names[i], enables[i], $realtime);
      end
  endtask

  always @(negedge clk_core) if (sampling) sample();
  always @(negedge pclk) if (sampling) sample();

  initial begin
    repeat (3) @(posedge clk_core);
    sampling = 1'b1;
    repeat (10) @(posedge clk_core);
    #0.37 core_rst_n = 1'b1;
    #41.3 presetn = 1'b1;
    repeat (64) @(posedge clk_core);
    sampling = 1'b0;
    $display("SAMPLES %0d", samples);
    $display("FINAL %b", controls);
    for (int i = 0; i < @ENABLE_COUNT@; i++)
      $display("FINAL_ENABLE %s %b", enable_names[i], enables[i]);
    $finish;
  end
endmodule
"""


# Netlist
# Instances and their pin connections, and the instance and pin that drive each net
def read_netlist(path):
    if not os.path.isfile(path):
        netlist_sim.fail(CHECK, f"no netlist {path}")
    with open(path) as stream:
        text = stream.read()
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[name] = (match.group(1), pins)
        outputs = ["GCLK"] if match.group(1) == GATE_CELL else []
        outputs += [output for cell, (_, output) in CLOCK_BUFFERS.items() if cell.match(match.group(1))]
        for pin in outputs:
            if pins.get(pin):
                drivers[pins[pin]] = (name, pin)
    aliases = {target.strip(): source.strip() for target, source in ASSIGN.findall(text)}
    return instances, drivers, aliases


def clock_gate(macro, instances, drivers, aliases):
    """The clock gate whose gated clock reaches the macro's A_CLK through buffers and inverters."""
    net = instances[macro][1].get("A_CLK", "")
    seen = set()
    while net and net not in seen:
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            break
        name, pin = drivers[net]
        cell = instances[name][0]
        if cell == GATE_CELL:
            return name
        net = next(instances[name][1].get(source, "") for pattern, (source, output) in CLOCK_BUFFERS.items()
                   if pattern.match(cell))
    netlist_sim.fail(CHECK, f"no {GATE_CELL} drives A_CLK of {macro}")


def macro_enables(path):
    """Instance and pin of every macro enable and macro clock gate enable, macro by macro."""
    instances, drivers, aliases = read_netlist(path)
    macros = sorted(name for name, (cell, pins) in instances.items() if MACRO_CELL.match(cell))
    if len(macros) != MACRO_COUNT:
        netlist_sim.fail(CHECK, f"{len(macros)} SRAM macros in {path}, {MACRO_COUNT} wanted")
    enables = []
    for macro in macros:
        gate = clock_gate(macro, instances, drivers, aliases)
        for name, pin in [(macro, pin) for pin in MACRO_ENABLES] + [(gate, GATE_ENABLE)]:
            if not instances[name][1].get(pin):
                netlist_sim.fail(CHECK, f"{name} has no connection on pin {pin} in {path}")
            enables.append((name, pin))
    return enables


def reference(name):
    # An escaped identifier ends at white space, so the space before the pin's dot is part of the reference
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def main():
    if len(sys.argv) != 3:
        netlist_sim.fail(CHECK, "usage: reset_xcheck.py NETLIST WORK_DIR")
    netlist, work = sys.argv[1:]
    os.makedirs(work, exist_ok=True)
    enables = macro_enables(netlist)
    enable_names = [f"{name}/{pin}" for name, pin in enables]
    assigns = "\n".join(f"  assign enables[{index}] = dut.{reference(name)}.{pin};"
                         for index, (name, pin) in enumerate(enables))
    harness = os.path.join(work, "reset_xcheck.sv")
    with open(harness, "w") as stream:
        stream.write(HARNESS.replace("@NAMES@", "'{" + ", ".join(f'"{name}"' for name in NAMES) + "}")
                     .replace("@ENABLE_COUNT@", str(len(enables)))
                     .replace("@ENABLE_ASSIGNS@", assigns)
                     .replace("@ENABLE_NAMES@", "'{" + ", ".join(f'"{name}"' for name in enable_names) + "}"))

    sources = [harness, netlist] + netlist_sim.model_files(CHECK)
    text = netlist_sim.run(CHECK, work, sources, "reset_xcheck", log_name="reset_xcheck.log")

    samples = re.search(r"^SAMPLES (\d+)", text, re.M)
    if not samples or int(samples.group(1)) == 0:
        netlist_sim.fail(CHECK, "the simulation took no samples")
    final = re.search(r"^FINAL ([01xz]{13})$", text, re.M)
    if not final:
        netlist_sim.fail(CHECK, "no final sample in the log")
    unknown = re.findall(r"^UNKNOWN (\S+) (\S+) at ([0-9.]+) ns", text, re.M)
    for name, value, time in unknown:
        bit = 12 - NAMES.index(name)
        still = "still" if final.group(1)[bit] in "xz" else "known again"
        print(f"  {name} is {value} at {time} ns, {still} at the end")

    # Every enable pin, known or not
    final_enables = dict(re.findall(r"^FINAL_ENABLE (\S+) ([01xz])$", text, re.M))
    if len(final_enables) != len(enables):
        netlist_sim.fail(CHECK, "no final sample of the macro enables in the log")
    unknown_enables = {name: (value, time) for name, value, time in
                       re.findall(r"^UNKNOWN_ENABLE (\S+) (\S+) at ([0-9.]+) ns", text, re.M)}
    for name in enable_names:
        if name in unknown_enables:
            value, time = unknown_enables[name]
            still = "still" if final_enables[name] in "xz" else "known again"
            print(f"  {name} unknown ({value}) at {time} ns, {still} at the end")
        else:
            print(f"  {name} known")
    print(f"FIGURE unknown_control_outputs {len(unknown)}")
    print(f"FIGURE unknown_macro_enables {len(unknown_enables)}")

    faults = []
    if unknown:
        faults.append(f"{len(unknown)} of 13 control output bits unknown after reset "
                      f"({', '.join(name for name, value, time in unknown)})")
    if unknown_enables:
        faults.append(f"{len(unknown_enables)} of {len(enables)} macro enables unknown after reset "
                      f"({', '.join(name for name in enable_names if name in unknown_enables)})")
    if faults:
        netlist_sim.fail(CHECK, " and ".join(faults))
    print(f"PASS  {CHECK}: 13 control output bits and {len(enables)} enables of {MACRO_COUNT} macros known in "
          f"{samples.group(1)} samples through reset")


if __name__ == "__main__":
    main()
