// Top-level testbench of the strip hit reconstructor
`timescale 1ns/1ps

// Sensor, tables and events
package shr_detector_pkg;
  import shr_model_pkg::*;

  typedef enum int { SPREAD, LOW_BAND, HIGH_BAND } pattern_t;

  typedef struct {
    bit [15:0] address;
    bit [31:0] data;
  } table_write_t;

  typedef enum int { EXPECT_OKAY, EXPECT_ERROR, EXPECT_ANY } response_t;

  typedef struct {
    bit write;
    bit [15:0] address;
    bit [31:0] data;
    bit now;
    response_t expect_response;
    bit compare;
    bit [31:0] value;
    string what;
  } apb_command_t;

  // APB accesses waiting for the bench's master, in order
  class shr_apb_commands;
    apb_command_t queue [$];

    function void post(bit write, bit [15:0] address, bit [31:0] data, bit now, response_t expect_response,
                       bit compare, bit [31:0] value, string what);
      queue.push_back('{write, address, data, now, expect_response, compare, value, what});
    endfunction
  endclass

  // xorshift32, so that every simulator draws the same numbers
  class shr_random;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h2545_F491 : seed;
    endfunction

    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(word() % 32'(high - low + 1));
    endfunction

    function bit percent(int value);
      return range(0, 99) < value;
    endfunction
  endclass

  class shr_detector;
    shr_model model;
    shr_random random;

    // Shaping time of each template set, in samples, and the set of each chip
    real set_tau [16];
    int chip_set [3];

    // Event description
    int group_offset [12][SAMPLES];
    int pulse_height [STRIPS];
    real pulse_start [STRIPS];
    int forced_adc [STRIPS][SAMPLES];
    int noise_span;

    // Every late_step-th strip without a hit carries a pulse of an earlier trigger (0: none)
    int late_step;

    // Beats of the event, as the source sends them
    bit [15:0] tx_data [BEATS];
    bit [2:0] tx_user [BEATS];
    bit tx_last [BEATS];

    function new(shr_model model, int unsigned seed);
      this.model = model;
      random = new(seed);
      noise_span = 2;
      late_step = 0;
      for (int set = 0; set < 16; set++)
        set_tau[set] = 0.9 + 0.05 * real'(set);
      chip_set = '{0, 1, 2};
      clear_event();
    endfunction

    // CR-RC shaper output, 1 at its peak one shaping time after the start
    function real shape(real t, real tau);
      if (t <= 0.0)
        return 0.0;
      return (t / tau) * $exp(1.0 - t / tau);
    endfunction

    // Hypothesis h starts the pulse at h/16 sample; the template has a sum of squares of 16,384
    function void build_templates(int set);
      real value [SAMPLES];
      real norm;
      int coefficient;
      bit [47:0] word;
      for (int h = 0; h < 64; h++) begin
        norm = 0.0;
        for (int s = 0; s < SAMPLES; s++) begin
          value[s] = shape(real'(s) - real'(h) / 16.0, set_tau[set]);
          norm += value[s] * value[s];
        end
        norm = $sqrt(norm);
        word = 48'b0;
        for (int s = 0; s < SAMPLES; s++) begin
          coefficient = int'(128.0 * value[s] / norm);
          word[8 * s +: 8] = 8'(clamp(coefficient, -128, 127));
        end
        model.template_word[h % 4][16 * set + h / 4] = word;
      end
    endfunction

    // Two draws in one expression come in an order that each simulator picks, so every draw
    // below has a statement of its own
    function void random_templates(int set);
      bit [47:0] word;
      for (int h = 0; h < 64; h++) begin
        word[47:32] = 16'(random.word());
        word[31:0] = random.word();
        model.template_word[h % 4][16 * set + h / 4] = word;
      end
    endfunction

    function void build_pedestals(int masked_percent, int noise_low, int noise_high);
      bit [31:0] word;
      for (int i = 0; i < 512; i++) begin
        word[31] = 1'b0;
        word[30:18] = 13'(random.word());
        word[17:10] = 8'(random.range(noise_low, noise_high));
        word[9:0] = 10'(random.range(150, 600));
        if (i < STRIPS && random.percent(masked_percent))
          word[31] = 1'b1;
        model.pedestal_word[i] = word;
      end
    endfunction

    // APB writes that load the used strips' pedestal words
    function void pedestal_writes(ref table_write_t writes [$]);
      for (int i = 0; i < STRIPS; i++)
        writes.push_back('{16'h1000 + 16'(4 * i), model.pedestal_word[i]});
    endfunction

    // APB writes that load one template set; junk above bit 15 of an upper half is ignored
    function void template_writes(int set, bit junk, ref table_write_t writes [$]);
      bit [47:0] word;
      int address;
      for (int memory = 0; memory < 4; memory++) begin
        for (int j = 0; j < 16; j++) begin
          word = model.template_word[memory][16 * set + j];
          address = 32'h8000 + (memory << 12) + ((16 * set + j) << 3);
          writes.push_back('{16'(address), word[31:0]});
          writes.push_back('{16'(address + 4), {junk ? 16'(random.word()) : 16'b0, word[47:32]}});
        end
      end
    endfunction

    function void clear_event();
      for (int c = 0; c < 12; c++)
        for (int s = 0; s < SAMPLES; s++)
          group_offset[c][s] = 0;
      for (int i = 0; i < STRIPS; i++) begin
        pulse_height[i] = 0;
        pulse_start[i] = 0.0;
        for (int s = 0; s < SAMPLES; s++)
          forced_adc[i][s] = -1;
      end
    endfunction

    function void random_offsets(int span);
      for (int c = 0; c < 12; c++)
        for (int s = 0; s < SAMPLES; s++)
          group_offset[c][s] = random.range(-span, span);
    endfunction

    function void place_pulse(int strip, int height, real start);
      pulse_height[strip] = height;
      pulse_start[strip] = start;
    endfunction

    // The tail of an earlier trigger's pulse: three samples far over threshold, falling from sample 0, so the
    // strip is no hit but its column is a candidate
    function void place_late_pulses(int step);
      int tail [SAMPLES] = '{200, 120, 100, 80, 0, 0};
      for (int i = 0; i < STRIPS; i += step)
        if (!model.pedestal_word[i][31] && pulse_height[i] == 0)
          for (int s = 0; s < SAMPLES; s++)
            forced_adc[i][s] = int'(model.pedestal_word[i][9:0]) + tail[s];
    endfunction

    function void force_group(int group, int adc);
      for (int i = 32 * group; i < 32 * group + 32; i++)
        for (int s = 0; s < SAMPLES; s++)
          forced_adc[i][s] = adc;
    endfunction

    // Beats from the description, with correct markers
    function void render();
      int adc;
      int n;
      real tau;
      for (int s = 0; s < SAMPLES; s++) begin
        for (int i = 0; i < STRIPS; i++) begin
          n = STRIPS * s + i;
          if (forced_adc[i][s] >= 0) begin
            adc = forced_adc[i][s];
          end else begin
            tau = set_tau[chip_set[i / 128]];
            adc = int'(model.pedestal_word[i][9:0]) + group_offset[i / 32][s]
                  + random.range(-noise_span, noise_span)
                  + int'(real'(pulse_height[i]) * shape(real'(s) - pulse_start[i], tau));
          end
          tx_data[n] = 16'(clamp(adc, 0, 1023));
          tx_user[n] = {n == 0, 2'(i / 128)};
          tx_last[n] = (n == BEATS - 1);
        end
      end
    endfunction

    // Beat n of the new event is beat n + offset of the old one
    function void rotate(int offset);
      bit [15:0] data [BEATS];
      bit [2:0] user [BEATS];
      bit last [BEATS];
      for (int n = 0; n < BEATS; n++) begin
        data[n] = tx_data[(n + offset) % BEATS];
        user[n] = tx_user[(n + offset) % BEATS];
        last[n] = tx_last[(n + offset) % BEATS];
      end
      tx_data = data;
      tx_user = user;
      tx_last = last;
    endfunction

    // Runs the model on the beats, with the given tag
    function void predict(bit [5:0] tag);
      for (int n = 0; n < BEATS; n++) begin
        model.beat_data[n] = tx_data[n];
        model.beat_user[n] = tx_user[n];
        model.beat_last[n] = tx_last[n];
      end
      model.run(tag);
    endfunction

    // An event of exactly hits hit strips; spikes adds lone noisy samples away from the band
    function bit make_event(int hits, pattern_t pattern, int spikes);
      int height;
      int strip;
      int placed;
      int group;
      for (int attempt = 0; attempt < 40; attempt++) begin
        clear_event();
        random_offsets(15);
        placed = 0;
        strip = (pattern == HIGH_BAND) ? STRIPS - 1 : 0;
        while (placed < hits) begin
          if (pattern == SPREAD)
            strip = random.range(0, STRIPS - 1);
          if (!model.pedestal_word[strip][31] && pulse_height[strip] == 0) begin
            height = random.range(100, 400);
            place_pulse(strip, height, real'(random.range(2, 36)) / 16.0);
            placed++;
          end
          if (pattern == LOW_BAND)
            strip++;
          else if (pattern == HIGH_BAND)
            strip--;
        end
        for (int k = 0; k < spikes; k++) begin
          group = (pattern == LOW_BAND) ? 11 - k % 6 : k % 6;
          strip = 32 * group + random.range(0, 31);
          if (pulse_height[strip] == 0)
            forced_adc[strip][random.range(1, 4)] = int'(model.pedestal_word[strip][9:0]) + 200;
        end
        if (late_step > 0)
          place_late_pulses(late_step);
        render();
        predict(6'd0);
        if (model.hits == hits)
          return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

endpackage

module shr_tb;
  import shr_model_pkg::*;
  import shr_detector_pkg::*;

  // Register map
  localparam bit [15:0] ADDRESS_ID = 16'h0000;
  localparam bit [15:0] ADDRESS_CTRL = 16'h0004;
  localparam bit [15:0] ADDRESS_STATUS = 16'h0008;
  localparam bit [15:0] ADDRESS_THRESHOLD = 16'h000C;
  localparam bit [15:0] ADDRESS_WINDOW = 16'h0010;
  localparam bit [15:0] ADDRESS_TEMPLATE_SET = 16'h0014;
  localparam bit [15:0] ADDRESS_FIT_LATENCY = 16'h0018;
  localparam bit [15:0] ADDRESS_EVENTS = 16'h001C;
  localparam bit [15:0] ADDRESS_HITS = 16'h0020;
  localparam bit [15:0] ADDRESS_CLUSTERS = 16'h0024;
  localparam bit [15:0] ADDRESS_STALLS = 16'h0028;
  localparam bit [15:0] ADDRESS_ERRORS = 16'h002C;
  localparam bit [15:0] PEDESTAL_BASE = 16'h1000;
  localparam bit [15:0] TEMPLATE_BASE = 16'h8000;
  localparam bit [15:0] ALIAS_BIT = 16'h0800;
  localparam bit [31:0] ID_VALUE = 32'h5348_5201;

  // Limits of the specification
  localparam int EVENT_CYCLES = 2304;
  localparam int TRAILER_BOUND = 3456;
  localparam int FIT_LATENCY_BOUND = 26;
  localparam int TRIGGER_PERIOD = 3917;
  localparam int MAX_EVENTS = 256;
  localparam real PCLK_PERIOD = 40.0;
  localparam int SERVED_WAITS_LOW = 2;
  localparam int SERVED_WAITS_HIGH = 8;

  // Clocks, resets and ports
  real period_ns = 8.51;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n;
  logic presetn;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = 8'b0;
  wire [7:0] scan_out;

  logic [15:0] s_axis_tdata = 16'b0;
  logic [2:0] s_axis_tuser = 3'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;

  wire [63:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;

  logic [15:0] apb_paddr = 16'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'b0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  shr dut (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  shr_model model;
  shr_detector detector;
  shr_random sink_random;
  shr_random source_random;
  string test_name;
  int seed = 1;
  bit finished = 1'b0;

  task automatic fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (test %s, %0.1f ns)", reason, test_name, $realtime);
    end
    $finish;
  endtask

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // pclk starts at an odd phase and drifts against clk_core
  initial begin
    #3.7;
    forever #20.0 pclk = ~pclk;
  end

  int cycle = 0;
  always @(posedge clk_core)
    cycle <= cycle + 1;

  // ------------------------------------------------------------------
  // Scoreboard

  record_t expected [$];
  int expected_event [$];

  int events_started = 0;
  int next_tag = 0;
  int first_beat_cycle [MAX_EVENTS];
  int last_beat_cycle [MAX_EVENTS];
  int trailer_cycle [MAX_EVENTS];
  bit [5:0] trailer_tag [MAX_EVENTS];
  bit last_beat_seen [MAX_EVENTS];

  // Expected counter values since the last core reset or clear
  int count_events = 0;
  int count_hits = 0;
  int count_clusters = 0;
  int count_errors = 0;
  int count_stalls = 0;
  int records_received = 0;

  bit bound_check = 1'b0;
  bit trailer_before_next = 1'b0;
  int largest_trailer_latency = 0;

  bit powered = 1'b0;
  int beats_in_event = 0;
  bit run_stopped = 1'b1;
  bit run_enabled = 1'b0;
  int core_resets = 0;

  typedef enum int { SINK_READY, SINK_HOLD, SINK_RANDOM } sink_mode_t;
  sink_mode_t sink_mode = SINK_READY;
  int sink_ready_percent = 100;

  // Reset history, for the rules that count pclk edges from a reset
  realtime core_falls [$];
  realtime core_rises [$];
  realtime apb_reset_falls [$];
  realtime apb_reset_rises [$];
  realtime pclk_edge_time = 0.0;

  // The history starts at the first fall, so the start value of a port does not matter. Falls and rises
  // alternate, and the run ends with the ports in the state that the history gives, so an edge that the
  // history misses fails the run instead of loosening the rules below.
  always @(negedge presetn) begin
    if (apb_reset_falls.size() != apb_reset_rises.size())
      fail("APB reset history missed an edge");
    apb_reset_falls.push_back($realtime);
  end

  always @(posedge presetn) begin
    if (apb_reset_falls.size() != 0) begin
      if (apb_reset_rises.size() != apb_reset_falls.size() - 1)
        fail("APB reset history missed an edge");
      apb_reset_rises.push_back($realtime);
    end
  end

  always @(posedge pclk)
    pclk_edge_time = $realtime;

  task automatic check_reset_history();
    if (core_falls.size() != core_rises.size() + (core_rst_n === 1'b0 ? 1 : 0)
        || apb_reset_falls.size() != apb_reset_rises.size() + (presetn === 1'b0 ? 1 : 0))
      fail("reset history differs from the reset ports");
  endtask

  function automatic realtime last_at_or_before(ref realtime times [$], input realtime t);
    realtime found;
    found = -1.0;
    foreach (times[i])
      if (times[i] <= t)
        found = times[i];
    return found;
  endfunction

  // A reset low at some time from low to high
  function automatic bit low_between(ref realtime falls [$], ref realtime rises [$], input realtime low,
                                     input realtime high);
    realtime fall;
    realtime rise;
    foreach (falls[i])
      if (falls[i] >= low && falls[i] <= high)
        return 1'b1;
    fall = last_at_or_before(falls, low);
    rise = last_at_or_before(rises, low);
    return fall >= 0.0 && fall >= rise;
  endfunction

  // pclk runs at a fixed 40 ns, so any edge follows from the last one seen
  function automatic realtime pclk_edge_at_or_after(realtime t);
    return pclk_edge_time + PCLK_PERIOD * $ceil((t - pclk_edge_time) / PCLK_PERIOD - 1.0e-6);
  endfunction

  function automatic void clear_counts();
    count_events = 0;
    count_hits = 0;
    count_clusters = 0;
    count_errors = 0;
    count_stalls = 0;
  endfunction

  // A core reset loses every event in flight and restarts the tags
  always @(negedge core_rst_n) begin
    if (core_falls.size() != core_rises.size())
      fail("core reset history missed an edge");
    core_falls.push_back($realtime);
    core_resets++;
    expected.delete();
    expected_event.delete();
    beats_in_event = 0;
    next_tag = 0;
    run_stopped = 1'b1;
    run_enabled = 1'b0;
    clear_counts();
  end

  // ------------------------------------------------------------------
  // Output sink and port rules
  //
  // The bench drives and samples on the falling edge of each clock. Outputs have settled there,
  // and an input changed there cannot reach a flop at the rising edge it was meant to miss.

  bit output_held = 1'b0;
  bit [64:0] held_record;
  int sink_resets = 0;

  task automatic receive_record();
    record_t got;
    record_t want;
    int index;
    int latency;
    got = {m_axis_tlast, m_axis_tdata};
    if (expected.size() == 0)
      fail($sformatf("unexpected record %h last %b (%s)", got.data, got.last, describe(got)));
    want = expected.pop_front();
    index = expected_event.pop_front();
    records_received++;
    if (got !== want)
      fail($sformatf("event %0d: expected %h last %b (%s), got %h last %b (%s)", index, want.data,
                     want.last, describe(want), got.data, got.last, describe(got)));
    if (!got.last) begin
      count_clusters++;
      return;
    end
    count_events++;
    trailer_cycle[index] = cycle + 1;
    trailer_tag[index] = got.data[61:56];
    if (!last_beat_seen[index])
      fail($sformatf("trailer of event %0d left before its last beat", index));
    latency = cycle + 1 - last_beat_cycle[index];
    if (latency > largest_trailer_latency)
      largest_trailer_latency = latency;
    if (bound_check && latency > TRAILER_BOUND)
      fail($sformatf("trailer of event %0d left %0d cycles after its last beat, over %0d", index, latency,
                     TRAILER_BOUND));
    if (trailer_before_next && index + 1 < events_started && first_beat_cycle[index + 1] <= cycle)
      fail($sformatf("trailer of event %0d waited for the first beat of the next event", index));
  endtask

  // A transfer seen here completes at the next rising edge, cycle + 1. The checks wait 0.1 ns
  // after the falling edge, so that the source has driven its beat and counted the last one.
  always @(negedge clk_core) begin
    #0.1;
    case (sink_mode)
      SINK_READY:  m_axis_tready = 1'b1;
      SINK_HOLD:   m_axis_tready = 1'b0;
      default:     m_axis_tready = sink_random.percent(sink_ready_percent);
    endcase
    if (core_rst_n === 1'b1 && sink_resets == core_resets && powered) begin
      if (output_held && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== held_record))
        fail("m_axis changed before the record was accepted");
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
        receive_record();
      else if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid unknown");
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0 && run_enabled)
        count_stalls++;
      output_held = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      held_record = {m_axis_tlast, m_axis_tdata};
    end else begin
      output_held = 1'b0;
    end
    sink_resets = core_resets;

    // port rules
    if (core_rst_n === 1'b0 && powered) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready not low in core reset");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid not low in core reset");
    end
    if (core_rst_n === 1'b1 && powered) begin
      if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1)
        fail("s_axis_tready unknown");
      if (beats_in_event > 0 && s_axis_tready !== 1'b1)
        fail($sformatf("s_axis_tready fell after beat %0d of an event", beats_in_event));
      if (run_stopped && beats_in_event == 0 && s_axis_tready === 1'b1)
        fail("s_axis_tready high at an event boundary while CTRL.run is 0");
    end
  end

  // First cycle of the current unbroken stall at the input, -1 while there is none
  int stall_since = -1;

  always @(negedge clk_core) begin
    #0.1;
    if (core_rst_n === 1'b1 && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0) begin
      if (stall_since < 0)
        stall_since = cycle;
    end else begin
      stall_since = -1;
    end
  end

  // ------------------------------------------------------------------
  // Input source: one process sends the detector's beats on request

  bit source_request = 1'b0;
  bit source_aborted = 1'b0;
  int valid_gap_percent = 0;

  task automatic drive_beat(int n);
    s_axis_tdata = detector.tx_data[n];
    s_axis_tuser = detector.tx_user[n];
    s_axis_tlast = detector.tx_last[n];
    s_axis_tvalid = (valid_gap_percent == 0) || !source_random.percent(valid_gap_percent);
  endtask

  task automatic source_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 16'b0;
    s_axis_tuser = 3'b0;
    s_axis_tlast = 1'b0;
  endtask

  // First beat taken: the event is in, with the next tag
  task automatic start_event();
    int index;
    index = events_started;
    if (index >= MAX_EVENTS)
      fail("more events than the bench keeps");
    events_started++;
    first_beat_cycle[index] = cycle;
    last_beat_seen[index] = 1'b0;
    detector.predict(6'(next_tag));
    next_tag = (next_tag + 1) % 64;
    count_hits += model.hits;
    if (model.flags != 4'b0)
      count_errors++;
    foreach (model.records[k]) begin
      expected.push_back(model.records[k]);
      expected_event.push_back(index);
    end
  endtask

  // An event requested in the falling edge that ended the last one follows it back-to-back
  initial begin
    int n;
    int resets;
    bit taken;
    realtime finish_time;
    finish_time = -1.0;
    forever begin
      wait (source_request);
      if ($realtime != finish_time)
        @(negedge clk_core);
      source_aborted = 1'b0;
      resets = core_resets;
      n = 0;
      drive_beat(0);
      while (n < BEATS) begin
        taken = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
        @(negedge clk_core);
        if (core_resets != resets || core_rst_n !== 1'b1) begin
          source_aborted = 1'b1;
          source_idle();
          break;
        end
        if (taken) begin
          if (n == 0)
            start_event();
          n++;
          beats_in_event = n % BEATS;
          if (n == BEATS) begin
            last_beat_cycle[events_started - 1] = cycle;
            last_beat_seen[events_started - 1] = 1'b1;
          end else begin
            drive_beat(n);
          end
        end else if (s_axis_tvalid !== 1'b1) begin
          s_axis_tvalid = !source_random.percent(valid_gap_percent);
        end
      end
      finish_time = $realtime;
      source_request = 1'b0;
    end
  end

  task automatic send_event(output bit aborted);
    source_request = 1'b1;
    wait (!source_request);
    aborted = source_aborted;
  endtask

  task automatic send_event_checked();
    bit aborted;
    send_event(aborted);
    if (aborted)
      fail("event aborted without a core reset");
  endtask

  // ------------------------------------------------------------------
  // APB master: one process makes every access on request and checks its response

  // Accesses wait in the queue; a test waits for them only where it needs to
  shr_apb_commands apb_commands;
  int apb_pending = 0;
  apb_command_t apb_command;
  bit [31:0] apb_response_data;
  bit apb_response_error;
  bit apb_response_aborted;
  bit apb_abort = 1'b0;
  int apb_waits = 0;
  realtime apb_setup_time;
  realtime apb_first_edge;
  realtime apb_end_time;

  // Keeps the model's copy of the settings and tables
  function automatic void mirror_write(bit [15:0] address, bit [31:0] data);
    bit [15:0] word_address;
    word_address = {address[15:2], 2'b00};
    if (word_address == ADDRESS_THRESHOLD)
      model.threshold = data & 32'h3F3F;
    else if (word_address == ADDRESS_WINDOW)
      model.window = data & 32'h3F3F;
    else if (word_address == ADDRESS_TEMPLATE_SET)
      model.template_set = data & 32'h0FFF;
    else if (word_address >= PEDESTAL_BASE && word_address <= 16'h17FC)
      model.pedestal_word[(word_address - PEDESTAL_BASE) / 4] = data;
    else if (word_address >= TEMPLATE_BASE && word_address <= 16'hBFFC && word_address[2])
      model.template_word[word_address[13:12]][word_address[10:3]][47:32] = data[15:0];
    else if (word_address >= TEMPLATE_BASE && word_address <= 16'hBFFC)
      model.template_word[word_address[13:12]][word_address[10:3]][31:0] = data;
  endfunction

  // Run is known to be off only once the core has answered; a clear restarts the counts
  task automatic control_written(bit requested, bit [31:0] data);
    if (requested) begin
      if (data[0])
        run_stopped = 1'b0;
    end else begin
      run_enabled = data[0];
      if (!data[0])
        run_stopped = 1'b1;
      if (data[1])
        clear_counts();
    end
  endtask

  // With now set the setup phase starts at once; a request in the falling edge that ended the
  // last access follows it back-to-back
  initial begin
    bit control;
    realtime finish_time;
    finish_time = -1.0;
    forever begin
      wait (apb_pending != 0);
      apb_command = apb_commands.queue[0];
      apb_response_data = 32'b0;
      apb_response_error = 1'b0;
      apb_response_aborted = 1'b0;
      apb_abort = 1'b0;
      control = apb_command.write && {apb_command.address[15:2], 2'b00} == ADDRESS_CTRL;
      if (control)
        control_written(1'b1, apb_command.data);
      if (!apb_command.now && $realtime != finish_time)
        @(negedge pclk);
      apb_setup_time = $realtime;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_command.write;
      apb_paddr = apb_command.address;
      apb_pwdata = apb_command.data;
      @(negedge pclk);
      apb_waits = 0;
      if (!apb_abort) begin
        apb_penable = 1'b1;
        apb_first_edge = pclk_edge_at_or_after($realtime);

        // pready may follow penable through logic, so it is sampled 10 ns before the rising edge
        forever begin
          #10.0;
          if (apb_abort)
            break;
          if (apb_pready !== 1'b0 && apb_pready !== 1'b1)
            fail("apb_pready unknown in an access");
          if (apb_pready === 1'b1)
            break;
          @(negedge pclk);
          apb_waits++;
          if (apb_waits > 500)
            fail($sformatf("APB access to %h never completes", apb_command.address));
        end
      end
      if (apb_abort) begin
        apb_response_aborted = 1'b1;
      end else begin
        if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
          fail("apb_pslverr unknown");
        apb_response_data = apb_prdata;
        apb_response_error = apb_pslverr;
        apb_end_time = pclk_edge_at_or_after($realtime);
        check_wait_states();
        @(negedge pclk);
        if (apb_abort) begin
          apb_response_aborted = 1'b1;
        end else begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end
      end
      finish_time = $realtime;

      // response
      if (apb_command.expect_response == EXPECT_OKAY && (apb_response_aborted || apb_response_error))
        fail($sformatf("APB %s of %h at %h refused", apb_command.write ? "write" : "read", apb_command.data,
                       apb_command.address));
      if (apb_command.expect_response == EXPECT_ERROR && !apb_response_error)
        fail($sformatf("APB %s of %h at %h not refused", apb_command.write ? "write" : "read",
                       apb_command.data, apb_command.address));
      if (apb_command.expect_response == EXPECT_ERROR && !apb_command.write && apb_response_data !== 32'b0)
        fail($sformatf("refused read of %h returned %h", apb_command.address, apb_response_data));
      if (apb_command.compare && apb_response_data !== apb_command.value)
        fail($sformatf("%s: read %h at %h, expected %h", apb_command.what, apb_response_data,
                       apb_command.address, apb_command.value));
      if (apb_command.write && !apb_response_aborted && !apb_response_error) begin
        mirror_write(apb_command.address, apb_command.data);
        if (control)
          control_written(1'b0, apb_command.data);
      end
      void'(apb_commands.queue.pop_front());
      apb_pending--;
    end
  end

  // Wait states
  // Counted from the first edge at which apb_penable is high, so an access refused there has one. The core
  // reset rules apply to a PSLVERR with core_rst_n low at some time from five edges before that edge on:
  // an access started after the fall has one wait state, or two when it started before the second pclk edge
  // after the fall, and an access in flight at the fall ends within the served bound. The first access after
  // presetn also waits for the slave's warm-up and for the core to finish the access cut by the reset, and
  // the interface page gives no bound for that wait, so such an access is held to the served bound's lower
  // end alone and its largest count is printed.
  int apb_reset_waits_largest = 0;

  task automatic check_wait_states();
    string what;
    realtime fall;
    realtime learned;
    bit near_apb_reset;
    what = $sformatf("APB %s of %h at %h", apb_command.write ? "write" : "read", apb_command.data,
                     apb_command.address);
    near_apb_reset = low_between(apb_reset_falls, apb_reset_rises, apb_first_edge - 6.0 * PCLK_PERIOD,
                                 apb_end_time);
    if (near_apb_reset) begin
      if (!apb_response_error && apb_waits < SERVED_WAITS_LOW)
        fail($sformatf("%s served with %0d wait states", what, apb_waits));
      if (apb_waits > apb_reset_waits_largest)
        apb_reset_waits_largest = apb_waits;
      return;
    end
    if (!apb_response_error
        || !low_between(core_falls, core_rises, apb_first_edge - 5.0 * PCLK_PERIOD, apb_end_time)) begin
      if (apb_waits < SERVED_WAITS_LOW || apb_waits > SERVED_WAITS_HIGH)
        fail($sformatf("%s served with %0d wait states", what, apb_waits));
      return;
    end
    fall = last_at_or_before(core_falls, apb_end_time);
    learned = pclk_edge_at_or_after(fall) + PCLK_PERIOD;
    if (apb_setup_time <= fall) begin
      if (apb_waits > SERVED_WAITS_HIGH)
        fail($sformatf("%s refused after %0d wait states", what, apb_waits));
    end else if (apb_setup_time <= learned) begin
      if (apb_waits > 2)
        fail($sformatf("%s started %0.2f ns after a core reset, refused after %0d wait states", what,
                       apb_setup_time - fall, apb_waits));
    end else if (apb_waits != 1) begin
      fail($sformatf("%s refused %0.2f ns after a core reset with %0d wait states", what, apb_setup_time - fall,
                     apb_waits));
    end
  endtask

  task automatic apb_sync();
    wait (apb_pending == 0);
  endtask

  // Any response, returned to the caller; with now set the access starts in this time step
  task automatic apb_transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
                              input bit now, output bit [31:0] read_data, output bit error,
                              output bit aborted);
    apb_sync();
    apb_commands.post(write, address, data, now, EXPECT_ANY, 1'b0, 32'b0, "");
    apb_pending++;
    apb_sync();
    read_data = apb_response_data;
    error = apb_response_error;
    aborted = apb_response_aborted;
  endtask

  function automatic void apb_write(bit [15:0] address, bit [31:0] data);
    apb_commands.post(1'b1, address, data, 1'b0, EXPECT_OKAY, 1'b0, 32'b0, "");
    apb_pending++;
  endfunction

  function automatic void apb_write_refused(bit [15:0] address, bit [31:0] data);
    apb_commands.post(1'b1, address, data, 1'b0, EXPECT_ERROR, 1'b0, 32'b0, "");
    apb_pending++;
  endfunction

  function automatic void apb_expect(bit [15:0] address, bit [31:0] value, string what);
    apb_commands.post(1'b0, address, 32'b0, 1'b0, EXPECT_OKAY, 1'b1, value, what);
    apb_pending++;
  endfunction

  function automatic void apb_read_refused(bit [15:0] address);
    apb_commands.post(1'b0, address, 32'b0, 1'b0, EXPECT_ERROR, 1'b0, 32'b0, "");
    apb_pending++;
  endfunction

  task automatic apb_read(input bit [15:0] address, output bit [31:0] data);
    apb_sync();
    apb_commands.post(1'b0, address, 32'b0, 1'b0, EXPECT_OKAY, 1'b0, 32'b0, "");
    apb_pending++;
    apb_sync();
    data = apb_response_data;
  endtask

  function automatic void apb_write_list(ref table_write_t writes [$]);
    foreach (writes[k])
      apb_write(writes[k].address, writes[k].data);
    writes.delete();
  endfunction

  function automatic bit [15:0] template_address(int memory, int word, int half);
    return TEMPLATE_BASE | 16'(memory << 12) | 16'(word << 3) | 16'(half << 2);
  endfunction

  task automatic set_run(bit run);
    apb_write(ADDRESS_CTRL, {31'b0, run});
    apb_sync();
  endtask

  // ------------------------------------------------------------------
  // Set-up and run helpers

  table_write_t table_writes [$];

  task automatic load_pedestals();
    detector.pedestal_writes(table_writes);
    apb_write_list(table_writes);
  endtask

  task automatic load_template_set(int set, bit junk);
    detector.template_writes(set, junk, table_writes);
    apb_write_list(table_writes);
  endtask

  task automatic configure(bit [31:0] threshold, bit [31:0] window);
    apb_write(ADDRESS_THRESHOLD, threshold);
    apb_write(ADDRESS_WINDOW, window);
    apb_write(ADDRESS_TEMPLATE_SET, {20'b0, 4'(detector.chip_set[2]), 4'(detector.chip_set[1]),
                                     4'(detector.chip_set[0])});
  endtask

  // Three shaping times, one per chip, and a few dead strips away from the bands
  task automatic standard_setup(bit [31:0] threshold);
    detector.build_pedestals(0, 3, 5);
    model.pedestal_word[170][31] = 1'b1;
    model.pedestal_word[171][31] = 1'b1;
    model.pedestal_word[205][31] = 1'b1;
    detector.build_templates(0);
    detector.build_templates(1);
    detector.build_templates(2);
    load_pedestals();
    load_template_set(0, 1'b0);
    load_template_set(1, 1'b0);
    load_template_set(2, 1'b0);
    configure(threshold, 32'h3F00);
  endtask

  task automatic make_event(int hits, pattern_t pattern, int spikes);
    if (!detector.make_event(hits, pattern, spikes))
      fail($sformatf("could not build an event of %0d hits", hits));
  endtask

  // Both resets fall at 1 ns, so that a flop with an asynchronous reset sees an edge whatever
  // value it started with. Outputs are judged from the release on.
  task automatic power_on();
    core_rst_n = 1'b1;
    presetn = 1'b1;
    #1.0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    #(10.0 * period_ns);
    core_rst_n = 1'b1;
    powered = 1'b1;
    #41.3;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_drained(int limit);
    int start;
    start = cycle;
    while (expected.size() != 0 || source_request) begin
      @(posedge clk_core);
      if (cycle - start > limit)
        fail($sformatf("%0d records missing after %0d cycles, next %s", expected.size(), limit,
                       expected.size() != 0 ? describe(expected[0]) : "none"));
    end
    wait_cycles(4);
  endtask

  task automatic check_counters();
    bit [31:0] latency;
    apb_expect(ADDRESS_EVENTS, count_events, "EVENTS");
    apb_expect(ADDRESS_HITS, count_hits, "HITS");
    apb_expect(ADDRESS_CLUSTERS, count_clusters, "CLUSTERS");
    apb_expect(ADDRESS_ERRORS, count_errors, "ERRORS");
    apb_read(ADDRESS_FIT_LATENCY, latency);
    if (latency > FIT_LATENCY_BOUND)
      fail($sformatf("FIT_LATENCY %0d, over %0d", latency, FIT_LATENCY_BOUND));
    if (count_hits > 0 && latency == 0)
      fail("FIT_LATENCY 0 after fits");
    if (count_hits == 0 && latency != 0)
      fail("FIT_LATENCY not 0 without fits");
    apb_expect(ADDRESS_STATUS, 32'h1, "STATUS after the last trailer");
    apb_sync();
  endtask

  task automatic print_time(string name);
    $display("FIGURE %s_ns %0d", name, $rtoi($realtime));
  endtask

  // ------------------------------------------------------------------
  // Full load: back-to-back events of 144 hits, output always ready

  task automatic test_workload();
    pattern_t patterns [8] = '{SPREAD, LOW_BAND, HIGH_BAND, SPREAD, LOW_BAND, HIGH_BAND, SPREAD, SPREAD};
    int spikes [8] = '{0, 4, 4, 6, 0, 0, 6, 0};
    int events;
    int per_event;
    bit [31:0] latency;
    events = 8;
    standard_setup(32'h0A0C);
    set_run(1'b1);
    bound_check = 1'b1;
    wait_cycles(10);
    print_time("load_start");
    for (int e = 0; e < events; e++) begin
      make_event(144, patterns[e], spikes[e]);
      send_event_checked();
    end
    source_idle();
    wait_drained(3 * TRAILER_BOUND);
    print_time("load_end");
    per_event = (last_beat_cycle[events - 1] - first_beat_cycle[0] + events) / events;
    apb_read(ADDRESS_FIT_LATENCY, latency);
    $display("FIGURE cycles_per_event %0d", per_event);
    $display("FIGURE fit_latency_cycles %0d", latency);
    $display("largest trailer latency %0d cycles", largest_trailer_latency);
    if (per_event > EVENT_CYCLES)
      fail($sformatf("%0d cycles per event at full load, over %0d", per_event, EVENT_CYCLES));
    check_counters();
  endtask

  // Full load with the tails of earlier pulses: back-to-back events of 144 hits in one band, and in every third
  // strip outside it a pulse that falls from sample 0. Their 40 columns are candidates that hold no hit, ahead of
  // the band or behind it, and every event must still take 2,304 cycles
  task automatic test_candidates();
    pattern_t patterns [6] = '{HIGH_BAND, HIGH_BAND, LOW_BAND, HIGH_BAND, LOW_BAND, LOW_BAND};
    int events;
    int per_event;
    events = 6;
    standard_setup(32'h0A0C);
    set_run(1'b1);
    bound_check = 1'b1;
    detector.late_step = 3;
    wait_cycles(10);
    for (int e = 0; e < events; e++) begin
      make_event(144, patterns[e], 0);
      send_event_checked();
    end
    detector.late_step = 0;
    source_idle();
    wait_drained(3 * TRAILER_BOUND);
    per_event = (last_beat_cycle[events - 1] - first_beat_cycle[0] + events) / events;
    $display("%0d cycles per event with candidate columns that hold no hit", per_event);
    if (per_event > EVENT_CYCLES)
      fail($sformatf("%0d cycles per event at full load with candidate columns that hold no hit, over %0d",
                     per_event, EVENT_CYCLES));
    check_counters();
  endtask

  // Idle: set up and running, no events
  task automatic test_idle();
    int received;
    standard_setup(32'h0C0C);
    set_run(1'b1);
    wait_cycles(10);
    received = records_received;
    print_time("load_start");
    wait_cycles(12000);
    print_time("load_end");
    if (records_received != received)
      fail("records came out without events");
    check_counters();
  endtask

  // Partial load: 30 kHz triggers at 5% occupancy
  task automatic test_partial();
    int start;
    int events;
    events = 5;
    standard_setup(32'h0C0C);
    set_run(1'b1);
    bound_check = 1'b1;
    trailer_before_next = 1'b1;
    wait_cycles(10);
    print_time("load_start");
    start = cycle + 4;
    for (int e = 0; e < events; e++) begin
      make_event(19, SPREAD, (e == 2) ? 3 : 0);
      while (cycle < start + e * TRIGGER_PERIOD)
        @(posedge clk_core);
      send_event_checked();
      source_idle();
    end
    wait_drained(TRAILER_BOUND);
    while (cycle < start + events * TRIGGER_PERIOD)
      @(posedge clk_core);
    print_time("load_end");
    for (int e = 0; e < events; e++)
      if (trailer_cycle[e] - last_beat_cycle[e] > TRIGGER_PERIOD - EVENT_CYCLES)
        fail($sformatf("trailer of event %0d took %0d cycles", e, trailer_cycle[e] - last_beat_cycle[e]));
    $display("largest trailer latency %0d cycles", largest_trailer_latency);
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Registers: reset values, access types, refusals, tables, counters

  bit [15:0] register_address [12] = '{ADDRESS_ID, ADDRESS_CTRL, ADDRESS_STATUS, ADDRESS_THRESHOLD,
                                       ADDRESS_WINDOW, ADDRESS_TEMPLATE_SET, ADDRESS_FIT_LATENCY,
                                       ADDRESS_EVENTS, ADDRESS_HITS, ADDRESS_CLUSTERS, ADDRESS_STALLS,
                                       ADDRESS_ERRORS};
  bit [31:0] register_reset [12] = '{ID_VALUE, 32'h0, 32'h1, 32'h0C0C, 32'h3F00, 32'h0, 32'h0, 32'h0, 32'h0,
                                     32'h0, 32'h0, 32'h0};
  bit register_read_only [12] = '{1, 0, 1, 0, 0, 0, 1, 1, 1, 1, 1, 1};
  bit [15:0] unmapped_address [$] = '{16'h0030, 16'h0034, 16'h0100, 16'h0FFC, 16'h1800, 16'h2000,
                                      16'h7FFC, 16'hC000, 16'hE000, 16'hFFFC};
  int register_count = 12;

  task automatic check_reset_values(string when);
    for (int k = 0; k < register_count; k++)
      apb_expect(register_address[k], register_reset[k], $sformatf("register %0d %s", k, when));
  endtask

  // The model's copy follows the writes once they are answered, so wait for them first
  task automatic check_settings(string when);
    apb_sync();
    apb_expect(ADDRESS_THRESHOLD, model.threshold, {"THRESHOLD ", when});
    apb_expect(ADDRESS_WINDOW, model.window, {"WINDOW ", when});
    apb_expect(ADDRESS_TEMPLATE_SET, model.template_set, {"TEMPLATE_SET ", when});
  endtask

  task automatic try_refused_settings();
    apb_write_refused(ADDRESS_THRESHOLD, 32'h0000_0101);
    apb_write_refused(ADDRESS_WINDOW, 32'h0000_0102);
    apb_write_refused(ADDRESS_TEMPLATE_SET, 32'h0000_0333);
    apb_write_refused(PEDESTAL_BASE + 16'h10, 32'hDEAD_BEEF);
    apb_write_refused(template_address(1, 3, 0), 32'hDEAD_BEEF);
    apb_write_refused(template_address(2, 7, 1), 32'h0000_BEEF);
    apb_read_refused(PEDESTAL_BASE + 16'h10);
    apb_read_refused(template_address(3, 1, 0));
  endtask

  // Counter clears in a stall
  // Every cycle of an unbroken stall with run set is a STALLS increment, so a clear written during
  // the stall shares its core cycle with one, whichever cycle the crossing gives it. The ports do
  // not show that cycle, so with run kept STALLS is only held to the cycles between the clear's
  // access and the read's. Stop and clear in one write give an exact value: the clear is no earlier
  // than the last cycle with run set, so each stall cycle precedes it or shares its cycle and is lost,
  // and none is counted once run is 0.
  int clear_steps = 8;
  int stop_steps = 4;
  int stall_events = 14;

  task automatic clear_in_stall(output int run_start, output int run_end);
    bit [31:0] data;
    bit error;
    bit aborted;
    int start;
    int stall_start;
    int write_start;
    int write_end;
    int read_start;
    int read_end;
    int low;
    int high;

    start = cycle;
    while (stall_since < 0 || beats_in_event != 0 || cycle - stall_since < 100) begin
      @(posedge clk_core);
      if (cycle - start > stall_events * TRAILER_BOUND)
        fail($sformatf("the input never stalled behind the blocked output, %0d events in", events_started));
    end
    stall_start = stall_since;
    $display("input stalled before event %0d", events_started);

    // clear with run kept, at a new phase against pclk each time
    for (int step = 0; step < clear_steps; step++) begin
      wait_cycles(step);
      @(negedge pclk);
      write_start = cycle;
      apb_transfer(1'b1, ADDRESS_CTRL, 32'h3, 1'b1, data, error, aborted);
      write_end = cycle;
      if (error || aborted)
        fail($sformatf("counter clear in a stall refused, step %0d", step));
      read_start = cycle;
      apb_transfer(1'b0, ADDRESS_STALLS, 32'b0, 1'b1, data, error, aborted);
      read_end = cycle;
      if (error || aborted)
        fail($sformatf("STALLS read in a stall refused, step %0d", step));
      if (stall_since != stall_start)
        fail($sformatf("the stall broke during a counter clear, step %0d", step));
      low = read_start - write_end;
      high = read_end - write_start;
      if (int'(data) < low || int'(data) > high)
        fail($sformatf("STALLS %0d after a clear in a stall, expected %0d to %0d, step %0d", data, low, high,
                       step));
      $display("clear in a stall, step %0d: STALLS %0d, window %0d to %0d", step, data, low, high);
      apb_expect(ADDRESS_EVENTS, 32'h0, "EVENTS after a clear in a stall");
      apb_expect(ADDRESS_HITS, 32'h0, "HITS after a clear in a stall");
      apb_expect(ADDRESS_CLUSTERS, 32'h0, "CLUSTERS after a clear in a stall");
      apb_expect(ADDRESS_ERRORS, 32'h0, "ERRORS after a clear in a stall");
      apb_expect(ADDRESS_FIT_LATENCY, 32'h0, "FIT_LATENCY after a clear in a stall");
      apb_sync();
    end

    // stop and clear in one write, then run again
    for (int step = 0; step < stop_steps; step++) begin
      wait_cycles(3 * step);
      @(negedge pclk);
      apb_transfer(1'b1, ADDRESS_CTRL, 32'h2, 1'b1, data, error, aborted);
      if (error || aborted)
        fail($sformatf("stop and clear in a stall refused, step %0d", step));
      apb_expect(ADDRESS_STALLS, 32'h0, $sformatf("STALLS after stop and clear in a stall, step %0d", step));
      wait_cycles(40);
      apb_expect(ADDRESS_STALLS, 32'h0, $sformatf("STALLS while stopped in a stall, step %0d", step));
      apb_sync();
      if (stall_since != stall_start)
        fail($sformatf("the stall broke while stopped, step %0d", step));
      run_start = cycle;
      apb_transfer(1'b1, ADDRESS_CTRL, 32'h1, 1'b1, data, error, aborted);
      run_end = cycle;
      if (error || aborted)
        fail($sformatf("run refused in a stall, step %0d", step));
      wait_cycles(30);
    end
  endtask

  localparam int ALIAS_SET = 5;

  task automatic test_registers();
    bit [31:0] data;
    bit [47:0] word;
    int index;
    int stride;
    int per_memory;
    int hits;
    int run_start;
    int run_end;

    check_reset_values("after reset");

    // read-only registers refuse writes
    for (int k = 0; k < register_count; k++)
      if (register_read_only[k])
        apb_write_refused(register_address[k], 32'hFFFF_FFFF);
    apb_write_refused(ADDRESS_ID | 16'h2, 32'hFFFF_FFFF);
    check_reset_values("after writes to read-only registers");

    // settings keep their fields only; address bits [1:0] are ignored
    apb_write(ADDRESS_THRESHOLD, 32'hFFFF_FFFF);
    apb_expect(ADDRESS_THRESHOLD, 32'h3F3F, "THRESHOLD fields");
    apb_write(ADDRESS_THRESHOLD | 16'h3, 32'h1234_2A15);
    apb_expect(ADDRESS_THRESHOLD | 16'h1, 32'h2A15, "THRESHOLD through address bits [1:0]");
    apb_write(ADDRESS_WINDOW, 32'hFFFF_FFFF);
    apb_expect(ADDRESS_WINDOW, 32'h3F3F, "WINDOW fields");
    apb_write(ADDRESS_WINDOW, 32'h0000_3105);
    apb_expect(ADDRESS_WINDOW, 32'h3105, "WINDOW");
    apb_write(ADDRESS_TEMPLATE_SET, 32'hFFFF_FFFF);
    apb_expect(ADDRESS_TEMPLATE_SET, 32'hFFF, "TEMPLATE_SET fields");
    apb_write(ADDRESS_TEMPLATE_SET, 32'h0000_0A5C);
    apb_expect(ADDRESS_TEMPLATE_SET, 32'hA5C, "TEMPLATE_SET");
    apb_write(ADDRESS_CTRL, 32'h0);
    apb_expect(ADDRESS_CTRL, 32'h0, "CTRL");

    // unmapped addresses
    foreach (unmapped_address[k]) begin
      apb_read_refused(unmapped_address[k]);
      apb_write_refused(unmapped_address[k], 32'h0000_0001);
    end
    check_settings("after writes to unmapped addresses");

    // pedestal table: a spread of words, unused ones and spare bits included
    stride = 7;
    for (int i = 0; i < 512; i += stride) begin
      model.pedestal_word[i] = detector.random.word();
      apb_write(PEDESTAL_BASE + 16'(4 * i), model.pedestal_word[i]);
    end
    model.pedestal_word[511] = detector.random.word();
    apb_write(16'h17FC, model.pedestal_word[511]);
    for (int i = 0; i < 512; i += stride)
      apb_expect(PEDESTAL_BASE + 16'(4 * i), model.pedestal_word[i], "pedestal word");
    apb_expect(16'h17FC, model.pedestal_word[511], "pedestal word 511");

    // template memories, both halves; the upper half keeps bits [15:0]
    per_memory = 6;
    for (int k = 0; k < 4 * per_memory; k++) begin
      index = (k % per_memory == 0) ? 255 : detector.random.range(0, 254);
      word[47:32] = 16'(detector.random.word());
      word[31:0] = detector.random.word();
      apb_write(template_address(k / per_memory, index, 0), word[31:0]);
      apb_write(template_address(k / per_memory, index, 1), {16'(detector.random.word()), word[47:32]});
      apb_expect(template_address(k / per_memory, index, 0), word[31:0], "template word, bits [31:0]");
      apb_expect(template_address(k / per_memory, index, 1), {16'b0, word[47:32]},
                 "template word, bits [47:32]");
    end

    // paddr[11] is ignored, so each template word also answers 2 KB higher: a word written at one
    // address reads back at the other, in every memory
    for (int memory = 0; memory < 4; memory++) begin
      index = 50 * memory + detector.random.range(0, 49);
      word[47:32] = 16'(detector.random.word());
      word[31:0] = detector.random.word();
      apb_write(template_address(memory, index, 0) | ALIAS_BIT, word[31:0]);
      apb_write(template_address(memory, index, 1) | ALIAS_BIT, {16'(detector.random.word()), word[47:32]});
      apb_expect(template_address(memory, index, 0), word[31:0],
                 "template word written at its second address");
      apb_expect(template_address(memory, index, 1), {16'b0, word[47:32]},
                 "template word written at its second address, bits [47:32]");
      index = 200 + 14 * memory + detector.random.range(0, 13);
      word[47:32] = 16'(detector.random.word());
      word[31:0] = detector.random.word();
      apb_write(template_address(memory, index, 0), word[31:0]);
      apb_write(template_address(memory, index, 1), {16'b0, word[47:32]});
      apb_expect(template_address(memory, index, 0) | ALIAS_BIT, word[31:0],
                 "template word read at its second address");
      apb_expect(template_address(memory, index, 1) | ALIAS_BIT, {16'b0, word[47:32]},
                 "template word read at its second address, bits [47:32]");
    end

    standard_setup(32'h0C0C);

    // running: settings and tables refused, CTRL writable
    set_run(1'b1);
    try_refused_settings();
    apb_expect(ADDRESS_CTRL, 32'h1, "CTRL while running");
    set_run(1'b0);
    check_settings("after refused writes while running");
    apb_expect(PEDESTAL_BASE + 16'h10, model.pedestal_word[4], "pedestal word after a refused write");

    // stopped in mid-event: not idle, and the event still completes
    set_run(1'b1);
    make_event(40, SPREAD, 0);
    fork
      send_event_checked();
      begin
        while (beats_in_event < 900)
          @(posedge clk_core);
        apb_expect(ADDRESS_STATUS, 32'h2, "STATUS with an event in the input");
        set_run(1'b0);
        try_refused_settings();
        apb_sync();
      end
    join
    source_idle();
    wait_drained(2 * TRAILER_BOUND);
    check_settings("after the event");

    // a full bank behind a blocked output: settings still refused until it is read
    set_run(1'b1);
    sink_mode = SINK_HOLD;
    make_event(144, SPREAD, 0);
    send_event_checked();
    make_event(60, HIGH_BAND, 0);
    send_event_checked();
    source_idle();
    set_run(1'b0);
    wait_cycles(300);
    apb_read(ADDRESS_STATUS, data);
    if (data[0] !== 1'b0 || data[3] !== 1'b1)
      fail($sformatf("STATUS %h with a full bank behind a blocked output", data));
    try_refused_settings();
    apb_sync();
    sink_mode = SINK_READY;
    wait_drained(4 * TRAILER_BOUND);
    check_settings("after the full bank");
    check_counters();

    // counter clear
    apb_write(ADDRESS_CTRL, 32'h2);
    apb_expect(ADDRESS_CTRL, 32'h0, "CTRL after a clear");
    for (int k = 6; k < register_count; k++)
      apb_expect(register_address[k], 32'h0, $sformatf("register %0d after a clear", k));

    // run and clear together, then one more event
    apb_write(ADDRESS_CTRL, 32'h3);
    apb_expect(ADDRESS_CTRL, 32'h1, "CTRL after run and clear");
    apb_sync();
    make_event(10, SPREAD, 0);
    send_event_checked();
    source_idle();
    wait_drained(TRAILER_BOUND);
    set_run(1'b0);
    check_counters();

    // a template set written only at the second addresses, over junk at the first, fits chip 1
    for (int memory = 0; memory < 4; memory++) begin
      for (int j = 0; j < 16; j++) begin
        apb_write(template_address(memory, 16 * ALIAS_SET + j, 0), detector.random.word());
        apb_write(template_address(memory, 16 * ALIAS_SET + j, 1), detector.random.word());
      end
    end
    apb_sync();
    detector.build_templates(ALIAS_SET);
    detector.template_writes(ALIAS_SET, 1'b0, table_writes);
    foreach (table_writes[k])
      table_writes[k].address |= ALIAS_BIT;
    apb_write_list(table_writes);
    detector.chip_set[1] = ALIAS_SET;
    configure(32'h0C0C, 32'h3F00);
    set_run(1'b1);
    make_event(60, SPREAD, 0);
    hits = 0;
    for (int i = 128; i < 256; i++)
      hits += model.is_hit[i];
    if (hits == 0)
      fail("no hit in chip 1 to fit with the set loaded at the second addresses");
    send_event_checked();
    source_idle();
    wait_drained(2 * TRAILER_BOUND);
    check_counters();

    // counter clears while the input stalls behind a blocked output, with events of no hits
    sink_mode = SINK_HOLD;
    fork
      begin
        for (int e = 0; e < stall_events; e++) begin
          make_event(0, SPREAD, 0);
          send_event_checked();
        end
        source_idle();
      end
      begin
        clear_in_stall(run_start, run_end);
        sink_mode = SINK_READY;
      end
    join
    wait_drained(4 * TRAILER_BOUND);

    // STALLS restarted from 0 at the last clear and counts again from the write of run. The interface
    // page does not say whether EVENTS and CLUSTERS count a record as clustering writes it or as it
    // leaves the port, which differ for records waiting at a clear, so those two are checked only
    // after a clear with the output empty.
    apb_read(ADDRESS_STALLS, data);
    if (int'(data) < count_stalls || int'(data) > count_stalls + run_end - run_start)
      fail($sformatf("STALLS %0d after the stall, expected %0d to %0d", data, count_stalls,
                     count_stalls + run_end - run_start));
    apb_expect(ADDRESS_HITS, 32'h0, "HITS after events without hits");
    apb_expect(ADDRESS_ERRORS, 32'h0, "ERRORS after clean events");
    apb_write(ADDRESS_CTRL, 32'h2);
    apb_sync();
    make_event(30, SPREAD, 0);
    set_run(1'b1);
    send_event_checked();
    source_idle();
    wait_drained(2 * TRAILER_BOUND);
    set_run(1'b0);
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Core reset

  // A pulse some time after an access starts
  task automatic pulse_core_reset(real delay, real width);
    #(delay);
    core_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
  endtask

  // After a core reset, PSLVERR for up to four pclk cycles, then normal service. An access that
  // starts five cycles after the release must be served.
  realtime core_release_time = 0.0;

  always @(posedge core_rst_n) begin
    core_release_time = $realtime;
    if (core_falls.size() != 0) begin
      if (core_rises.size() != core_falls.size() - 1)
        fail("core reset history missed an edge");
      core_rises.push_back($realtime);
    end
  end

  task automatic recover_after_core_reset(string when);
    bit [31:0] data;
    bit error;
    bit aborted;
    realtime start;
    start = $realtime;
    apb_transfer(1'b0, ADDRESS_ID, 32'b0, 1'b1, data, error, aborted);
    while (error) begin
      if (start - core_release_time > 5.0 * 40.0)
        fail($sformatf("APB access %0.1f ns after a core reset refused (%s)", start - core_release_time, when));
      start = $realtime;
      apb_transfer(1'b0, ADDRESS_ID, 32'b0, 1'b0, data, error, aborted);
    end
    if (data !== ID_VALUE)
      fail($sformatf("ID read %h after a core reset (%s)", data, when));
  endtask

  task automatic restart_after_core_reset();
    configure(32'h0A0C, 32'h3F00);
    set_run(1'b1);
  endtask

  int sweep_steps = 44;

  // Core reset against one access
  // A pclk falling edge at a chosen offset after a clk_core rising edge, to within 0.5 ns, fixes where the
  // core samples a request. pclk drifts by 5.96 ns of the core period every cycle, so one comes soon.
  realtime core_edge_time = 0.0;

  always @(posedge clk_core)
    core_edge_time = $realtime;

  task automatic align_to_core(real offset);
    real distance;
    for (int k = 0; k < 100; k++) begin
      @(negedge pclk);
      distance = $realtime - core_edge_time - offset;
      if (distance < 0.5 && distance > -0.5)
        return;
    end
    fail($sformatf("no pclk falling edge %0.1f ns after a clk_core rising edge", offset));
  endtask

  // Access phase at edge 0 to 10 after the release, edge 1 being the first pclk rising edge after
  // core_rst_n rises: PSLVERR up to edge 4, either at edge 5, and OKAY from edge 6 on
  task automatic release_sweep(real release_offset, ref int edge5_refused);
    bit [31:0] data;
    bit error;
    bit aborted;
    realtime edge_zero;
    int edge_number;
    for (int target = 0; target <= 10; target++) begin
      apb_sync();
      wait_cycles(20);
      @(posedge pclk);
      edge_zero = $realtime + 4.0 * PCLK_PERIOD;
      #7.3;
      core_rst_n = 1'b0;

      // apb_psel rises 1 ns after a falling edge and apb_penable at the next one, 20 ns before the edge
      fork
        begin
          #(edge_zero + release_offset - $realtime);
          core_rst_n = 1'b1;
        end
        begin
          #(edge_zero + PCLK_PERIOD * real'(target) - 59.0 - $realtime);
          apb_transfer(1'b0, ADDRESS_ID, 32'b0, 1'b1, data, error, aborted);
        end
      join
      edge_number = $rtoi((apb_first_edge - edge_zero) / PCLK_PERIOD + 0.5);
      if (edge_number != target)
        fail($sformatf("release sweep: access phase at edge %0d, meant for edge %0d", edge_number, target));
      if (error && data !== 32'b0)
        fail($sformatf("ID read at edge %0d after a release refused with data %h", target, data));
      if (!error && data !== ID_VALUE)
        fail($sformatf("ID read at edge %0d after a release returned %h", target, data));
      if (target <= 4 && !error)
        fail($sformatf("ID read at edge %0d after a release served", target));
      if (target >= 6 && error)
        fail($sformatf("ID read at edge %0d after a release refused", target));
      if (target == 5 && error)
        edge5_refused++;
    end
    model.threshold = 32'h0C0C;
  endtask

  // A core reset 2 ns after the first edge of a write's access phase. The request stays high until the next
  // pclk edge, after the core may have left a one-cycle reset, and the core must ignore it.
  task automatic early_cut(int step);
    bit [31:0] data;
    bit error;
    bit aborted;
    bit [15:0] address;
    address = PEDESTAL_BASE + 16'(4 * (400 + step));
    apb_write(address, 32'h0A5A_0000 | 32'(step));
    apb_sync();
    fork
      apb_transfer(1'b1, address, 32'h0C3C_0000 | 32'(step), 1'b0, data, error, aborted);
      begin
        wait (apb_penable === 1'b1);
        pulse_core_reset(PCLK_PERIOD / 2.0 + 2.0, (step % 2 == 0) ? period_ns : 87.0);
      end
    join
    if (!error)
      fail($sformatf("write with a core reset 2 ns into its access phase answered OKAY, step %0d", step));
    wait_cycles(4);
    recover_after_core_reset($sformatf("reset 2 ns into a write, step %0d", step));
    apb_expect(address, 32'h0A5A_0000 | 32'(step),
               $sformatf("pedestal word after a reset 2 ns into its write, step %0d", step));
    apb_sync();
  endtask

  // A one-cycle core reset swept across a pedestal write, in 1 ns steps from the start of the access phase.
  // The word keeps the new value once a reset comes after the core has carried out the write, and the
  // access may still end with PSLVERR. Ending with PSLVERR while the word kept the value shows that the
  // reset fell between the write and the acknowledge's first sampling edge. A reset more than one pclk period
  // after the first step that kept the value must let the access end normally.
  task automatic late_cut_sweep(real core_offset);
    bit [31:0] data;
    bit [31:0] kept;
    bit error;
    bit aborted;
    bit [15:0] address;
    real first_kept;
    int lost;
    int refused_kept;
    int served;
    address = PEDESTAL_BASE + 16'(4 * 420);
    first_kept = -1.0;
    lost = 0;
    refused_kept = 0;
    served = 0;
    for (int step = 0; step <= 70; step++) begin
      real delay;
      delay = 40.0 + real'(step);
      apb_write(address, 32'h5A5A_0000 | 32'(step));
      apb_sync();
      align_to_core(core_offset);
      fork
        apb_transfer(1'b1, address, 32'hC3C3_0000 | 32'(step), 1'b1, data, error, aborted);
        begin
          wait (apb_penable === 1'b1);
          pulse_core_reset(delay, period_ns);
        end
      join
      wait_cycles(4);
      recover_after_core_reset($sformatf("reset %0.1f ns into a pedestal write", delay));
      apb_read(address, kept);
      if (kept !== (32'h5A5A_0000 | 32'(step)) && kept !== (32'hC3C3_0000 | 32'(step)))
        fail($sformatf("pedestal word %h after a reset %0.1f ns into its write", kept, delay));
      if (kept[31:16] == 16'hC3C3) begin
        if (first_kept < 0.0)
          first_kept = delay;
        if (error)
          refused_kept++;
        else
          served++;
        if (error && delay > first_kept + PCLK_PERIOD)
          fail($sformatf("write refused with a reset %0.1f ns into it, over one pclk period after it was done",
                         delay));
      end else begin
        lost++;
        if (!error)
          fail($sformatf("write answered OKAY with a reset %0.1f ns into it, but not done", delay));
        if (first_kept >= 0.0)
          fail($sformatf("write undone by a reset %0.1f ns into it, later than one that kept it", delay));
      end
    end
    $display("core reset across a pedestal write, clk_core %0.1f ns ahead: %0d not done, %0d done with PSLVERR, %0d with OKAY",
             core_offset, lost, refused_kept, served);
    if (refused_kept == 0)
      fail($sformatf("no reset fell between a pedestal write and its acknowledge (offset %0.1f ns)", core_offset));
    apb_write(address, 32'h0);
    apb_sync();
  endtask

  // Core reset while clustering writes an event's records
  // The output is held, so the record FIFO fills after four records and clustering then keeps the fifth. Steps
  // of seven cycles meet each phase of the 16-cycle fit rhythm. The first record is taken as the anchor, so
  // the bench checks in every step that it was offered where the reference pass saw it.
  int record_sweep_steps = 20;

  task automatic record_reset_sweep();
    int last;
    int offer_delay;
    int first_offer;
    int offset;
    int target;
    int offered_steps;

    // reference pass
    make_event(40, SPREAD, 0);
    sink_mode = SINK_HOLD;
    send_event_checked();
    source_idle();
    last = last_beat_cycle[events_started - 1];
    while (m_axis_tvalid !== 1'b1) begin
      @(negedge clk_core);
      if (cycle - last > TRAILER_BOUND)
        fail("no record offered in the core reset sweep's reference pass");
    end
    offer_delay = cycle - last;
    sink_mode = SINK_READY;
    wait_drained(2 * TRAILER_BOUND);

    offered_steps = 0;
    for (int step = 0; step < record_sweep_steps; step++) begin
      offset = 7 * step - 20;
      sink_mode = SINK_HOLD;
      send_event_checked();
      source_idle();
      last = last_beat_cycle[events_started - 1];
      target = last + offer_delay + offset - 1;
      first_offer = -1;
      while (cycle < target) begin
        @(negedge clk_core);
        if (first_offer < 0 && m_axis_tvalid === 1'b1)
          first_offer = cycle - last;
      end
      if (offset < 0 ? first_offer >= 0 : first_offer != offer_delay)
        fail($sformatf("first record offered %0d cycles after the last beat, the reference pass saw %0d (step %0d)",
                       first_offer, offer_delay, step));
      if (first_offer >= 0)
        offered_steps++;

      // reset just after the edge offset cycles past the first record, three or twelve cycles long
      @(posedge clk_core);
      #(0.4 + 1.3 * real'(step % 6));
      core_rst_n = 1'b0;
      wait_cycles((step % 2 == 0) ? 3 : 12);
      sink_mode = SINK_READY;
      #0.9;
      core_rst_n = 1'b1;
      recover_after_core_reset($sformatf("record sweep, step %0d", step));

      // nothing of the lost event may follow, and the same event then runs clean
      restart_after_core_reset();
      send_event_checked();
      source_idle();
      wait_drained(2 * TRAILER_BOUND);
      check_counters();
    end
    $display("core reset across record writing: first record %0d cycles after the last beat, resets from %0d to %0d cycles after it, %0d with a record offered",
             offer_delay, -20, 7 * (record_sweep_steps - 1) - 20, offered_steps);
  endtask

  task automatic test_core_reset();
    bit aborted;
    bit [31:0] data;
    bit error;
    bit apb_aborted;
    real delay;
    real width;
    int refused;
    int served;

    standard_setup(32'h0A0C);
    set_run(1'b1);
    bound_check = 1'b1;
    make_event(60, SPREAD, 0);
    send_event_checked();

    // reset in mid-event, with APB accesses while the core is in reset
    make_event(120, SPREAD, 0);
    fork
      send_event(aborted);
      begin
        while (beats_in_event < 1000)
          @(posedge clk_core);
        #1.3;
        core_rst_n = 1'b0;
        @(posedge pclk);
        apb_transfer(1'b0, ADDRESS_ID, 32'b0, 1'b0, data, error, apb_aborted);
        if (!error)
          fail("APB read served while the core is in reset");
        if (apb_waits > 1)
          fail($sformatf("APB read in core reset took %0d wait states", apb_waits));
        apb_transfer(1'b1, ADDRESS_THRESHOLD, 32'h0000_0505, 1'b0, data, error, apb_aborted);
        if (!error)
          fail("APB write served while the core is in reset");
        #0.7;
        core_rst_n = 1'b1;
        recover_after_core_reset("mid-event");
      end
    join
    if (!aborted)
      fail("event completed through a core reset");
    check_reset_values("after a core reset");

    // tables keep their contents
    for (int i = 0; i < STRIPS; i += 37)
      apb_expect(PEDESTAL_BASE + 16'(4 * i), model.pedestal_word[i], "pedestal word after a core reset");
    apb_expect(template_address(2, 21, 0), model.template_word[2][21][31:0], "template word after a core reset");
    apb_expect(template_address(1, 40, 1), {16'b0, model.template_word[1][40][47:32]},
               "template word after a core reset");

    // the first event after the reset starts in the middle of the lost one, markers misplaced
    restart_after_core_reset();
    detector.rotate(1000);
    send_event_checked();
    make_event(50, SPREAD, 0);
    send_event_checked();
    source_idle();
    wait_drained(2 * TRAILER_BOUND);
    check_counters();

    // reset while records wait at a blocked output
    sink_mode = SINK_HOLD;
    make_event(144, SPREAD, 0);
    send_event_checked();
    source_idle();
    wait_cycles(1500);
    if (m_axis_tvalid !== 1'b1)
      fail("no record offered at the blocked output");
    #2.1;
    core_rst_n = 1'b0;
    wait_cycles(3);
    sink_mode = SINK_READY;
    #0.9;
    core_rst_n = 1'b1;
    recover_after_core_reset("blocked output");
    check_reset_values("after a reset with records waiting");
    restart_after_core_reset();
    make_event(30, LOW_BAND, 0);
    send_event_checked();
    source_idle();
    wait_drained(2 * TRAILER_BOUND);
    check_counters();
    record_reset_sweep();
    set_run(1'b0);

    // reset at each phase of a write and of a read handshake, from the setup phase to the
    // acknowledge falling after the response
    refused = 0;
    served = 0;
    for (int step = 0; step < sweep_steps; step++) begin
      delay = 0.37 + 11.37 * real'(step);
      width = (step % 2 == 0) ? 6.0 : 87.0;

      // a write repeated after the reset would leave the new value
      apb_write(ADDRESS_THRESHOLD, 32'h0000_1B2D);
      apb_sync();
      fork
        apb_transfer(1'b1, ADDRESS_THRESHOLD, 32'h0000_2E07, 1'b0, data, error, apb_aborted);
        begin
          wait (apb_psel === 1'b1);
          pulse_core_reset(delay, width);
        end
      join
      wait_cycles(4);
      recover_after_core_reset($sformatf("write, step %0d", step));
      apb_expect(ADDRESS_THRESHOLD, 32'h0C0C, $sformatf("THRESHOLD after a reset %0.2f ns into a write answered %s, step %0d",
                                                         delay, error ? "PSLVERR" : "OKAY", step));
      model.threshold = 32'h0C0C;

      // so would run, and s_axis_tready would rise
      run_stopped = 1'b0;
      apb_sync();
      fork
        apb_transfer(1'b1, ADDRESS_CTRL, 32'h1, 1'b0, data, error, apb_aborted);
        begin
          wait (apb_psel === 1'b1);
          pulse_core_reset(delay, width);
        end
      join
      wait_cycles(4);
      recover_after_core_reset($sformatf("run write, step %0d", step));
      apb_expect(ADDRESS_CTRL, 32'h0, $sformatf("CTRL after a reset %0.2f ns into a write answered %s, step %0d",
                                                delay, error ? "PSLVERR" : "OKAY", step));

      // an OKAY read carries the value from before the reset
      apb_write(ADDRESS_THRESHOLD, 32'h0000_1B2D);
      apb_sync();
      fork
        apb_transfer(1'b0, ADDRESS_THRESHOLD, 32'b0, 1'b0, data, error, apb_aborted);
        begin
          wait (apb_psel === 1'b1);
          pulse_core_reset(delay, width);
        end
      join
      if (!error && data !== 32'h1B2D)
        fail($sformatf("read answered OKAY with %h across a core reset, step %0d", data, step));
      if (error)
        refused++;
      else
        served++;
      wait_cycles(4);
      recover_after_core_reset($sformatf("read, step %0d", step));
      model.threshold = 32'h0C0C;

      apb_sync();
      fork
        apb_transfer(1'b0, PEDESTAL_BASE + 16'h20, 32'b0, 1'b0, data, error, apb_aborted);
        begin
          wait (apb_psel === 1'b1);
          pulse_core_reset(delay + 5.0, width);
        end
      join
      if (!error && data !== model.pedestal_word[8])
        fail($sformatf("table read answered OKAY with %h across a core reset, step %0d", data, step));
      wait_cycles(4);
      recover_after_core_reset($sformatf("table read, step %0d", step));
    end

    $display("core reset across a read: %0d refused, %0d served", refused, served);

    // accesses after the release, a reset just after a write starts, and one just after it is done
    refused = 0;
    release_sweep(13.7, refused);
    release_sweep(39.7, refused);
    $display("access phase at edge 5 after a release: %0d of 2 refused", refused);
    for (int step = 0; step < 4; step++)
      early_cut(step);
    late_cut_sweep(1.0);
    late_cut_sweep(5.0);

    // a write in the first pclk cycle after release lands whole or not at all
    core_rst_n = 1'b0;
    #33.3;
    core_rst_n = 1'b1;
    apb_transfer(1'b1, ADDRESS_WINDOW, 32'h0000_2A03, 1'b1, data, error, apb_aborted);
    wait_cycles(2);
    recover_after_core_reset("write in the first cycle");
    apb_read(ADDRESS_WINDOW, data);
    if (error ? data !== 32'h3F00 : data !== 32'h2A03)
      fail($sformatf("WINDOW %h after a write in the first cycle after a core reset, PSLVERR %b", data,
                     error));

    // a beat offered in the first clk_core cycle after release waits for run
    core_rst_n = 1'b0;
    make_event(20, SPREAD, 0);
    #21.7;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = detector.tx_data[0];
    s_axis_tuser = detector.tx_user[0];
    s_axis_tlast = detector.tx_last[0];
    core_rst_n = 1'b1;
    wait_cycles(40);
    recover_after_core_reset("beat in the first cycle");
    fork
      send_event_checked();
      restart_after_core_reset();
    join
    source_idle();
    wait_drained(2 * TRAILER_BOUND);
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // APB reset

  // The master drops its access, as a master in the same reset would
  task automatic pulse_apb_reset(real delay, real width);
    #(delay);
    presetn = 1'b0;
    apb_abort = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(width);
    presetn = 1'b1;
  endtask

  int running_steps = 24;

  task automatic test_apb_reset();
    bit [31:0] data;
    bit [31:0] ignored;
    bit error;
    bit aborted;
    bit [31:0] old_value;
    bit [31:0] new_value;
    real delay;
    int landed;

    standard_setup(32'h0A0C);
    apb_write(ADDRESS_THRESHOLD, 32'h0000_1F11);
    apb_sync();
    landed = 0;

    // stopped and idle: a write cut by presetn lands whole or not at all
    for (int step = 0; step < sweep_steps; step++) begin
      delay = 2.71 + 9.53 * real'(step);
      old_value = model.threshold;
      new_value = (old_value == 32'h1F11) ? 32'h0000_2E22 : 32'h0000_1F11;
      apb_sync();
      fork
        apb_transfer(1'b1, ADDRESS_THRESHOLD, new_value, 1'b0, ignored, error, aborted);
        begin
          wait (apb_psel === 1'b1);
          pulse_apb_reset(delay, (step % 3 == 0) ? 11.0 : 63.0);
        end
      join

      // the first access after release is served normally
      apb_transfer(1'b0, ADDRESS_THRESHOLD, 32'b0, 1'b1, data, error, aborted);
      if (error || aborted)
        fail($sformatf("first access after presetn refused, step %0d", step));
      if (data !== old_value && data !== new_value)
        fail($sformatf("THRESHOLD %h after presetn in a write of %h over %h, step %0d", data, new_value,
                       old_value, step));
      if (data === new_value)
        landed++;
      model.threshold = data;
      apb_expect(ADDRESS_WINDOW, model.window, "WINDOW after presetn");
      apb_expect(ADDRESS_TEMPLATE_SET, model.template_set, "TEMPLATE_SET after presetn");
      apb_expect(ADDRESS_CTRL, 32'h0, "CTRL after presetn");

      // a table word
      old_value = model.pedestal_word[3];
      new_value = old_value ^ 32'h4000_0000;
      apb_sync();
      fork
        apb_transfer(1'b1, PEDESTAL_BASE + 16'hC, new_value, 1'b0, ignored, error, aborted);
        begin
          wait (apb_psel === 1'b1);
          pulse_apb_reset(delay, 23.0);
        end
      join
      apb_transfer(1'b0, PEDESTAL_BASE + 16'hC, 32'b0, 1'b1, data, error, aborted);
      if (error || aborted)
        fail($sformatf("first table read after presetn refused, step %0d", step));
      if (data !== old_value && data !== new_value)
        fail($sformatf("pedestal word 3 %h after presetn in a write of %h over %h, step %0d", data,
                       new_value, old_value, step));
      model.pedestal_word[3] = data;
      apb_expect(PEDESTAL_BASE, model.pedestal_word[0], "pedestal word 0 after presetn");
    end
    $display("presetn across a write: %0d of %0d landed", landed, sweep_steps);
    $display("accesses near a presetn pulse: at most %0d wait states", apb_reset_waits_largest);
    apb_write(ADDRESS_THRESHOLD, 32'h0A0C);

    // running: the datapath carries on through presetn pulses, and run is never written as 0
    set_run(1'b1);
    bound_check = 1'b1;
    fork
      begin
        for (int e = 0; e < 6; e++) begin
          make_event((e % 2 == 0) ? 100 : 40, SPREAD, 0);
          send_event_checked();
        end
        source_idle();
      end
      begin
        for (int step = 0; step < running_steps; step++) begin
          delay = 1.9 + 17.9 * real'(step);
          apb_sync();
          fork
            apb_transfer(1'b1, ADDRESS_CTRL, 32'h1, 1'b0, ignored, error, aborted);
            begin
              wait (apb_psel === 1'b1);
              pulse_apb_reset(delay, 45.0);
            end
          join
          apb_transfer(1'b0, ADDRESS_CTRL, 32'b0, 1'b1, data, error, aborted);
          if (error || aborted || data !== 32'h1)
            fail($sformatf("CTRL read %h, PSLVERR %b, after presetn while running, step %0d", data, error,
                           step));
          wait_cycles(50 + 37 * (step % 10));
        end
      end
    join
    wait_drained(2 * TRAILER_BOUND);
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Framing flags, one kind per event, then enough clean events for the tags to wrap

  int wrap_events = 70;

  task automatic test_framing();
    standard_setup(32'h0C0C);
    set_run(1'b1);
    bound_check = 1'b1;
    for (int e = 0; e < 9; e++) begin
      make_event(20, SPREAD, 0);
      case (e)
        1: detector.tx_user[0][2] = 1'b0;
        2: detector.tx_user[700][2] = 1'b1;
        3: detector.tx_last[1000] = 1'b1;
        4: detector.tx_last[BEATS - 1] = 1'b0;
        5: detector.tx_user[200][1:0] = 2'd2;
        6: detector.tx_data[1500][15:10] = 6'h20;
        7: begin
          detector.tx_user[0][2] = 1'b0;
          detector.tx_last[5] = 1'b1;
          detector.tx_user[2000][1:0] = 2'd3;
          detector.tx_data[484][15:10] = 6'h01;
        end
        default: ;
      endcase
      send_event_checked();
      if (e == 3 || e == 7) begin
        source_idle();
        wait_cycles(detector.random.range(1, 300));
      end
    end

    // tags wrap from 63 to 0 after 64 events
    for (int e = 9; e < wrap_events; e++) begin
      make_event((e % 5 == 0) ? 0 : 2, SPREAD, 0);
      send_event_checked();
    end
    source_idle();
    wait_drained(2 * TRAILER_BOUND);
    if (count_errors != 7)
      fail($sformatf("%0d events with flags made, expected 7", count_errors));
    if (events_started != wrap_events)
      fail($sformatf("%0d events sent, expected %0d", events_started, wrap_events));
    for (int e = 0; e < wrap_events; e++)
      if (trailer_tag[e] != 6'(e % 64))
        fail($sformatf("trailer of event %0d carries tag %0d, expected %0d", e, trailer_tag[e], e % 64));
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Output held low for long stretches and random readiness at full load

  task automatic test_backpressure();
    bit [31:0] data;
    bit stalled;
    standard_setup(32'h0A0C);
    apb_write(ADDRESS_CTRL, 32'h3);
    apb_sync();
    wait_cycles(10);
    fork
      begin
        for (int e = 0; e < 6; e++) begin
          make_event(144, (e % 3 == 1) ? HIGH_BAND : SPREAD, (e == 2) ? 4 : 0);
          send_event_checked();
        end
        source_idle();
      end
      begin
        wait_cycles(1200);
        sink_mode = SINK_HOLD;
        wait_cycles(500);
        sink_mode = SINK_READY;
        wait_cycles(1500);
        sink_mode = SINK_HOLD;
        wait_cycles(2500);
        stalled = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b0 && beats_in_event == 0;
        apb_read(ADDRESS_STATUS, data);
        if (data[0] !== 1'b0 || data[3] !== 1'b1)
          fail($sformatf("STATUS %h with the output held low", data));
        if (stalled && s_axis_tready === 1'b0 && data[2] !== 1'b1)
          fail($sformatf("STATUS %h while the next event waits for a bank", data));
        if (!stalled)
          fail("backpressure did not stall the input");
        wait_cycles(2500);
        sink_mode = SINK_RANDOM;
        sink_ready_percent = 50;
        wait_cycles(3000);
        sink_ready_percent = 5;
        wait_cycles(2000);
        sink_ready_percent = 80;
      end
    join
    wait_drained(6 * TRAILER_BOUND);
    sink_mode = SINK_READY;
    wait_cycles(10);
    apb_expect(ADDRESS_STALLS, count_stalls, "STALLS");
    if (count_stalls == 0)
      fail("the input never stalled");
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Directed common-mode, masking and clustering cases

  task automatic send_directed();
    send_event_checked();
    source_idle();
    wait_drained(2 * TRAILER_BOUND);
  endtask

  task automatic rewrite_pedestal(int strip);
    apb_write(PEDESTAL_BASE + 16'(4 * strip), model.pedestal_word[strip]);
  endtask

  task automatic test_common_mode();
    standard_setup(32'h0C0C);

    // group 2 sits below its pedestal, group 3 is noisy with a high pedestal, group 5 is dead
    for (int i = 64; i < 128; i++) begin
      model.pedestal_word[i][9:0] = (i < 96) ? 10'd700 : 10'd400;
      if (i >= 96)
        model.pedestal_word[i][17:10] = 8'd200;
      rewrite_pedestal(i);
    end
    for (int i = 160; i < 192; i++) begin
      model.pedestal_word[i][31] = 1'b1;
      rewrite_pedestal(i);
    end
    model.pedestal_word[300][31] = 1'b1;
    rewrite_pedestal(300);
    set_run(1'b1);
    bound_check = 1'b1;
    detector.noise_span = 0;

    // count 0: group 5 masked, group 1 all hits; count 1 in group 0; count 32 near -512 in group 2
    detector.clear_event();
    detector.random_offsets(10);
    for (int i = 32; i < 64; i++)
      detector.place_pulse(i, 150 + 5 * (i - 32), 0.75);
    for (int i = 0; i < 31; i++)
      detector.place_pulse(i, 120, 0.5);
    for (int s = 0; s < SAMPLES; s++)
      detector.group_offset[0][s] = 17;
    detector.force_group(2, 0);
    for (int s = 1; s < 5; s++)
      detector.forced_adc[70][s] = 350 + 60 * s;
    for (int i = 160; i < 192; i++)
      detector.place_pulse(i, 300, 1.0);
    detector.render();
    send_directed();

    // count 32 at +511 in group 3 and -512 in group 2; a column across groups 6 and 7
    set_run(1'b0);
    apb_write(ADDRESS_THRESHOLD, 32'h3F02);
    set_run(1'b1);
    detector.clear_event();
    detector.force_group(3, 1023);
    detector.force_group(2, 0);
    for (int s = 0; s < SAMPLES; s++) begin
      detector.group_offset[6][s] = 40;
      detector.group_offset[7][s] = -40;
    end
    for (int i = 222; i < 226; i++)
      detector.place_pulse(i, 200, 1.2);

    // a hit whose every dot product is negative: amplitude 0, charge 0, time 0
    detector.forced_adc[330] = '{0, 0, 0, 0, 0, 0};
    for (int s = 1; s < 4; s++)
      detector.forced_adc[330][s] = int'(model.pedestal_word[330][9:0]) + 30;
    detector.render();
    detector.predict(6'd0);
    if (!model.is_hit[330] || model.amplitude[330] != 0)
      fail("directed case without a zero-amplitude hit");
    send_directed();

    // a dead strip in a group with a large negative common mode, and saturated strips
    set_run(1'b0);
    apb_write(ADDRESS_THRESHOLD, 32'h0C0C);
    set_run(1'b1);
    detector.clear_event();
    for (int s = 1; s < 4; s++)
      detector.group_offset[9][s] = -100;
    detector.place_pulse(300, 400, 0.5);
    detector.place_pulse(301, 100, 0.5);
    detector.place_pulse(290, 450, 0.7);
    for (int s = 0; s < SAMPLES; s++) begin
      detector.forced_adc[310][s] = 0;
      detector.forced_adc[311][s] = 1023;
    end

    // a flat-topped saturated pulse, far from every template: chi-square saturates
    detector.forced_adc[280] = '{0, 1023, 1023, 1023, 1023, 0};
    detector.forced_adc[280][0] = int'(model.pedestal_word[280][9:0]) + 100;
    detector.forced_adc[280][5] = int'(model.pedestal_word[280][9:0]) + 100;
    detector.render();
    detector.predict(6'd0);
    if (!model.is_hit[280] || model.chi2[280] != 65535)
      fail("directed case without a saturated chi-square");
    send_directed();

    // an event without hits
    detector.clear_event();
    detector.random_offsets(5);
    detector.render();
    send_directed();

    // adjacent hits in runs of 40, 16, 17 and 33 strips
    detector.clear_event();
    detector.random_offsets(8);
    for (int i = 2; i < 42; i++)
      detector.place_pulse(i, 200, 1.0);
    for (int i = 60; i < 76; i++)
      detector.place_pulse(i, 200, 1.5);
    for (int i = 220; i < 237; i++)
      detector.place_pulse(i, 150, 0.5);
    for (int i = 320; i < 353; i++)
      detector.place_pulse(i, 220, 2.0);
    detector.render();
    send_directed();

    // clusters outside the time window on both sides
    set_run(1'b0);
    apb_write(ADDRESS_WINDOW, 32'h0000_2814);
    set_run(1'b1);
    detector.clear_event();
    detector.random_offsets(8);
    for (int k = 0; k < 24; k++) begin
      detector.place_pulse(12 * k + 4, 250, real'(k) / 8.0);
      detector.place_pulse(12 * k + 5, 150, real'(k) / 8.0);
    end
    detector.render();
    detector.predict(6'd0);
    if (model.dropped == 0 || model.sent == 0)
      fail("window case has no dropped or no sent cluster");
    send_directed();
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Random settings, tables, occupancy and backpressure

  task automatic test_random();
    int hits;
    int strip;
    int height;
    int sample;
    int low;
    int high;
    bit [31:0] threshold;
    bit [31:0] window;
    for (int set = 0; set < 16; set++)
      detector.set_tau[set] = 0.8 + 0.04 * real'(detector.random.range(0, 15));
    detector.build_pedestals(3, 1, 9);
    for (int k = 0; k < 3; k++)
      detector.chip_set[k] = detector.random.range(0, 15);
    for (int k = 0; k < 3; k++) begin
      if (detector.random.percent(50))
        detector.build_templates(detector.chip_set[k]);
      else
        detector.random_templates(detector.chip_set[k]);
    end
    load_pedestals();
    for (int k = 0; k < 3; k++)
      load_template_set(detector.chip_set[k], 1'b1);
    for (int round = 0; round < 2; round++) begin
      // a wide window first, then any window, a single time step included
      low = (round == 0) ? detector.random.range(0, 12) : detector.random.range(0, 40);
      high = (round == 0) ? detector.random.range(40, 63) : detector.random.range(low, 63);
      threshold = 32'b0;
      threshold[13:8] = 6'(detector.random.range(2, 30));
      threshold[5:0] = 6'(detector.random.range(4, 24));
      window = {18'b0, 6'(high), 2'b0, 6'(low)};
      set_run(1'b0);
      configure(threshold, window);
      set_run(1'b1);
      detector.noise_span = detector.random.range(0, 4);
      valid_gap_percent = detector.random.percent(50) ? detector.random.range(1, 20) : 0;
      sink_mode = SINK_RANDOM;
      sink_ready_percent = detector.random.range(10, 100);
      for (int e = 0; e < 3; e++) begin
        hits = detector.random.range(0, 200);
        detector.clear_event();
        detector.random_offsets(detector.random.range(0, 40));
        for (int k = 0; k < hits; k++) begin
          strip = detector.random.range(0, STRIPS - 1);
          height = detector.random.range(20, 600);
          detector.place_pulse(strip, height, real'(detector.random.range(0, 48)) / 16.0);
        end
        for (int k = 0; k < 4; k++) begin
          strip = detector.random.range(0, STRIPS - 1);
          sample = detector.random.range(0, 5);
          detector.forced_adc[strip][sample] = detector.random.range(0, 1023);
        end
        detector.render();
        send_event_checked();
        if (detector.random.percent(50)) begin
          source_idle();
          wait_cycles(detector.random.range(1, 2000));
        end
      end
      source_idle();
      wait_drained(20 * TRAILER_BOUND);
    end
    sink_mode = SINK_READY;
    valid_gap_percent = 0;
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    model = new();
    apb_commands = new();
    detector = new(model, 32'(seed) * 32'h9E37_79B9 + 32'h2545_F491);
    sink_random = new(32'(seed) * 32'h85EB_CA6B + 32'h1);
    source_random = new(32'(seed) * 32'hC2B2_AE35 + 32'h2);
    power_on();
    case (test_name)
      "workload":     test_workload();
      "candidates":   test_candidates();
      "idle":         test_idle();
      "partial":      test_partial();
      "registers":    test_registers();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "framing":      test_framing();
      "backpressure": test_backpressure();
      "common_mode":  test_common_mode();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    apb_sync();
    check_reset_history();
    if (!finished) begin
      finished = 1'b1;
      $display("%0d events and %0d records checked", events_started, records_received);
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    fail("watchdog");
  end

endmodule
