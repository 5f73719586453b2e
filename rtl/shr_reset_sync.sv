// Reset synchronizer: asynchronous assertion, release after two clock edges

module shr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic rst_n_sync
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // In scan mode the port drives the reset directly, to keep every reset under the tester's control.
  // Synchronous clears take the release without that bypass, so that a pulse between two edges still
  // reaches them.
  assign rst_n_out = scan_mode ? rst_n : sync_stage2;
  assign rst_n_sync = sync_stage2;

endmodule
