// 512 words of 64 bits in two 256-word macros, each behind its own clock gate, with one read capture register

module shr_sram_pair_512x64 (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic        low_select;
  logic        high_select;
  logic        low_clk;
  logic        high_clk;
  logic [63:0] low_read_data;
  logic [63:0] high_read_data;
  logic        low_pending;
  logic        high_pending;

  // Address bit 8 picks the macro, so only one of the pair is clocked and enabled at an access
  assign low_select = select & ~address[8];
  assign high_select = select & address[8];

  // Low macro
  shr_clock_gate u_clock_gate_low (
    .clk         (clk),
    .enable      (low_select),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro_low (
    .A_CLK       (low_clk),
    .A_MEN       (low_select),
    .A_WEN       (write),
    .A_REN       (low_select & ~write),
    .A_ADDR      (address[7:0]),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (low_read_data),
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

  // High macro
  shr_clock_gate u_clock_gate_high (
    .clk         (clk),
    .enable      (high_select),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro_high (
    .A_CLK       (high_clk),
    .A_MEN       (high_select),
    .A_WEN       (write),
    .A_REN       (high_select & ~write),
    .A_ADDR      (address[7:0]),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (high_read_data),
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
  // The macro outputs are late in the cycle, so the only logic between them and this register is the choice
  // of macro, made by the half that the read went to, registered with the read.
  always_ff @(posedge clk) begin
    low_pending <= low_select & ~write;
    high_pending <= high_select & ~write;
  end

  always_ff @(posedge clk) begin
    if (high_pending) begin
      read_data <= high_read_data;
    end else if (low_pending) begin
      read_data <= low_read_data;
    end
  end

endmodule
