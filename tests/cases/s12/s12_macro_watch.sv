// Input pins of one SRAM macro and its clock gate enable, against the clk_core edges and the core reset
`timescale 1fs/1fs

module s12_macro_watch #(
  parameter string NAME = "",
  parameter int ADDRESS_BITS = 9,
  parameter int DATA_BITS = 32
) (
  input logic                    armed,
  input longint                  period,
  input longint                  first_edge,
  input logic                    reset_at_previous_edge,

  input logic                    macro_clk,
  input logic                    gate_enable,
  input logic                    memory_enable,
  input logic                    write_enable,
  input logic                    read_enable,
  input logic [ADDRESS_BITS-1:0] address,
  input logic [DATA_BITS-1:0]    write_data,
  input logic [DATA_BITS-1:0]    write_mask
);

  int changes = 0;
  int writes = 0;
  int reads = 0;
  int failures = 0;
  longint last_write_time = -1;
  longint first_failure_time = -1;
  string first_failure = "";

  task automatic fail(string reason);
    failures++;
    if (failures <= 5)
      $display("%0.3f ns: %s", real'($time) / 1.0e6, reason);
    if (first_failure_time < 0) begin
      first_failure_time = $time;
      first_failure = reason;
    end
  endtask

  // Pin changes
  // A change in the time step of a rising edge counts as at the edge, whatever order the simulator takes
  // inside that step.
  logic                    last_gate_enable;
  logic                    last_memory_enable;
  logic                    last_write_enable;
  logic                    last_read_enable;
  logic [ADDRESS_BITS-1:0] last_address;
  logic [DATA_BITS-1:0]    last_write_data;
  logic [DATA_BITS-1:0]    last_write_mask;

  function automatic string changed_pins();
    string pins;
    pins = "";
    if (gate_enable !== last_gate_enable)
      pins = {pins, " gate enable"};
    if (memory_enable !== last_memory_enable)
      pins = {pins, " A_MEN"};
    if (write_enable !== last_write_enable)
      pins = {pins, " A_WEN"};
    if (read_enable !== last_read_enable)
      pins = {pins, " A_REN"};
    if (address !== last_address)
      pins = {pins, " A_ADDR"};
    if (write_data !== last_write_data)
      pins = {pins, " A_DIN"};
    if (write_mask !== last_write_mask)
      pins = {pins, " A_BM"};
    return pins;
  endfunction

  initial begin
    longint phase;
    string pins;
    forever begin
      last_gate_enable = gate_enable;
      last_memory_enable = memory_enable;
      last_write_enable = write_enable;
      last_read_enable = read_enable;
      last_address = address;
      last_write_data = write_data;
      last_write_mask = write_mask;
      @(gate_enable, memory_enable, write_enable, read_enable, address, write_data, write_mask);
      pins = changed_pins();
      if (armed && pins != "") begin
        changes++;
        phase = ($time - first_edge) % period;
        if (phase != 0)
          fail($sformatf("%s:%s changed %0.3f ns after a clk_core edge", NAME, pins, real'(phase) / 1.0e6));
      end
    end
  end

  // Accesses at the macro clock
  always @(posedge macro_clk) begin
    if (armed && memory_enable && write_enable) begin
      writes++;
      last_write_time = $time;
      if (reset_at_previous_edge)
        fail($sformatf("%s: write at an edge after one with core_rst_n low", NAME));
    end
    if (armed && memory_enable && read_enable && !write_enable)
      reads++;
  end

endmodule
