// Accesses on one memory pair wrapper, checked against a reference array of its 512 words
`timescale 1ps/1ps

module memory_pairs_driver #(
  parameter string NAME = "",
  parameter int DATA_BITS = 64,
  parameter longint unsigned SEED = 64'h1,
  parameter int SCENARIOS = 3000
) (
  input  logic                 clk,
  input  logic                 start,
  output logic                 done,

  output logic                 select,
  output logic                 write,
  output logic [8:0]           address,
  output logic [DATA_BITS-1:0] write_data,
  output logic [DATA_BITS-1:0] write_mask,
  input  logic [DATA_BITS-1:0] read_data,

  input  logic                 low_memory_enable,
  input  logic                 high_memory_enable,
  input  logic                 low_macro_clk,
  input  logic                 high_macro_clk
);

  localparam int WORDS = 512;
  localparam int BYTES = DATA_BITS / 8;
  localparam logic [DATA_BITS-1:0] ALL_BITS = '1;
  localparam int UPPER_WORDS = 3;
  localparam int UPPER_WORD [UPPER_WORDS] = '{383, 384, 511};

  typedef struct packed {
    logic                 select;
    logic                 write;
    logic [8:0]           address;
    logic [DATA_BITS-1:0] data;
    logic [DATA_BITS-1:0] mask;
  } access_t;

  access_t planned [$];
  logic [DATA_BITS-1:0] reference [WORDS];
  longint unsigned random_state = SEED;

  // Access taken at each edge, the one before it, and the read between macro and capture register
  access_t next_access = '0;
  access_t driven = '0;
  access_t previous = '0;
  logic read_in_flight = 1'b0;
  logic [8:0] in_flight_address;
  logic [DATA_BITS-1:0] in_flight_data;
  longint in_flight_time;
  logic have_expected = 1'b0;
  logic check_pending = 1'b0;
  logic [8:0] expected_address;
  logic [DATA_BITS-1:0] expected;
  longint expected_time;
  int expected_low_rises = 0;
  int expected_high_rises = 0;

  // Counts
  int accesses = 0;
  int writes = 0;
  int reads = 0;
  int idle_cycles = 0;
  int reads_checked = 0;
  int boundary_pairs = 0;
  int alternating_reads = 0;
  int write_then_other_half = 0;
  int write_then_same_word = 0;
  int masked_writes = 0;
  int upper_word_reads [UPPER_WORDS] = '{0, 0, 0};
  logic [UPPER_WORDS-1:0] upper_word_written = '0;
  logic in_scenarios = 1'b0;
  longint edge_time;
  int low_rises = 0;
  int high_rises = 0;
  int low_rises_seen = 0;
  int high_rises_seen = 0;

  initial begin
    done = 1'b0;
    select = 1'b0;
    write = 1'b0;
    address = '0;
    write_data = '0;
    write_mask = '0;
  end

  // Request register, as in the users of a macro
  // The sequence sets next_access between edges only. Driving the ports from the sequence's own process at
  // the edge would race the wrapper's registers in Verilator, which saw the new select at the same edge.
  always_ff @(posedge clk) begin
    select <= next_access.select;
    write <= next_access.write;
    address <= next_access.address;
    write_data <= next_access.data;
    write_mask <= next_access.mask;
  end

  always @(posedge low_macro_clk) begin
    low_rises++;
  end

  always @(posedge high_macro_clk) begin
    high_rises++;
  end

  task automatic fail(string reason);
    $display("MEMORY PAIRS FAIL %s: %s", NAME, reason);
    $finish;
    // $finish stops the run only at the end of this time step, so the caller is held here to print nothing more
    forever @(posedge clk);
  endtask

  // Random numbers
  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % longint'(limit));
  endfunction

  function automatic logic [DATA_BITS-1:0] random_data();
    return DATA_BITS'(random64());
  endfunction

  function automatic logic [DATA_BITS-1:0] byte_mask(logic [BYTES-1:0] bytes);
    logic [DATA_BITS-1:0] mask;
    for (int i = 0; i < BYTES; i++)
      mask[8*i +: 8] = {8{bytes[i]}};
    return mask;
  endfunction

  // A partial mask: some bytes or some bits, never all or none
  function automatic logic [DATA_BITS-1:0] partial_mask();
    logic [DATA_BITS-1:0] mask;
    do begin
      if (random_below(2) == 0)
        mask = byte_mask(BYTES'(random64()));
      else
        mask = random_data();
    end while (mask == '0 || mask == ALL_BITS);
    return mask;
  endfunction

  function automatic logic [DATA_BITS-1:0] random_mask();
    if (random_below(3) == 0)
      return ALL_BITS;
    return partial_mask();
  endfunction

  function automatic logic [8:0] random_address();
    return 9'(random_below(WORDS));
  endfunction

  function automatic logic [8:0] address_in_half(logic high);
    return {high, 8'(random_below(256))};
  endfunction

  // Planned accesses
  function automatic void plan_idle();
    planned.push_back('0);
  endfunction

  function automatic void plan_write(logic [8:0] word, logic [DATA_BITS-1:0] data, logic [DATA_BITS-1:0] mask);
    access_t access;
    access.select = 1'b1;
    access.write = 1'b1;
    access.address = word;
    access.data = data;
    access.mask = mask;
    planned.push_back(access);
  endfunction

  function automatic void plan_read(logic [8:0] word);
    access_t access;
    access = '0;
    access.select = 1'b1;
    access.address = word;
    planned.push_back(access);
  endfunction

  function automatic void plan_random_access(logic [8:0] word);
    if (random_below(2) == 0)
      plan_write(word, random_data(), random_mask());
    else
      plan_read(word);
  endfunction

  function automatic void shuffle_upper_words(ref int order [UPPER_WORDS]);
    int other;
    int kept;
    for (int i = UPPER_WORDS - 1; i > 0; i--) begin
      other = random_below(i + 1);
      kept = order[i];
      order[i] = order[other];
      order[other] = kept;
    end
  endfunction

  function automatic void plan_scenario();
    logic high;
    logic [8:0] word;
    int length;
    int order [UPPER_WORDS];
    case (random_below(8))
      0, 1: begin
        if (random_below(5) == 0)
          plan_idle();
        else
          plan_random_access(random_address());
      end

      // Words 255 and 256 back to back
      2: begin
        high = 1'(random_below(2));
        plan_random_access(high ? 9'd256 : 9'd255);
        plan_random_access(high ? 9'd255 : 9'd256);
      end

      // Reads alternating between the halves
      3: begin
        high = 1'(random_below(2));
        length = 2 + random_below(10);
        for (int i = 0; i < length; i++)
          plan_read(address_in_half(high ^ 1'(i)));
      end

      // Write to one half, then a read of the other
      4: begin
        high = 1'(random_below(2));
        plan_write(address_in_half(high), random_data(), random_mask());
        plan_read(address_in_half(!high));
      end

      // Write, then a read of the same word
      5: begin
        word = random_address();
        plan_write(word, random_data(), random_mask());
        plan_read(word);
      end

      // Masked write, read back after up to two idle cycles
      6: begin
        word = random_address();
        plan_write(word, random_data(), partial_mask());
        length = random_below(3);
        for (int i = 0; i < length; i++)
          plan_idle();
        plan_read(word);
      end

      // Words 383, 384 and 511, written in a random order and read back
      7: begin
        order = '{0, 1, 2};
        shuffle_upper_words(order);
        for (int i = 0; i < UPPER_WORDS; i++)
          plan_write(9'(UPPER_WORD[order[i]]), random_data(), random_mask());
        shuffle_upper_words(order);
        for (int i = 0; i < UPPER_WORDS; i++) begin
          if (random_below(3) == 0)
            plan_idle();
          plan_read(9'(UPPER_WORD[order[i]]));
        end
      end
    endcase
  endfunction

  // The access on the inputs is taken at this edge
  task automatic take(access_t access);
    check_pending = 1'b0;
    if (read_in_flight) begin
      have_expected = 1'b1;
      check_pending = 1'b1;
      expected = in_flight_data;
      expected_address = in_flight_address;
      expected_time = in_flight_time;
    end
    read_in_flight = 1'b0;

    expected_low_rises = (access.select && !access.address[8]) ? 1 : 0;
    expected_high_rises = (access.select && access.address[8]) ? 1 : 0;

    if (!access.select) begin
      idle_cycles++;
      previous = access;
      return;
    end
    accesses++;

    // Situations seen in the stream
    if (previous.select && {previous.address, access.address} inside {{9'd255, 9'd256}, {9'd256, 9'd255}})
      boundary_pairs++;
    if (previous.select && !previous.write && !access.write && previous.address[8] != access.address[8])
      alternating_reads++;
    if (previous.select && previous.write && !access.write && previous.address[8] != access.address[8])
      write_then_other_half++;
    if (previous.select && previous.write && !access.write && previous.address == access.address)
      write_then_same_word++;

    if (access.write) begin
      writes++;
      if (access.mask != ALL_BITS && access.mask != '0)
        masked_writes++;
      reference[access.address] = (reference[access.address] & ~access.mask) | (access.data & access.mask);
      for (int i = 0; i < UPPER_WORDS; i++)
        if (in_scenarios && access.address == 9'(UPPER_WORD[i]))
          upper_word_written[i] = 1'b1;
    end else begin
      reads++;
      for (int i = 0; i < UPPER_WORDS; i++)
        if (upper_word_written[i] && access.address == 9'(UPPER_WORD[i]))
          upper_word_reads[i]++;
      read_in_flight = 1'b1;
      in_flight_address = access.address;
      in_flight_data = reference[access.address];
      in_flight_time = $time;
    end
    previous = access;
  endtask

  function automatic string half_name(logic [8:0] word);
    if (word[8])
      return "high";
    return "low";
  endfunction

  // Mid-cycle: the edge just taken and the access waiting for the next one
  task automatic check_cycle();
    if (low_rises - low_rises_seen != expected_low_rises)
      fail($sformatf("u_macro_low clock rose %0d times at the edge at %0d ps, expected %0d (select %b, address %0d)",
                     low_rises - low_rises_seen, edge_time, expected_low_rises, previous.select, previous.address));
    if (high_rises - high_rises_seen != expected_high_rises)
      fail($sformatf("u_macro_high clock rose %0d times at the edge at %0d ps, expected %0d (select %b, address %0d)",
                     high_rises - high_rises_seen, edge_time, expected_high_rises, previous.select, previous.address));
    low_rises_seen = low_rises;
    high_rises_seen = high_rises;

    if (driven.select && (low_memory_enable !== !driven.address[8] || high_memory_enable !== driven.address[8]))
      fail($sformatf("address %0d: A_MEN low %b, high %b, expected exactly the %0s macro's", driven.address,
                     low_memory_enable, high_memory_enable, half_name(driven.address)));
    if (!driven.select && (low_memory_enable !== 1'b0 || high_memory_enable !== 1'b0))
      fail($sformatf("idle cycle: A_MEN low %b, high %b, expected both low", low_memory_enable, high_memory_enable));

    if (have_expected && read_data !== expected) begin
      if (check_pending)
        fail($sformatf("read of word %0d taken at %0d ps: read_data 0x%0h, expected 0x%0h", expected_address,
                       expected_time, read_data, expected));
      else
        fail($sformatf("read_data 0x%0h, expected word %0d (0x%0h, read at %0d ps) to hold", read_data,
                       expected_address, expected, expected_time));
    end
    if (check_pending)
      reads_checked++;
  endtask

  task automatic step(access_t next);
    next_access = next;
    @(posedge clk);
    edge_time = $time;
    take(driven);
    driven = next;
    @(negedge clk);
    check_cycle();
  endtask

  task automatic run_planned();
    while (planned.size() > 0)
      step(planned.pop_front());
  endtask

  initial begin
    string summary;

    foreach (reference[i])
      reference[i] = '0;
    wait (start);
    @(negedge clk);

    // Every word written once
    for (int word = 0; word < WORDS; word++)
      plan_write(9'(word), random_data(), ALL_BITS);
    run_planned();

    // Random and directed accesses
    in_scenarios = 1'b1;
    for (int i = 0; i < SCENARIOS; i++) begin
      plan_scenario();
      run_planned();
    end
    in_scenarios = 1'b0;

    // Every word read back
    for (int word = 0; word < WORDS; word++)
      plan_read(9'(word));
    plan_idle();
    plan_idle();
    run_planned();

    if (boundary_pairs == 0)
      fail("no accesses at words 255 and 256 back to back");
    if (alternating_reads == 0)
      fail("no reads alternating between the halves");
    if (write_then_other_half == 0)
      fail("no write followed by a read of the other half");
    if (write_then_same_word == 0)
      fail("no write followed by a read of the same word");
    if (masked_writes == 0)
      fail("no masked writes");
    for (int i = 0; i < UPPER_WORDS; i++)
      if (upper_word_reads[i] == 0)
        fail($sformatf("no write and read back of word %0d", UPPER_WORD[i]));

    summary = $sformatf("%s: %0d accesses (%0d writes, %0d reads), %0d idle cycles, %0d reads checked", NAME,
                        accesses, writes, reads, idle_cycles, reads_checked);
    summary = {summary, $sformatf(", %0d at words 255 and 256 back to back, %0d alternating reads", boundary_pairs,
                                  alternating_reads)};
    summary = {summary, $sformatf(", %0d writes then reads of the other half, %0d of the same word",
                                  write_then_other_half, write_then_same_word)};
    summary = {summary, $sformatf(", %0d masked writes, readbacks of words 383, 384 and 511: %0d, %0d, %0d",
                                  masked_writes, upper_word_reads[0], upper_word_reads[1], upper_word_reads[2])};
    $display("%s", summary);
    done = 1'b1;
  end

endmodule
