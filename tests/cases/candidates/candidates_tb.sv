// Full load with candidate columns that hold no hit, one layout per run
`timescale 1ns/1ps

module candidates_tb;
  import shr_model_pkg::*;
  import shr_detector_pkg::*;

  localparam bit [15:0] ADDRESS_CTRL = 16'h0004;
  localparam bit [15:0] ADDRESS_STATUS = 16'h0008;
  localparam bit [15:0] ADDRESS_THRESHOLD = 16'h000C;
  localparam bit [15:0] ADDRESS_WINDOW = 16'h0010;
  localparam bit [15:0] ADDRESS_TEMPLATE_SET = 16'h0014;
  localparam bit [15:0] ADDRESS_EVENTS = 16'h001C;
  localparam bit [15:0] ADDRESS_HITS = 16'h0020;
  localparam bit [15:0] ADDRESS_CLUSTERS = 16'h0024;
  localparam bit [15:0] ADDRESS_STALLS = 16'h0028;
  localparam bit [15:0] ADDRESS_ERRORS = 16'h002C;
  localparam int COLUMNS = 64;
  localparam int EVENT_CYCLES = 2304;
  localparam int HIT_CYCLES = 16;
  localparam int MAX_EVENTS = 12;
  localparam int APB_TIMEOUT = 100;
  localparam int DRAIN_LIMIT = 3 * 3456;
  localparam int PROGRESS_LIMIT = 20000;

  // Clocks and ports
  real period_ns = 8.51;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic presetn = 1'b1;
  wire [7:0] scan_out;

  logic [15:0] s_axis_tdata = '0;
  logic [2:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;

  logic [15:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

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

  string case_name = "tail_falling";
  string layout_name;
  int seed = 1;
  bit finished = 1'b0;

  // With +bench the verdict lines are those of the sign-off bench runs
  bit bench = 1'b0;

  task automatic fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      if (bench)
        $display("BENCH FAIL %s: %s", case_name, reason);
      else
        $display("CANDIDATES FAIL %s: %s", case_name, reason);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.7;
    forever #20.0 pclk = ~pclk;
  end

  int cycle = 0;
  always @(posedge clk_core)
    cycle <= cycle + 1;

  // APB master
  // Requests change at the falling edge of pclk, and pready is sampled 10 ns before the rising edge, so a
  // ready that follows penable through logic is seen too.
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
    forever begin
      #10.0;
      if (apb_pready === 1'b1)
        break;
      @(negedge pclk);
      waits++;
      if (waits > APB_TIMEOUT)
        fail($sformatf("APB access to %h never completes", address));
    end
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

  task automatic apb_read(input bit [15:0] address, output bit [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error)
      fail($sformatf("APB read at %h refused", address));
  endtask

  task automatic apb_expect(bit [15:0] address, bit [31:0] value, string name);
    bit [31:0] data;
    apb_read(address, data);
    if (data !== value)
      fail($sformatf("%s reads %0d (%h), expected %0d", name, data, data, value));
  endtask

  // Tables and settings
  shr_model model;
  shr_detector detector;
  table_write_t writes [$];

  task automatic load_tables(int noise_low);
    for (int i = 0; i < 512; i++)
      model.pedestal_word[i] = {1'b0, 13'(detector.random.word()), 8'(detector.random.range(noise_low, 14)),
                                10'(detector.random.range(100, 400))};
    detector.build_templates(0);
    detector.pedestal_writes(writes);
    detector.template_writes(0, 1'b0, writes);
    foreach (writes[k])
      apb_write(writes[k].address, writes[k].data);
    writes.delete();
    apb_expect(ADDRESS_THRESHOLD, 32'h0C0C, "THRESHOLD");
    apb_expect(ADDRESS_WINDOW, 32'h3F00, "WINDOW");
    apb_expect(ADDRESS_TEMPLATE_SET, 32'h0, "TEMPLATE_SET");
  endtask

  // Layouts
  // A hit strip carries a clean pulse at least 60 counts over its pedestal in every sample. A tail is three
  // samples far over threshold with its peak in sample 0 or 5. A split column has two strips that are over
  // threshold in three consecutive samples between them, neither of them in three.
  typedef enum int { QUIET, HIT, TAIL, SPLIT_FIRST, SPLIT_SECOND, RISING_TAIL, NEAR_HIT } strip_kind_t;

  strip_kind_t kind [STRIPS];
  int falling_tail [SAMPLES] = '{120, 90, 80, 70, 0, 0};
  int rising_tail [SAMPLES] = '{0, 0, 70, 80, 90, 120};
  int tail [SAMPLES];
  int split_start [COLUMNS];
  int split_form [COLUMNS];

  // Offset of every strip of a group in each sample, and the corrected samples of a hit just over threshold
  int offset [GROUPS][SAMPLES];
  int near [STRIPS][SAMPLES];

  function automatic void clear_layout();
    for (int i = 0; i < STRIPS; i++)
      kind[i] = QUIET;
    for (int c = 0; c < GROUPS; c++)
      for (int s = 0; s < SAMPLES; s++)
        offset[c][s] = 0;
  endfunction

  function automatic bit is_hit_kind(strip_kind_t strip_kind);
    return strip_kind == HIT || strip_kind == NEAR_HIT;
  endfunction

  function automatic void hits_in(int first, int last);
    for (int i = first; i <= last; i++)
      kind[i] = HIT;
  endfunction

  function automatic void tails_in(int first, int last, int step);
    for (int i = first; i <= last; i += step)
      kind[i] = TAIL;
  endfunction

  // One hit in each column, at a strip that moves along the column from one column to the next
  function automatic void single_hits_in(int first_column, int last_column);
    for (int g = first_column; g <= last_column; g++)
      kind[6 * g + g % 6] = HIT;
  endfunction

  // Random layout of exactly the given hits: hit columns of 1 to 6 hits in one to six blocks, and runs of
  // columns without a hit ahead of the blocks, between them and behind them. A run has tails of one kind, or of
  // both now and then, and a column of a run is quiet one time in ten. Some strips of hit columns carry tails.
  // Few hit columns and uneven runs are drawn more often, because long runs between blocks are the hard part.
  function automatic string random_layout(int hits);
    int fewest;
    int hit_columns;
    int blocks;
    int other_columns;
    int tail_columns;
    int per_column [COLUMNS];
    int block_length [COLUMNS];
    int run_length [COLUMNS];
    int cuts [$];
    int position [6];
    int g;
    int column;
    int n;
    int swap;
    bit mixed;
    strip_kind_t run_kind;
    string runs;

    // Hits per column
    fewest = (hits + 5) / 6;
    hit_columns = detector.random.range(fewest, detector.random.range(fewest, (hits < 56) ? hits : 56));
    for (int c = 0; c < hit_columns; c++)
      per_column[c] = 1;
    for (int k = hit_columns; k < hits; ) begin
      n = detector.random.range(0, hit_columns - 1);
      if (per_column[n] < 6) begin
        per_column[n]++;
        k++;
      end
    end

    // Blocks of hit columns, and runs of other columns around them
    blocks = detector.random.range(1, (hit_columns < 6) ? hit_columns : 6);
    for (int b = 0; b < blocks; b++)
      block_length[b] = 1;
    for (int k = blocks; k < hit_columns; k++)
      block_length[detector.random.range(0, blocks - 1)]++;
    other_columns = COLUMNS - hit_columns;
    for (int b = 0; b < blocks; b++)
      cuts.push_back(detector.random.range(0, other_columns));
    cuts.push_back(other_columns);
    cuts.sort();
    for (int b = 0; b <= blocks; b++)
      run_length[b] = cuts[b] - ((b == 0) ? 0 : cuts[b - 1]);

    // Strips, from column 0 up
    g = 0;
    column = 0;
    tail_columns = 0;
    runs = "";
    for (int b = 0; b <= blocks; b++) begin
      runs = {runs, (b == 0) ? "" : ", ", $sformatf("%0d", run_length[b])};
      run_kind = detector.random.percent(50) ? TAIL : RISING_TAIL;
      mixed = detector.random.percent(20);
      for (int k = 0; k < run_length[b]; k++) begin
        if (!detector.random.percent(10)) begin
          tail_columns++;
          kind[6 * g + detector.random.range(0, 5)] = run_kind;
          for (int j = 0; j < 6; j++)
            if (detector.random.percent(40))
              kind[6 * g + j] = (mixed && detector.random.percent(50)) ? TAIL : run_kind;
        end
        g++;
      end
      for (int k = 0; k < block_length[b]; k++) begin
        for (int j = 0; j < 6; j++)
          position[j] = j;
        for (int j = 5; j > 0; j--) begin
          n = detector.random.range(0, j);
          swap = position[j];
          position[j] = position[n];
          position[n] = swap;
        end
        for (int j = 0; j < 6; j++)
          if (j < per_column[column])
            kind[6 * g + position[j]] = HIT;
          else if (detector.random.percent(25))
            kind[6 * g + position[j]] = detector.random.percent(50) ? TAIL : RISING_TAIL;
        column++;
        g++;
      end
    end
    return $sformatf("%0d hit columns in %0d blocks, runs of %0s columns, %0d with tails", hit_columns, blocks,
                     runs, tail_columns);
  endfunction

  // The first hits of column g, from strip 6g up
  function automatic void column_hits(int g, int hits);
    hits_in(6 * g, 6 * g + hits - 1);
  endfunction

  // Tails in strips 0 and 3 of each column, falling unless named
  function automatic void column_tails(int first_column, int last_column, strip_kind_t tail_kind = TAIL);
    for (int g = first_column; g <= last_column; g++) begin
      kind[6 * g] = tail_kind;
      kind[6 * g + 3] = tail_kind;
    end
  endfunction

  // Random layout of exactly the given hits, built from column 0 up out of blocks. A block is either a band of 1
  // to 8 full columns or a column of one or two hits with a run of 1 to 15 tail columns above it. The last band
  // is cut short, so the last hit column can be partial, and the columns above the last block are either all
  // quiet or all tails. A run is drawn no longer than leaves room for the hits still to place in full columns.
  function automatic string run_layout(int hits);
    int placed;
    int g;
    int columns;
    int block_hits;
    int longest_run;
    int most_run;
    int runs;
    string blocks;

    placed = 0;
    g = 0;
    runs = 0;
    longest_run = 0;
    blocks = "";
    while (placed < hits) begin
      block_hits = detector.random.range(1, 2);
      if (block_hits > hits - placed)
        block_hits = hits - placed;
      most_run = COLUMNS - g - 1 - (hits - placed - block_hits + 5) / 6;
      if (most_run > 15)
        most_run = 15;

      // Band
      if (most_run < 1 || detector.random.percent(50)) begin
        columns = detector.random.range(1, 8);
        if (6 * columns > hits - placed)
          columns = (hits - placed + 5) / 6;
        block_hits = (6 * columns > hits - placed) ? hits - placed : 6 * columns;
        hits_in(6 * g, 6 * g + block_hits - 1);
        placed += block_hits;
        g += columns;
        blocks = {blocks, (blocks == "") ? "" : ", ", $sformatf("%0d full", block_hits / 6),
                  (block_hits % 6 != 0) ? $sformatf(" + %0d", block_hits % 6) : ""};
        continue;
      end

      // Hit column and its run
      columns = detector.random.range(1, most_run);
      column_hits(g, block_hits);
      column_tails(g + 1, g + columns);
      placed += block_hits;
      g += 1 + columns;
      runs++;
      if (columns > longest_run)
        longest_run = columns;
      blocks = {blocks, (blocks == "") ? "" : ", ", $sformatf("%0d+%0d", block_hits, columns)};
    end

    // Columns above the last block
    // They carry tails where no run was drawn, because the event must hold a candidate column without a hit.
    if (g < COLUMNS && (runs == 0 || detector.random.percent(50))) begin
      column_tails(g, COLUMNS - 1);
      blocks = {blocks, $sformatf(", %0d tail columns above", COLUMNS - g)};
    end else if (g < COLUMNS) begin
      blocks = {blocks, $sformatf(", %0d quiet columns above", COLUMNS - g)};
    end
    return $sformatf("longest run %0d: %0s", longest_run, blocks);
  endfunction

  // Random layout of exactly the given hits in which every column is a candidate. Below a column F of 30 to 42
  // lie up to eight columns of one or two hits among tail columns, then a run of up to eight tail columns, then
  // full columns up to the hits, the last one partial if need be, and tail columns above. A draw whose full
  // columns do not fit is drawn again. One tail kind serves the whole event.
  function automatic string reach_layout(int hits);
    int first_band;
    int low_columns;
    int run;
    int low_hits;
    int count [COLUMNS];
    int position;
    int band_columns;
    int left;
    int g;
    strip_kind_t tail_kind;
    string low;

    // Columns below F, and the run above them
    do begin
      first_band = detector.random.range(30, 42);
      low_columns = detector.random.range(0, 8);
      run = detector.random.range(0, 8);
      for (int k = 0; k < COLUMNS; k++)
        count[k] = 0;
      low_hits = 0;
      for (int k = 0; k < low_columns; ) begin
        position = detector.random.range(0, first_band - 1);
        if (count[position] == 0) begin
          count[position] = detector.random.range(1, 2);
          low_hits += count[position];
          k++;
        end
      end
      band_columns = (hits - low_hits + 5) / 6;
    end while (first_band + run + band_columns > COLUMNS);

    // Strips
    tail_kind = detector.random.percent(50) ? TAIL : RISING_TAIL;
    low = "";
    for (int k = 0; k < first_band; k++)
      if (count[k] != 0) begin
        column_hits(k, count[k]);
        low = {low, (low == "") ? "" : ", ", $sformatf("%0d in %0d", count[k], k)};
      end else begin
        column_tails(k, k, tail_kind);
      end
    column_tails(first_band, first_band + run - 1, tail_kind);
    g = first_band + run;
    for (left = hits - low_hits; left > 0; left -= 6) begin
      column_hits(g, (left < 6) ? left : 6);
      g++;
    end
    column_tails(g, COLUMNS - 1, tail_kind);
    return {(tail_kind == TAIL) ? "falling" : "rising",
            $sformatf(" tails, F %0d, hits below F %0s, run %0d, %0d hits in columns %0d to %0d, ", first_band,
                      (low == "") ? "none" : low, run, hits - low_hits, first_band + run, g - 1),
            (g == COLUMNS) ? "no tail column above" : $sformatf("tails above in columns %0d to 63", g)};
  endfunction

  // Tails of a mixed layout in one column, either in its strips 0 and 3 or in any of its quiet strips with the
  // given chance each, at least one in a tail column. The form is 0 for falling tails, 1 for rising ones and 2
  // for either, strip by strip.
  function automatic strip_kind_t mixed_kind(int form);
    if (form == 2)
      return detector.random.percent(50) ? TAIL : RISING_TAIL;
    return (form == 1) ? RISING_TAIL : TAIL;
  endfunction

  function automatic void mixed_tails(int g, bit any_strips, int form, int chance, bit tail_column);
    int first;
    if (!any_strips) begin
      kind[6 * g] = mixed_kind(form);
      kind[6 * g + 3] = mixed_kind(form);
      return;
    end
    first = tail_column ? detector.random.range(0, 5) : -1;
    for (int j = 0; j < 6; j++)
      if (kind[6 * g + j] == QUIET && (j == first || detector.random.percent(chance)))
        kind[6 * g + j] = mixed_kind(form);
  endfunction

  // Random layout of exactly the given hits from column 0 up, with the forms that run_layout leaves out: tails
  // below the first hit, runs directly above a band, hit columns side by side, hit columns of three to five hits,
  // rising tails and tails in other strips. After an optional run of tails at column 0, a block is a band of 1 to
  // 8 full columns or a column of 1 to 5 hits, followed by a run of 0 to 20 tail columns. A run is drawn no
  // longer than leaves room for the hits still to place in full columns.
  function automatic string mixed_layout(int hits);
    int placed;
    int g;
    int columns;
    int block_hits;
    int most_run;
    int run;
    int longest_run;
    int runs;
    int form;
    int spare;
    bit any_strips;
    bit hit_column_tails;
    string blocks;
    string where;
    string forms [3] = '{"falling", "rising", "mixed"};

    form = detector.random.range(0, 2);
    any_strips = detector.random.percent(50);
    hit_column_tails = detector.random.percent(50);
    do begin
      clear_layout();
      placed = 0;
      g = 0;
      runs = 0;
      longest_run = 0;
      blocks = "";

      // Tails below the first hit
      if (detector.random.percent(50)) begin
        run = detector.random.range(1, 20);
        for (int k = 0; k < run; k++)
          mixed_tails(k, any_strips, form, 40, 1'b1);
        g = run;
        runs++;
        longest_run = run;
        blocks = {$sformatf("%0d tail column", run), (run == 1) ? "" : "s"};
      end

      while (placed < hits) begin
        block_hits = (detector.random.percent(60)) ? detector.random.range(1, 2) : detector.random.range(3, 5);
        if (block_hits > hits - placed)
          block_hits = hits - placed;
        spare = COLUMNS - g - 1 - (hits - placed - block_hits + 5) / 6;

        // Band, cut to the hits left
        if (spare < 0 || detector.random.percent(40)) begin
          columns = detector.random.range(1, 8);
          if (6 * columns > hits - placed)
            columns = (hits - placed + 5) / 6;
          block_hits = (6 * columns > hits - placed) ? hits - placed : 6 * columns;
          hits_in(6 * g, 6 * g + block_hits - 1);
          if (hit_column_tails && block_hits % 6 != 0)
            mixed_tails(g + columns - 1, 1'b1, form, 25, 1'b0);
          if (block_hits < 6)
            blocks = {blocks, (blocks == "") ? "" : ", ", $sformatf("%0d", block_hits)};
          else
            blocks = {blocks, (blocks == "") ? "" : ", ", $sformatf("%0d full", block_hits / 6),
                      (block_hits % 6 != 0) ? $sformatf(" and %0d", block_hits % 6) : ""};
          g += columns;

        // Column of 1 to 5 hits
        end else begin
          column_hits(g, block_hits);
          if (hit_column_tails)
            mixed_tails(g, 1'b1, form, 25, 1'b0);
          blocks = {blocks, (blocks == "") ? "" : ", ", $sformatf("%0d", block_hits)};
          g++;
        end
        placed += block_hits;

        // Run above the block
        most_run = COLUMNS - g - (hits - placed + 5) / 6;
        if (most_run > 20)
          most_run = 20;
        run = (most_run < 1 || detector.random.percent(25)) ? 0 : detector.random.range(1, most_run);
        for (int k = 0; k < run; k++)
          mixed_tails(g + k, any_strips, form, 40, 1'b1);
        g += run;
        if (run > 0)
          runs++;
        if (run > longest_run)
          longest_run = run;
        blocks = {blocks, $sformatf("+%0d", run)};
      end
    end while (runs == 0 && g == COLUMNS);

    // Columns above the last block
    if (g < COLUMNS && (runs == 0 || detector.random.percent(50))) begin
      for (int k = g; k < COLUMNS; k++)
        mixed_tails(k, any_strips, form, 40, 1'b1);
      blocks = {blocks, $sformatf(", %0d tail column", COLUMNS - g), (COLUMNS - g == 1) ? "" : "s", " above"};
    end else if (g < COLUMNS) begin
      blocks = {blocks, $sformatf(", %0d quiet column", COLUMNS - g), (COLUMNS - g == 1) ? "" : "s", " above"};
    end
    where = any_strips ? "any strips" : "strips 0 and 3";
    if (hit_column_tails)
      where = {where, " and in hit columns"};
    return $sformatf("%0s tails in %0s, longest run %0d: %0s", forms[form], where, longest_run, blocks);
  endfunction

  // Strips 1 and 4 of each column, in one of three forms: over in samples k and k+1, then k+2; over in k, then
  // k+1 and k+2; over in k and k+2, then k+1
  function automatic void splits_in(int first_column, int last_column);
    for (int g = first_column; g <= last_column; g++) begin
      kind[6 * g + 1] = SPLIT_FIRST;
      kind[6 * g + 4] = SPLIT_SECOND;
      split_start[g] = detector.random.range(0, 3);
      split_form[g] = detector.random.range(0, 2);
    end
  endfunction

  function automatic bit split_over(int strip, int s);
    int g;
    int k;
    g = strip / 6;
    k = s - split_start[g];
    if (k < 0 || k > 2)
      return 1'b0;
    case (split_form[g])
      0:       return (kind[strip] == SPLIT_FIRST) ? (k < 2) : (k == 2);
      1:       return (kind[strip] == SPLIT_FIRST) ? (k == 0) : (k > 0);
      default: return (kind[strip] == SPLIT_FIRST) ? (k != 1) : (k == 1);
    endcase
  endfunction

  // Largest offset of group c that its mean keeps, the lowest common-mode threshold of its strips
  function automatic int largest_offset(int c);
    int lowest;
    int threshold;
    lowest = 511;
    for (int i = 32 * c; i < 32 * c + 32; i++) begin
      threshold = (int'(model.threshold[13:8]) * int'(model.pedestal_word[i][17:10])) >>> 2;
      if (threshold < lowest)
        lowest = threshold;
    end
    return lowest;
  endfunction

  // A hit whose corrected samples are 1 to 3 counts over its threshold in three samples from sample first, and
  // 0 in the others. Its peak is never in sample 0 or 5.
  function automatic void near_hit(int strip, int first);
    int threshold;
    int excess [3];
    threshold = (int'(model.threshold[5:0]) * int'(model.pedestal_word[strip][17:10])) >>> 2;
    if (threshold > 511)
      threshold = 511;
    for (int k = 0; k < 3; k++)
      excess[k] = detector.random.range(1, 3);
    if (first == 0) begin
      excess[0] = 1;
      excess[1] = detector.random.range(2, 3);
    end
    if (first == 3) begin
      excess[2] = 1;
      excess[1] = detector.random.range(2, 3);
    end
    kind[strip] = NEAR_HIT;
    for (int s = 0; s < SAMPLES; s++)
      near[strip][s] = (s >= first && s < first + 3) ? threshold + excess[s - first] : 0;
  endfunction

  // Layout of cm_steps for event e, in columns first_column to last_column. Every third group, moving by one each
  // event, is raised by nearly the largest offset that its mean keeps, and the others by 0 to 2. Offsets are
  // never negative, so that a hit's samples over threshold stay out of the mean and the common mode is exactly
  // the offset. Each column that straddles two groups holds hits just over threshold in the strips of one of its
  // groups (the upper one in a first column where first_high is set), each column next to it two such hits, and
  // the other columns tails.
  int straddling [8] = '{5, 10, 21, 26, 37, 42, 53, 58};

  function automatic string step_layout(int e, int first_column, int last_column, bit first_high);
    bit hit_column [COLUMNS];
    bit high;
    int g;
    int split;
    int strip;
    int placed;
    string parts;
    string raised;

    for (int c = 0; c < GROUPS; c++)
      for (int s = 0; s < SAMPLES; s++)
        offset[c][s] = ((c + e) % 3 == 0) ? largest_offset(c) - detector.random.range(0, 2)
                                          : detector.random.range(0, 2);
    raised = "";
    for (int c = 0; c < GROUPS; c++)
      if ((c + e) % 3 == 0)
        raised = {raised, (raised == "") ? "" : ", ", $sformatf("%0d (%0d)", c, largest_offset(c))};

    for (int k = 0; k < COLUMNS; k++)
      hit_column[k] = 1'b0;
    parts = "";
    foreach (straddling[k]) begin
      g = straddling[k];
      if (g < first_column || g >= last_column)
        continue;
      split = 32 * ((6 * g + 5) / 32);
      high = (g == first_column) ? first_high : detector.random.percent(50);
      for (int i = high ? split : 6 * g; i < (high ? 6 * g + 6 : split); i++)
        near_hit(i, detector.random.range(0, 3));
      parts = {parts, (parts == "") ? "" : ", ", $sformatf("%0d %0s", g, high ? "high" : "low")};
      hit_column[g] = 1'b1;
      for (int side = -1; side <= 1; side += 2) begin
        if (g + side < first_column)
          continue;
        placed = 0;
        while (placed < 2) begin
          strip = 6 * (g + side) + detector.random.range(0, 5);
          if (kind[strip] != NEAR_HIT) begin
            near_hit(strip, detector.random.range(0, 3));
            placed++;
          end
        end
        hit_column[g + side] = 1'b1;
      end
    end
    for (int k = first_column; k <= last_column; k++)
      if (!hit_column[k])
        column_tails(k, k);
    return $sformatf("columns %0d to %0d, hits in the parts %0s, groups raised %0s", first_column, last_column,
                     parts, raised);
  endfunction

  function automatic void render_layout();
    int pedestal;
    int height;
    real start;
    detector.clear_event();
    for (int i = 0; i < STRIPS; i++) begin
      pedestal = int'(model.pedestal_word[i][9:0]);
      height = detector.random.range(150, 400);
      start = real'(detector.random.range(0, 40)) / 16.0;
      for (int s = 0; s < SAMPLES; s++) begin
        case (kind[i])
          HIT:     detector.forced_adc[i][s] = pedestal + 60 + int'(real'(height)
                                               * detector.shape(real'(s) - start, detector.set_tau[0]));
          TAIL:    detector.forced_adc[i][s] = pedestal + tail[s];
          RISING_TAIL: detector.forced_adc[i][s] = pedestal + rising_tail[s];
          NEAR_HIT: detector.forced_adc[i][s] = pedestal + near[i][s];
          QUIET:   detector.forced_adc[i][s] = pedestal;
          default: detector.forced_adc[i][s] = pedestal + (split_over(i, s) ? 100 : 0);
        endcase
        detector.forced_adc[i][s] += offset[i / 32][s];
      end
    end
    detector.render();
  endfunction

  // Candidate map of the specification, from the model's values of the last event
  // The loops run over strips and over column and sample pairs, because a short loop with constant bounds is
  // unrolled by Verilator, and this one would grow the build by minutes.
  function automatic bit [COLUMNS-1:0] candidate_map();
    bit [COLUMNS-1:0] map;
    bit candidate [COLUMNS][SAMPLES];
    int g;
    int s;
    int c;
    for (int k = 0; k < COLUMNS * SAMPLES; k++)
      candidate[k / SAMPLES][k % SAMPLES] = 1'b0;
    for (int k = 0; k < STRIPS * SAMPLES; k++) begin
      g = (k / SAMPLES) / 6;
      s = k % SAMPLES;
      c = (k / SAMPLES) / 32;
      if (!model.masked[k / SAMPLES]
          && model.x[k / SAMPLES][s] - model.zs_threshold[k / SAMPLES] > model.common_mode[c][s])
        candidate[g][s] = 1'b1;
    end
    map = '0;
    for (int k = 0; k < COLUMNS * 4; k++) begin
      g = k / 4;
      s = k % 4;
      if (candidate[g][s] && candidate[g][s + 1] && candidate[g][s + 2])
        map[g] = 1'b1;
    end
    return map;
  endfunction

  // Events, as sent
  int events;
  int event_hits [MAX_EVENTS];
  int total_hits = 0;
  int total_clusters = 0;
  bit [15:0] beat_data [MAX_EVENTS][BEATS];
  bit [2:0] beat_user [MAX_EVENTS][BEATS];
  bit beat_last [MAX_EVENTS][BEATS];
  record_t expected [$];
  int expected_event [$];

  // The model must see exactly the hits that the layout places, and at least one candidate column without one.
  // Where exact_map is set, the candidate columns must also be exactly those with a hit or a tail.
  bit exact_map = 1'b0;

  task automatic add_event(int index, string band);
    bit [COLUMNS-1:0] map;
    bit [COLUMNS-1:0] hit_columns;
    bit [COLUMNS-1:0] tail_columns;
    int hitless;
    render_layout();
    detector.predict(6'(index));
    hit_columns = '0;
    tail_columns = '0;
    for (int i = 0; i < STRIPS; i++) begin
      if (model.is_hit[i] != is_hit_kind(kind[i]))
        fail($sformatf("event %0d: the model takes strip %0d for %0s", index, i,
                       model.is_hit[i] ? "a hit" : "no hit"));
      if (is_hit_kind(kind[i]))
        hit_columns[i / 6] = 1'b1;
      if (kind[i] == TAIL || kind[i] == RISING_TAIL)
        tail_columns[i / 6] = 1'b1;
    end
    map = candidate_map();
    hitless = $countones(map & ~hit_columns);
    if ((map & hit_columns) != hit_columns)
      fail($sformatf("event %0d: a column with a hit is no candidate", index));
    if (hitless == 0)
      fail($sformatf("event %0d: no candidate column without a hit", index));
    if (exact_map && map != (hit_columns | tail_columns))
      fail($sformatf("event %0d: candidate map %h, but the layout gives %h", index, map,
                     hit_columns | tail_columns));
    $display("event %0d (%0s): %0d hits in %0d columns, %0d candidate columns without a hit", index, band,
             model.hits, $countones(hit_columns), hitless);
    event_hits[index] = model.hits;
    total_hits += model.hits;
    total_clusters += model.sent;
    for (int n = 0; n < BEATS; n++) begin
      beat_data[index][n] = detector.tx_data[n];
      beat_user[index][n] = detector.tx_user[n];
      beat_last[index][n] = detector.tx_last[n];
    end
    foreach (model.records[k]) begin
      expected.push_back(model.records[k]);
      expected_event.push_back(index);
    end
  endtask

  // Output holds of held_tails
  // m_axis_tready falls once hold_after records of low-hit event 2p have arrived, and rises hold_margin cycles
  // after the last beat of event 2p + 1, which fills meanwhile.
  int holds = 0;
  int hold_after [MAX_EVENTS / 2];
  int hold_margin [MAX_EVENTS / 2];
  int hold_start [MAX_EVENTS / 2];
  int hold_end [MAX_EVENTS / 2];

  // Layout of event e, and the band it names
  // A band at the high end (strips 240 to 383) has tails or split columns below it, one at the low end (strips 0
  // to 143) above it, with the tails in every third strip.
  task automatic build_events();
    bit order [8] = '{1, 1, 0, 1, 0, 0, 1, 0};
    string band;
    tail = falling_tail;
    if (layout_name == "tail_rising" || layout_name == "middle_rising")
      tail = rising_tail;
    case (layout_name)
      "tail_falling", "tail_rising", "middle_gap", "early_hit": events = 5;
      "alternating", "split_columns": events = 8;
      "above_full": events = 7;
      "middle_rising", "sparse_gap", "sparse_first", "sparse_long", "sparse_last": events = 5;
      "above_full_gap": events = 7;
      "random_gaps", "random_above": events = 10;
      "two_runs", "three_runs", "bounded_runs", "band_runs", "single_run", "spaced_runs": events = 5;
      "above_full_runs": events = 7;
      "random_runs", "random_runs_above": events = 10;
      "reach_low", "reach_mid", "reach_rising", "reach_high": events = 5;
      "random_reach", "random_mixed": events = 10;
      "held_tails", "cm_steps": events = 10;
      default: fail("unknown case");
    endcase
    exact_map = !(layout_name inside {"tail_falling", "tail_rising", "alternating", "above_full", "split_columns",
                                      "middle_gap", "early_hit"});
    for (int e = 0; e < events; e++) begin
      clear_layout();
      case (layout_name)
        "held_tails": begin
          if (e % 2 == 0) begin
            for (int g = 0; g < 36; g++)
              column_hits(g, 4);
            column_tails(36, 63);
            band = "four hits in each of columns 0 to 35, tails in columns 36 to 63";
          end else begin
            column_tails(0, 39);
            hits_in(240, 383);
            band = "tails in columns 0 to 39, columns 40 to 63";
          end
        end
        // A walk of cm_steps starts on a column of a group that the walk before kept, at column 0 after the
        // short layouts of events 2, 5 and 8, at column 5 in event 6 and at column 10 in event 9.
        "cm_steps":
          case (e)
            2, 5, 8: band = step_layout(e, 0, 11, 1'b0);
            6:       band = step_layout(e, 5, 63, 1'b1);
            9:       band = step_layout(e, 10, 63, 1'b0);
            default: band = step_layout(e, 0, 63, 1'b0);
          endcase
        "middle_rising": begin
          hits_in(0, 71);
          hits_in(252, 323);
          tails_in(72, 251, 3);
          band = "columns 0 to 11 and 42 to 53";
        end
        "above_full_gap": begin
          hits_in(0, 89);
          hits_in(290, 383);
          tails_in(90, 289, 3);
          band = "strips 0 to 89 and 290 to 383";
        end
        "sparse_gap": begin
          single_hits_in(0, 17);
          tails_in(108, 257, 3);
          hits_in(258, 383);
          band = "one hit in each of columns 0 to 17, columns 43 to 63";
        end
        "sparse_first": begin
          single_hits_in(0, 0);
          tails_in(6, 155, 3);
          hits_in(156, 281);
          single_hits_in(47, 63);
          band = "one hit in column 0, columns 26 to 46, one hit in each of columns 47 to 63";
        end
        "sparse_long": begin
          single_hits_in(0, 5);
          tails_in(36, 245, 3);
          hits_in(246, 383);
          band = "one hit in each of columns 0 to 5, columns 41 to 63";
        end
        "sparse_last": begin
          single_hits_in(0, 16);
          hits_in(102, 227);
          tails_in(228, 377, 3);
          single_hits_in(63, 63);
          band = "one hit in each of columns 0 to 16, columns 17 to 37, one hit in column 63";
        end
        "two_runs": begin
          column_hits(0, 1);
          column_tails(1, 15);
          column_hits(16, 1);
          column_tails(17, 31);
          hits_in(192, 333);
          band = "one hit in columns 0 and 16, strips 192 to 333";
        end
        "three_runs": begin
          column_hits(0, 2);
          column_tails(1, 15);
          column_hits(16, 1);
          column_tails(17, 31);
          column_hits(32, 1);
          column_tails(33, 39);
          hits_in(240, 377);
          column_hits(63, 2);
          band = "hits in columns 0, 16 and 32, columns 40 to 62, two hits in column 63";
        end
        "bounded_runs": begin
          column_hits(0, 2);
          column_tails(1, 14);
          column_hits(15, 1);
          column_hits(16, 1);
          column_tails(17, 30);
          column_hits(31, 1);
          column_hits(32, 1);
          column_tails(33, 39);
          hits_in(240, 371);
          column_hits(62, 5);
          column_hits(63, 1);
          band = "hits in columns 0, 15, 16, 31 and 32, columns 40 to 61, six hits in columns 62 and 63";
        end
        "band_runs": begin
          hits_in(0, 95);
          column_hits(16, 1);
          column_tails(17, 31);
          column_hits(32, 1);
          column_tails(33, 47);
          hits_in(288, 329);
          column_hits(55, 4);
          band = "columns 0 to 15, one hit in columns 16 and 32, columns 48 to 54, four hits in column 55";
        end
        "above_full_runs": begin
          column_hits(0, 1);
          column_tails(1, 15);
          column_hits(16, 1);
          column_tails(17, 31);
          hits_in(192, 371);
          column_hits(62, 1);
          column_hits(63, 1);
          band = "one hit in columns 0 and 16, columns 32 to 61, one hit in columns 62 and 63";
        end
        "single_run": begin
          column_hits(0, 1);
          column_tails(1, 15);
          hits_in(96, 238);
          band = "one hit in column 0, strips 96 to 238";
        end
        "spaced_runs": begin
          for (int k = 0; k < 4; k++) begin
            column_hits(16 * k, 1);
            column_tails(16 * k + 1, 16 * k + 9);
            if (k < 3)
              hits_in(96 * k + 60, 96 * k + 95);
          end
          hits_in(348, 377);
          column_hits(63, 2);
          band = "one hit in columns 0, 16, 32 and 48, each with 9 tail columns and 6 full columns above";
        end
        "reach_low": begin
          column_hits(0, 1);
          column_tails(1, 39);
          hits_in(240, 377);
          column_hits(63, 5);
          band = "one hit in column 0, tails in columns 1 to 39, columns 40 to 62, five hits in column 63";
        end
        "reach_mid": begin
          column_hits(0, 1);
          column_tails(1, 1);
          column_hits(2, 1);
          column_tails(3, 38);
          hits_in(234, 371);
          column_tails(62, 62);
          column_hits(63, 4);
          band = "one hit in columns 0 and 2, columns 39 to 61, tails in column 62, four hits in column 63";
        end
        "reach_rising": begin
          column_hits(0, 1);
          column_tails(1, 39, RISING_TAIL);
          hits_in(240, 377);
          column_hits(63, 5);
          band = "one hit in column 0, rising tails in columns 1 to 39, columns 40 to 62, five hits in column 63";
        end
        "reach_high": begin
          column_tails(0, 34);
          for (int g = 35; g <= 40; g++)
            column_hits(g, 1);
          hits_in(246, 383);
          band = "tails in columns 0 to 34, one hit in each of columns 35 to 40, columns 41 to 63";
        end
        "random_reach":
          band = reach_layout(144);
        "random_mixed":
          band = mixed_layout(144);
        "random_runs":
          band = run_layout(144);
        "random_runs_above":
          band = run_layout(detector.random.range(145, 192));
        "random_gaps":
          band = random_layout(144);
        "random_above":
          band = random_layout(detector.random.percent(50) ? 144 : detector.random.range(145, 192));
        "above_full": begin
          hits_in(200, 383);
          tails_in(0, 199, 5);
          band = "strips 200 to 383";
        end
        "early_hit": begin
          hits_in(0, 5);
          hits_in(246, 383);
          tails_in(6, 245, 3);
          band = "column 0 and columns 41 to 63";
        end
        "middle_gap": begin
          hits_in(0, 71);
          hits_in(312, 383);
          tails_in(72, 311, 3);
          band = "columns 0 to 11 and 52 to 63";
        end
        "split_columns": begin
          if (order[e]) begin
            hits_in(240, 383);
            splits_in(0, 39);
          end else begin
            hits_in(0, 143);
            splits_in(24, 63);
          end
          band = order[e] ? "end" : "start";
        end
        default: begin
          if (layout_name == "alternating" && !order[e]) begin
            hits_in(0, 143);
            tails_in(144, 383, 3);
          end else begin
            hits_in(240, 383);
            tails_in(0, 237, 3);
          end
          band = (layout_name == "alternating" && !order[e]) ? "start" : "end";
        end
      endcase
      add_event(e, band);
    end

    // Output holds, one for each pair of events
    if (layout_name == "held_tails") begin
      holds = events / 2;
      for (int p = 0; p < holds; p++) begin
        hold_after[p] = detector.random.range(1, 8);
        hold_margin[p] = detector.random.range(16, 400);
      end
    end
  endtask

  // Source and sink
  // Both act at the falling edge of clk_core: a beat or record seen there with both valid and ready moves at
  // the next rising edge, cycle + 1.
  bit start_request = 1'b0;
  bit sending = 1'b0;
  bit beat_taken = 1'b0;
  bit sent_all = 1'b0;
  int event_index = 0;
  int beat = 0;
  int first_beat_cycle [MAX_EVENTS];
  int last_beat_cycle [MAX_EVENTS];
  int stall_cycles = 0;
  int first_stall_cycle = -1;
  int first_stall_event = -1;
  int progress_cycle = 0;
  int records_received = 0;
  int event_records [MAX_EVENTS];
  int sample5_cycle [MAX_EVENTS];
  int hold_index = 0;
  bit holding = 1'b0;
  bit waiting = 1'b0;
  record_t waiting_record;

  function automatic void drive_beat();
    s_axis_tdata = beat_data[event_index][beat];
    s_axis_tuser = beat_user[event_index][beat];
    s_axis_tlast = beat_last[event_index][beat];
    s_axis_tvalid = 1'b1;
  endfunction

  task automatic receive_record();
    record_t got;
    record_t want;
    int index;
    got = {m_axis_tlast, m_axis_tdata};
    if (expected.size() == 0)
      fail($sformatf("unexpected record %h last %b (%s)", got.data, got.last, describe(got)));
    want = expected.pop_front();
    index = expected_event.pop_front();
    records_received++;
    event_records[index]++;
    if (got !== want)
      fail($sformatf("event %0d: expected %h last %b (%s), got %h last %b (%s)", index, want.data, want.last,
                     describe(want), got.data, got.last, describe(got)));
  endtask

  always @(negedge clk_core) begin
    // Output holds
    if (hold_index < holds) begin
      if (!holding && event_records[2 * hold_index] >= hold_after[hold_index]) begin
        holding = 1'b1;
        hold_start[hold_index] = cycle + 1;
      end else if (holding && last_beat_cycle[2 * hold_index + 1] >= 0
                   && cycle + 1 >= last_beat_cycle[2 * hold_index + 1] + hold_margin[hold_index]) begin
        holding = 1'b0;
        hold_end[hold_index] = cycle + 1;
        hold_index++;
      end
    end
    m_axis_tready = !holding;

    // A record offered while m_axis_tready is low must stay until it is taken
    if (m_axis_tvalid === 1'b1) begin
      if (waiting && {m_axis_tlast, m_axis_tdata} !== waiting_record)
        fail($sformatf("record %h last %b changed to %h last %b while m_axis_tready was low", waiting_record.data,
                       waiting_record.last, m_axis_tdata, m_axis_tlast));
      waiting = !m_axis_tready;
      waiting_record = {m_axis_tlast, m_axis_tdata};
      if (m_axis_tready) begin
        receive_record();
        progress_cycle = cycle;
      end
    end else if (m_axis_tvalid === 1'b0) begin
      if (waiting && core_rst_n === 1'b1)
        fail("m_axis_tvalid fell while m_axis_tready was low");
      waiting = 1'b0;
    end else if (core_rst_n === 1'b1) begin
      fail("m_axis_tvalid unknown");
    end
    if (sending && beat_taken) begin
      beat++;
      if (beat == BEATS) begin
        beat = 0;
        event_index++;
      end
      if (event_index == events) begin
        sending = 1'b0;
        sent_all = 1'b1;
        s_axis_tvalid = 1'b0;
      end else begin
        drive_beat();
      end
    end
    beat_taken = 1'b0;
    if (start_request && !sending && !sent_all) begin
      sending = 1'b1;
      progress_cycle = cycle;
      drive_beat();
    end
    if (sending) begin
      if (s_axis_tready === 1'b1) begin
        beat_taken = 1'b1;
        progress_cycle = cycle;
        if (beat == 0)
          first_beat_cycle[event_index] = cycle + 1;
        if (beat == BEATS - 1)
          last_beat_cycle[event_index] = cycle + 1;
        if (beat == 5 * STRIPS)
          sample5_cycle[event_index] = cycle + 1;
      end else if (s_axis_tready === 1'b0) begin
        if (beat != 0)
          fail($sformatf("s_axis_tready fell before beat %0d of event %0d", beat, event_index));
        stall_cycles++;
        if (first_stall_cycle < 0) begin
          first_stall_cycle = cycle + 1;
          first_stall_event = event_index;
        end
      end else begin
        fail("s_axis_tready unknown");
      end
    end
    if (start_request && cycle - progress_cycle > PROGRESS_LIMIT && (sending || expected.size() != 0))
      fail($sformatf("no beat or record moved for %0d cycles, %0d records missing", PROGRESS_LIMIT,
                     expected.size()));
  end

  // Cycles that the rule allows when events of more than 144 hits are mixed with others. Event e is written
  // into its bank in 2,304 cycles, is read once written and once event e - 1 is read, in 2,304 cycles or 16 a
  // hit if that is more, and event e + 2 may enter the bank after that.
  function automatic int allowed_cycles();
    int write_start [MAX_EVENTS];
    int read_end [MAX_EVENTS];
    int read_start;
    for (int e = 0; e < events; e++) begin
      write_start[e] = (e == 0) ? 0 : write_start[e - 1] + EVENT_CYCLES;
      if (e >= 2 && read_end[e - 2] > write_start[e])
        write_start[e] = read_end[e - 2];
      read_start = write_start[e] + EVENT_CYCLES;
      if (e >= 1 && read_end[e - 1] > read_start)
        read_start = read_end[e - 1];
      read_end[e] = read_start + ((event_hits[e] > 144) ? HIT_CYCLES * event_hits[e] : EVENT_CYCLES);
    end
    return write_start[events - 1] + EVENT_CYCLES;
  endfunction

  // Run
  task automatic power_on();
    #1.0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    #(10.0 * period_ns);
    core_rst_n = 1'b1;
    #41.3;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
  endtask

  task automatic report();
    int total;
    int steady;
    int largest_gap;
    int shortest;
    int longest;
    bit [31:0] stalls;
    bit ok;
    string verdict;
    total = last_beat_cycle[events - 1] - first_beat_cycle[0] + 1;
    $display("events %0d, hits %0d, records %0d", events, total_hits, records_received);
    $display("cycles %0d from the first beat of event 0 to the last beat of event %0d, %0.1f per event", total,
             events - 1, real'(total) / real'(events));
    apb_read(ADDRESS_STALLS, stalls);
    $display("STALLS %0d, input stall cycles seen %0d", stalls, stall_cycles);
    if (first_stall_cycle >= 0)
      $display("s_axis_tready first low at cycle %0d, %0d cycles after the first beat of event 0, before event %0d",
               first_stall_cycle, first_stall_cycle - first_beat_cycle[0], first_stall_event);
    if (stalls != stall_cycles)
      fail($sformatf("STALLS reads %0d, but the input stalled for %0d cycles", stalls, stall_cycles));
    apb_expect(ADDRESS_EVENTS, events, "EVENTS");
    apb_expect(ADDRESS_HITS, total_hits, "HITS");
    apb_expect(ADDRESS_CLUSTERS, total_clusters, "CLUSTERS");
    apb_expect(ADDRESS_ERRORS, 0, "ERRORS");
    apb_expect(ADDRESS_STATUS, 32'h1, "STATUS after the last trailer");

    // Spacing of first beats once both banks have been used. Above full load every event is held at the input,
    // so this is the figure there.
    largest_gap = 0;
    for (int e = 3; e < events; e++)
      if (first_beat_cycle[e] - first_beat_cycle[e - 1] > largest_gap)
        largest_gap = first_beat_cycle[e] - first_beat_cycle[e - 1];
    steady = (first_beat_cycle[events - 1] - first_beat_cycle[2]) / (events - 3);
    $display("first beats of events 2 to %0d: %0d cycles apart on average, %0d at most", events - 1, steady,
             largest_gap);
    if (layout_name == "held_tails") begin
      if (hold_index != holds)
        fail($sformatf("m_axis_tready was held low %0d times, planned %0d", hold_index, holds));
      shortest = 0;
      longest = 0;
      for (int p = 0; p < holds; p++) begin
        $display("hold %0d: cycles %0d to %0d (%0d), after %0d records of event %0d, event %0d at sample 5 from %0d",
                 p, hold_start[p], hold_end[p], hold_end[p] - hold_start[p], hold_after[p], 2 * p, 2 * p + 1,
                 sample5_cycle[2 * p + 1]);
        if (hold_start[p] >= sample5_cycle[2 * p + 1])
          fail($sformatf("hold %0d began at cycle %0d, after event %0d reached sample 5 at cycle %0d", p,
                         hold_start[p], 2 * p + 1, sample5_cycle[2 * p + 1]));
        if (p == 0 || hold_end[p] - hold_start[p] < shortest)
          shortest = hold_end[p] - hold_start[p];
        if (hold_end[p] - hold_start[p] > longest)
          longest = hold_end[p] - hold_start[p];
      end
      ok = 1'b1;
      verdict = $sformatf("%0d records for %0d events, m_axis_tready low %0d times for %0d to %0d cycles, STALLS %0d",
                          records_received, events, holds, shortest, longest, stalls);
    end else if (layout_name == "random_above" || layout_name == "random_runs_above") begin
      ok = total <= allowed_cycles();
      verdict = $sformatf("%0d cycles for %0d events at %0d hits (limit %0d), STALLS %0d", total, events,
                          total_hits, allowed_cycles(), stalls);
    end else if (event_hits[0] > 144) begin
      ok = largest_gap <= HIT_CYCLES * event_hits[0];
      verdict = $sformatf("%0d cycles per event at %0d hits (limit %0d), STALLS %0d", largest_gap,
                          event_hits[0], HIT_CYCLES * event_hits[0], stalls);
    end else begin
      ok = total == EVENT_CYCLES * events && stall_cycles == 0;
      verdict = $sformatf("%0d cycles for %0d events (%0d per event, limit %0d), STALLS %0d", total, events,
                          (total + events - 1) / events, EVENT_CYCLES, stalls);
      if (first_stall_cycle >= 0)
        verdict = $sformatf("%s, s_axis_tready first low %0d cycles after the first beat", verdict,
                            first_stall_cycle - first_beat_cycle[0]);
    end
    if (!ok)
      fail(verdict);
    if (!finished && bench) begin
      $display("%s: %s", case_name, verdict);
      $display("BENCH PASS");
    end else if (!finished) begin
      $display("CANDIDATES PASS %s: %s", case_name, verdict);
    end
    finished = 1'b1;
  endtask

  string random_cases [6] = '{"random_gaps", "random_above", "random_runs", "random_runs_above", "random_reach",
                              "random_mixed"};

  function automatic bit is_number(string text);
    if (text.len() == 0)
      return 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (text.getc(i) < 8'h30 || text.getc(i) > 8'h39)
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int suffix;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    bench = $test$plusargs("bench");

    // A random case named with a number (random_gaps_3) takes its seed from it. The number must be all digits,
    // so random_runs_above is not taken for random_runs with the seed "above".
    layout_name = case_name;
    foreach (random_cases[k]) begin
      suffix = random_cases[k].len() + 1;
      if (case_name.len() > suffix && case_name.substr(0, suffix - 1) == {random_cases[k], "_"}
          && is_number(case_name.substr(suffix, case_name.len() - 1))) begin
        layout_name = random_cases[k];
        seed = case_name.substr(suffix, case_name.len() - 1).atoi();
      end
    end

    model = new();
    detector = new(model, 32'(seed));
    detector.noise_span = 0;
    for (int e = 0; e < MAX_EVENTS; e++) begin
      last_beat_cycle[e] = -1;
      sample5_cycle[e] = -1;
      event_records[e] = 0;
    end
    power_on();

    // cm_steps draws noise from 8 up, so that every group keeps an offset of 24 in its mean
    load_tables((layout_name == "cm_steps") ? 8 : 2);
    build_events();
    apb_write(ADDRESS_CTRL, 32'h1);
    repeat (10) @(posedge clk_core);
    start_request = 1'b1;
    wait (sent_all);
    while (expected.size() != 0) begin
      @(posedge clk_core);
      if (cycle - last_beat_cycle[events - 1] > DRAIN_LIMIT)
        fail($sformatf("%0d records missing %0d cycles after the last beat", expected.size(), DRAIN_LIMIT));
    end
    repeat (8) @(posedge clk_core);
    report();
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    fail("watchdog");
  end

endmodule
