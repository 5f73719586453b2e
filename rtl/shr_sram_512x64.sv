// 512 words of 64 bits behind their own clock gate, with a read capture register

module shr_sram_512x64 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic        macro_clk;
  logic [63:0] macro_read_data;
  logic        read_pending;

  // Macro clock
  shr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // Macro
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (select),
    .A_WEN       (write),
    .A_REN       (select & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // Read capture
  // The macro output is late in the cycle, so it goes straight into this register and nowhere else.
  always_ff @(posedge clk) begin
    read_pending <= select & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_read_data;
    end
  end

endmodule
