// Port activity of the workload for the placer's and repair's power pricing: the ports of the design under
// test from the start of the load window, for the cycles given

`timescale 1ns/1ps
module port_activity;
  shr_tb bench ();
  real from_ns;
  real period_ns;
  int cycles;
  string file_name;

  initial begin
    // Without a window the bench runs alone, which gives the window's start
    if (!$value$plusargs("dump_from_ns=%f", from_ns))
      wait (0);
    if (!$value$plusargs("period_ns=%f", period_ns) || !$value$plusargs("dump_cycles=%d", cycles)
        || !$value$plusargs("dump_file=%s", file_name))
      $fatal(1, "dump window not given");
    #(from_ns);
    $dumpfile(file_name);
    $dumpvars(1, bench.dut);
    #(cycles * period_ns);
    $dumpflush;
    $finish;
  end
endmodule
