#!/usr/bin/env python3
# Scan shift through every chain of a stitched netlist of shr, against the stitching's chain list

import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim

CHECK = "scan_shift"
CLOCKS = ["clk_core", "pclk"]

# Each tester cycle is 40 ns (25 MHz). Inputs change at its start and the clocks of the cycle pulse from
# 10 to 25 ns. A chain's scan_out is compared after each edge of its own clock with the bit shifted in
# LENGTH edges before. A capture pulses one clock only, with scan_en low. The chains of that clock are
# then not compared until their captured bits have left, while the chains of the other clock must go on
# shifting as if nothing had happened.
HARNESS = """\
`timescale 1ns/1ps
module scan_shift;
  localparam int CHAINS = @CHAINS@;
  localparam int LENGTH [CHAINS] = @LENGTHS@;
  localparam int DOMAIN [CHAINS] = @DOMAINS@;
  localparam int PORT [CHAINS] = @PORTS@;
  localparam int LONGEST = @LONGEST@;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = 8'b0;
  wire [7:0] scan_out;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // Reset ports high: in scan mode they stand in for the synchronized resets
  shr dut (
    .clk_core(clk_core), .core_rst_n(1'b1), .scan_en(scan_en), .scan_mode(1'b1), .scan_in(scan_in),
    .scan_out(scan_out), .s_axis_tdata(16'b0), .s_axis_tuser(3'b0), .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0), .s_axis_tready(s_axis_tready), .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast), .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(1'b0), .pclk(pclk),
    .presetn(1'b1), .apb_paddr(16'b0), .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0),
    .apb_pwdata(32'b0), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr)
  );

  int unsigned random_state = 32'h1F2E_3D4C;
  bit shifted [CHAINS][$];
  int edges [CHAINS];
  int blind [CHAINS];
  int compared [CHAINS];
  int mismatched [CHAINS];
  int unknown [CHAINS];
  int first_bad [CHAINS];
  int captured_unknown [CHAINS];

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[7];
  endfunction

  task automatic tester_cycle(bit [1:0] pulse, bit capture);
    scan_en = !capture;
    for (int i = 0; i < CHAINS; i++)
      if (pulse[DOMAIN[i]] && !capture)
        scan_in[PORT[i]] = random_bit();
    #10;
    clk_core = pulse[0];
    pclk = pulse[1];
    #15;
    clk_core = 1'b0;
    pclk = 1'b0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!pulse[DOMAIN[i]])
        continue;
      if (capture) begin
        blind[i] = LENGTH[i] - 1;
        continue;
      end
      shifted[i].push_back(scan_in[PORT[i]]);
      edges[i]++;
      if (blind[i] > 0) begin
        blind[i]--;
        if ($isunknown(scan_out[PORT[i]]))
          captured_unknown[i]++;
      end else if (edges[i] >= LENGTH[i]) begin
        compared[i]++;
        if ($isunknown(scan_out[PORT[i]]))
          unknown[i]++;
        if (scan_out[PORT[i]] !== shifted[i][edges[i] - LENGTH[i]]) begin
          mismatched[i]++;
          if (first_bad[i] < 0)
            first_bad[i] = edges[i];
        end
      end
    end
    #15;
  endtask

  initial begin
    for (int i = 0; i < CHAINS; i++)
      first_bad[i] = -1;

    // Load every chain and unload it once
    repeat (2 * LONGEST) tester_cycle(2'b11, 1'b0);

    // Capture on each clock alone, then shift the captured bits out
    for (int clock = 0; clock < 2; clock++) begin
      tester_cycle(2'(1 << clock), 1'b1);
      repeat (LONGEST + 16) tester_cycle(2'b11, 1'b0);
    end

    for (int i = 0; i < CHAINS; i++)
      $display("CHAIN %0d compared %0d mismatched %0d unknown %0d first_bad %0d captured_unknown %0d",
               PORT[i], compared[i], mismatched[i], unknown[i], first_bad[i], captured_unknown[i]);
    $finish;
  end
endmodule
"""


def read_chains(path):
    """Chain index -> (domain, stated length, flop names) from the stitching's list."""
    chains = {}
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                if len(words) != 5 or not words[1].isdigit() or not words[3].isdigit():
                    netlist_sim.fail(CHECK, f"{path}:{number}: unreadable chain line")
                current = int(words[1])
                if current in chains:
                    netlist_sim.fail(CHECK, f"{path}:{number}: chain {current} listed twice")
                chains[current] = (words[2], int(words[3]), [])
            elif current is None:
                netlist_sim.fail(CHECK, f"{path}:{number}: a flop before the first chain line")
            elif words[0].startswith("scan_out["):
                current = None
            else:
                chains[current][2].append(words[0].replace("\\", ""))
    return chains


def read_netlist(path):
    """Width of scan_out and the names of the instances that have a scan data pin."""
    with open(path) as stream:
        text = stream.read()
    width = re.search(r"output\s*\[(\d+):0\]\s*scan_out\s*;", text)
    if not width:
        netlist_sim.fail(CHECK, f"{path} has no scan_out bus")
    scan_flops = set()
    for match in re.finditer(r"^\s*\w+\s+(\\\S+|\w+)\s*\(([^;]*)\);", text, re.M):
        if re.search(r"\.SCD\s*\(", match.group(2)):
            scan_flops.add(match.group(1).lstrip("\\").replace("\\", ""))
    return int(width.group(1)) + 1, scan_flops


def main():
    if len(sys.argv) != 4:
        netlist_sim.fail(CHECK, "usage: scan_shift.py NETLIST CHAINS WORK_DIR")
    netlist, chain_file, work = sys.argv[1:]
    for name in (netlist, chain_file):
        if not os.path.isfile(name):
            netlist_sim.fail(CHECK, f"no file {name}")
    os.makedirs(work, exist_ok=True)

    # Chain list against the netlist
    chains = read_chains(chain_file)
    ports, scan_flops = read_netlist(netlist)
    if sorted(chains) != list(range(ports)):
        netlist_sim.fail(CHECK, f"the list has chains {sorted(chains)}, the netlist {ports} scan outputs")
    listed = set()
    for index, (domain, length, flops) in sorted(chains.items()):
        if domain not in CLOCKS:
            netlist_sim.fail(CHECK, f"chain {index} is on '{domain}', which is no clock of shr")
        if length != len(flops) or length == 0:
            netlist_sim.fail(CHECK, f"chain {index} states {length} flops and lists {len(flops)}")
        listed.update(flops)
    unknown = listed - scan_flops
    if unknown:
        netlist_sim.fail(CHECK, f"{len(unknown)} listed flops are no scan flops of the netlist, "
                         f"such as {sorted(unknown)[0]}")
    left_out = scan_flops - listed
    if left_out:
        netlist_sim.fail(CHECK, f"{len(left_out)} scan flops are on no chain, such as {sorted(left_out)[0]}")

    # Harness
    order = sorted(chains)
    lengths = [chains[index][1] for index in order]
    values = {
        "@CHAINS@": str(len(order)),
        "@LENGTHS@": "'{" + ", ".join(map(str, lengths)) + "}",
        "@DOMAINS@": "'{" + ", ".join(str(CLOCKS.index(chains[index][0])) for index in order) + "}",
        "@PORTS@": "'{" + ", ".join(map(str, order)) + "}",
        "@LONGEST@": str(max(lengths)),
    }
    text = HARNESS
    for key, value in values.items():
        text = text.replace(key, value)
    harness = os.path.join(work, "scan_shift.sv")
    with open(harness, "w") as stream:
        stream.write(text)

    sources = [harness, netlist] + netlist_sim.model_files(CHECK)
    log = netlist_sim.run(CHECK, work, sources, "scan_shift", log_name="scan_shift.log")

    # Verdict per chain
    results = {int(match[0]): tuple(map(int, match[1:])) for match in re.findall(
        r"^CHAIN (\d+) compared (\d+) mismatched (\d+) unknown (\d+) first_bad (-?\d+) captured_unknown (\d+)",
        log, re.M)}
    if sorted(results) != order:
        netlist_sim.fail(CHECK, f"results for chains {sorted(results)} in the log, expected {order}")
    passed = 0
    for index in order:
        domain, length, flops = chains[index]
        compared, mismatched, unknown_bits, first_bad, captured_unknown = results[index]
        good = compared >= length and mismatched == 0
        passed += good
        detail = f"first at edge {first_bad}" if mismatched else "none"
        print(f"  chain {index} ({domain}, {length} flops): {compared} bits compared, {mismatched} wrong "
              f"({unknown_bits} unknown), {detail}; {captured_unknown} unknown captured bits")
    print(f"FIGURE scan_chains_shifted {passed}")
    print(f"FIGURE scan_flops_on_chains {len(listed)}")
    if passed != len(order):
        netlist_sim.fail(CHECK, f"{len(order) - passed} of {len(order)} chains do not shift end to end")
    print(f"PASS  {CHECK}: {passed} of {len(order)} chains shift end to end, "
          f"{len(listed)} flops, captures on one clock each")


if __name__ == "__main__":
    main()
