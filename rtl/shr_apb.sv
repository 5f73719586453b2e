// APB3 slave on pclk. An access raises a level request into the core domain and completes when the
// synchronized acknowledge comes back; the request drops with the response, and the next one waits until the
// acknowledge is seen low. Address and write data sit in registers without reset, so a presetn pulse never
// changes what the core uses. A core-ready flag turns every access into PSLVERR while the core is in reset,
// and the request is hidden from the core from the start of a core reset until that flag has caught up. Both
// follow one signal, so any core reset that reaches one reaches the other.

module shr_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_rst_n,
  input  logic        scan_mode,

  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        apb_request,
  output logic [15:0] apb_address,
  output logic [31:0] apb_write_data,
  output logic        apb_write,
  input  logic        core_ack,
  input  logic [31:0] core_read_data,
  input  logic        core_error
);

  logic apb_rst_n;
  logic request_active;
  logic core_lost;
  logic core_lost_rst_n;
  logic core_released;
  logic core_ready;
  logic ack_seen;
  logic [1:0] warm_stage;
  logic request_started;

  logic access;
  logic new_access;
  logic can_start;
  logic start;
  logic hidden;
  logic refuse;
  logic finish;

  // Resets and synchronizers
  shr_reset_sync u_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .rst_n_out  (apb_rst_n),
    .rst_n_sync ()
  );

  // The core reset clears this synchronizer at once and its release is seen two edges later. The ready
  // flag's synchronizer makes the flag change only on pclk in both directions, because a flag cleared
  // asynchronously could reach the state register and PREADY on different sides of one edge.
  // The release is data, so it keeps the two-edge stretch with scan_mode high too (design review row S13).
  // core_rst_n is the core's own synchronized reset, so a runt reset that the core's synchronizer takes
  // reaches this one too, and one synchronizer serves the ready flag and the mask (row S15).
  shr_reset_sync u_core_reset_sync (
    .clk        (pclk),
    .rst_n      (core_rst_n),
    .scan_mode  (1'b0),
    .rst_n_out  (core_released),
    .rst_n_sync ()
  );

  shr_sync u_core_ready_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_released),
    .q     (core_ready)
  );

  shr_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // After presetn the synchronizers show their reset value for two edges, so nothing starts before they
  // hold real samples. Without this the first access could be refused, or start while the core still
  // acknowledges an access from before the reset.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      warm_stage <= '0;
    end else if (!warm_stage[1]) begin
      warm_stage <= {warm_stage[0], 1'b1};
    end
  end

  // Access control
  assign access = apb_psel && apb_penable && !apb_pready;
  assign new_access = access && !request_active && warm_stage[1];
  assign can_start = new_access && !ack_seen;
  assign start = can_start && core_ready;
  assign hidden = request_started && !apb_request;
  assign refuse = ((new_access || request_active) && !core_ready) || hidden;
  assign finish = request_active && core_ready && ack_seen;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request_active <= 1'b0;
    end else if (start) begin
      request_active <= 1'b1;
    end else if (refuse || finish) begin
      request_active <= 1'b0;
    end
  end

  // Request mask
  // The ready flag learns of a core reset two edges late, so a request started in that time could reach a
  // core that has already left reset, be done there, and still end with PSLVERR. This flag is set at once by
  // the core reset and clears the request that the core sees until the ready flag is seen low, at which edge
  // any access in flight is refused. It must not also wait for that refusal: after a reset pulse too short
  // for the ready flag's first stage, the flag is low for one edge only, and the mask would then stay set
  // and hang every later access. It feeds no other decision here, so it cannot split one. The mask is set
  // by the same release that the ready flag samples. In scan mode its set pin takes the core's reset from
  // the scan bypass, as every reset pin does, so that it holds still while the chains shift.
  assign core_lost_rst_n = scan_mode ? core_rst_n : core_released;

  always_ff @(posedge pclk or negedge core_lost_rst_n) begin
    if (!core_lost_rst_n) begin
      core_lost <= 1'b1;
    end else if (!core_ready) begin
      core_lost <= 1'b0;
    end
  end

  // Hidden start
  // An access can start while the mask is set, because the ready flag shows the state from before the reset
  // for two more edges. Its request never reaches the core, so we refuse it at the next edge instead of
  // waiting a further cycle for the flag. The refusal looks at the request register and not at the mask, so
  // the slave and the core's synchronizer act on one flop when the reset falls right at the start edge.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request_started <= 1'b0;
    end else begin
      request_started <= start;
    end
  end

  // The request leaves from a register of its own, because a synchronizer must sample one flop and never
  // the output of a gate.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_request <= 1'b0;
    end else if (core_lost) begin
      apb_request <= 1'b0;
    end else if (start) begin
      apb_request <= 1'b1;
    end else if (refuse || finish) begin
      apb_request <= 1'b0;
    end
  end

  // Held request
  always_ff @(posedge pclk) begin
    if (start) begin
      apb_address <= apb_paddr;
      apb_write_data <= apb_pwdata;
      apb_write <= apb_pwrite;
    end
  end

  // Response
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= refuse || finish;
      apb_pslverr <= refuse || (finish && core_error);
    end
  end

  // Read data and error are held by the core while the acknowledge is high
  always_ff @(posedge pclk) begin
    if (refuse || finish) begin
      apb_prdata <= finish ? core_read_data : 32'd0;
    end
  end

endmodule
