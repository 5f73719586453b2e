// One fit lane. On fit_start we take the hit's samples and template set, then read one template word a cycle
// for the 16 steps j of the hit and score hypothesis 4j + LANE against each. The multiply, the six-term sum and
// the compare-and-hold of the best score are one pipeline stage each, which leaves the hold loop a 21-bit
// compare and a mux. The lane pulses lane_done with its best score and step in the cycle after the compare of
// step 15.

module shr_fit_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,

  input  logic        fit_start,
  input  logic [3:0]  fit_set,
  input  logic [59:0] queue_samples,

  output logic        template_select,
  output logic [7:0]  template_address,
  input  logic [47:0] template_read_data,

  output logic        lane_done,
  output logic [20:0] lane_score,
  output logic [3:0]  lane_index,

  output logic        idle
);

  localparam int SAMPLES = 6;

  logic        reading;
  logic [3:0]  step;
  logic [3:0]  hit_set;
  logic [59:0] hit_samples;

  logic        fetch_wait;
  logic        fetch_first;
  logic        fetch_data;
  logic [59:0] operand_samples;
`ifdef SHR_TEMPLATE_STAGE
  logic        fetch_first_word;
  logic        word_valid;
  logic [47:0] word;
`endif

  logic               product_valid;
  logic signed [17:0] product [SAMPLES];
  logic signed [20:0] product_sum;

  logic               score_valid;
  logic signed [20:0] score;
  logic [3:0]         score_step;

  logic signed [20:0] best_score;
  logic [3:0]         best_step;
  logic               best_load;

  // Hit capture
  // Every lane keeps its own copy of the queue head, which fans out to all four lanes.
  always_ff @(posedge clk) begin
    if (fit_start) begin
      hit_samples <= queue_samples;
      hit_set <= fit_set;
    end
  end

  // Step counter and template read
  // Both drive the template memory's inputs, so their reset is synchronous and they change only at clock edges.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      reading <= 1'b0;
    end else if (fit_start) begin
      reading <= 1'b1;
    end else if (step == 4'd15) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      step <= '0;
    end else if (fit_start) begin
      step <= '0;
    end else if (reading) begin
      step <= step + 4'd1;
    end
  end

  assign template_select = reading;
  assign template_address = {hit_set, step} & {8{reading}};

  // Read latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_wait <= 1'b0;
      fetch_first <= 1'b0;
      fetch_data <= 1'b0;
    end else begin
      fetch_wait <= reading & sync_rst_n;
      fetch_first <= reading && step == 4'd0 && sync_rst_n;
      fetch_data <= fetch_wait;
    end
  end

`ifdef SHR_TEMPLATE_STAGE
  // SHR_TEMPLATE_STAGE registers each template word in the lane before the multiply, since the word comes from
  // the memory's capture register beside the macro. It costs one cycle of fit latency.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_first_word <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      fetch_first_word <= fetch_first;
      word_valid <= fetch_data;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_data) begin
      word <= template_read_data;
    end
  end

  // The next hit is captured while the last three words of this one are still in flight. The multipliers
  // therefore take the samples from a second register, loaded just before the hit's first word arrives.
  always_ff @(posedge clk) begin
    if (fetch_first_word) begin
      operand_samples <= hit_samples;
    end
  end

  // Products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      for (int s = 0; s < SAMPLES; s++) begin
        product[s] <= signed'(operand_samples[10*s +: 10]) * signed'(word[8*s +: 8]);
      end
    end
  end
`else
  // The next hit is captured while the last two words of this one are still in flight. The multipliers
  // therefore take the samples from a second register, loaded just before the hit's first word arrives.
  always_ff @(posedge clk) begin
    if (fetch_first) begin
      operand_samples <= hit_samples;
    end
  end

  // Products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= fetch_data;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_data) begin
      for (int s = 0; s < SAMPLES; s++) begin
        product[s] <= signed'(operand_samples[10*s +: 10]) * signed'(template_read_data[8*s +: 8]);
      end
    end
  end
`endif

  // Dot product
  always_comb begin
    product_sum = '0;
    for (int s = 0; s < SAMPLES; s++) begin
      product_sum = product_sum + 21'(product[s]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      score <= product_sum;
    end
  end

  // Compare and hold
  // Each hit is exactly 16 contiguous steps, and a wrapping count gives the step of the score in hand.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_step <= '0;
    end else if (score_valid) begin
      score_step <= score_step + 4'd1;
    end
  end

  assign best_load = score_valid && (score_step == 4'd0 || score > best_score);

  always_ff @(posedge clk) begin
    if (best_load) begin
      best_score <= score;
      best_step <= score_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_done <= 1'b0;
    end else begin
      lane_done <= score_valid && score_step == 4'd15;
    end
  end

  assign lane_score = best_score;
  assign lane_index = best_step;

`ifdef SHR_TEMPLATE_STAGE
  assign idle = !(reading || fetch_wait || fetch_data || word_valid || product_valid || score_valid || lane_done);
`else
  assign idle = !(reading || fetch_wait || fetch_data || product_valid || score_valid || lane_done);
`endif

  // Checks
  start_after_last_step: assert property (@(posedge clk) disable iff (!rst_n)
                                          !fit_start || !reading || step == 4'd15)
    else $error("fit lane %0d started mid-hit", LANE);

endmodule
