// Core reset runts that clear only the core's own reset synchronizer, against APB accesses
`timescale 1fs/1fs

module s15_tb;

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
  // A reset falls in one of the pclk periods from the setup edge of an access on, at FALL_STEPS points of that
  // period. FALL_SKEW keeps every fall and rise off the edges of both clocks, so no edge sees a reset in doubt.
  localparam int INTERVALS = 6;
  localparam int FALL_STEPS = 200;
  localparam longint FALL_SKEW = 111;
  localparam int WIDTHS = 5;
  localparam int KINDS = 6;

  // The forced synchronizer flops are let go this long after the first clk_core edge that follows the runt
  localparam longint LET_GO_DELAY = 1_000;

  typedef enum int { READ_ID, WRITE_THRESHOLD, READ_STATUS, WRITE_PEDESTAL, READ_THRESHOLD, READ_PEDESTAL } kind_t;

  // Reset kinds: a runt on the core's synchronizer alone, or a pulse on the port as a control
  localparam int RUNT = 0;
  localparam int PORT = 1;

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
    .scan_mode     (1'b0),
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

  // Results, per reset kind
  int pulses [2] = '{0, 0};
  int pulses_across_core [2] = '{0, 0};
  int pulses_waiting [2] = '{0, 0};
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
  int sixth_edge_starts [2] = '{0, 0};
  int recoveries = 0;
  int failures = 0;
  longint first_failure_time = -1;
  string first_failure = "";
  int mode = RUNT;
  string pulse_text = "";

  function automatic string mode_name(int kind);
    if (kind == RUNT)
      return "a runt on the core synchronizer";
    return "a pulse on core_rst_n";
  endfunction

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

  // Runt
  // The runt clears both flops of the core's reset synchronizer and nothing else, with core_rst_n held high. A
  // flop cleared this way keeps 0 until its next clock edge, where the first stage loads 1 and the second stage
  // loads the first's 0. The simulator may give a released flop its unforced value back at once, so the force
  // is held to just past that edge and changed to what the flops then hold before it is released.
  task automatic runt(longint width);
    force dut.u_core_reset_sync.sync_stage1 = 1'b0;
    force dut.u_core_reset_sync.sync_stage2 = 1'b0;
    #(width);
    #(core_edge_after($time) + LET_GO_DELAY - $time);
    force dut.u_core_reset_sync.sync_stage1 = 1'b1;
    release dut.u_core_reset_sync.sync_stage1;
    release dut.u_core_reset_sync.sync_stage2;
  endtask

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

  // Full reset of both domains
  task automatic reset_both();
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
  endtask

  // Power-on reset of both domains and the items loaded
  task automatic power_on();
    bit [31:0] read_data;
    bit okay;
    reset_both();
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
    reset_both();
    apb_served(1'b0, ADDRESS_ID, 32'd0, FIRST_WAITS_HIGH, read_data, okay);
    if (!okay || read_data !== ID_VALUE)
      $fatal(1, "S15 FAIL: no access served after a full reset of both domains");
    threshold_value = THRESHOLD_RESET;
    apb_served(1'b0, pedestal_address(word), 32'd0, SERVED_WAITS_HIGH, read_data, okay);
    if (okay && read_data !== pedestal_value[word] && read_data !== written)
      fail($sformatf("pedestal word at %h reads %h after a full reset, expected %h", pedestal_address(word),
                     read_data, pedestal_value[word]));
    if (okay)
      pedestal_value[word] = read_data;
  endtask

  // One trial
  // An access starts, and a core reset falls at a point of the period INTERVAL after its setup edge. The access
  // must end within the served bound, PSLVERR or not, and a read that ends normally must return the right value.
  // With scan_mode low every reset of either kind clears the whole core through its synchronizer, so a setting
  // reads its reset value afterwards unless a write of it ended normally. From the sixth pclk edge after the
  // release on, an ID read and a read of the item must be served. The release is the rise of core_rst_n for a
  // pulse, and for a runt the edge at which the synchronizer's second stage loads 1 again.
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
    longint release_time;
    longint sixth_edge;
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
    if (mode == RUNT)
      release_time = core_edge_after(fall + width) + period;
    else
      release_time = fall + width;
    pulse_text = $sformatf(" (%s of %0.3f ns falling %0.3f ns after the setup edge)", mode_name(mode),
                           real'(width) / 1.0e6, real'(fall - setup_edge) / 1.0e6);
    pulses[mode]++;
    if (core_edge_after(fall) < fall + width)
      pulses_across_core[mode]++;

    fork
      apb_access(write, address, data, read_data, error, waits, hung);
      begin
        #(fall - $time);
        waited = waiting;
        if (waiting)
          pulses_waiting[mode]++;
        if (mode == RUNT) begin
          runt(width);
        end else begin
          core_rst_n = 1'b0;
          #(width);
          core_rst_n = 1'b1;
        end
      end
    join
    accesses[mode]++;

    // The access met by the reset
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
    sixth_edge = pclk_edge_after(release_time) + 5 * PCLK_PERIOD;
    if ($time < sixth_edge - 7 * PCLK_PERIOD / 4)
      #(sixth_edge - 7 * PCLK_PERIOD / 4 - $time);
    if (hung) begin
      failed_trials[mode]++;
      if (waited)
        failed_waiting[mode]++;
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
    if (kind == READ_ID || kind == READ_STATUS) begin
      read_expect(ADDRESS_STATUS, STATUS_IDLE, SERVED_WAITS_HIGH);
    end else begin
      apb_served(1'b0, address, 32'd0, SERVED_WAITS_HIGH, read_data, okay);
      if (okay) begin
        values_checked[mode]++;
        if (kind == WRITE_THRESHOLD) begin
          if (!error && read_data !== data && read_data !== THRESHOLD_RESET)
            fail($sformatf("THRESHOLD reads %h after a write of %h that ended normally", read_data, data));
          if (error && read_data !== THRESHOLD_RESET)
            fail($sformatf("THRESHOLD reads %h after a refused write of %h and a core reset", read_data, data));
        end else if (kind == READ_THRESHOLD) begin
          if (read_data !== THRESHOLD_RESET)
            fail($sformatf("THRESHOLD reads %h after a core reset, expected the reset value", read_data));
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
      failed_trials[mode]++;
      if (waited)
        failed_waiting[mode]++;
      recover(word, kind == WRITE_PEDESTAL ? data : pedestal_value[word]);
    end
    pulse_text = "";
  endtask

  // Sweep of one reset kind
  task automatic sweep(int kind);
    int count;
    mode = kind;
    power_on();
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
    widths = '{20_000, 500_000, 2_000_000, 5_000_000, (9 * period / 10) / 1000 * 1000};
    #1_000_000;

    sweep(RUNT);
    sweep(PORT);

    $display("clk_core period %0.6f ns, pclk period %0.3f ns, falls in steps of %0.3f ns, scan_mode 0",
             real'(period) / 1.0e6, real'(PCLK_PERIOD) / 1.0e6, real'(PCLK_PERIOD / FALL_STEPS) / 1.0e6);
    for (int m = RUNT; m <= PORT; m++) begin
      $display("resets by %s: %0d, %0d across a clk_core edge, %0d during a wait for PREADY",
               mode_name(m), pulses[m], pulses_across_core[m], pulses_waiting[m]);
      $display("checks with %s: %0d accesses, %0d ended (%0d refused), %0d hung, %0d values, %0d failures",
               mode_name(m), accesses[m], ends[m], refusals[m], hangs[m], values_checked[m], mode_failures[m]);
      $display("failed trials with %s: %0d, %0d with an access waiting at the fall", mode_name(m),
               failed_trials[m], failed_waiting[m]);
      $display("wait states with %s: at most %0d met by a reset, %0d to %0d served outside a reset (%0d accesses, %0d at the sixth pclk edge after a release)",
               mode_name(m), waits_high[m], served_waits_low[m], served_waits_high[m], follow_ups[m],
               sixth_edge_starts[m]);
    end
    if (recoveries != 0)
      $display("recoveries by a full reset of both domains: %0d", recoveries);
    if (failures == 0) begin
      $display("S15 PASS");
      $finish;
    end else begin
      $display("failures: %0d, the first at %0.3f ns", failures, real'(first_failure_time) / 1.0e6);
      $display("S15 FAIL: %s", first_failure);
      $fatal(1);
    end
  end

endmodule
