// Short core resets against APB accesses waiting for their acknowledge, in scan mode and with scan_mode low
`timescale 1fs/1fs

module s13_tb;

  localparam bit [15:0] ADDRESS_ID = 16'h0000;
  localparam bit [15:0] ADDRESS_STATUS = 16'h0008;
  localparam bit [15:0] ADDRESS_THRESHOLD = 16'h000C;
  localparam bit [15:0] PEDESTAL_BASE = 16'h1000;
  localparam bit [31:0] ID_VALUE = 32'h5348_5201;
  localparam bit [31:0] STATUS_IDLE = 32'h0000_0001;
  localparam bit [31:0] THRESHOLD_RESET = 32'h0000_0C0C;
  localparam bit [31:0] THRESHOLD_FIELDS = 32'h0000_3F3F;
  localparam longint PCLK_PERIOD = 40_000_000;
  localparam int SERVED_WAITS_LOW = 2;
  localparam int SERVED_WAITS_HIGH = 8;
  localparam int FIRST_WAITS_HIGH = 10;
  localparam int HANG_WAITS = 40;

  // Pedestal words 384 to 391 are unused by the datapath
  localparam int SPARE_WORDS = 8;
  localparam int SPARE_FIRST = 384;

  // Sweep
  // A pulse falls in one of the pclk periods from the setup edge of an access on, at FALL_STEPS points of that
  // period. FALL_SKEW keeps every fall and rise off the edges of both clocks, so no edge sees a reset in doubt.
  localparam int INTERVALS = 6;
  localparam int FALL_STEPS = 160;
  localparam longint FALL_SKEW = 111;
  localparam int WIDTHS = 10;
  localparam int KINDS = 6;

  typedef enum int { READ_ID, WRITE_THRESHOLD, READ_STATUS, WRITE_PEDESTAL, READ_THRESHOLD, READ_PEDESTAL } kind_t;

  // Clocks and resets
  real period_ns = 8.51;
  longint period = 8_510_000;
  longint first_edge;
  longint pclk_phase = 3_333_333;
  longint widths [WIDTHS];
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_mode = 1'b0;

  // Ports
  logic [7:0] scan_out;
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

  shr dut (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .s_axis_tdata  (16'd0),
    .s_axis_tuser  (3'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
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

  // Results, per mode (0 with scan_mode low, 1 in scan mode)
  int pulses [2] = '{0, 0};
  int pulses_between_edges [2] = '{0, 0};
  int pulses_across_core [2] = '{0, 0};
  int pulses_waiting [2] = '{0, 0};
  int s13_cases [2] = '{0, 0};
  int accesses [2] = '{0, 0};
  int ends [2] = '{0, 0};
  int refusals [2] = '{0, 0};
  int hangs [2] = '{0, 0};
  int values_checked [2] = '{0, 0};
  int follow_ups [2] = '{0, 0};
  int waits_high [2] = '{0, 0};
  int served_waits_low [2] = '{99, 99};
  int served_waits_high [2] = '{0, 0};
  int mode_failures [2] = '{0, 0};
  int failed_trials [2] = '{0, 0};
  int failed_waiting [2] = '{0, 0};
  int failed_between_edges [2] = '{0, 0};
  int sixth_edge_starts [2] = '{0, 0};
  int recoveries = 0;
  int failures = 0;
  longint first_failure_time = -1;
  string first_failure = "";
  int mode = 0;
  string pulse_text = "";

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

  // xorshift32
  int unsigned random_state = 32'h2545_F491;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      period = 16 * longint'(period_ns * 1.0e6 / 16.0);
    first_edge = period / 2;
    #(first_edge);
    forever begin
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

  function automatic longint pclk_edge_after(longint t);
    return pclk_phase + ((t - pclk_phase) / PCLK_PERIOD + 1) * PCLK_PERIOD;
  endfunction

  function automatic longint core_edge_after(longint t);
    return first_edge + ((t - first_edge) / period + 1) * period;
  endfunction

  // APB master
  // Driven at the falling edge of pclk. PREADY is sampled 10 ns before each rising edge, and wait states are
  // counted from the first edge at which PENABLE is high, so an access refused there has one. An access that
  // waits more than HANG_WAITS edges is taken back by the master and counted as hung.
  logic waiting = 1'b0;
  longint access_edge;

  task automatic apb_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error, output int waits, output bit hung);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    access_edge = $time + PCLK_PERIOD / 2;
    waiting = 1'b1;
    waits = 0;
    hung = 1'b0;
    forever begin
      #(PCLK_PERIOD / 4);
      if (apb_pready)
        break;
      @(negedge pclk);
      waits++;
      if (waits > HANG_WAITS) begin
        hung = 1'b1;
        break;
      end
    end
    waiting = 1'b0;
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // Access outside any reset, which must be served
  task automatic apb_served(bit write, bit [15:0] address, bit [31:0] data, int waits_limit,
                            output bit [31:0] read_data, output bit okay);
    bit error;
    bit hung;
    int waits;
    @(negedge pclk);
    apb_access(write, address, data, read_data, error, waits, hung);
    accesses[mode]++;
    follow_ups[mode]++;
    okay = 1'b0;
    if (hung)
      fail($sformatf("%s at %h hangs", access_name(write), address));
    else if (error)
      fail($sformatf("%s at %h refused after %0d wait states", access_name(write), address, waits));
    else if (waits < SERVED_WAITS_LOW || waits > waits_limit)
      fail($sformatf("%s at %h served with %0d wait states", access_name(write), address, waits));
    else
      okay = 1'b1;
    if (!hung)
      ends[mode]++;
    if (okay) begin
      served_waits_low[mode] = waits < served_waits_low[mode] ? waits : served_waits_low[mode];
      served_waits_high[mode] = waits > served_waits_high[mode] ? waits : served_waits_high[mode];
    end
  endtask

  task automatic read_expect(bit [15:0] address, bit [31:0] expected, int waits_limit);
    bit [31:0] read_data;
    bit okay;
    apb_served(1'b0, address, 32'd0, waits_limit, read_data, okay);
    if (okay) begin
      values_checked[mode]++;
      if (read_data !== expected)
        fail($sformatf("read %h at %h, expected %h", read_data, address, expected));
    end
  endtask

  // Item models
  bit [31:0] threshold_value;
  bit [31:0] pedestal_value [SPARE_WORDS];

  function automatic bit [15:0] pedestal_address(int word);
    return PEDESTAL_BASE + 16'(4 * (SPARE_FIRST + word));
  endfunction

  // Power-on reset of both domains and the items loaded
  task automatic power_on(bit scan);
    bit [31:0] read_data;
    bit okay;
    scan_mode = scan;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #1_234_000;
    core_rst_n = 1'b1;
    #41_300_000;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);

    read_expect(ADDRESS_ID, ID_VALUE, FIRST_WAITS_HIGH);
    for (int k = 0; k < 3; k++)
      read_expect(ADDRESS_ID, ID_VALUE, SERVED_WAITS_HIGH);
    read_expect(ADDRESS_STATUS, STATUS_IDLE, SERVED_WAITS_HIGH);
    read_expect(ADDRESS_THRESHOLD, THRESHOLD_RESET, SERVED_WAITS_HIGH);
    threshold_value = THRESHOLD_RESET;
    for (int word = 0; word < SPARE_WORDS; word++) begin
      pedestal_value[word] = random_word();
      apb_served(1'b1, pedestal_address(word), pedestal_value[word], SERVED_WAITS_HIGH, read_data, okay);
      read_expect(pedestal_address(word), pedestal_value[word], SERVED_WAITS_HIGH);
    end
  endtask

  // Recovery after a failed trial
  // Both resets are held low for three pclk periods, so that the slave and the core start afresh and the
  // following trials are judged on their own. The trial's pedestal word must then hold its old value or the
  // one written in the trial.
  task automatic recover(int word, bit [31:0] written);
    bit [31:0] read_data;
    bit okay;
    recoveries++;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #1_234_000;
    core_rst_n = 1'b1;
    #41_300_000;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
    apb_served(1'b0, ADDRESS_ID, 32'd0, FIRST_WAITS_HIGH, read_data, okay);
    if (!okay || read_data !== ID_VALUE)
      $fatal(1, "S13 FAIL: no access served after a full reset of both domains");
    threshold_value = THRESHOLD_RESET;
    apb_served(1'b0, pedestal_address(word), 32'd0, SERVED_WAITS_HIGH, read_data, okay);
    if (okay && read_data !== pedestal_value[word] && read_data !== written)
      fail($sformatf("pedestal word at %h reads %h after a full reset, expected %h", pedestal_address(word),
                     read_data, pedestal_value[word]));
    if (okay)
      pedestal_value[word] = read_data;
  endtask

  function automatic void count_failed_trial(bit waited, bit between_edges);
    failed_trials[mode]++;
    if (waited)
      failed_waiting[mode]++;
    if (between_edges)
      failed_between_edges[mode]++;
  endfunction

  // One trial
  // An access starts, and a core reset pulse falls at a point of the period INTERVAL after its setup edge. The
  // access must end within the served bound, PSLVERR or not, and a read that ends normally must return the right
  // value. From the sixth pclk edge after the release on, an ID read and a read of the item must be served.
  task automatic trial(kind_t kind, int word, int interval, int fall_step, longint width);
    bit write;
    bit [15:0] address;
    bit [31:0] data;
    bit [31:0] old_value;
    bit [31:0] read_data;
    bit error;
    bit hung;
    int waits;
    longint setup_edge;
    longint fall;
    longint rise;
    longint sixth_edge;
    bit between_edges;
    bit across_core;
    bit full_reset;
    bit waited;
    bit okay;
    int failures_before;

    failures_before = failures;
    write = kind == WRITE_THRESHOLD || kind == WRITE_PEDESTAL;
    case (kind)
      READ_ID:         address = ADDRESS_ID;
      READ_STATUS:     address = ADDRESS_STATUS;
      WRITE_THRESHOLD,
      READ_THRESHOLD:  address = ADDRESS_THRESHOLD;
      default:         address = pedestal_address(word);
    endcase
    old_value = (kind == WRITE_PEDESTAL || kind == READ_PEDESTAL) ? pedestal_value[word] : threshold_value;
    data = 32'd0;
    if (kind == WRITE_THRESHOLD) begin
      do
        data = random_word() & THRESHOLD_FIELDS;
      while (data == threshold_value || data == THRESHOLD_RESET);
    end else if (kind == WRITE_PEDESTAL) begin
      do
        data = random_word();
      while (data == pedestal_value[word]);
    end

    @(negedge pclk);
    setup_edge = $time + PCLK_PERIOD / 2;
    fall = setup_edge + interval * PCLK_PERIOD + fall_step * (PCLK_PERIOD / FALL_STEPS) + FALL_SKEW;
    rise = fall + width;
    between_edges = pclk_edge_after(fall) > rise;
    across_core = core_edge_after(fall) < rise;
    full_reset = width >= 2 * period;
    pulse_text = $sformatf(" (scan_mode %0d, pulse of %0.3f ns falling %0.3f ns after the setup edge)", mode,
                           real'(width) / 1.0e6, real'(fall - setup_edge) / 1.0e6);
    pulses[mode]++;
    if (between_edges)
      pulses_between_edges[mode]++;
    if (across_core)
      pulses_across_core[mode]++;

    fork
      apb_access(write, address, data, read_data, error, waits, hung);
      begin
        #(fall - $time);
        core_rst_n = 1'b0;
        waited = waiting;
        if (waiting) begin
          pulses_waiting[mode]++;
          if (between_edges)
            s13_cases[mode]++;
        end
        #(width);
        core_rst_n = 1'b1;
      end
    join
    accesses[mode]++;

    // The access met by the pulse
    if (hung) begin
      hangs[mode]++;
      fail($sformatf("%s at %h never ends", access_name(write), address));
    end else begin
      ends[mode]++;
      if (error)
        refusals[mode]++;
      if (waits > waits_high[mode])
        waits_high[mode] = waits;
      if (waits > SERVED_WAITS_HIGH)
        fail($sformatf("%s at %h ends after %0d wait states", access_name(write), address, waits));
      if (!write) begin
        values_checked[mode]++;
        if (error && read_data !== 32'd0)
          fail($sformatf("refused read at %h returned %h", address, read_data));
        if (!error) begin
          case (kind)
            READ_ID:
              if (read_data !== ID_VALUE)
                fail($sformatf("ID read ended normally with %h", read_data));
            READ_STATUS:
              if (read_data !== STATUS_IDLE)
                fail($sformatf("STATUS read ended normally with %h", read_data));
            READ_THRESHOLD:
              if (read_data !== threshold_value && read_data !== THRESHOLD_RESET)
                fail($sformatf("THRESHOLD read ended normally with %h, expected %h or the reset value", read_data,
                               threshold_value));
            default:
              if (read_data !== pedestal_value[word])
                fail($sformatf("pedestal read at %h ended normally with %h, expected %h", address, read_data,
                               pedestal_value[word]));
          endcase
        end
      end
    end

    // Access phase of the first follow-up at the sixth pclk edge after the release, or later
    // The wait ends a quarter period before the falling edge at which the setup phase is driven.
    sixth_edge = pclk_edge_after(rise) + 5 * PCLK_PERIOD;
    if ($time < sixth_edge - 7 * PCLK_PERIOD / 4)
      #(sixth_edge - 7 * PCLK_PERIOD / 4 - $time);
    if (hung) begin
      count_failed_trial(waited, between_edges);
      recover(word, kind == WRITE_PEDESTAL ? data : pedestal_value[word]);
      pulse_text = "";
      return;
    end
    apb_served(1'b0, ADDRESS_ID, 32'd0, SERVED_WAITS_HIGH, read_data, okay);
    if (access_edge == sixth_edge)
      sixth_edge_starts[mode]++;
    if (okay && read_data !== ID_VALUE)
      fail($sformatf("ID read after the release returned %h", read_data));

    // The item read back
    // A write that ends normally has taken effect, and a full reset then clears a setting. A refused write changes
    // nothing, but a pulse shorter than two clk_core cycles may leave a setting as it was.
    if (kind == READ_ID || kind == READ_STATUS) begin
      read_expect(ADDRESS_STATUS, STATUS_IDLE, SERVED_WAITS_HIGH);
    end else begin
      apb_served(1'b0, address, 32'd0, SERVED_WAITS_HIGH, read_data, okay);
      if (okay) begin
        values_checked[mode]++;
        if (kind == WRITE_THRESHOLD) begin
          if (!error && read_data !== data && read_data !== THRESHOLD_RESET)
            fail($sformatf("THRESHOLD reads %h after a write of %h that ended normally", read_data, data));
          if (error && full_reset && read_data !== THRESHOLD_RESET)
            fail($sformatf("THRESHOLD reads %h after a refused write of %h and a full reset", read_data, data));
          if (error && !full_reset && read_data !== data && read_data !== old_value
              && read_data !== THRESHOLD_RESET)
            fail($sformatf("THRESHOLD reads %h after a refused write of %h over %h", read_data, data, old_value));
        end else if (kind == READ_THRESHOLD) begin
          if (read_data !== old_value && read_data !== THRESHOLD_RESET)
            fail($sformatf("THRESHOLD reads %h, expected %h or the reset value", read_data, old_value));
        end else if (kind == WRITE_PEDESTAL) begin
          if (!error && read_data !== data)
            fail($sformatf("pedestal word at %h reads %h after a write of %h that ended normally", address,
                           read_data, data));
          if (error && read_data !== data && read_data !== old_value)
            fail($sformatf("pedestal word at %h reads %h after a refused write of %h over %h", address, read_data,
                           data, old_value));
        end else if (read_data !== old_value) begin
          fail($sformatf("pedestal word at %h reads %h, expected %h", address, read_data, old_value));
        end
        if (kind == WRITE_PEDESTAL || kind == READ_PEDESTAL)
          pedestal_value[word] = read_data;
        else
          threshold_value = read_data;
      end
    end

    if (failures != failures_before) begin
      count_failed_trial(waited, between_edges);
      recover(word, kind == WRITE_PEDESTAL ? data : pedestal_value[word]);
    end
    pulse_text = "";
  endtask

  // Sweep of one mode
  task automatic sweep(bit scan);
    int count;
    mode = scan;
    power_on(scan);
    count = 0;
    for (int w = 0; w < WIDTHS; w++) begin
      for (int interval = 0; interval < INTERVALS; interval++) begin
        for (int fall_step = 0; fall_step < FALL_STEPS; fall_step++) begin
          trial(kind_t'(count % KINDS), (count / KINDS) % SPARE_WORDS, interval, fall_step, widths[w]);
          count++;
        end
      end
    end
  endtask

  // Run
  initial begin
    #1;
    widths = '{20_000, 500_000, 2_000_000, 5_000_000, (9 * period / 10) / 1000 * 1000,
               (3 * period / 2) / 1000 * 1000, (5 * period / 2) / 1000 * 1000, 30_000_000, 39_500_000, 39_900_000};
    #1_000_000;

    sweep(1'b0);
    sweep(1'b1);

    $display("clk_core period %0.6f ns, pclk period %0.3f ns, falls in steps of %0.3f ns", real'(period) / 1.0e6,
             real'(PCLK_PERIOD) / 1.0e6, real'(PCLK_PERIOD / FALL_STEPS) / 1.0e6);
    for (int m = 1; m >= 0; m--) begin
      $display("resets with scan_mode %0d: %0d pulses, %0d between two pclk edges, %0d across a clk_core edge, %0d during a wait for PREADY, %0d of them between two pclk edges",
               m, pulses[m], pulses_between_edges[m], pulses_across_core[m], pulses_waiting[m], s13_cases[m]);
      $display("checks with scan_mode %0d: %0d accesses, %0d ended (%0d refused), %0d hung, %0d values, %0d failures",
               m, accesses[m], ends[m], refusals[m], hangs[m], values_checked[m], mode_failures[m]);
      $display("failed trials with scan_mode %0d: %0d, %0d with an access waiting at the fall, %0d with the pulse between two pclk edges",
               m, failed_trials[m], failed_waiting[m], failed_between_edges[m]);
      $display("wait states with scan_mode %0d: at most %0d met by a pulse, %0d to %0d served outside a reset (%0d accesses, %0d at the sixth pclk edge after a release)",
               m, waits_high[m], served_waits_low[m], served_waits_high[m], follow_ups[m], sixth_edge_starts[m]);
    end
    if (recoveries != 0)
      $display("recoveries by a full reset of both domains: %0d", recoveries);
    if (failures == 0) begin
      $display("S13 PASS");
      $finish;
    end else begin
      $display("failures: %0d, the first at %0.3f ns", failures, real'(first_failure_time) / 1.0e6);
      $display("S13 FAIL: %s", first_failure);
      $fatal(1);
    end
  end

endmodule
