// Core reset pulses shorter than a clk_core cycle in scan mode, across traffic and table writes
`timescale 1fs/1fs

module s16_tb;
  import shr_model_pkg::*;

  localparam bit [15:0] ADDRESS_ID = 16'h0000;
  localparam bit [15:0] ADDRESS_CTRL = 16'h0004;
  localparam bit [15:0] PEDESTAL_BASE = 16'h1000;
  localparam bit [15:0] TEMPLATE_BASE = 16'h8000;
  localparam bit [31:0] ID_VALUE = 32'h5348_5201;
  localparam longint PCLK_PERIOD = 40_000_000;
  localparam int APB_TIMEOUT = 100;

  // Sweep
  // Pulses fall at FRACTIONS points of the clk_core period, PULSE_SKEW after them, and are moved off the edges of
  // both clocks, so no edge sees a reset in doubt.
  localparam int FRACTIONS = 16;
  localparam longint PULSE_SKEW = 111;
  localparam longint EDGE_CLEARANCE = 200;
  localparam int FIRST_CYCLE = -4;
  localparam int LAST_CYCLE = 2;
  localparam int TABLE_PASSES = 2;
  localparam int TRAFFIC_POINTS = 7;
  localparam int TRAFFIC_EVENTS = 2;
  localparam int CHECKED_EVENTS = 2;
  localparam int TRAFFIC_CYCLES [TRAFFIC_POINTS] = '{400, BEATS + 150, BEATS + 1000, BEATS + 1900, 2 * BEATS + 60,
                                                     2 * BEATS + 800, 2 * BEATS + 3000};
  localparam int WIDTHS = 3;
  localparam int STALL_LIMIT = 3 * BEATS;
  localparam int DRAIN_LIMIT = 4 * BEATS;
  localparam longint WATCHDOG = 64'd100_000_000_000_000;

  // Clocks and resets
  // pclk starts at an offset of no whole number of 10 ps, so its edges never meet those of clk_core.
  real period_ns = 8.51;
  longint period = 8_510_000;
  longint step;
  longint first_edge;
  longint pclk_phase = 3_333_333;
  longint widths [WIDTHS];
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_mode = 1'b0;
  logic armed = 1'b0;

  // Ports
  logic [15:0] s_axis_tdata = '0;
  logic [2:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic [15:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] scan_out;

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

  // Reset at each clk_core edge
  // A pulse shorter than a cycle can fall and rise between two edges. The core then counts as in reset at the
  // first edge after it, and every macro access at the edge after that one is out of turn, because the flops
  // behind the macros are cleared at that first edge.
  logic reset_since_edge = 1'b0;
  logic reset_at_edge = 1'b0;
  logic reset_at_previous_edge = 1'b0;

  always @(negedge core_rst_n)
    reset_since_edge = 1'b1;

  // Macro watches
  // The pedestal table and both banks hold a pair of macros each under SHR_MEMORY_PAIRS, and each macro
  // has its own watch.
`ifdef SHR_MEMORY_PAIRS
  s12_macro_watch #(.NAME("u_ped_table.u_macro_low"), .ADDRESS_BITS(8), .DATA_BITS(32)) u_watch_ped_table_low (
    .armed                  (armed),
    .period                 (period),
    .first_edge             (first_edge),
    .reset_at_previous_edge (reset_at_previous_edge),
    .macro_clk              (dut.u_ped_table.u_macro_low.A_CLK),
    .gate_enable            (dut.u_ped_table.u_clock_gate_low.enable),
    .memory_enable          (dut.u_ped_table.u_macro_low.A_MEN),
    .write_enable           (dut.u_ped_table.u_macro_low.A_WEN),
    .read_enable            (dut.u_ped_table.u_macro_low.A_REN),
    .address                (dut.u_ped_table.u_macro_low.A_ADDR),
    .write_data             (dut.u_ped_table.u_macro_low.A_DIN),
    .write_mask             (dut.u_ped_table.u_macro_low.A_BM)
  );

  s12_macro_watch #(.NAME("u_ped_table.u_macro_high"), .ADDRESS_BITS(8), .DATA_BITS(32)) u_watch_ped_table_high (
    .armed                  (armed),
    .period                 (period),
    .first_edge             (first_edge),
    .reset_at_previous_edge (reset_at_previous_edge),
    .macro_clk              (dut.u_ped_table.u_macro_high.A_CLK),
    .gate_enable            (dut.u_ped_table.u_clock_gate_high.enable),
    .memory_enable          (dut.u_ped_table.u_macro_high.A_MEN),
    .write_enable           (dut.u_ped_table.u_macro_high.A_WEN),
    .read_enable            (dut.u_ped_table.u_macro_high.A_REN),
    .address                (dut.u_ped_table.u_macro_high.A_ADDR),
    .write_data             (dut.u_ped_table.u_macro_high.A_DIN),
    .write_mask             (dut.u_ped_table.u_macro_high.A_BM)
  );

  s12_macro_watch #(.NAME("u_ct_bank0.u_macro_low"), .ADDRESS_BITS(8), .DATA_BITS(64)) u_watch_ct_bank0_low (
    .armed                  (armed),
    .period                 (period),
    .first_edge             (first_edge),
    .reset_at_previous_edge (reset_at_previous_edge),
    .macro_clk              (dut.u_ct_bank0.u_macro_low.A_CLK),
    .gate_enable            (dut.u_ct_bank0.u_clock_gate_low.enable),
    .memory_enable          (dut.u_ct_bank0.u_macro_low.A_MEN),
    .write_enable           (dut.u_ct_bank0.u_macro_low.A_WEN),
    .read_enable            (dut.u_ct_bank0.u_macro_low.A_REN),
    .address                (dut.u_ct_bank0.u_macro_low.A_ADDR),
    .write_data             (dut.u_ct_bank0.u_macro_low.A_DIN),
    .write_mask             (dut.u_ct_bank0.u_macro_low.A_BM)
  );

  s12_macro_watch #(.NAME("u_ct_bank0.u_macro_high"), .ADDRESS_BITS(8), .DATA_BITS(64)) u_watch_ct_bank0_high (
    .armed                  (armed),
    .period                 (period),
    .first_edge             (first_edge),
    .reset_at_previous_edge (reset_at_previous_edge),
    .macro_clk              (dut.u_ct_bank0.u_macro_high.A_CLK),
    .gate_enable            (dut.u_ct_bank0.u_clock_gate_high.enable),
    .memory_enable          (dut.u_ct_bank0.u_macro_high.A_MEN),
    .write_enable           (dut.u_ct_bank0.u_macro_high.A_WEN),
    .read_enable            (dut.u_ct_bank0.u_macro_high.A_REN),
    .address                (dut.u_ct_bank0.u_macro_high.A_ADDR),
    .write_data             (dut.u_ct_bank0.u_macro_high.A_DIN),
    .write_mask             (dut.u_ct_bank0.u_macro_high.A_BM)
  );

  s12_macro_watch #(.NAME("u_ct_bank1.u_macro_low"), .ADDRESS_BITS(8), .DATA_BITS(64)) u_watch_ct_bank1_low (
    .armed                  (armed),
    .period                 (period),
    .first_edge             (first_edge),
    .reset_at_previous_edge (reset_at_previous_edge),
    .macro_clk              (dut.u_ct_bank1.u_macro_low.A_CLK),
    .gate_enable            (dut.u_ct_bank1.u_clock_gate_low.enable),
    .memory_enable          (dut.u_ct_bank1.u_macro_low.A_MEN),
    .write_enable           (dut.u_ct_bank1.u_macro_low.A_WEN),
    .read_enable            (dut.u_ct_bank1.u_macro_low.A_REN),
    .address                (dut.u_ct_bank1.u_macro_low.A_ADDR),
    .write_data             (dut.u_ct_bank1.u_macro_low.A_DIN),
    .write_mask             (dut.u_ct_bank1.u_macro_low.A_BM)
  );

  s12_macro_watch #(.NAME("u_ct_bank1.u_macro_high"), .ADDRESS_BITS(8), .DATA_BITS(64)) u_watch_ct_bank1_high (
    .armed                  (armed),
    .period                 (period),
    .first_edge             (first_edge),
    .reset_at_previous_edge (reset_at_previous_edge),
    .macro_clk              (dut.u_ct_bank1.u_macro_high.A_CLK),
    .gate_enable            (dut.u_ct_bank1.u_clock_gate_high.enable),
    .memory_enable          (dut.u_ct_bank1.u_macro_high.A_MEN),
    .write_enable           (dut.u_ct_bank1.u_macro_high.A_WEN),
    .read_enable            (dut.u_ct_bank1.u_macro_high.A_REN),
    .address                (dut.u_ct_bank1.u_macro_high.A_ADDR),
    .write_data             (dut.u_ct_bank1.u_macro_high.A_DIN),
    .write_mask             (dut.u_ct_bank1.u_macro_high.A_BM)
  );
`else
  s12_macro_watch #(.NAME("u_ped_table"), .ADDRESS_BITS(9), .DATA_BITS(32)) u_watch_ped_table (
    .armed                  (armed),
    .period                 (period),
    .first_edge             (first_edge),
    .reset_at_previous_edge (reset_at_previous_edge),
    .macro_clk              (dut.u_ped_table.u_macro.A_CLK),
    .gate_enable            (dut.u_ped_table.u_clock_gate.enable),
    .memory_enable          (dut.u_ped_table.u_macro.A_MEN),
    .write_enable           (dut.u_ped_table.u_macro.A_WEN),
    .read_enable            (dut.u_ped_table.u_macro.A_REN),
    .address                (dut.u_ped_table.u_macro.A_ADDR),
    .write_data             (dut.u_ped_table.u_macro.A_DIN),
    .write_mask             (dut.u_ped_table.u_macro.A_BM)
  );

  s12_macro_watch #(.NAME("u_ct_bank0"), .ADDRESS_BITS(9), .DATA_BITS(64)) u_watch_ct_bank0 (
    .armed                  (armed),
    .period                 (period),
    .first_edge             (first_edge),
    .reset_at_previous_edge (reset_at_previous_edge),
    .macro_clk              (dut.u_ct_bank0.u_macro.A_CLK),
    .gate_enable            (dut.u_ct_bank0.u_clock_gate.enable),
    .memory_enable          (dut.u_ct_bank0.u_macro.A_MEN),
    .write_enable           (dut.u_ct_bank0.u_macro.A_WEN),
    .read_enable            (dut.u_ct_bank0.u_macro.A_REN),
    .address                (dut.u_ct_bank0.u_macro.A_ADDR),
    .write_data             (dut.u_ct_bank0.u_macro.A_DIN),
    .write_mask             (dut.u_ct_bank0.u_macro.A_BM)
  );

  s12_macro_watch #(.NAME("u_ct_bank1"), .ADDRESS_BITS(9), .DATA_BITS(64)) u_watch_ct_bank1 (
    .armed                  (armed),
    .period                 (period),
    .first_edge             (first_edge),
    .reset_at_previous_edge (reset_at_previous_edge),
    .macro_clk              (dut.u_ct_bank1.u_macro.A_CLK),
    .gate_enable            (dut.u_ct_bank1.u_clock_gate.enable),
    .memory_enable          (dut.u_ct_bank1.u_macro.A_MEN),
    .write_enable           (dut.u_ct_bank1.u_macro.A_WEN),
    .read_enable            (dut.u_ct_bank1.u_macro.A_REN),
    .address                (dut.u_ct_bank1.u_macro.A_ADDR),
    .write_data             (dut.u_ct_bank1.u_macro.A_DIN),
    .write_mask             (dut.u_ct_bank1.u_macro.A_BM)
  );
`endif

  s12_macro_watch #(.NAME("u_template0"), .ADDRESS_BITS(8), .DATA_BITS(48)) u_watch_template0 (
    .armed                  (armed),
    .period                 (period),
    .first_edge             (first_edge),
    .reset_at_previous_edge (reset_at_previous_edge),
    .macro_clk              (dut.u_template0.u_macro.A_CLK),
    .gate_enable            (dut.u_template0.u_clock_gate.enable),
    .memory_enable          (dut.u_template0.u_macro.A_MEN),
    .write_enable           (dut.u_template0.u_macro.A_WEN),
    .read_enable            (dut.u_template0.u_macro.A_REN),
    .address                (dut.u_template0.u_macro.A_ADDR),
    .write_data             (dut.u_template0.u_macro.A_DIN),
    .write_mask             (dut.u_template0.u_macro.A_BM)
  );

  s12_macro_watch #(.NAME("u_template1"), .ADDRESS_BITS(8), .DATA_BITS(48)) u_watch_template1 (
    .armed                  (armed),
    .period                 (period),
    .first_edge             (first_edge),
    .reset_at_previous_edge (reset_at_previous_edge),
    .macro_clk              (dut.u_template1.u_macro.A_CLK),
    .gate_enable            (dut.u_template1.u_clock_gate.enable),
    .memory_enable          (dut.u_template1.u_macro.A_MEN),
    .write_enable           (dut.u_template1.u_macro.A_WEN),
    .read_enable            (dut.u_template1.u_macro.A_REN),
    .address                (dut.u_template1.u_macro.A_ADDR),
    .write_data             (dut.u_template1.u_macro.A_DIN),
    .write_mask             (dut.u_template1.u_macro.A_BM)
  );

  s12_macro_watch #(.NAME("u_template2"), .ADDRESS_BITS(8), .DATA_BITS(48)) u_watch_template2 (
    .armed                  (armed),
    .period                 (period),
    .first_edge             (first_edge),
    .reset_at_previous_edge (reset_at_previous_edge),
    .macro_clk              (dut.u_template2.u_macro.A_CLK),
    .gate_enable            (dut.u_template2.u_clock_gate.enable),
    .memory_enable          (dut.u_template2.u_macro.A_MEN),
    .write_enable           (dut.u_template2.u_macro.A_WEN),
    .read_enable            (dut.u_template2.u_macro.A_REN),
    .address                (dut.u_template2.u_macro.A_ADDR),
    .write_data             (dut.u_template2.u_macro.A_DIN),
    .write_mask             (dut.u_template2.u_macro.A_BM)
  );

  s12_macro_watch #(.NAME("u_template3"), .ADDRESS_BITS(8), .DATA_BITS(48)) u_watch_template3 (
    .armed                  (armed),
    .period                 (period),
    .first_edge             (first_edge),
    .reset_at_previous_edge (reset_at_previous_edge),
    .macro_clk              (dut.u_template3.u_macro.A_CLK),
    .gate_enable            (dut.u_template3.u_clock_gate.enable),
    .memory_enable          (dut.u_template3.u_macro.A_MEN),
    .write_enable           (dut.u_template3.u_macro.A_WEN),
    .read_enable            (dut.u_template3.u_macro.A_REN),
    .address                (dut.u_template3.u_macro.A_ADDR),
    .write_data             (dut.u_template3.u_macro.A_DIN),
    .write_mask             (dut.u_template3.u_macro.A_BM)
  );

  // Results, per mode (0 with scan_mode low, 1 in scan mode)
  int table_resets [2] = '{0, 0};
  int traffic_resets [2] = '{0, 0};
  int read_backs [2] = '{0, 0};
  int events_judged [2] = '{0, 0};
  int events_after_reset [2] = '{0, 0};
  int wrong_events [2] = '{0, 0};
  int wrong_after_reset [2] = '{0, 0};
  int lost_events [2] = '{0, 0};
  int stray_records [2] = '{0, 0};
  int records [2] = '{0, 0};
  int read_while_full [2] = '{0, 0};
  int late_reads [2] = '{0, 0};
  int failed_trials [2] = '{0, 0};
  int mode_failures [2] = '{0, 0};
  int watch_failures_before = 0;
  int failures = 0;
  longint first_failure_time = -1;
  string first_failure = "";
  int mode = 1;
  string pulse_text = "";
  bit assertions_off = 1'b0;

  task automatic fail(string reason);
    failures++;
    mode_failures[mode]++;
    if (failures <= 10)
      $display("%0.3f ns: %s%s", real'($time) / 1.0e6, reason, pulse_text);
    if (first_failure_time < 0) begin
      first_failure_time = $time;
      first_failure = {reason, pulse_text};
    end
  endtask

  function automatic int watch_failures();
`ifdef SHR_MEMORY_PAIRS
    return u_watch_ped_table_low.failures + u_watch_ped_table_high.failures + u_watch_ct_bank0_low.failures
           + u_watch_ct_bank0_high.failures + u_watch_ct_bank1_low.failures + u_watch_ct_bank1_high.failures
           + u_watch_template0.failures + u_watch_template1.failures + u_watch_template2.failures
           + u_watch_template3.failures;
`else
    return u_watch_ped_table.failures + u_watch_ct_bank0.failures + u_watch_ct_bank1.failures
           + u_watch_template0.failures + u_watch_template1.failures + u_watch_template2.failures
           + u_watch_template3.failures;
`endif
  endfunction

  function automatic int total_failures();
    return failures + watch_failures();
  endfunction

  // xorshift32
  int unsigned random_state = 32'h2545_F491;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      period = 16 * longint'(period_ns * 1.0e6 / 16.0);
    step = period / FRACTIONS;
    first_edge = period / 2;
    #(first_edge - 1);
    forever begin
      before_edge();
      #1;
      reset_at_previous_edge = reset_at_edge;
      reset_at_edge = reset_since_edge || !core_rst_n;
      reset_since_edge = 1'b0;
      clk_core = 1'b1;
      #(period / 2);
      clk_core = 1'b0;
      #(period - period / 2 - 1);
    end
  end

  initial begin
    #(pclk_phase);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  end

  function automatic longint edge_after(longint t);
    return first_edge + ((t - first_edge) / period + 1) * period;
  endfunction

  function automatic bit near_edge(longint t);
    longint core_phase;
    longint pclk_offset;
    core_phase = (t - first_edge) % period;
    pclk_offset = (t - pclk_phase) % (PCLK_PERIOD / 2);
    return core_phase < EDGE_CLEARANCE || core_phase > period - EDGE_CLEARANCE
           || pclk_offset < EDGE_CLEARANCE || pclk_offset > PCLK_PERIOD / 2 - EDGE_CLEARANCE;
  endfunction

  // Bank reads out of turn
  // The corner-turn reader's bank_read_while_full rule is judged here 1 fs before each clk_core edge, on the
  // values that its assertions sample at that edge, when the reader's clock gate will pass it. An edge with a
  // core reset since the one before is left out, because a read there was started before the reset and may
  // complete. Once the run has failed, the RTL's own assertions are switched off, because they would stop the
  // simulation at their first failure and leave the rest of the sweep uncounted.
  task automatic before_edge();
    if (armed && !reset_since_edge && core_rst_n && dut.rst_n === 1'b1
        && dut.u_gate_ct_read.u_gate.enable === 1'b1) begin
      if (dut.u_ct_read.bank0_read_select === 1'b1 && dut.u_ct_read.bank_owned[0] !== 1'b1) begin
        read_while_full[mode]++;
        fail("bank_read_while_full: bank 0 read select high while the reader does not own the bank");
      end
      if (dut.u_ct_read.bank1_read_select === 1'b1 && dut.u_ct_read.bank_owned[1] !== 1'b1) begin
        read_while_full[mode]++;
        fail("bank_read_while_full: bank 1 read select high while the reader does not own the bank");
      end
    end
    if (!assertions_off && total_failures() != 0) begin
      $assertoff;
      assertions_off = 1'b1;
      $display("%0.3f ns: the RTL's assertions are switched off after the first failure", real'($time) / 1.0e6);
    end
  endtask

  // Macro reads at the edge after a reset edge
  task automatic check_read(string name, logic memory_enable, logic write_enable);
    if (armed && reset_at_previous_edge && memory_enable === 1'b1 && write_enable !== 1'b1) begin
      late_reads[mode]++;
      fail($sformatf("%s: read at an edge after one with a core reset", name));
    end
  endtask

`ifdef SHR_MEMORY_PAIRS
  always @(posedge dut.u_ped_table.u_macro_low.A_CLK)
    check_read("u_ped_table.u_macro_low", dut.u_ped_table.u_macro_low.A_MEN, dut.u_ped_table.u_macro_low.A_WEN);
  always @(posedge dut.u_ped_table.u_macro_high.A_CLK)
    check_read("u_ped_table.u_macro_high", dut.u_ped_table.u_macro_high.A_MEN, dut.u_ped_table.u_macro_high.A_WEN);
  always @(posedge dut.u_ct_bank0.u_macro_low.A_CLK)
    check_read("u_ct_bank0.u_macro_low", dut.u_ct_bank0.u_macro_low.A_MEN, dut.u_ct_bank0.u_macro_low.A_WEN);
  always @(posedge dut.u_ct_bank0.u_macro_high.A_CLK)
    check_read("u_ct_bank0.u_macro_high", dut.u_ct_bank0.u_macro_high.A_MEN, dut.u_ct_bank0.u_macro_high.A_WEN);
  always @(posedge dut.u_ct_bank1.u_macro_low.A_CLK)
    check_read("u_ct_bank1.u_macro_low", dut.u_ct_bank1.u_macro_low.A_MEN, dut.u_ct_bank1.u_macro_low.A_WEN);
  always @(posedge dut.u_ct_bank1.u_macro_high.A_CLK)
    check_read("u_ct_bank1.u_macro_high", dut.u_ct_bank1.u_macro_high.A_MEN, dut.u_ct_bank1.u_macro_high.A_WEN);
`else
  always @(posedge dut.u_ped_table.u_macro.A_CLK)
    check_read("u_ped_table", dut.u_ped_table.u_macro.A_MEN, dut.u_ped_table.u_macro.A_WEN);
  always @(posedge dut.u_ct_bank0.u_macro.A_CLK)
    check_read("u_ct_bank0", dut.u_ct_bank0.u_macro.A_MEN, dut.u_ct_bank0.u_macro.A_WEN);
  always @(posedge dut.u_ct_bank1.u_macro.A_CLK)
    check_read("u_ct_bank1", dut.u_ct_bank1.u_macro.A_MEN, dut.u_ct_bank1.u_macro.A_WEN);
`endif
  always @(posedge dut.u_template0.u_macro.A_CLK)
    check_read("u_template0", dut.u_template0.u_macro.A_MEN, dut.u_template0.u_macro.A_WEN);
  always @(posedge dut.u_template1.u_macro.A_CLK)
    check_read("u_template1", dut.u_template1.u_macro.A_MEN, dut.u_template1.u_macro.A_WEN);
  always @(posedge dut.u_template2.u_macro.A_CLK)
    check_read("u_template2", dut.u_template2.u_macro.A_MEN, dut.u_template2.u_macro.A_WEN);
  always @(posedge dut.u_template3.u_macro.A_CLK)
    check_read("u_template3", dut.u_template3.u_macro.A_MEN, dut.u_template3.u_macro.A_WEN);

  // Core reset pulse at a given time, moved off the clock edges
  task automatic pulse_at(longint at, longint width);
    longint fall;
    fall = at;
    while (near_edge(fall) || near_edge(fall + width))
      fall += 333;
    if (fall > $time)
      #(fall - $time);
    pulse_text = $sformatf(" (pulse of %0.3f ns, %0.3f ns after a clk_core edge, scan_mode %0d)",
                           real'(width) / 1.0e6, real'((fall - first_edge) % period) / 1.0e6, mode);
    core_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
  endtask

  // Full reset of both domains
  // scan_mode changes only while both resets are low, and both stay low for more than two cycles of their clocks
  // after it has changed.
  task automatic reset_both(bit scan);
    armed = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    scan_mode = scan;
    repeat (3) @(posedge pclk);
    #1_234_000;
    core_rst_n = 1'b1;
    #41_300_000;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
    armed = 1'b1;
  endtask

  // APB master
  // Driven at the falling edge of pclk, with PREADY sampled there, so nothing races the slave's flops.
  task automatic apb_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error, output int waits);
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
    waits++;
    if (!apb_pready)
      fail($sformatf("APB access to %h never completes", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write_okay(bit [15:0] address, bit [31:0] data);
    bit [31:0] read_data;
    bit error;
    int waits;
    apb_access(1'b1, address, data, read_data, error, waits);
    if (error)
      fail($sformatf("APB write of %h at %h refused", data, address));
  endtask

  task automatic apb_read_check(bit [15:0] address, bit [31:0] expected);
    bit [31:0] read_data;
    bit error;
    int waits;
    apb_access(1'b0, address, 32'd0, read_data, error, waits);
    read_backs[mode]++;
    if (error)
      fail($sformatf("APB read at %h refused", address));
    else if (read_data !== expected)
      fail($sformatf("read %h at %h, expected %h", read_data, address, expected));
  endtask

  // Tables
  // Seven strips are masked. Template set 0 serves the traffic, and sets 1 to 15 and pedestal words 384 to 511
  // serve the table trials.
  shr_model model;

  function automatic bit [31:0] pedestal_word(int strip);
    return {strip % 61 == 7, 13'(strip), 8'(3 + strip % 3), 10'(200 + (strip * 37) % 64)};
  endfunction

  function automatic bit [47:0] template_word(int memory, int word);
    int base [6] = '{10, 60, 90, 70, 40, 20};
    bit [47:0] value;
    for (int s = 0; s < 6; s++)
      value[8 * s +: 8] = 8'(base[s] - (4 * word + memory) % 16);
    return value;
  endfunction

  function automatic bit [15:0] template_address(int memory, int word, bit high);
    return TEMPLATE_BASE + 16'(memory << 12) + 16'(word << 3) + (high ? 16'd4 : 16'd0);
  endfunction

  task automatic load_tables();
    bit [47:0] word;
    for (int strip = 0; strip < STRIPS; strip++) begin
      model.pedestal_word[strip] = pedestal_word(strip);
      apb_write_okay(PEDESTAL_BASE + 16'(4 * strip), pedestal_word(strip));
    end
    for (int memory = 0; memory < 4; memory++) begin
      for (int j = 0; j < 16; j++) begin
        word = template_word(memory, j);
        model.template_word[memory][j] = word;
        apb_write_okay(template_address(memory, j, 1'b0), word[31:0]);
        apb_write_okay(template_address(memory, j, 1'b1), {16'd0, word[47:32]});
      end
    end
  endtask

  task automatic check_tables();
    bit [47:0] word;
    for (int strip = 0; strip < STRIPS; strip++)
      apb_read_check(PEDESTAL_BASE + 16'(4 * strip), pedestal_word(strip));
    for (int memory = 0; memory < 4; memory++) begin
      for (int j = 0; j < 16; j++) begin
        word = template_word(memory, j);
        apb_read_check(template_address(memory, j, 1'b0), word[31:0]);
        apb_read_check(template_address(memory, j, 1'b1), {16'd0, word[47:32]});
      end
    end
  endtask

  function automatic longint last_write_time(int kind);
    case (kind)
`ifdef SHR_MEMORY_PAIRS
      0:       return u_watch_ped_table_low.last_write_time > u_watch_ped_table_high.last_write_time
                      ? u_watch_ped_table_low.last_write_time : u_watch_ped_table_high.last_write_time;
`else
      0:       return u_watch_ped_table.last_write_time;
`endif
      1:       return u_watch_template0.last_write_time;
      2:       return u_watch_template1.last_write_time;
      3:       return u_watch_template2.last_write_time;
      default: return u_watch_template3.last_write_time;
    endcase
  endfunction

  // Table write with a core reset pulse
  // The word is first written and read without a reset. A write that ended normally must be in the word
  // afterwards, and any other leaves the old or the new value.
  task automatic table_trial(int trial, int cycle, int fraction, longint width);
    int kind;
    bit [15:0] address;
    bit [31:0] mask;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] read_data;
    bit error;
    bit write_error;
    int waits;
    longint start;
    longint write_edge;

    kind = trial % 5;
    if (kind == 0) begin
      address = PEDESTAL_BASE + 16'(4 * (STRIPS + trial % 128));
      mask = 32'hFFFF_FFFF;
    end else begin
      address = template_address(kind - 1, 16 + (7 * trial) % 240, 1'(trial / 5));
      mask = address[2] ? 32'h0000_FFFF : 32'hFFFF_FFFF;
    end
    old_value = random_word() & mask;
    new_value = (old_value ^ (random_word() | 32'd1)) & mask;

    // Write and read back without a reset
    repeat (4) @(posedge pclk);
    apb_access(1'b1, address, old_value, read_data, error, waits);
    if (error)
      fail($sformatf("APB write of %h at %h refused", old_value, address));
    repeat (4) @(posedge pclk);
    apb_access(1'b0, address, 32'd0, read_data, error, waits);
    read_backs[mode]++;
    if (error || read_data !== old_value)
      fail($sformatf("read %h at %h before the reset, expected %h", read_data, address, old_value));

    // Write with the pulse
    // The core loads a table write three edges after its synchronizer first samples the request, and the macro
    // writes at the next edge.
    repeat (4) @(posedge pclk);
    start = $time;
    fork
      apb_access(1'b1, address, new_value, read_data, write_error, waits);
      begin
        @(posedge dut.apb_request);
        write_edge = edge_after($time) + 4 * period;
        pulse_at(write_edge + cycle * period + fraction * step + PULSE_SKEW, width);
        table_resets[mode]++;
      end
    join
    if (last_write_time(kind) > start && last_write_time(kind) != write_edge)
      fail($sformatf("write at %h not at the predicted edge", address));

    repeat (8) @(posedge pclk);
    apb_access(1'b0, address, 32'd0, read_data, error, waits);
    read_backs[mode]++;
    if (error)
      fail($sformatf("read at %h refused after the reset", address));
    else if (!write_error && read_data !== new_value)
      fail($sformatf("acknowledged write of %h at %h lost at a pulse %0d cycles and %0d/%0d after the write edge",
                     new_value, address, cycle, fraction, FRACTIONS));
    else if (read_data !== old_value && read_data !== new_value)
      fail($sformatf("read %h at %h after a reset, neither the old %h nor the new %h", read_data, address,
                     old_value, new_value));
    pulse_text = "";
  endtask

  // Events
  // Each event carries 6 to 25 clusters of one to four strips on a common mode that differs per group and sample.
  localparam int PULSE_SHAPES = 3;
  localparam int PULSE [PULSE_SHAPES][SAMPLES] = '{'{0, 40, 100, 80, 50, 20}, '{5, 60, 100, 70, 40, 15},
                                                   '{0, 10, 60, 100, 70, 40}};

  bit [15:0] event_data [BEATS];
  bit [2:0] event_user [BEATS];
  bit event_last [BEATS];

  task automatic make_event();
    int height [STRIPS];
    int shape [STRIPS];
    int offset [12][SAMPLES];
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
        shape[first + k] = c % PULSE_SHAPES;
      end
    end
    for (int g = 0; g < 12; g++)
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
  // Records are judged a whole event at a time, at its trailer. A core reset loses every event in flight, its
  // records already received included, and restarts the tags.
  typedef struct {
    record_t records [$];
    bit after_reset;
  } expected_event_t;

  expected_event_t expected [$];
  record_t received [$];
  int core_resets = 0;
  int next_tag = 0;
  bit events_after_reset_flag = 1'b0;
  bit first_beat_taken = 1'b0;
  bit stream_done = 1'b0;
  longint last_fall = -1;

  function automatic string record_text(record_t record);
    return $sformatf("%h last %b (%s)", record.data, record.last, describe(record));
  endfunction

  task automatic judge_event();
    expected_event_t want;
    bit wrong;
    string difference;
    want = expected.pop_front();
    events_judged[mode]++;
    if (want.after_reset)
      events_after_reset[mode]++;
    wrong = received.size() != want.records.size();
    difference = $sformatf("%0d records, expected %0d", received.size(), want.records.size());
    foreach (received[k]) begin
      if (k < want.records.size() && received[k] !== want.records[k]) begin
        wrong = 1'b1;
        difference = $sformatf("record %0d is %s, expected %s", k, record_text(received[k]),
                               record_text(want.records[k]));
        break;
      end
    end
    received.delete();
    if (wrong) begin
      wrong_events[mode]++;
      if (want.after_reset)
        wrong_after_reset[mode]++;
      fail($sformatf("wrong event: %s", difference));
    end
  endtask

  task automatic take_record(record_t record);
    records[mode]++;
    if (expected.size() == 0) begin
      stray_records[mode]++;
      fail($sformatf("record %s with no event in flight", record_text(record)));
      return;
    end
    received.push_back(record);
    if (record.last)
      judge_event();
  endtask

  // Output sink
  // A record seen valid at a falling edge moves at the next rising edge unless a reset falls before it.
  bit candidate = 1'b0;
  record_t candidate_record;
  longint candidate_edge;

  always @(negedge clk_core) begin
    if (candidate && (last_fall <= candidate_edge - (period - period / 2) || last_fall > candidate_edge))
      take_record(candidate_record);
    candidate = armed && m_axis_tvalid === 1'b1;
    candidate_record = {m_axis_tlast, m_axis_tdata};
    candidate_edge = $time + (period - period / 2);
  end

  always @(negedge core_rst_n) begin
    if (candidate && candidate_edge < $time)
      take_record(candidate_record);
    candidate = 1'b0;
    last_fall = $time;
    core_resets++;
    lost_events[mode] += expected.size();
    expected.delete();
    received.delete();
    next_tag = 0;
  end

  // Input source
  // Beats are driven at the falling edge of clk_core. The model predicts an event's records when its first
  // beat is taken. A core reset ends the stream.
  task automatic drive_beat(int n);
    s_axis_tdata = event_data[n];
    s_axis_tuser = event_user[n];
    s_axis_tlast = event_last[n];
    s_axis_tvalid = 1'b1;
  endtask

  task automatic start_event();
    expected_event_t entry;
    for (int n = 0; n < BEATS; n++) begin
      model.beat_data[n] = event_data[n];
      model.beat_user[n] = event_user[n];
      model.beat_last[n] = event_last[n];
    end
    model.run(6'(next_tag));
    next_tag = (next_tag + 1) % 64;
    entry.records = model.records;
    entry.after_reset = events_after_reset_flag;
    expected.push_back(entry);
    first_beat_taken = 1'b1;
  endtask

  task automatic send_events(int count, output bit aborted);
    int resets;
    int n;
    int stall;
    bit taken;
    resets = core_resets;
    aborted = 1'b0;
    @(negedge clk_core);
    for (int e = 0; e < count && !aborted; e++) begin
      make_event();
      drive_beat(0);
      n = 0;
      stall = 0;
      while (n < BEATS) begin
        taken = s_axis_tvalid && s_axis_tready === 1'b1;
        @(negedge clk_core);
        if (core_resets != resets) begin
          aborted = 1'b1;
          break;
        end
        if (taken) begin
          if (n == 0)
            start_event();
          n++;
          stall = 0;
          if (n < BEATS)
            drive_beat(n);
        end else if (++stall > STALL_LIMIT) begin
          fail($sformatf("beat %0d of an event not taken in %0d cycles", n, STALL_LIMIT));
          aborted = 1'b1;
          break;
        end
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic wait_drained();
    int cycles;
    cycles = 0;
    while ((expected.size() != 0 || candidate) && cycles < DRAIN_LIMIT) begin
      @(negedge clk_core);
      cycles++;
    end
    if (expected.size() != 0) begin
      wrong_events[mode] += expected.size();
      foreach (expected[k])
        if (expected[k].after_reset)
          wrong_after_reset[mode]++;
      fail($sformatf("%0d events without a trailer %0d cycles after their last beat", expected.size(),
                     DRAIN_LIMIT));
    end
  endtask

  // Recovery after a failed trial
  // Both resets are held low for three pclk periods, so that the block starts afresh and the following trials
  // are judged on their own.
  task automatic recover();
    failed_trials[mode]++;
    s_axis_tvalid = 1'b0;
    reset_both(scan_mode);
    expected.delete();
    received.delete();
  endtask

  // Traffic with a core reset pulse
  // Events stream with CTRL.run set until the pulse, which falls at a cycle of the stream. The block is then
  // started again, and the events that follow must give exactly the model's records.
  task automatic traffic_trial(int point, int fraction, longint width);
    int failures_before;
    bit aborted;
    failures_before = total_failures();
    events_after_reset_flag = 1'b0;
    apb_write_okay(ADDRESS_CTRL, 32'd1);
    first_beat_taken = 1'b0;
    stream_done = 1'b0;
    fork
      begin
        send_events(TRAFFIC_EVENTS, aborted);
        stream_done = 1'b1;
      end
      begin
        wait (first_beat_taken || stream_done);
        if (first_beat_taken) begin
          repeat (TRAFFIC_CYCLES[point] + 3 * fraction) @(posedge clk_core);
          pulse_at($time + fraction * step + PULSE_SKEW, width);
          traffic_resets[mode]++;
        end
      end
    join
    repeat (8) @(posedge pclk);

    events_after_reset_flag = 1'b1;
    apb_write_okay(ADDRESS_CTRL, 32'd1);
    send_events(CHECKED_EVENTS, aborted);
    if (aborted)
      fail("events after the reset cut short");
    wait_drained();
    pulse_text = "";
    if (total_failures() != failures_before)
      recover();
  endtask

  // Sweep of one mode
  task automatic sweep(bit scan);
    bit [31:0] read_data;
    bit error;
    int waits;
    int trial;
    bit aborted;
    mode = scan;
    reset_both(scan);
    apb_access(1'b0, ADDRESS_ID, 32'd0, read_data, error, waits);
    if (error || read_data !== ID_VALUE)
      fail($sformatf("ID read %h", read_data));
    load_tables();

    // Pulses around table writes
    trial = 0;
    for (int pass = 0; pass < TABLE_PASSES; pass++) begin
      for (int cycle = FIRST_CYCLE; cycle <= LAST_CYCLE; cycle++) begin
        for (int fraction = 0; fraction < FRACTIONS; fraction++) begin
          table_trial(trial, cycle, fraction, widths[trial % WIDTHS]);
          trial++;
        end
      end
    end

    // Events on the tables after those trials
    events_after_reset_flag = 1'b1;
    apb_write_okay(ADDRESS_CTRL, 32'd1);
    send_events(CHECKED_EVENTS, aborted);
    wait_drained();

    // Pulses in traffic
    trial = 0;
    for (int point = 0; point < TRAFFIC_POINTS; point++) begin
      for (int fraction = 0; fraction < FRACTIONS; fraction++) begin
        traffic_trial(point, fraction, widths[trial % WIDTHS]);
        trial++;
      end
    end

    apb_write_okay(ADDRESS_CTRL, 32'd0);
    repeat (8) @(posedge pclk);
    check_tables();
    mode_failures[mode] += watch_failures() - watch_failures_before;
    watch_failures_before = watch_failures();
  endtask

  task automatic take_first(int count, longint at, string what, inout string reason, inout longint first_at);
    if (count != 0 && (first_at < 0 || at < first_at)) begin
      first_at = at;
      reason = what;
    end
  endtask

  // Watchdog
  initial begin
    #(WATCHDOG);
    $display("S16 FAIL: no end after %0.3f ms, first failure: %s", real'(WATCHDOG) / 1.0e12, first_failure);
    $fatal(1);
  end

  // Run
  initial begin
    string reason;
    longint first_at;
    int writes;
    int reads;
    int changes;
    model = new();
    #1;
    widths = '{2_000_000, 500_000, (8 * period / 10) / 1000 * 1000};
    #1_000_000;

    sweep(1'b1);
    sweep(1'b0);
    armed = 1'b0;

`ifdef SHR_MEMORY_PAIRS
    writes = u_watch_ped_table_low.writes + u_watch_ped_table_high.writes + u_watch_ct_bank0_low.writes
             + u_watch_ct_bank0_high.writes + u_watch_ct_bank1_low.writes + u_watch_ct_bank1_high.writes
             + u_watch_template0.writes + u_watch_template1.writes + u_watch_template2.writes
             + u_watch_template3.writes;
    reads = u_watch_ped_table_low.reads + u_watch_ped_table_high.reads + u_watch_ct_bank0_low.reads
            + u_watch_ct_bank0_high.reads + u_watch_ct_bank1_low.reads + u_watch_ct_bank1_high.reads
            + u_watch_template0.reads + u_watch_template1.reads + u_watch_template2.reads
            + u_watch_template3.reads;
    changes = u_watch_ped_table_low.changes + u_watch_ped_table_high.changes + u_watch_ct_bank0_low.changes
              + u_watch_ct_bank0_high.changes + u_watch_ct_bank1_low.changes + u_watch_ct_bank1_high.changes
              + u_watch_template0.changes + u_watch_template1.changes + u_watch_template2.changes
              + u_watch_template3.changes;
    if (u_watch_ct_bank0_low.reads == 0 || u_watch_ct_bank0_high.reads == 0 || u_watch_ct_bank1_low.reads == 0
        || u_watch_ct_bank1_high.reads == 0 || u_watch_template0.reads == 0)
      fail("a bank or template memory never read");
`else
    writes = u_watch_ped_table.writes + u_watch_ct_bank0.writes + u_watch_ct_bank1.writes + u_watch_template0.writes
             + u_watch_template1.writes + u_watch_template2.writes + u_watch_template3.writes;
    reads = u_watch_ped_table.reads + u_watch_ct_bank0.reads + u_watch_ct_bank1.reads + u_watch_template0.reads
            + u_watch_template1.reads + u_watch_template2.reads + u_watch_template3.reads;
    changes = u_watch_ped_table.changes + u_watch_ct_bank0.changes + u_watch_ct_bank1.changes
              + u_watch_template0.changes + u_watch_template1.changes + u_watch_template2.changes
              + u_watch_template3.changes;
    if (u_watch_ct_bank0.reads == 0 || u_watch_ct_bank1.reads == 0 || u_watch_template0.reads == 0)
      fail("a bank or template memory never read");

`endif
    // First failure of the bench and the watches
    reason = first_failure;
    first_at = first_failure_time;
`ifdef SHR_MEMORY_PAIRS
    take_first(u_watch_ped_table_low.failures, u_watch_ped_table_low.first_failure_time,
               u_watch_ped_table_low.first_failure, reason, first_at);
    take_first(u_watch_ped_table_high.failures, u_watch_ped_table_high.first_failure_time,
               u_watch_ped_table_high.first_failure, reason, first_at);
    take_first(u_watch_ct_bank0_low.failures, u_watch_ct_bank0_low.first_failure_time,
               u_watch_ct_bank0_low.first_failure, reason, first_at);
    take_first(u_watch_ct_bank0_high.failures, u_watch_ct_bank0_high.first_failure_time,
               u_watch_ct_bank0_high.first_failure, reason, first_at);
    take_first(u_watch_ct_bank1_low.failures, u_watch_ct_bank1_low.first_failure_time,
               u_watch_ct_bank1_low.first_failure, reason, first_at);
    take_first(u_watch_ct_bank1_high.failures, u_watch_ct_bank1_high.first_failure_time,
               u_watch_ct_bank1_high.first_failure, reason, first_at);
    take_first(u_watch_template0.failures, u_watch_template0.first_failure_time, u_watch_template0.first_failure,
               reason, first_at);
    take_first(u_watch_template1.failures, u_watch_template1.first_failure_time, u_watch_template1.first_failure,
               reason, first_at);
    take_first(u_watch_template2.failures, u_watch_template2.first_failure_time, u_watch_template2.first_failure,
               reason, first_at);
    take_first(u_watch_template3.failures, u_watch_template3.first_failure_time, u_watch_template3.first_failure,
               reason, first_at);
`else
    take_first(u_watch_ped_table.failures, u_watch_ped_table.first_failure_time, u_watch_ped_table.first_failure,
               reason, first_at);
    take_first(u_watch_ct_bank0.failures, u_watch_ct_bank0.first_failure_time, u_watch_ct_bank0.first_failure,
               reason, first_at);
    take_first(u_watch_ct_bank1.failures, u_watch_ct_bank1.first_failure_time, u_watch_ct_bank1.first_failure,
               reason, first_at);
    take_first(u_watch_template0.failures, u_watch_template0.first_failure_time, u_watch_template0.first_failure,
               reason, first_at);
    take_first(u_watch_template1.failures, u_watch_template1.first_failure_time, u_watch_template1.first_failure,
               reason, first_at);
    take_first(u_watch_template2.failures, u_watch_template2.first_failure_time, u_watch_template2.first_failure,
               reason, first_at);
    take_first(u_watch_template3.failures, u_watch_template3.first_failure_time, u_watch_template3.first_failure,
               reason, first_at);
`endif

    // Summary
    $display("clk_core period %0.6f ns, pulses of %0.3f, %0.3f and %0.3f ns in steps of %0.6f ns",
             real'(period) / 1.0e6, real'(widths[0]) / 1.0e6, real'(widths[1]) / 1.0e6, real'(widths[2]) / 1.0e6,
             real'(step) / 1.0e6);
    for (int m = 1; m >= 0; m--) begin
      $display("resets with scan_mode %0d: %0d around table writes, %0d in traffic", m, table_resets[m],
               traffic_resets[m]);
      $display("checks with scan_mode %0d: %0d events judged, %0d wrong; %0d after a reset, %0d wrong; %0d lost to resets; %0d stray records; %0d read-backs",
               m, events_judged[m], wrong_events[m], events_after_reset[m], wrong_after_reset[m], lost_events[m],
               stray_records[m], read_backs[m]);
      $display("macros with scan_mode %0d: %0d bank_read_while_full cases, %0d reads at an edge after a reset edge, %0d failed trials, %0d failures",
               m, read_while_full[m], late_reads[m], failed_trials[m], mode_failures[m]);
    end
`ifdef SHR_MEMORY_PAIRS
    $display("macro watches on 10 macros: %0d pin changes, %0d macro writes, %0d macro reads, %0d failures", changes,
             writes, reads, watch_failures());
`else
    $display("macro watches: %0d pin changes, %0d macro writes, %0d macro reads, %0d failures", changes, writes,
             reads, watch_failures());
`endif
    if (total_failures() == 0) begin
      $display("S16 PASS");
      $finish;
    end else begin
      $display("failures: %0d, the first at %0.3f ns", total_failures(), real'(first_at) / 1.0e6);
      $display("S16 FAIL: %s", reason);
      $fatal(1);
    end
  end

endmodule
