// Clustering. Fit results arrive in strip order and either join the open cluster or close it and open a new
// one; a closed cluster moves to a serial divider for its position and time, which takes ten cycles, and then
// leaves as a record or is dropped by the time window. The event ends from zero suppression wait in a small
// FIFO, and once the head's hit count of results has been taken, the open cluster closes and the trailer
// follows its record.

module shr_cluster (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [5:0]  window_low,
  input  logic [5:0]  window_high,

  input  logic        result_valid,
  output logic        result_ready,
  input  logic [5:0]  result_tag,
  input  logic [8:0]  result_strip,
  input  logic [11:0] result_amplitude,
  input  logic [5:0]  result_time,
  input  logic [15:0] result_chi2,

  input  logic        end_valid,
  output logic        end_ready,
  input  logic [5:0]  end_tag,
  input  logic [8:0]  end_hits,
  input  logic [3:0]  end_flags,

  output logic        record_valid,
  input  logic        record_ready,
  output logic [63:0] record_data,
  output logic        record_last,

  output logic        count_cluster,
  output logic        count_event,
  output logic        idle
);

  localparam int END_DEPTH = 4;
  localparam int MAX_SIZE = 16;
  localparam int DIVIDE_STEPS = 8;
  localparam int TIME_STEPS = 6;

  // Event end FIFO
  logic [5:0] end_entry_tag   [END_DEPTH];
  logic [8:0] end_entry_hits  [END_DEPTH];
  logic [3:0] end_entry_flags [END_DEPTH];
  logic [1:0] end_write_pointer;
  logic [1:0] end_read_pointer;
  logic [2:0] end_count;
  logic       end_push;
  logic       head_valid;
  logic [5:0] head_tag;
  logic [8:0] head_hits;
  logic [3:0] head_flags;

  // Event progress
  logic [8:0] result_count;
  logic [8:0] sent_count;
  logic [8:0] dropped_count;
  logic       event_complete;

  // Input register
  logic        result_take;
  logic        in_valid;
  logic [1:0]  weigh_step;
  logic        in_weighed;
  logic        in_join;
  logic [3:0]  in_offset;
  logic [5:0]  in_time;
  logic [5:0]  in_tag;
  logic [8:0]  in_strip;
  logic [11:0] in_amplitude;
  logic [15:0] in_chi2;
  logic [15:0] in_weight;
  logic [14:0] time_weight_high;
  logic [17:0] in_time_weight;

  // Open cluster
  logic        open;
  logic [5:0]  cluster_tag;
  logic [8:0]  first_strip;
  logic [8:0]  last_strip;
  logic [4:0]  size;
  logic [15:0] charge;
  logic [18:0] weight_sum;
  logic [21:0] time_sum;
  logic [15:0] chi2_max;

  // Divider
  logic        divide_start;
  logic        divide_busy;
  logic        divide_done;
  logic [2:0]  divide_step;
  logic [5:0]  divide_tag;
  logic [8:0]  divide_first;
  logic [4:0]  divide_size;
  logic [15:0] divide_charge;
  logic [15:0] divide_chi2;
  logic        charge_zero;
  logic [15:0] position_remainder;
  logic [7:0]  position_shift;
  logic [15:0] time_remainder;
  logic [5:0]  time_shift;
  logic [16:0] position_trial;
  logic [16:0] time_trial;
  logic        time_stepping;

  // Finish
  logic [12:0] position;
  logic [5:0]  time_mean;
  logic        in_window;
  logic        cluster_finish;

  // Records
  logic record_free;
  logic cluster_load;
  logic trailer_load;
  logic result_process;
  logic event_close;

  // Event end FIFO
  assign end_ready = end_count != 3'(END_DEPTH);
  assign end_push = end_valid && end_ready;
  assign head_valid = end_count != 3'd0;
  assign head_tag = end_entry_tag[end_read_pointer];
  assign head_hits = end_entry_hits[end_read_pointer];
  assign head_flags = end_entry_flags[end_read_pointer];

  always_ff @(posedge clk) begin
    if (end_push) begin
      end_entry_tag[end_write_pointer] <= end_tag;
      end_entry_hits[end_write_pointer] <= end_hits;
      end_entry_flags[end_write_pointer] <= end_flags;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_write_pointer <= '0;
    end else if (end_push) begin
      end_write_pointer <= end_write_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_read_pointer <= '0;
    end else if (trailer_load) begin
      end_read_pointer <= end_read_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_count <= '0;
    end else if (end_push && !trailer_load) begin
      end_count <= end_count + 3'd1;
    end else if (trailer_load && !end_push) begin
      end_count <= end_count - 3'd1;
    end
  end

  // Results taken for the event
  // A result can arrive before its event's end, so results are taken while the end is missing. Once the head
  // end's count is reached, the next result belongs to the next event and waits for the trailer.
  assign event_complete = head_valid && result_count == head_hits;
  assign result_ready = !in_valid && !event_complete;
  assign result_take = result_valid && result_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_count <= '0;
    end else if (trailer_load) begin
      result_count <= '0;
    end else if (result_take) begin
      result_count <= result_count + 9'd1;
    end
  end

  // Input register
  // The open cluster cannot change while this register is empty, so the join test and the strip offset are
  // taken on the way in. The weights take the next two cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (result_take) begin
      in_valid <= 1'b1;
    end else if (result_process) begin
      in_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weigh_step <= '0;
    end else if (result_process) begin
      weigh_step <= '0;
    end else if (in_valid && !in_weighed) begin
      weigh_step <= weigh_step + 2'd1;
    end
  end

  assign in_weighed = weigh_step == 2'd2;

  always_ff @(posedge clk) begin
    if (result_take) begin
      in_join <= open && result_strip == last_strip + 9'd1 && size != 5'(MAX_SIZE);
      in_offset <= size[3:0];
      in_tag <= result_tag;
      in_strip <= result_strip;
      in_amplitude <= result_amplitude;
      in_time <= result_time;
      in_chi2 <= result_chi2;
    end
  end

  // Weights
  // The time weight is built from two 12 x 3 products over two cycles, to keep the multiplier out of a
  // single cycle.
  always_ff @(posedge clk) begin
    if (in_valid && weigh_step == 2'd0) begin
      in_weight <= in_amplitude * in_offset;
      time_weight_high <= in_amplitude * in_time[5:3];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && weigh_step == 2'd0) begin
      in_time_weight <= 18'(in_amplitude * in_time[2:0]);
    end else if (in_valid && weigh_step == 2'd1) begin
      in_time_weight <= in_time_weight + {time_weight_high, 3'b000};
    end
  end

  // Cluster building
  // A result that closes the open cluster waits here until the divider is free.
  assign result_process = in_weighed && (in_join || !open || !divide_busy);
  assign event_close = !in_valid && event_complete && open && !divide_busy;
  assign divide_start = (result_process && !in_join && open) || event_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (result_process) begin
      open <= 1'b1;
    end else if (event_close) begin
      open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_process) begin
      last_strip <= in_strip;
      charge <= in_join ? charge + 16'(in_amplitude) : 16'(in_amplitude);
      weight_sum <= in_join ? weight_sum + 19'(in_weight) : '0;
      time_sum <= in_join ? time_sum + 22'(in_time_weight) : 22'(in_time_weight);
      chi2_max <= in_join && chi2_max >= in_chi2 ? chi2_max : in_chi2;
      size <= in_join ? size + 5'd1 : 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (result_process && !in_join) begin
      cluster_tag <= in_tag;
      first_strip <= in_strip;
    end
  end

  // Divider
  // Restoring division, one quotient bit a cycle, for 16 W / Q (8 bits) and U / Q (6 bits). Both quotients
  // are known to fit, so each remainder starts as the dividend's upper part and the lower bits shift in.
  // Time takes the last six of the eight steps, so both end together.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_busy <= 1'b0;
    end else if (divide_start) begin
      divide_busy <= 1'b1;
    end else if (cluster_finish) begin
      divide_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_done <= 1'b0;
    end else if (cluster_finish) begin
      divide_done <= 1'b0;
    end else if (divide_busy && !divide_done && divide_step == 3'(DIVIDE_STEPS - 1)) begin
      divide_done <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_step <= '0;
    end else if (divide_busy && !divide_done) begin
      divide_step <= divide_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (divide_start) begin
      divide_tag <= cluster_tag;
      divide_first <= first_strip;
      divide_size <= size;
      divide_charge <= charge;
      divide_chi2 <= chi2_max;
      charge_zero <= charge == 16'd0;
    end
  end

  assign position_trial = {position_remainder, position_shift[7]} - {1'b0, divide_charge};
  assign time_trial = {time_remainder, time_shift[5]} - {1'b0, divide_charge};
  assign time_stepping = divide_step >= 3'(DIVIDE_STEPS - TIME_STEPS);

  always_ff @(posedge clk) begin
    if (divide_start) begin
      position_remainder <= {1'b0, weight_sum[18:4]};
      position_shift <= {weight_sum[3:0], 4'b0000};
    end else if (divide_busy && !divide_done) begin
      position_remainder <= position_trial[16] ? {position_remainder[14:0], position_shift[7]} : position_trial[15:0];
      position_shift <= {position_shift[6:0], !position_trial[16]};
    end
  end

  always_ff @(posedge clk) begin
    if (divide_start) begin
      time_remainder <= time_sum[21:6];
      time_shift <= time_sum[5:0];
    end else if (divide_busy && !divide_done && time_stepping) begin
      time_remainder <= time_trial[16] ? {time_remainder[14:0], time_shift[5]} : time_trial[15:0];
      time_shift <= {time_shift[4:0], !time_trial[16]};
    end
  end

  // Window and record
  assign position = {divide_first, 4'b0000} + 13'(charge_zero ? 8'd0 : position_shift);
  assign time_mean = charge_zero ? 6'd0 : time_shift;
  assign in_window = time_mean >= window_low && time_mean <= window_high;

  assign record_free = !record_valid || record_ready;
  assign cluster_finish = divide_done && (!in_window || record_free);
  assign cluster_load = divide_done && in_window && record_free;
  assign trailer_load = !in_valid && event_complete && !open && !divide_busy && record_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_count <= '0;
    end else if (trailer_load) begin
      sent_count <= '0;
    end else if (cluster_load) begin
      sent_count <= sent_count + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else if (trailer_load) begin
      dropped_count <= '0;
    end else if (cluster_finish && !in_window) begin
      dropped_count <= dropped_count + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (record_free) begin
      record_valid <= cluster_load || trailer_load;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_last <= 1'b0;
    end else if (cluster_load || trailer_load) begin
      record_last <= trailer_load;
    end
  end

  always_ff @(posedge clk) begin
    if (cluster_load) begin
      record_data <= {2'b01, divide_tag, position, time_mean, divide_charge, divide_size, divide_chi2};
    end else if (trailer_load) begin
      record_data <= {2'b10, head_tag, head_hits, sent_count, dropped_count, head_flags, 25'd0};
    end
  end

  // Counter events
  assign count_cluster = record_valid && record_ready && !record_last;
  assign count_event = record_valid && record_ready && record_last;

  assign idle = !in_valid && !open && !divide_busy && !record_valid && !head_valid;

  // Checks
  one_record_source: assert property (@(posedge clk) disable iff (!rst_n) !(cluster_load && trailer_load))
    else $error("cluster record and trailer loaded together");

endmodule
