// Core resets swept across table writes and traffic, with every SRAM macro's inputs watched
`timescale 1fs/1fs

module s12_tb;

  localparam int STRIPS = 384;
  localparam int BEATS = 2304;
  localparam bit [15:0] ADDRESS_ID = 16'h0000;
  localparam bit [15:0] ADDRESS_CTRL = 16'h0004;
  localparam bit [15:0] PEDESTAL_BASE = 16'h1000;
  localparam bit [15:0] TEMPLATE_BASE = 16'h8000;
  localparam bit [31:0] ID_VALUE = 32'h5348_5201;
  localparam longint PCLK_PERIOD = 40_000_000;
  localparam int APB_TIMEOUT = 100;

  // Sweep
  localparam int FRACTIONS = 16;
  localparam int FIRST_CYCLE = -4;
  localparam int LAST_CYCLE = 2;
  localparam int TABLE_PASSES = 2;
  localparam int TRAFFIC_POINTS = 5;
  localparam int TRAFFIC_EVENTS = 3;
  localparam int TRAFFIC_CYCLES [TRAFFIC_POINTS] = '{400, BEATS + 150, BEATS + 1000, BEATS + 1900, 2 * BEATS + 600};

  // Clocks and resets
  // pclk starts at an offset of no whole number of 10 ps, so its edges never meet those of clk_core and the
  // edge at which the core first sees a request is never in doubt.
  real period_ns = 8.51;
  longint period = 8_510_000;
  longint step;
  longint first_edge;
  longint pclk_phase = 3_333_333;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic presetn = 1'b1;
  longint reset_fall = -1;
  longint reset_rise = -1;
  logic reset_at_edge = 1'b0;
  logic reset_at_previous_edge = 1'b0;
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
  logic m_axis_tready = 1'b1;
  logic [15:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] scan_out;

  // Results
  int table_resets = 0;
  int traffic_resets = 0;
  int read_backs = 0;
  int failures = 0;
  longint first_failure_time = -1;
  string first_failure = "";
  int records = 0;
  int trailers = 0;
  int register_waits_low = 99;
  int register_waits_high = 0;
  int write_waits_low = 99;
  int write_waits_high = 0;
  int read_waits_low = 99;
  int read_waits_high = 0;
  longint predicted_write_edge = -1;
  bit first_beat_taken = 1'b0;

  shr dut (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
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

  task automatic fail(string reason);
    failures++;
    if (failures <= 5)
      $display("%0.3f ns: %s", real'($time) / 1.0e6, reason);
    if (first_failure_time < 0) begin
      first_failure_time = $time;
      first_failure = reason;
    end
  endtask

  // xorshift32
  int unsigned random_state = 32'h2545_F491;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Clocks
  // The reset port is judged low at an edge when it fell before that time step and had not risen by it.
  function automatic bit port_low_at(longint t);
    return reset_fall >= 0 && reset_fall < t && (reset_rise < reset_fall || reset_rise > t);
  endfunction

  function automatic longint edge_after(longint t);
    return first_edge + ((t - first_edge) / period + 1) * period;
  endfunction

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      period = 16 * longint'(period_ns * 1.0e6 / 16.0);
    step = period / FRACTIONS;
    first_edge = period / 2;
    #(first_edge);
    forever begin
      reset_at_previous_edge = reset_at_edge;
      reset_at_edge = port_low_at($time);
      clk_core = 1'b1;
      #(period / 2);
      clk_core = 1'b0;
      #(period - period / 2);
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

  // Core reset at a given time, held three clk_core cycles with the clock running
  task automatic core_reset_at(longint at);
    if (at > $time)
      #(at - $time);
    reset_fall = $time;
    core_rst_n = 1'b0;
    #(3 * period);
    reset_rise = $time;
    core_rst_n = 1'b1;
  endtask

  // The core loads a table request three edges after its synchronizer first samples the request, and the
  // macro writes at the next edge
  always @(posedge dut.apb_request)
    predicted_write_edge = edge_after($time) + 4 * period;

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
    read_backs++;
    if (error)
      fail($sformatf("APB read at %h refused", address));
    else if (read_data !== expected)
      fail($sformatf("read %h at %h, expected %h", read_data, address, expected));
  endtask

  // Tables
  function automatic bit [31:0] pedestal_word(int strip);
    return {1'b0, 13'(strip), 8'd4, 10'(200 + (strip * 37) % 64)};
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
    for (int strip = 0; strip < STRIPS; strip++)
      apb_write_okay(PEDESTAL_BASE + 16'(4 * strip), pedestal_word(strip));
    for (int memory = 0; memory < 4; memory++) begin
      for (int j = 0; j < 16; j++) begin
        word = template_word(memory, j);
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

  // Table write with a core reset
  // Words 384 to 511 of the pedestal table and template sets 1 to 15 are used, so the traffic's tables stay
  // as loaded. The word is first written and read without a reset, which also checks the predicted edge.
  task automatic table_trial(int trial, int cycle, int fraction);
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
    if (last_write_time(kind) != predicted_write_edge)
      fail($sformatf("write at %h not at the predicted edge", address));
    write_waits_low = waits < write_waits_low ? waits : write_waits_low;
    write_waits_high = waits > write_waits_high ? waits : write_waits_high;
    repeat (4) @(posedge pclk);
    apb_access(1'b0, address, 32'd0, read_data, error, waits);
    read_backs++;
    if (error || read_data !== old_value)
      fail($sformatf("read %h at %h before the reset, expected %h", read_data, address, old_value));
    read_waits_low = waits < read_waits_low ? waits : read_waits_low;
    read_waits_high = waits > read_waits_high ? waits : read_waits_high;

    // Write with the reset
    repeat (4) @(posedge pclk);
    start = $time;
    fork
      apb_access(1'b1, address, new_value, read_data, write_error, waits);
      begin
        @(posedge dut.apb_request);
        write_edge = edge_after($time) + 4 * period;
        core_reset_at(write_edge + cycle * period + fraction * step);
        table_resets++;
      end
    join
    if (last_write_time(kind) > start && last_write_time(kind) != write_edge)
      fail($sformatf("write at %h not at the predicted edge", address));

    // After the release, the word holds the old or the new value, and the new one if the write was acknowledged
    repeat (8) @(posedge pclk);
    apb_access(1'b0, address, 32'd0, read_data, error, waits);
    read_backs++;
    if (error)
      fail($sformatf("read at %h refused after the reset", address));
    else if (!write_error && read_data !== new_value)
      fail($sformatf("acknowledged write of %h at %h lost at a reset %0d cycles and %0d/%0d after the write edge",
                     new_value, address, cycle, fraction, FRACTIONS));
    else if (read_data !== old_value && read_data !== new_value)
      fail($sformatf("read %h at %h after a reset, neither the old %h nor the new %h", read_data, address,
                     old_value, new_value));
  endtask

  // Stream
  // Strips 5 and 6 of every 12 carry a pulse that passes zero suppression, 64 hits in 32 clusters per event.
  function automatic bit [9:0] beat_adc(int n);
    int pulse [6] = '{0, 40, 100, 80, 50, 20};
    int strip;
    int adc;
    strip = n % STRIPS;
    adc = 200 + (strip * 37) % 64;
    if (strip % 12 == 5 || strip % 12 == 6)
      adc += pulse[n / STRIPS];
    return 10'(adc);
  endfunction

  task automatic drive_beat(int n);
    int beat;
    beat = n % BEATS;
    s_axis_tdata = {6'd0, beat_adc(beat)};
    s_axis_tuser = {beat == 0, 2'((beat % STRIPS) / 128)};
    s_axis_tlast = beat == BEATS - 1;
    s_axis_tvalid = 1'b1;
  endtask

  // Beats are driven at the falling edge of clk_core, until the events are in or the core reset falls
  task automatic stream(int events);
    int n;
    bit taken;
    n = 0;
    @(negedge clk_core);
    drive_beat(0);
    while (n < events * BEATS) begin
      taken = s_axis_tvalid && s_axis_tready;
      @(negedge clk_core);
      if (!core_rst_n)
        break;
      if (taken) begin
        first_beat_taken = 1'b1;
        n++;
        if (n < events * BEATS)
          drive_beat(n);
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  always @(negedge clk_core) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (m_axis_tlast)
        trailers++;
      else
        records++;
    end
  end

  // Traffic with a core reset
  task automatic traffic_trial(int point, int fraction);
    apb_write_okay(ADDRESS_CTRL, 32'd1);
    first_beat_taken = 1'b0;
    fork
      stream(TRAFFIC_EVENTS);
      begin
        wait (first_beat_taken);
        repeat (TRAFFIC_CYCLES[point] + 3 * fraction) @(posedge clk_core);
        core_reset_at($time + fraction * step);
        traffic_resets++;
      end
    join
    repeat (8) @(posedge pclk);
  endtask

  task automatic take_first(int count, longint at, string what, inout string reason);
    failures += count;
    if (count != 0 && (first_failure_time < 0 || at < first_failure_time)) begin
      first_failure_time = at;
      reason = what;
    end
  endtask

  // Run
  initial begin
    bit [31:0] read_data;
    bit error;
    int waits;
    int trial;
    int writes;
    int reads;
    int changes;
    string reason;

    // Power-on reset of both domains
    #1_000_000;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    #(10 * period);
    core_rst_n = 1'b1;
    #41_300_000;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
    armed = 1'b1;

    // Register access for the wait states
    for (int k = 0; k < 4; k++) begin
      repeat (4) @(posedge pclk);
      apb_access(1'b0, ADDRESS_ID, 32'd0, read_data, error, waits);
      if (error || read_data !== ID_VALUE)
        fail($sformatf("ID read %h", read_data));
      register_waits_low = waits < register_waits_low ? waits : register_waits_low;
      register_waits_high = waits > register_waits_high ? waits : register_waits_high;
    end

    load_tables();

    // Resets around table writes
    trial = 0;
    for (int pass = 0; pass < TABLE_PASSES; pass++) begin
      for (int cycle = FIRST_CYCLE; cycle <= LAST_CYCLE; cycle++) begin
        for (int fraction = 0; fraction < FRACTIONS; fraction++) begin
          table_trial(trial, cycle, fraction);
          trial++;
        end
      end
    end

    // Resets in traffic
    for (int point = 0; point < TRAFFIC_POINTS; point++)
      for (int fraction = 0; fraction < FRACTIONS; fraction++)
        traffic_trial(point, fraction);

    check_tables();
    armed = 1'b0;

    // Every macro written and read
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
    if (u_watch_ped_table_low.writes == 0 || u_watch_ped_table_low.reads == 0)
      fail("u_ped_table.u_macro_low never written or never read");
    if (u_watch_ped_table_high.writes == 0 || u_watch_ped_table_high.reads == 0)
      fail("u_ped_table.u_macro_high never written or never read");
    if (u_watch_ct_bank0_low.writes == 0 || u_watch_ct_bank0_low.reads == 0)
      fail("u_ct_bank0.u_macro_low never written or never read");
    if (u_watch_ct_bank0_high.writes == 0 || u_watch_ct_bank0_high.reads == 0)
      fail("u_ct_bank0.u_macro_high never written or never read");
    if (u_watch_ct_bank1_low.writes == 0 || u_watch_ct_bank1_low.reads == 0)
      fail("u_ct_bank1.u_macro_low never written or never read");
    if (u_watch_ct_bank1_high.writes == 0 || u_watch_ct_bank1_high.reads == 0)
      fail("u_ct_bank1.u_macro_high never written or never read");
    if (u_watch_template0.writes == 0 || u_watch_template0.reads == 0)
      fail("u_template0 never written or never read");
    if (u_watch_template1.writes == 0 || u_watch_template1.reads == 0)
      fail("u_template1 never written or never read");
    if (u_watch_template2.writes == 0 || u_watch_template2.reads == 0)
      fail("u_template2 never written or never read");
    if (u_watch_template3.writes == 0 || u_watch_template3.reads == 0)
      fail("u_template3 never written or never read");
`else
    writes = u_watch_ped_table.writes + u_watch_ct_bank0.writes + u_watch_ct_bank1.writes + u_watch_template0.writes
             + u_watch_template1.writes + u_watch_template2.writes + u_watch_template3.writes;
    reads = u_watch_ped_table.reads + u_watch_ct_bank0.reads + u_watch_ct_bank1.reads + u_watch_template0.reads
            + u_watch_template1.reads + u_watch_template2.reads + u_watch_template3.reads;
    changes = u_watch_ped_table.changes + u_watch_ct_bank0.changes + u_watch_ct_bank1.changes
              + u_watch_template0.changes + u_watch_template1.changes + u_watch_template2.changes
              + u_watch_template3.changes;
    if (u_watch_ped_table.writes == 0 || u_watch_ped_table.reads == 0)
      fail("u_ped_table never written or never read");
    if (u_watch_ct_bank0.writes == 0 || u_watch_ct_bank0.reads == 0)
      fail("u_ct_bank0 never written or never read");
    if (u_watch_ct_bank1.writes == 0 || u_watch_ct_bank1.reads == 0)
      fail("u_ct_bank1 never written or never read");
    if (u_watch_template0.writes == 0 || u_watch_template0.reads == 0)
      fail("u_template0 never written or never read");
    if (u_watch_template1.writes == 0 || u_watch_template1.reads == 0)
      fail("u_template1 never written or never read");
    if (u_watch_template2.writes == 0 || u_watch_template2.reads == 0)
      fail("u_template2 never written or never read");
    if (u_watch_template3.writes == 0 || u_watch_template3.reads == 0)
      fail("u_template3 never written or never read");
`endif
    if (records == 0)
      fail("no cluster record left the block");

    // First failure of the harness and the watches
    reason = first_failure;
`ifdef SHR_MEMORY_PAIRS
    take_first(u_watch_ped_table_low.failures, u_watch_ped_table_low.first_failure_time,
               u_watch_ped_table_low.first_failure, reason);
    take_first(u_watch_ped_table_high.failures, u_watch_ped_table_high.first_failure_time,
               u_watch_ped_table_high.first_failure, reason);
    take_first(u_watch_ct_bank0_low.failures, u_watch_ct_bank0_low.first_failure_time,
               u_watch_ct_bank0_low.first_failure, reason);
    take_first(u_watch_ct_bank0_high.failures, u_watch_ct_bank0_high.first_failure_time,
               u_watch_ct_bank0_high.first_failure, reason);
    take_first(u_watch_ct_bank1_low.failures, u_watch_ct_bank1_low.first_failure_time,
               u_watch_ct_bank1_low.first_failure, reason);
    take_first(u_watch_ct_bank1_high.failures, u_watch_ct_bank1_high.first_failure_time,
               u_watch_ct_bank1_high.first_failure, reason);
    take_first(u_watch_template0.failures, u_watch_template0.first_failure_time, u_watch_template0.first_failure, reason);
    take_first(u_watch_template1.failures, u_watch_template1.first_failure_time, u_watch_template1.first_failure, reason);
    take_first(u_watch_template2.failures, u_watch_template2.first_failure_time, u_watch_template2.first_failure, reason);
    take_first(u_watch_template3.failures, u_watch_template3.first_failure_time, u_watch_template3.first_failure, reason);
`else
    take_first(u_watch_ped_table.failures, u_watch_ped_table.first_failure_time, u_watch_ped_table.first_failure, reason);
    take_first(u_watch_ct_bank0.failures, u_watch_ct_bank0.first_failure_time, u_watch_ct_bank0.first_failure, reason);
    take_first(u_watch_ct_bank1.failures, u_watch_ct_bank1.first_failure_time, u_watch_ct_bank1.first_failure, reason);
    take_first(u_watch_template0.failures, u_watch_template0.first_failure_time, u_watch_template0.first_failure, reason);
    take_first(u_watch_template1.failures, u_watch_template1.first_failure_time, u_watch_template1.first_failure, reason);
    take_first(u_watch_template2.failures, u_watch_template2.first_failure_time, u_watch_template2.first_failure, reason);
    take_first(u_watch_template3.failures, u_watch_template3.first_failure_time, u_watch_template3.first_failure, reason);
`endif

    // Summary
    $display("clk_core period %0.6f ns, resets in steps of %0.6f ns", real'(period) / 1.0e6, real'(step) / 1.0e6);
    $display("resets placed: %0d around table writes, %0d in traffic", table_resets, traffic_resets);
`ifdef SHR_MEMORY_PAIRS
    $display("checks made on 10 macros: %0d pin changes, %0d macro writes, %0d macro reads, %0d read-backs", changes,
             writes, reads, read_backs);
`else
    $display("checks made: %0d pin changes, %0d macro writes, %0d macro reads, %0d read-backs", changes, writes,
             reads, read_backs);
`endif
    $display("traffic: %0d cluster records, %0d trailers", records, trailers);
    $display("wait states without a reset: register read %0d to %0d, table write %0d to %0d, table read %0d to %0d",
             register_waits_low, register_waits_high, write_waits_low, write_waits_high, read_waits_low,
             read_waits_high);
    if (failures == 0) begin
      $display("S12 PASS");
      $finish;
    end else begin
      $display("failures: %0d, the first at %0.3f ns", failures, real'(first_failure_time) / 1.0e6);
      $display("S12 FAIL: %s", reason);
      $fatal(1);
    end
  end

endmodule
