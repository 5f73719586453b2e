// Input stream slave. We count the beats ourselves and only check the markers in TUSER and TLAST
// against the count, which makes every event exactly 2,304 beats long. The s_axis_tready register is
// decided one cycle ahead. It stays high from the first beat of an event to the last, and at an event
// boundary it follows run and bank_free, which lets back-to-back events through without a gap.

module shr_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,

  input  logic        run,
  input  logic        bank_free,

  input  logic [15:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic        beat_valid,
  output logic [8:0]  beat_strip,
  output logic [2:0]  beat_sample,
  output logic [9:0]  beat_adc,
  output logic        beat_first,
  output logic        beat_last,
  output logic [5:0]  beat_tag,
  output logic [3:0]  beat_flags,

  output logic        count_stall,
  output logic        count_error,
  output logic        input_active,
  output logic        input_waiting,
  output logic        idle
);

  localparam logic [8:0] LAST_STRIP = 9'd383;
  localparam logic [2:0] LAST_SAMPLE = 3'd5;

  logic       accept;
  logic [8:0] strip;
  logic [2:0] sample;
  logic       at_first;
  logic       at_last;
  logic       strip_wraps;
  logic       in_event;
  logic       in_event_next;
  logic [5:0] tag;
  logic [3:0] beat_errors;
  logic [3:0] flags_before;

  assign accept = s_axis_tvalid & s_axis_tready;

  // Position of the next beat
  assign strip_wraps = strip == LAST_STRIP;
  assign at_first = (strip == 9'd0) & (sample == 3'd0);
  assign at_last = strip_wraps & (sample == LAST_SAMPLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip <= 9'd0;
      sample <= 3'd0;
    end else if (accept) begin
      if (strip_wraps) begin
        strip <= 9'd0;
        sample <= at_last ? 3'd0 : sample + 3'd1;
      end else begin
        strip <= strip + 9'd1;
      end
    end
  end

  // Event state and tag
  assign in_event_next = accept ? !at_last : in_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_event <= 1'b0;
    end else if (accept) begin
      in_event <= !at_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= 6'd0;
    end else if (accept & at_last) begin
      tag <= tag + 6'd1;
    end
  end

  // Ready, one cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= in_event_next | (run & bank_free);
    end
  end

  // Framing checks against the count
  assign beat_errors[0] = s_axis_tuser[2] ^ at_first;
  assign beat_errors[1] = s_axis_tlast ^ at_last;
  assign beat_errors[2] = s_axis_tuser[1:0] != strip[8:7];
  assign beat_errors[3] = |s_axis_tdata[15:10];

  assign flags_before = at_first ? 4'd0 : beat_flags;

  // Beat towards the pedestal stage
  // beat_valid selects the pedestal table, so its reset is synchronous and it changes only at clock edges.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_tag <= 6'd0;
      beat_flags <= 4'd0;
    end else if (accept) begin
      beat_tag <= tag;
      beat_flags <= flags_before | beat_errors;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_strip <= strip;
      beat_sample <= sample;
      beat_adc <= s_axis_tdata[9:0];
      beat_first <= at_first;
      beat_last <= at_last;
    end
  end

  // Status and counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_stall <= 1'b0;
      input_waiting <= 1'b0;
    end else begin
      count_stall <= s_axis_tvalid & !s_axis_tready & run;
      input_waiting <= s_axis_tvalid & !in_event & run & !bank_free;
    end
  end

  assign count_error = beat_valid & beat_last & (|beat_flags);
  assign input_active = in_event;
  assign idle = !in_event & !beat_valid;

endmodule
