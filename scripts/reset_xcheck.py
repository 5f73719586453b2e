#!/usr/bin/env python3
# Control outputs of a netlist of shr after reset, in a four-state simulation

import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim

CHECK = "reset_xcheck"
NAMES = [f"scan_out[{bit}]" for bit in range(8)] + ["apb_pslverr", "apb_pready", "m_axis_tlast",
                                                     "m_axis_tvalid", "s_axis_tready"]

# Inputs stay idle and both resets are asserted from time zero. The outputs are sampled on every falling
# clock edge from the third core cycle of reset to 64 core cycles after both resets have risen.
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
    $finish;
  end
endmodule
"""


def main():
    if len(sys.argv) != 3:
        netlist_sim.fail(CHECK, "usage: reset_xcheck.py NETLIST WORK_DIR")
    netlist, work = sys.argv[1:]
    os.makedirs(work, exist_ok=True)
    harness = os.path.join(work, "reset_xcheck.sv")
    with open(harness, "w") as stream:
        stream.write(HARNESS.replace("@NAMES@", "'{" + ", ".join(f'"{name}"' for name in NAMES) + "}"))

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
    print(f"FIGURE unknown_control_outputs {len(unknown)}")
    if unknown:
        netlist_sim.fail(CHECK, f"{len(unknown)} of 13 control output bits unknown after reset "
                         f"({', '.join(name for name, value, time in unknown)})")
    print(f"PASS  {CHECK}: 13 control output bits known in {samples.group(1)} samples through reset")


if __name__ == "__main__":
    main()
