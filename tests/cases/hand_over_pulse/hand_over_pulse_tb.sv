// Core reset pulses shorter than a clk_core cycle in scan mode, swept across the corner-turn bank hand-over
`timescale 1ns/1ps

module hand_over_pulse_tb;
  import shr_model_pkg::*;

  localparam bit [15:0] ADDRESS_ID = 16'h0000;
  localparam bit [15:0] ADDRESS_CTRL = 16'h0004;
  localparam bit [15:0] PEDESTAL_BASE = 16'h1000;
  localparam bit [15:0] TEMPLATE_BASE = 16'h8000;
  localparam bit [31:0] ID_VALUE = 32'h5348_5201;
  localparam int APB_TIMEOUT = 100;

  // Sweep
  // The writer hands a bank to the reader about 20 cycles after the event's last beat, when the last group's
  // common mode is written. The pulses start at the last beat and go well past the hand-over, one cycle apart,
  // so that one of them falls in the cycle in which the hand-over is signalled, whatever the pipeline's depth.
  localparam int FIRST_OFFSET = 0;
  localparam int LAST_OFFSET = 63;
  localparam real PULSE_WIDTH = 2.0;
  localparam real EDGE_CLEARANCE = 0.3;
  localparam int QUIET_CYCLES = 600;
  localparam int STALL_LIMIT = 3 * BEATS;
  localparam int DRAIN_LIMIT = 4 * BEATS;
  localparam real WATCHDOG_NS = 20_000_000.0;

  // Clocks, resets and ports
  real period_ns = 8.51;
  localparam real PCLK_PHASE = 3.7;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_mode = 1'b0;

  logic [15:0] s_axis_tdata = '0;
  logic [2:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic [15:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

  shr dut (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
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

  bit finished = 1'b0;

  task automatic fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (%0.3f ns)", reason, $realtime);
    end
    $finish;
  endtask

  // Clocks
  int cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(PCLK_PHASE);
    forever #20.0 pclk = ~pclk;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // xorshift32
  int unsigned random_state = 32'h1F12_3BB5;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // APB master
  // Driven at the falling edge of pclk, with PREADY sampled there
  task automatic apb_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    @(negedge pclk);
    while (!apb_pready && waits < APB_TIMEOUT) begin
      waits++;
      @(negedge pclk);
    end
    if (!apb_pready)
      fail($sformatf("APB access to %h never completes", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] read_data;
    bit error;
    apb_access(1'b1, address, data, read_data, error);
    if (error)
      fail($sformatf("APB write of %h at %h refused", data, address));
  endtask

  // Both resets, with scan_mode changed only while both are low
  task automatic reset_both(bit scan);
    core_rst_n = 1'b0;
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    scan_mode = scan;
    repeat (3) @(posedge pclk);
    #1.234;
    core_rst_n = 1'b1;
    #41.3;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
  endtask

  // Tables
  // Template set 0 serves every event, with the reset values of the settings.
  shr_model model;

  function automatic bit [31:0] pedestal_word(int strip);
    return {strip % 53 == 9, 13'(strip), 8'(3 + strip % 3), 10'(180 + (strip * 29) % 80)};
  endfunction

  function automatic bit [47:0] template_word(int memory, int word);
    int base [6] = '{12, 58, 92, 68, 42, 18};
    bit [47:0] value;
    for (int s = 0; s < 6; s++)
      value[8 * s +: 8] = 8'(base[s] - (4 * word + memory) % 16);
    return value;
  endfunction

  task automatic load_tables();
    bit [47:0] word;
    bit [15:0] address;
    for (int strip = 0; strip < STRIPS; strip++) begin
      model.pedestal_word[strip] = pedestal_word(strip);
      apb_write(PEDESTAL_BASE + 16'(4 * strip), pedestal_word(strip));
    end
    for (int memory = 0; memory < 4; memory++) begin
      for (int j = 0; j < 16; j++) begin
        word = template_word(memory, j);
        model.template_word[memory][j] = word;
        address = TEMPLATE_BASE + 16'(memory << 12) + 16'(j << 3);
        apb_write(address, word[31:0]);
        apb_write(address + 16'd4, {16'd0, word[47:32]});
      end
    end
  endtask

  // Events
  // Each event carries 6 to 25 clusters of one to four strips on a common mode that differs per group and sample.
  localparam int PULSE [3][SAMPLES] = '{'{0, 40, 100, 80, 50, 20}, '{5, 60, 100, 70, 40, 15},
                                        '{0, 10, 60, 100, 70, 40}};

  bit [15:0] event_data [BEATS];
  bit [2:0] event_user [BEATS];
  bit event_last [BEATS];

  task automatic make_event();
    int height [STRIPS];
    int shape [STRIPS];
    int offset [GROUPS][SAMPLES];
    int clusters;
    int first;
    int size;
    int peak;
    int strip;
    int adc;
    for (int i = 0; i < STRIPS; i++) begin
      height[i] = 0;
      shape[i] = 0;
    end
    clusters = random_range(6, 25);
    for (int c = 0; c < clusters; c++) begin
      first = random_range(0, STRIPS - 1);
      size = random_range(1, 4);
      peak = random_range(60, 300);
      for (int k = 0; k < size && first + k < STRIPS; k++) begin
        height[first + k] = peak - 15 * k;
        shape[first + k] = c % 3;
      end
    end
    for (int g = 0; g < GROUPS; g++)
      for (int s = 0; s < SAMPLES; s++)
        offset[g][s] = random_range(-10, 10);
    for (int n = 0; n < BEATS; n++) begin
      strip = n % STRIPS;
      adc = int'(pedestal_word(strip) & 32'h3FF) + offset[strip / 32][n / STRIPS] + random_range(-2, 2)
            + height[strip] * PULSE[shape[strip]][n / STRIPS] / 100;
      event_data[n] = 16'(clamp(adc, 0, 1023));
      event_user[n] = {n == 0, 2'(strip / 128)};
      event_last[n] = n == BEATS - 1;
    end
  endtask

  // Scoreboard
  // Records must come in the model's order. A core reset loses the event in flight and restarts the tags, and
  // from then on until the next event's first beat no record may come out.
  record_t expected [$];
  bit quiet = 1'b0;
  int next_tag = 0;
  int records = 0;
  int pulses = 0;
  int events_checked = 0;

  always @(posedge clk_core) begin
    if (m_axis_tvalid === 1'b1 && core_rst_n) begin
      records++;
      if (quiet)
        fail($sformatf("record %h last %b after a core reset with no event sent", m_axis_tdata, m_axis_tlast));
      else if (expected.size() == 0)
        fail($sformatf("record %h last %b with no event in flight", m_axis_tdata, m_axis_tlast));
      else if ({m_axis_tlast, m_axis_tdata} !== expected[0])
        fail($sformatf("record %h last %b (%s), expected %s", m_axis_tdata, m_axis_tlast,
                       describe({m_axis_tlast, m_axis_tdata}), describe(expected[0])));
      else
        void'(expected.pop_front());
    end
  end

  always @(negedge core_rst_n) begin
    expected.delete();
    quiet = 1'b1;
    next_tag = 0;
  end

  // Input source
  // Beats are driven at the falling edge of clk_core. The model predicts the event's records at its first beat.
  int last_beat_cycle;

  task automatic start_event();
    for (int n = 0; n < BEATS; n++) begin
      model.beat_data[n] = event_data[n];
      model.beat_user[n] = event_user[n];
      model.beat_last[n] = event_last[n];
    end
    model.run(6'(next_tag));
    next_tag = (next_tag + 1) % 64;
    foreach (model.records[k])
      expected.push_back(model.records[k]);
    quiet = 1'b0;
  endtask

  task automatic send_event();
    int n;
    int stall;
    bit taken;
    make_event();
    @(negedge clk_core);
    n = 0;
    stall = 0;
    while (n < BEATS) begin
      s_axis_tdata = event_data[n];
      s_axis_tuser = event_user[n];
      s_axis_tlast = event_last[n];
      s_axis_tvalid = 1'b1;
      taken = s_axis_tready === 1'b1;
      @(negedge clk_core);
      if (taken) begin
        if (n == 0)
          start_event();
        n++;
        stall = 0;
      end else if (++stall > STALL_LIMIT) begin
        fail($sformatf("beat %0d of an event not taken in %0d cycles", n, STALL_LIMIT));
      end
    end
    last_beat_cycle = cycle;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic wait_drained();
    int cycles;
    cycles = 0;
    while (expected.size() != 0 && cycles < DRAIN_LIMIT) begin
      @(negedge clk_core);
      cycles++;
    end
    if (expected.size() != 0)
      fail($sformatf("%0d records missing %0d cycles after the last beat", expected.size(), DRAIN_LIMIT));
  endtask

  // Core reset pulse within one clk_core cycle
  // It falls after the next edge and rises before the one after, moved off the edges of both clocks.
  function automatic bit near_edge(realtime clock_rise, realtime t);
    real core_phase;
    real pclk_phase;
    core_phase = t - clock_rise;
    pclk_phase = (t - PCLK_PHASE) - 20.0 * $floor((t - PCLK_PHASE) / 20.0);
    return core_phase < EDGE_CLEARANCE || core_phase > period_ns - EDGE_CLEARANCE
           || pclk_phase < EDGE_CLEARANCE || pclk_phase > 20.0 - EDGE_CLEARANCE;
  endfunction

  task automatic pulse();
    realtime clock_rise;
    realtime fall;
    @(posedge clk_core);
    clock_rise = $realtime;
    fall = clock_rise + 0.5;
    while (near_edge(clock_rise, fall) || near_edge(clock_rise, fall + PULSE_WIDTH))
      fall += 0.1;
    if (fall + PULSE_WIDTH > clock_rise + period_ns - EDGE_CLEARANCE)
      fail("no room for the pulse between two clk_core edges");
    #(fall - clock_rise);
    core_rst_n = 1'b0;
    #(PULSE_WIDTH);
    core_rst_n = 1'b1;
    pulses++;
  endtask

  // One trial
  // An event streams with CTRL.run set, and the pulse falls a given number of cycles after its last beat. The
  // stream port must stay closed and the output quiet until run is set again, and the next event must then give
  // exactly the model's records.
  task automatic trial(int offset);
    apb_write(ADDRESS_CTRL, 32'd1);
    send_event();
    while (cycle < last_beat_cycle + offset)
      @(posedge clk_core);
    pulse();
    repeat (QUIET_CYCLES) begin
      @(negedge clk_core);
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready high after a core reset %0d cycles after the last beat, before run", offset));
    end
    apb_write(ADDRESS_CTRL, 32'd1);
    send_event();
    wait_drained();
    events_checked++;
  endtask

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail("no end within the watchdog");
  end

  // Run
  initial begin
    bit [31:0] read_data;
    bit error;
    model = new();
    #1.0;
    reset_both(1'b1);
    apb_access(1'b0, ADDRESS_ID, 32'd0, read_data, error);
    if (error || read_data !== ID_VALUE)
      fail($sformatf("ID read %h", read_data));
    load_tables();
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
      trial(offset);
    if (records == 0)
      fail("no record came out");
    $display("%0d pulses with scan_mode high, %0d events checked after them, %0d records", pulses, events_checked,
             records);
    $display("BENCH PASS");
    $finish;
  end

endmodule
