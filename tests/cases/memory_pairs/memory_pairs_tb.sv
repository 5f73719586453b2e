// Both memory pair wrappers of the 150 MHz derivative, one after the other, with scan_en low
`timescale 1ps/1ps

module memory_pairs_tb;

  localparam longint PERIOD = 6660;
  localparam longint WATCHDOG_CYCLES = 100_000;

  logic clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // 64-bit pair
  logic        wide_start = 1'b0;
  logic        wide_done;
  logic        wide_select;
  logic        wide_write;
  logic [8:0]  wide_address;
  logic [63:0] wide_write_data;
  logic [63:0] wide_write_mask;
  logic [63:0] wide_read_data;

  shr_sram_pair_512x64 u_pair_512x64 (
    .clk        (clk),
    .scan_en    (1'b0),
    .select     (wide_select),
    .write      (wide_write),
    .address    (wide_address),
    .write_data (wide_write_data),
    .write_mask (wide_write_mask),
    .read_data  (wide_read_data)
  );

  memory_pairs_driver #(.NAME("shr_sram_pair_512x64"), .DATA_BITS(64), .SEED(64'h5348_5200_0000_0064)) u_driver_512x64 (
    .clk                (clk),
    .start              (wide_start),
    .done               (wide_done),
    .select             (wide_select),
    .write              (wide_write),
    .address            (wide_address),
    .write_data         (wide_write_data),
    .write_mask         (wide_write_mask),
    .read_data          (wide_read_data),
    .low_memory_enable  (u_pair_512x64.u_macro_low.A_MEN),
    .high_memory_enable (u_pair_512x64.u_macro_high.A_MEN),
    .low_macro_clk      (u_pair_512x64.u_macro_low.A_CLK),
    .high_macro_clk     (u_pair_512x64.u_macro_high.A_CLK)
  );

  // 32-bit pair
  logic        narrow_start = 1'b0;
  logic        narrow_done;
  logic        narrow_select;
  logic        narrow_write;
  logic [8:0]  narrow_address;
  logic [31:0] narrow_write_data;
  logic [31:0] narrow_write_mask;
  logic [31:0] narrow_read_data;

  shr_sram_pair_512x32 u_pair_512x32 (
    .clk        (clk),
    .scan_en    (1'b0),
    .select     (narrow_select),
    .write      (narrow_write),
    .address    (narrow_address),
    .write_data (narrow_write_data),
    .write_mask (narrow_write_mask),
    .read_data  (narrow_read_data)
  );

  memory_pairs_driver #(.NAME("shr_sram_pair_512x32"), .DATA_BITS(32), .SEED(64'h5348_5200_0000_0032)) u_driver_512x32 (
    .clk                (clk),
    .start              (narrow_start),
    .done               (narrow_done),
    .select             (narrow_select),
    .write              (narrow_write),
    .address            (narrow_address),
    .write_data         (narrow_write_data),
    .write_mask         (narrow_write_mask),
    .read_data          (narrow_read_data),
    .low_memory_enable  (u_pair_512x32.u_macro_low.A_MEN),
    .high_memory_enable (u_pair_512x32.u_macro_high.A_MEN),
    .low_macro_clk      (u_pair_512x32.u_macro_low.A_CLK),
    .high_macro_clk     (u_pair_512x32.u_macro_high.A_CLK)
  );

  initial begin
    repeat (4) @(posedge clk);
    wide_start = 1'b1;
    wait (wide_done);
    narrow_start = 1'b1;
    wait (narrow_done);
    @(posedge clk);
    $display("MEMORY PAIRS PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * WATCHDOG_CYCLES);
    $display("MEMORY PAIRS FAIL watchdog: no verdict after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

endmodule
