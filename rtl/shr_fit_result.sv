// Fit scheduler and result stage. We pop a hit when the lanes finish their last step and a place in the result
// buffer is free, counting the hits still in the lanes, and reserve that place at the pop. When the lanes
// report, we pick the best of the four, round the amplitude, and form the chi-square from the sum of squares
// (computed one sample a cycle after the pop) less the square of the best score, taken in two partial-product
// stages. Results leave the buffer in pop order, and the pop-to-result latency of each is measured.

module shr_fit_result (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] template_set,

  input  logic        queue_valid,
  output logic        queue_pop,
  input  logic [5:0]  queue_tag,
  input  logic [8:0]  queue_strip,
  input  logic [59:0] queue_samples,

  output logic        fit_start,
  output logic [3:0]  fit_set,

  input  logic [3:0]  lane_done,
  input  logic [83:0] lane_score,
  input  logic [15:0] lane_index,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [5:0]  result_tag,
  output logic [8:0]  result_strip,
  output logic [11:0] result_amplitude,
  output logic [5:0]  result_time,
  output logic [15:0] result_chi2,

  output logic        count_hit,
  input  logic        counters_clear,
  output logic [5:0]  fit_latency_max,

  output logic        idle
);

  localparam int LANES = 4;
  localparam int ENTRIES = 4;
  localparam int SAMPLES = 6;
  localparam int LATENCY_BOUND = 26;

  logic [3:0] steps_left;

  logic [1:0] alloc_pointer;
  logic [1:0] fill_pointer;
  logic [1:0] read_pointer;
  logic [2:0] occupied;
  logic       accept;

  logic [5:0]  entry_tag       [ENTRIES];
  logic [8:0]  entry_strip     [ENTRIES];
  logic [11:0] entry_amplitude [ENTRIES];
  logic [5:0]  entry_time      [ENTRIES];
  logic [20:0] entry_metric    [ENTRIES];
  logic [ENTRIES-1:0] entry_complete;

  logic [59:0] square_samples;
  logic [2:0]  square_count;
  logic [20:0] square_sum;
  logic [1:0]  square_entry;
  logic signed [9:0]  square_sample;
  logic signed [19:0] square_term;
  logic        q2_write;
  logic [20:0] q2_value;
`ifdef SHR_SPLIT_SQUARES
  logic [19:0] square_product;
  logic        square_accumulate;
  logic        square_last;
`endif

  logic               all_done;
  logic signed [20:0] candidate_score [LANES];
  logic [3:0]         candidate_step  [LANES];
  logic [LANES-1:0]   winner;
  logic [LANES-1:0]   ahead [LANES];
  logic signed [20:0] select_score;
  logic [5:0]         select_time;

  logic               best_valid;
  logic signed [20:0] best_score;
  logic [5:0]         best_time;
  logic signed [21:0] rounded;
  logic [11:0]        amplitude;

  logic               partial_valid;
  logic signed [10:0] score_high;
  logic        [9:0]  score_low;
  logic signed [21:0] partial_high;
  logic signed [21:0] partial_cross;
  logic        [19:0] partial_low;
  logic signed [42:0] score_square;

  logic               chi_valid;
  logic        [26:0] square_scaled;
  logic        [20:0] fill_metric;
  logic        [16:0] low_difference;
  logic               borrow;
  logic               high_greater;
  logic               high_equal;
  logic               high_one_more;
  logic               in_range;
  logic        [15:0] chi2;

  logic [5:0]         entry_age [ENTRIES];
  logic [ENTRIES-1:0] entry_timing;
  logic [5:0]         fill_latency;
  logic [5:0]         fill_age;

  // Pop and lane start
  // The pop looks at registered state only, to keep result_ready off the path to the lanes' load enables. A
  // place freed in the pop cycle is used one cycle later.
  assign queue_pop = queue_valid && steps_left == 4'd0 && !occupied[2];
  assign fit_start = queue_pop;

  always_comb begin
    case (queue_strip[8:7])
      2'd0: fit_set = template_set[3:0];
      2'd1: fit_set = template_set[7:4];
      default: fit_set = template_set[11:8];
    endcase
  end

  // A pop loads 15, which lets the next pop fall in the cycle of the lanes' last read, and their first read of
  // the next hit follows without a gap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= '0;
    end else if (queue_pop) begin
      steps_left <= 4'd15;
    end else if (steps_left != 4'd0) begin
      steps_left <= steps_left - 4'd1;
    end
  end

  // Buffer places
  assign accept = result_valid && result_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
    end else if (queue_pop) begin
      alloc_pointer <= alloc_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pointer <= '0;
    end else if (chi_valid) begin
      fill_pointer <= fill_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (accept) begin
      read_pointer <= read_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
    end else if (queue_pop && !accept) begin
      occupied <= occupied + 3'd1;
    end else if (accept && !queue_pop) begin
      occupied <= occupied - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      entry_tag[alloc_pointer] <= queue_tag;
      entry_strip[alloc_pointer] <= queue_strip;
    end
  end

  // Sum of squares
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_count <= '0;
    end else if (queue_pop) begin
      square_count <= 3'(SAMPLES);
    end else if (square_count != 3'd0) begin
      square_count <= square_count - 3'd1;
    end
  end

  assign square_sample = square_samples[9:0];
  assign square_term = square_sample * square_sample;
`ifdef SHR_SPLIT_SQUARES
  // SHR_SPLIT_SQUARES gives each square a register of its own and adds it in the next cycle. The sum is then
  // complete seven cycles after the pop instead of six, still long before the lanes report.
  assign q2_value = square_sum + 21'(square_product);
  assign q2_write = square_last;

  always_ff @(posedge clk) begin
    if (square_count != 3'd0) begin
      square_product <= unsigned'(square_term);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_accumulate <= 1'b0;
      square_last <= 1'b0;
    end else begin
      square_accumulate <= square_count != 3'd0;
      square_last <= square_count == 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      square_samples <= queue_samples;
      square_sum <= '0;
      square_entry <= alloc_pointer;
    end else begin
      if (square_count != 3'd0) begin
        square_samples <= square_samples >> 10;
      end
      if (square_accumulate) begin
        square_sum <= q2_value;
      end
    end
  end
`else
  assign q2_value = square_sum + 21'(unsigned'(square_term));
  assign q2_write = square_count == 3'd1;

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      square_samples <= queue_samples;
      square_sum <= '0;
      square_entry <= alloc_pointer;
    end else if (square_count != 3'd0) begin
      square_samples <= square_samples >> 10;
      square_sum <= q2_value;
    end
  end
`endif

  // Best of the lanes
  // Lane k holds h = 4j + k. On equal scores a lower lane is therefore ahead of a higher one unless its j is
  // larger.
  assign all_done = &lane_done;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      candidate_score[k] = lane_score[21*k +: 21];
      candidate_step[k] = lane_index[4*k +: 4];
    end
  end

  always_comb begin
    for (int a = 0; a < LANES; a++) begin
      for (int b = 0; b < LANES; b++) begin
        ahead[a][b] = 1'b0;
      end
    end
    for (int a = 0; a < LANES; a++) begin
      for (int b = a + 1; b < LANES; b++) begin
        ahead[a][b] = candidate_score[a] > candidate_score[b]
                      || (candidate_score[a] == candidate_score[b] && candidate_step[a] <= candidate_step[b]);
        ahead[b][a] = !ahead[a][b];
      end
    end
    for (int a = 0; a < LANES; a++) begin
      winner[a] = 1'b1;
      for (int b = 0; b < LANES; b++) begin
        if (a != b) begin
          winner[a] = winner[a] && ahead[a][b];
        end
      end
    end
  end

  always_comb begin
    select_score = '0;
    select_time = '0;
    for (int k = 0; k < LANES; k++) begin
      select_score = select_score | (candidate_score[k] & {21{winner[k]}});
      select_time = select_time | ({candidate_step[k], 2'(k)} & {6{winner[k]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= all_done;
    end
  end

  always_ff @(posedge clk) begin
    if (all_done) begin
      best_score <= select_score;
      best_time <= select_time;
    end
  end

  // Amplitude and time
  assign rounded = (22'(best_score) + 22'sd64) >>> 7;

  always_comb begin
    if (rounded < 0) begin
      amplitude = '0;
    end else if (rounded > 22'sd4095) begin
      amplitude = 12'd4095;
    end else begin
      amplitude = rounded[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (best_valid) begin
      entry_amplitude[fill_pointer] <= amplitude;
      entry_time[fill_pointer] <= best_time;
    end
  end

  // Square of the best score
  // We split the score as high * 1024 + low, with an unsigned low part. Each partial product is then a
  // multiply of about 11 by 11 bits, and the square is their weighted sum in the next stage.
  assign score_high = best_score[20:10];
  assign score_low = best_score[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= best_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (best_valid) begin
      partial_high <= score_high * score_high;
      partial_cross <= score_high * signed'({1'b0, score_low});
      partial_low <= score_low * score_low;
    end
  end

`ifdef SHR_SPLIT_SQUARES
  // The low partial product is under 2^20, so it fills the bits below the high one and only the cross term
  // needs an adder
  assign score_square = 43'(signed'({partial_high, partial_low})) + (43'(partial_cross) <<< 11);
`else
  assign score_square = (43'(partial_high) <<< 20)
                        + (43'(partial_cross) <<< 11)
                        + 43'(signed'({1'b0, partial_low}));
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chi_valid <= 1'b0;
    end else begin
      chi_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      square_scaled <= 27'(score_square >>> 14);
    end
  end

  // Chi-square
  // The entry's sum of squares is taken a cycle ahead of the subtraction, to keep the buffer's read
  // multiplexer off its path. Nothing writes the place in between, because it stays reserved until its result
  // is taken.
  always_ff @(posedge clk) begin
    if (partial_valid) begin
      fill_metric <= entry_metric[fill_pointer];
    end
  end

  // We subtract only the low 16 bits and compare the high parts of the operands alongside. The result is in
  // range when the high parts differ by the borrow out of the low bits, and above range when the sum of
  // squares has the larger high part. The saturation then waits for a 16-bit carry chain instead of 28 bits.
  assign low_difference = {1'b0, fill_metric[15:0]} - {1'b0, square_scaled[15:0]};
  assign borrow = low_difference[16];
  assign high_greater = 11'(fill_metric[20:16]) > square_scaled[26:16];
  assign high_equal = 11'(fill_metric[20:16]) == square_scaled[26:16];
  assign high_one_more = 12'(fill_metric[20:16]) == 12'(square_scaled[26:16]) + 12'd1;
  assign in_range = borrow ? high_one_more : high_equal;

  always_comb begin
    if (in_range) begin
      chi2 = low_difference[15:0];
    end else if (high_greater) begin
      chi2 = 16'hFFFF;
    end else begin
      chi2 = '0;
    end
  end

  // An entry's metric holds the sum of squares from shortly after the pop until the fit completes, and the
  // chi-square after that.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (chi_valid && fill_pointer == 2'(e)) begin
        entry_metric[e] <= {5'd0, chi2};
      end else if (q2_write && square_entry == 2'(e)) begin
        entry_metric[e] <= q2_value;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_complete <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (chi_valid && fill_pointer == 2'(e)) begin
          entry_complete[e] <= 1'b1;
        end else if (accept && read_pointer == 2'(e)) begin
          entry_complete[e] <= 1'b0;
        end
      end
    end
  end

  // Result port
  assign result_valid = entry_complete[read_pointer];
  assign result_tag = entry_tag[read_pointer];
  assign result_strip = entry_strip[read_pointer];
  assign result_amplitude = entry_amplitude[read_pointer];
  assign result_time = entry_time[read_pointer];
  assign result_chi2 = entry_metric[read_pointer][15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_hit <= 1'b0;
    end else begin
      count_hit <= accept;
    end
  end

  // Fit latency
  // Each place counts its age from the pop and stops at 63. A result stands in the buffer one cycle after its
  // chi-square is written, so its latency is the age at that write plus one. Output backpressure does not count.
  assign fill_age = entry_age[fill_pointer];
  assign fill_latency = fill_age + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_timing <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (queue_pop && alloc_pointer == 2'(e)) begin
          entry_timing[e] <= 1'b1;
        end else if (chi_valid && fill_pointer == 2'(e)) begin
          entry_timing[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (queue_pop && alloc_pointer == 2'(e)) begin
        entry_age[e] <= 6'd1;
      end else if (entry_timing[e] && entry_age[e] != 6'd63) begin
        entry_age[e] <= entry_age[e] + 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_latency_max <= '0;
    end else if (counters_clear) begin
      fit_latency_max <= '0;
    end else if (chi_valid && fill_latency > fit_latency_max) begin
      fit_latency_max <= fill_latency;
    end
  end

  assign idle = occupied == 3'd0;

  // Checks
  lanes_in_step: assert property (@(posedge clk) disable iff (!rst_n) lane_done == 4'h0 || lane_done == 4'hF)
    else $error("fit lanes out of step");

  done_for_hit_in_flight: assert property (@(posedge clk) disable iff (!rst_n)
                                           !all_done || (occupied != 3'd0 && !entry_complete[fill_pointer]))
    else $error("fit lanes finished without a hit in flight");

  buffer_bounded: assert property (@(posedge clk) disable iff (!rst_n) occupied <= 3'(ENTRIES))
    else $error("result buffer overflow");

  fill_free_place: assert property (@(posedge clk) disable iff (!rst_n)
                                    !chi_valid || !entry_complete[fill_pointer])
    else $error("result written over a finished entry");

`ifdef SHR_SPLIT_SQUARES
  square_before_chi: assert property (@(posedge clk) disable iff (!rst_n)
                                      !partial_valid || (square_count == 3'd0 && !square_accumulate)
                                      || square_entry != fill_pointer)
    else $error("chi-square taken before the sum of squares");
`else
  square_before_chi: assert property (@(posedge clk) disable iff (!rst_n)
                                      !partial_valid || square_count == 3'd0 || square_entry != fill_pointer)
    else $error("chi-square taken before the sum of squares");
`endif

  pop_after_square: assert property (@(posedge clk) disable iff (!rst_n) !queue_pop || square_count == 3'd0)
    else $error("hit popped during the sum of squares");

  fit_latency_bound: assert property (@(posedge clk) disable iff (!rst_n)
                                      !chi_valid || fill_latency <= 6'(LATENCY_BOUND))
    else $error("fit latency over %0d cycles", LATENCY_BOUND);

endmodule
