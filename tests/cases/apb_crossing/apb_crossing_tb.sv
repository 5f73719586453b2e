// Unit harness of the APB crossing, around the APB slave, the register file and a pedestal table stub
`timescale 1ps/1ps

module apb_crossing_tb;

  localparam longint PCLK_PERIOD = 40000;
  localparam longint CORE_PERIOD = 8510;
  localparam int SERVED_WAITS_LOW = 2;
  localparam int SERVED_WAITS_HIGH = 8;
  localparam int HANG_WAITS = 40;
  localparam bit [15:0] ADDRESS_ID = 16'h0000;
  localparam bit [15:0] ADDRESS_THRESHOLD = 16'h000C;
  localparam bit [15:0] PEDESTAL_BASE = 16'h1000;
  localparam bit [31:0] ID_VALUE = 32'h5348_5201;

  string test_name;
  int seed = 1;
  longint window = 0;
  longint run_length = 2_000_000_000;
  int errors = 0;

  // xorshift32, one per process
  class draw_source;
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

    function longint range(longint low, longint high);
      return low + longint'(word() % 32'(high - low + 1));
    endfunction
  endclass

  draw_source master_draws;
  draw_source reset_draws;

  // Clocks, resets and ports
  longint pclk_phase = 3700;
  longint core_phase = 0;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_mode = 1'b0;

  logic [15:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  logic rst_n;
  logic sync_rst_n;
  logic apb_request;
  logic [15:0] apb_address;
  logic [31:0] apb_write_data;
  logic apb_write;
  logic core_ack;
  logic [31:0] core_read_data;
  logic core_error;

  logic run;
  logic [5:0] zs_k;
  logic [5:0] cm_k;
  logic [5:0] window_low;
  logic [5:0] window_high;
  logic [11:0] template_set;
  logic counters_clear;
  logic ped_table_select;
  logic [3:0] template_table_select;
  logic table_write;
  logic [8:0] table_address;
  logic [47:0] table_write_data;
  logic [47:0] table_write_mask;
  logic [31:0] ped_read_data;

  // Design
  shr_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n),
    .rst_n_sync (sync_rst_n)
  );

  shr_apb u_apb (
    .pclk           (pclk),
    .presetn        (presetn),
    .core_rst_n     (rst_n),
    .scan_mode      (scan_mode),
    .apb_paddr      (paddr),
    .apb_psel       (psel),
    .apb_penable    (penable),
    .apb_pwrite     (pwrite),
    .apb_pwdata     (pwdata),
    .apb_prdata     (prdata),
    .apb_pready     (pready),
    .apb_pslverr    (pslverr),
    .apb_request    (apb_request),
    .apb_address    (apb_address),
    .apb_write_data (apb_write_data),
    .apb_write      (apb_write),
    .core_ack       (core_ack),
    .core_read_data (core_read_data),
    .core_error     (core_error)
  );

  shr_regs #(
    .UNITS (15)
  ) u_regs (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .sync_rst_n            (sync_rst_n),
    .apb_request           (apb_request),
    .apb_address           (apb_address),
    .apb_write_data        (apb_write_data),
    .apb_write             (apb_write),
    .core_ack              (core_ack),
    .core_read_data        (core_read_data),
    .core_error            (core_error),
    .run                   (run),
    .zs_k                  (zs_k),
    .cm_k                  (cm_k),
    .window_low            (window_low),
    .window_high           (window_high),
    .template_set          (template_set),
    .counters_clear        (counters_clear),
    .count_event           (1'b0),
    .count_hit             (1'b0),
    .count_cluster         (1'b0),
    .count_stall           (1'b0),
    .count_error           (1'b0),
    .fit_latency_max       (6'd0),
    .input_active          (1'b0),
    .input_waiting         (1'b0),
    .output_blocked        (1'b0),
    .unit_idle             ({15{1'b1}}),
    .ped_table_select      (ped_table_select),
    .template_table_select (template_table_select),
    .table_write           (table_write),
    .table_address         (table_address),
    .table_write_data      (table_write_data),
    .table_write_mask      (table_write_mask),
    .ped_read_data         (ped_read_data),
    .template0_read_data   (48'd0),
    .template1_read_data   (48'd0),
    .template2_read_data   (48'd0),
    .template3_read_data   (48'd0)
  );

  // Pedestal table stub, with the read data two cycles after the select as from the macro's capture register
  logic [31:0] pedestal_table [512];
  logic [31:0] pedestal_word;
  logic pedestal_read_pending = 1'b0;

  initial begin
    for (int i = 0; i < 512; i++)
      pedestal_table[i] = 32'hA500_0000 | 32'(i);
  end

  always @(posedge clk_core) begin
    pedestal_read_pending <= ped_table_select && !table_write;
    if (ped_table_select && table_write)
      pedestal_table[table_address] <= (pedestal_table[table_address] & ~table_write_mask[31:0])
                                       | (table_write_data[31:0] & table_write_mask[31:0]);
    else if (ped_table_select)
      pedestal_word <= pedestal_table[table_address];
    if (pedestal_read_pending)
      ped_read_data <= pedestal_word;
  end

  task automatic fail(string reason);
    errors++;
    $display("APB CROSSING FAIL %s (test %s, seed %0d, %0.3f ns)", reason, test_name, seed,
             real'($time) / 1000.0);
    if (errors >= 20)
      $finish;
  endtask

  // Clocks
  // pclk rises at pclk_phase + k * PCLK_PERIOD, so the number of an edge follows from its time
  initial begin
    #1;
    #(pclk_phase - 1);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  end

  initial begin
    #1;
    #(core_phase);
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  function automatic longint edge_time(longint number);
    return pclk_phase + number * PCLK_PERIOD;
  endfunction

  function automatic longint edge_at_or_after(longint t);
    if (t <= pclk_phase)
      return 0;
    return (t - pclk_phase + PCLK_PERIOD - 1) / PCLK_PERIOD;
  endfunction

  // Reset history
  // The drivers record it themselves. In Verilator 5.046 an always block waiting for a rise of core_rst_n
  // was seen to miss one while another block, started by its fall, waited inside its body.
  longint core_falls [$];
  longint core_rises [$];
  longint apb_reset_falls [$];
  longint apb_reset_rises [$];
  int apb_reset_count = 0;

  task automatic drive_core_reset(logic value);
    if (value === core_rst_n)
      return;
    core_rst_n = value;
    if (value) begin
      core_rises.push_back($time);
    end else begin
      core_falls.push_back($time);
      fork
        check_request_cleared();
      join_none
    end
  endtask

  // The master drops its access at once, as a master in the same reset would
  function automatic void drive_apb_reset(logic value);
    if (value === presetn)
      return;
    presetn = value;
    if (value) begin
      apb_reset_rises.push_back($time);
    end else begin
      apb_reset_falls.push_back($time);
      apb_reset_count++;
      psel = 1'b0;
      penable = 1'b0;
    end
  endfunction

  function automatic longint last_at_or_before(ref longint times [$], input longint t);
    longint found;
    found = -1;
    foreach (times[i])
      if (times[i] <= t)
        found = times[i];
    return found;
  endfunction

  function automatic bit any_between(ref longint times [$], input longint low, input longint high);
    foreach (times[i])
      if (times[i] >= low && times[i] <= high)
        return 1'b1;
    return 1'b0;
  endfunction

  // A reset low at some time from low to high
  function automatic bit low_between(ref longint falls [$], ref longint rises [$], input longint low,
                                     input longint high);
    longint fall;
    longint rise;
    if (any_between(falls, low, high))
      return 1'b1;
    fall = last_at_or_before(falls, low);
    rise = last_at_or_before(rises, low);
    return fall >= 0 && fall >= rise;
  endfunction

  function automatic bit core_reset_between(longint low, longint high);
    return low_between(core_falls, core_rises, low, high);
  endfunction

  // Last edge at which the APB side can still see the core ready after a fall. The ready flag's first stage
  // takes the fall at the first edge after it, or one edge later when the fall lies in its window.
  function automatic longint learned_edge(longint fall);
    longint first;
    first = edge_at_or_after(fall);
    return (edge_time(first) - fall <= window) ? first + 2 : first + 1;
  endfunction

  // ------------------------------------------------------------------
  // Crossing monitor, on the signals between the slave and the register file

  typedef struct {
    int access;
    longint rise_time;
    bit write;
    bit [15:0] address;
    bit [31:0] data;
    bit acknowledged;
    longint ack_time;
    bit [31:0] ack_read_data;
    bit ack_error;
    bit [31:0] ack_value;
    bit ack_value_known;
    int table_writes;
    int setting_writes;
  } request_t;

  typedef struct {
    bit write;
    bit [15:0] address;
    bit [31:0] data;
    longint setup_time;
    bit in_access_phase;
  } access_state_t;

  request_t requests [$];
  int ack_events = 0;
  access_state_t current;
  int access_count = 0;

  // A request comes from the access in progress, never from one that started while the core was in reset or
  // while the APB side was learning of it. An access that starts just after presetn rises is exempt, because
  // the slave holds it until the fifth pclk edge after presetn rises and then answers it by the edge rules.
  always @(posedge apb_request) begin
    request_t request;
    longint fall;
    #1;
    request = '{default: '0};
    request.access = access_count;
    request.rise_time = $time - 1;
    request.write = apb_write;
    request.address = apb_address;
    request.data = apb_write_data;
    requests.push_back(request);
    if (!current.in_access_phase)
      fail("apb_request rose outside an access phase");
    else if (apb_write != current.write || apb_address != current.address
             || (apb_write && apb_write_data != current.data))
      fail($sformatf("request %0d carries %s %h at %h, the access is %s %h at %h", requests.size(),
                     apb_write ? "write" : "read", apb_write_data, apb_address,
                     current.write ? "write" : "read", current.data, current.address));
    if (core_rst_n !== 1'b1)
      fail("apb_request rose while core_rst_n is low");
    fall = last_at_or_before(core_falls, $time);
    if (fall >= 0 && current.setup_time > fall
        && (current.setup_time <= edge_time(learned_edge(fall))
            || core_reset_between(current.setup_time, current.setup_time))
        && !low_between(apb_reset_falls, apb_reset_rises, current.setup_time - 6 * PCLK_PERIOD, $time))
      fail($sformatf("an access started %0d ps after a core reset fell reached the core", current.setup_time - fall));
  end

  // The request register clears at the first pclk edge after the fall
  task automatic check_request_cleared();
    @(posedge pclk);
    #1;
    if (apb_request !== 1'b0)
      fail("apb_request still high one pclk edge after core_rst_n fell");
  endtask

  // Each request is taken at most once, and never after a core reset that followed it
  always @(posedge core_ack) begin
    longint fall;
    int last;
    #1;
    ack_events++;
    last = requests.size() - 1;
    fall = last_at_or_before(core_falls, $time - 1);
    if (last < 0) begin
      fail("core_ack rose without a request");
    end else if (requests[last].acknowledged) begin
      fail($sformatf("request %0d taken twice", last + 1));
    end else if (fall > requests[last].rise_time) begin
      fail($sformatf("request %0d from before the core reset at %0d ps taken after it", last + 1, fall));
    end else begin
      requests[last].acknowledged = 1'b1;
      requests[last].ack_time = $time - 1;
      requests[last].ack_read_data = core_read_data;
      requests[last].ack_error = core_error;
      requests[last].ack_value_known = last_at_or_before(core_falls, $time) == fall;
      if (requests[last].address == ADDRESS_THRESHOLD)
        requests[last].ack_value = {18'd0, cm_k, 2'd0, zs_k};
      else if (requests[last].address >= PEDESTAL_BASE)
        requests[last].ack_value = pedestal_table[(requests[last].address - PEDESTAL_BASE) / 4];
      else
        requests[last].ack_value = ID_VALUE;
    end
  end

  // The two edge monitors above against sampled values, so that a missed event fails the run
  logic request_sampled = 1'b0;
  int requests_sampled = 0;
  logic ack_sampled = 1'b0;
  int acks_sampled = 0;

  always @(posedge pclk) begin
    #2;
    if (apb_request === 1'b1 && request_sampled !== 1'b1 && requests.size() == requests_sampled)
      fail("the monitor missed a rise of apb_request");
    request_sampled = apb_request;
    requests_sampled = requests.size();
  end

  always @(posedge clk_core) begin
    #2;
    if (core_ack === 1'b1 && ack_sampled !== 1'b1 && ack_events == acks_sampled)
      fail("the monitor missed a rise of core_ack");
    ack_sampled = core_ack;
    acks_sampled = ack_events;
  end

  // Writes that reach the table or the settings, credited to the last request
  logic [11:0] threshold_sampled = 12'b0;

  always @(posedge clk_core) begin
    int last;
    last = requests.size() - 1;
    if (ped_table_select && table_write) begin
      if (last < 0 || !requests[last].write || requests[last].address < PEDESTAL_BASE)
        fail("table write without a pedestal write request");
      else if (table_address != 9'((requests[last].address - PEDESTAL_BASE) / 4)
               || table_write_data[31:0] != requests[last].data)
        fail($sformatf("table write of %h at word %0d for request %0d", table_write_data[31:0], table_address,
                       last + 1));
      else begin
        requests[last].table_writes++;
        if (requests[last].table_writes > 1)
          fail($sformatf("pedestal write of request %0d carried out twice", last + 1));
      end
    end
  end

  always @(posedge clk_core) begin
    int last;
    #2;
    last = requests.size() - 1;
    if (rst_n === 1'b1 && {cm_k, zs_k} != threshold_sampled) begin
      if (last < 0 || !requests[last].write || requests[last].address != ADDRESS_THRESHOLD)
        fail("THRESHOLD changed without a write request");
      else if ({18'd0, cm_k, 2'd0, zs_k} != (requests[last].data & 32'h3F3F))
        fail($sformatf("THRESHOLD %h after request %0d of %h", {cm_k, zs_k}, last + 1, requests[last].data));
      else
        requests[last].setting_writes++;
    end
    threshold_sampled = {cm_k, zs_k};
  end

  // ------------------------------------------------------------------
  // APB master
  //
  // Inputs change 1 ns after a rising edge, and pready is sampled at the falling edge. A wait state is an edge
  // of the access phase at which pready is low, so an access refused at its first edge has one.

  typedef struct {
    int number;
    bit write;
    bit [15:0] address;
    bit [31:0] data;
    longint setup_time;
    longint first_edge;
    longint end_time;
    int waits;
    bit abandoned;
    bit error;
    bit [31:0] read_data;
    int request;
  } access_t;

  int okay_count = 0;
  int error_count = 0;
  int abandoned_count = 0;
  int cut_write_count = 0;
  int waits_histogram [string];

  function automatic void count_waits(string kind, int waits);
    string key;
    key = $sformatf("%s, %0d", kind, waits);
    if (waits_histogram.exists(key))
      waits_histogram[key]++;
    else
      waits_histogram[key] = 1;
  endfunction

  task automatic apb_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output access_t result);
    int reset_count;
    int first_request;
    result = '{default: '0};
    @(posedge pclk);
    #1000;
    while (!presetn) begin
      @(posedge pclk);
      #1000;
    end
    access_count++;
    reset_count = apb_reset_count;
    first_request = requests.size();
    result.number = access_count;
    result.write = write;
    result.address = address;
    result.data = data;
    result.setup_time = $time;
    current = '{write, address, data, $time, 1'b1};
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;

    @(posedge pclk);
    #1000;
    if (apb_reset_count == reset_count) begin
      result.first_edge = edge_at_or_after($time);
      penable = 1'b1;
      forever begin
        @(negedge pclk);
        if (apb_reset_count != reset_count || pready === 1'b1)
          break;
        result.waits++;
        if (result.waits > HANG_WAITS) begin
          fail($sformatf("access %0d hangs, no pready after %0d wait states", access_count, HANG_WAITS));
          $finish;
        end
      end
    end
    result.abandoned = apb_reset_count != reset_count;
    result.error = pslverr;
    result.read_data = prdata;

    @(posedge pclk);
    result.end_time = $time;
    #1000;
    current.in_access_phase = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    result.request = (requests.size() > first_request) ? first_request + 1 : 0;
    if (requests.size() > first_request + 1)
      fail($sformatf("access %0d raised %0d requests", access_count, requests.size() - first_request));
    check_access(result);
  endtask

  // Response rules
  // PSLVERR needs core_rst_n low at some time from edge S - 5 on, where S is the first edge of the access
  // phase. The access is refused at its first edge when the ready flag is low there, which is after the APB
  // side has learned of a fall and up to edge 4 after the release. An access near a presetn pulse waits for
  // the slave's warm-up and for the core to finish the access cut by the reset. The interface page allows up
  // to ten wait states for the first access after presetn rises, but this harness holds it only to the hang
  // limit.
  task automatic check_access(access_t access);
    string what;
    longint fall;
    longint rise;
    longint cause;
    bit near_reset;
    bit near_apb_reset;
    bit refused_at_once;
    request_t request;
    what = $sformatf("access %0d (%s of %h at %h)", access.number, access.write ? "write" : "read",
                     access.data, access.address);
    if (access.abandoned) begin
      abandoned_count++;
      return;
    end
    request = (access.request != 0) ? requests[access.request - 1] : '{default: '0};

    near_reset = core_reset_between(edge_time(access.first_edge - 5), access.end_time);
    near_apb_reset = low_between(apb_reset_falls, apb_reset_rises, edge_time(access.first_edge - 6),
                                 access.end_time);
    fall = last_at_or_before(core_falls, edge_time(access.first_edge));
    rise = last_at_or_before(core_rises, edge_time(access.first_edge));
    refused_at_once = !near_apb_reset && fall >= 0 && access.first_edge > learned_edge(fall)
                      && (rise < fall || access.first_edge < edge_at_or_after(rise) + 4);
    if (access.waits < 1)
      fail($sformatf("%s: pready already high at its first edge", what));

    // Served
    if (!access.error) begin
      okay_count++;
      count_waits(near_apb_reset ? "served after an APB reset" : near_reset ? "served near a core reset" : "served",
                  access.waits);
      if (access.waits < SERVED_WAITS_LOW || access.waits > SERVED_WAITS_HIGH && !near_apb_reset)
        fail($sformatf("%s served with %0d wait states", what, access.waits));
      if (refused_at_once)
        fail($sformatf("%s served while the ready flag was low", what));
      if (access.request == 0 || !request.acknowledged)
        fail($sformatf("%s answered OKAY without reaching the core", what));
      else if (request.ack_error)
        fail($sformatf("%s answered OKAY, the core gave an error", what));
      else if (!access.write && access.read_data !== request.ack_read_data)
        fail($sformatf("%s returned %h, the core read %h", what, access.read_data, request.ack_read_data));
      else if (!access.write && request.ack_value_known && request.ack_read_data !== request.ack_value)
        fail($sformatf("%s: the core read %h, the register or word held %h", what, request.ack_read_data,
                       request.ack_value));
      else if (access.write && access.address == ADDRESS_THRESHOLD && request.ack_value_known
               && request.ack_value != (access.data & 32'h3F3F))
        fail($sformatf("%s answered OKAY, THRESHOLD held %h", what, request.ack_value));
      else if (access.write && access.address >= PEDESTAL_BASE && request.table_writes != 1)
        fail($sformatf("%s answered OKAY, the word was written %0d times", what, request.table_writes));
      return;
    end

    // Refused
    error_count++;
    if (!near_reset)
      fail($sformatf("%s ended with PSLVERR without a core reset near it", what));
    if (!access.write && access.read_data !== 32'b0)
      fail($sformatf("%s refused with read data %h", what, access.read_data));
    cause = last_at_or_before(core_falls, access.end_time);
    if (refused_at_once) begin
      count_waits("refused at once", access.waits);
      if (access.waits != 1)
        fail($sformatf("%s refused at once with %0d wait states", what, access.waits));
      if (access.request != 0)
        fail($sformatf("%s refused at once, but its request reached the core", what));
    end else if (near_apb_reset) begin
      count_waits("refused near an APB reset", access.waits);
    end else if (cause >= 0 && access.setup_time > cause) begin
      count_waits("refused, started as the APB side learns of the reset", access.waits);
      if (access.waits > 2)
        fail($sformatf("%s started after a core reset and refused after %0d wait states", what, access.waits));
    end else begin
      count_waits("refused in flight", access.waits);
    end
    if (access.waits > SERVED_WAITS_HIGH && !near_apb_reset)
      fail($sformatf("%s refused after %0d wait states", what, access.waits));

    // A write carried out and then refused needs a core reset within one pclk period of the acknowledge
    if (access.write && (request.table_writes != 0 || request.setting_writes != 0)) begin
      cut_write_count++;
      if (!request.acknowledged
          || !core_reset_between(request.ack_time, request.ack_time + PCLK_PERIOD + window))
        fail($sformatf("%s carried out and refused without a core reset within one pclk period", what));
    end
  endtask

  // ------------------------------------------------------------------
  // Runs

  task automatic power_on();
    #1000;
    drive_core_reset(1'b0);
    drive_apb_reset(1'b0);
    #(10 * CORE_PERIOD);
    drive_core_reset(1'b1);
    #41300;
    drive_apb_reset(1'b1);
    repeat (8) @(posedge pclk);
  endtask

  // THRESHOLD values that never repeat the last one or the reset value, so that every write shows
  int threshold_value = 0;

  function automatic bit [31:0] next_threshold();
    threshold_value = (threshold_value + 1) % 4000;
    if (threshold_value == 12 * 64 + 12)
      threshold_value++;
    return {18'd0, 6'(threshold_value / 64), 2'd0, 6'(threshold_value % 64)};
  endfunction

  task automatic random_access();
    access_t result;
    int kind;
    int word;
    kind = int'(master_draws.range(0, 4));
    word = int'(master_draws.range(0, 383));
    case (kind)
      0: apb_access(1'b0, ADDRESS_ID, 32'b0, result);
      1: apb_access(1'b0, ADDRESS_THRESHOLD, 32'b0, result);
      2: apb_access(1'b1, ADDRESS_THRESHOLD, next_threshold(), result);
      3: apb_access(1'b0, PEDESTAL_BASE + 16'(4 * word), 32'b0, result);
      default: apb_access(1'b1, PEDESTAL_BASE + 16'(4 * word), master_draws.word(), result);
    endcase
  endtask

  // Glitch against the ready flag
  // core_rst_n is low for 0.4 ns and rises 0.7 ns before pclk edge E, and the ready flag's first stage keeps
  // its old value at E. Both reset synchronizers take the release at E, so the flag is low at edge E + 3
  // alone. The write whose access phase begins at E + 2 starts there, is masked and is refused at E + 3 after
  // two wait states. Every later access must be served.
  task automatic test_glitch();
    access_t result;
    longint glitch_edge;
    if (!$test$plusargs("resolve=old") || window < 1100)
      fail("the glitch case needs +resolve=old and +window_ps of at least 1100");
    power_on();
    apb_access(1'b0, ADDRESS_ID, 32'b0, result);
    if (result.error)
      fail("ID read refused before the glitch");

    glitch_edge = edge_at_or_after($time) + 3;
    fork
      begin
        #(edge_time(glitch_edge) - 1100 - $time);
        drive_core_reset(1'b0);
        #400;
        drive_core_reset(1'b1);
      end
      begin
        #(edge_time(glitch_edge) - 20000 - $time);
        apb_access(1'b1, ADDRESS_THRESHOLD, 32'h0000_1B2D, result);
      end
    join
    if (result.first_edge != glitch_edge + 2 || !result.error || result.waits != 2)
      fail($sformatf("glitch case not reproduced: access phase at E + %0d, %s after %0d wait states",
                     result.first_edge - glitch_edge, result.error ? "PSLVERR" : "OKAY", result.waits));

    apb_access(1'b0, ADDRESS_ID, 32'b0, result);
    if (result.error || result.waits > SERVED_WAITS_HIGH)
      fail($sformatf("ID read after the glitch: %s after %0d wait states", result.error ? "PSLVERR" : "OKAY",
                     result.waits));
    apb_access(1'b1, ADDRESS_THRESHOLD, 32'h0000_2E07, result);
    apb_access(1'b0, ADDRESS_THRESHOLD, 32'b0, result);
    if (result.error || result.read_data !== 32'h2E07)
      fail($sformatf("THRESHOLD read %h after the glitch", result.read_data));
    apb_access(1'b1, PEDESTAL_BASE + 16'h40, 32'hCAFE_0505, result);
    apb_access(1'b0, PEDESTAL_BASE + 16'h40, 32'b0, result);
    if (result.error || result.read_data !== 32'hCAFE_0505)
      fail($sformatf("pedestal read %h after the glitch", result.read_data));
  endtask

  // Random resets of both domains against a stream of random accesses
  int scenarios [8];

  task automatic core_pulse(longint width);
    drive_core_reset(1'b0);
    #(width);
    drive_core_reset(1'b1);
  endtask

  task automatic apb_reset_pulse(longint width);
    drive_apb_reset(1'b0);
    #(width);
    drive_apb_reset(1'b1);
  endtask

  task automatic random_resets();
    int kind;
    forever begin
      #(reset_draws.range(200_000, 3_000_000));
      kind = int'(reset_draws.range(0, 7));
      scenarios[kind]++;
      case (kind)
        0: core_pulse(reset_draws.range(100, 1500));
        1: core_pulse(CORE_PERIOD + reset_draws.range(-1000, 1000));
        2: core_pulse(reset_draws.range(1500, 3 * PCLK_PERIOD));
        3: core_pulse(reset_draws.range(100_000, 1_000_000));
        4: apb_reset_pulse(reset_draws.range(100, 300_000));
        5: begin
          core_pulse(reset_draws.range(100, 20_000));
          #(reset_draws.range(1000, 4 * PCLK_PERIOD));
          core_pulse(reset_draws.range(100, 20_000));
        end
        6: begin
          drive_core_reset(1'b0);
          #(reset_draws.range(0, 100_000));
          apb_reset_pulse(reset_draws.range(1000, 200_000));
          #(reset_draws.range(0, 200_000));
          drive_core_reset(1'b1);
        end
        default: begin
          drive_core_reset(1'b0);
          #(reset_draws.range(0, 20_000));
          drive_apb_reset(1'b0);
          #(reset_draws.range(CORE_PERIOD, 200_000));
          if (reset_draws.range(0, 1) == 1) begin
            drive_core_reset(1'b1);
            #(reset_draws.range(0, 100_000));
            drive_apb_reset(1'b1);
          end else begin
            drive_apb_reset(1'b1);
            #(reset_draws.range(0, 100_000));
            drive_core_reset(1'b1);
          end
        end
      endcase
    end
  endtask

  task automatic test_random();
    int gap;
    power_on();
    fork
      random_resets();
      forever begin
        gap = 0;
        if (master_draws.range(0, 3) == 0)
          gap = int'(master_draws.range(0, 5));
        repeat (gap)
          @(posedge pclk);
        random_access();
      end
      #(run_length);
    join_any
    disable fork;
    if (access_count < 1000)
      fail($sformatf("only %0d accesses", access_count));
    foreach (scenarios[kind])
      if (scenarios[kind] == 0)
        fail($sformatf("reset scenario %0d never drawn", kind));
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "glitch";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("window_ps=%d", window));
    void'($value$plusargs("length_ps=%d", run_length));
    master_draws = new(32'(seed) * 32'h9E37_79B9 + 32'h1);
    reset_draws = new(32'(seed) * 32'h85EB_CA6B + 32'h2);
    if (test_name == "random") begin
      pclk_phase = 1000 + master_draws.range(0, PCLK_PERIOD);
      core_phase = reset_draws.range(0, CORE_PERIOD);
    end

    #2;
    case (test_name)
      "glitch": test_glitch();
      "random": test_random();
      default:  fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d accesses: %0d OKAY, %0d PSLVERR (%0d writes carried out), %0d abandoned in an APB reset",
             access_count, okay_count, error_count, cut_write_count, abandoned_count);
    $display("%0d core resets, %0d APB resets", core_falls.size(), apb_reset_falls.size());
    foreach (waits_histogram[key])
      $display("wait states, %s: %0d", key, waits_histogram[key]);
    if (errors == 0)
      $display("APB CROSSING PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd50_000_000_000);
    fail("watchdog");
    $finish;
  end

endmodule
