// Corner-turn writer. Six strips of one sample are packed into a word of the bank being filled and
// written when the column's last strip arrives, with the thresholds and masks one cycle later in sample 0
// and each common-mode value in its field of word 448 + group in a free cycle. We keep the largest x - T
// of each column part until its group's common mode is known, and set a column's map bit once the
// column is a candidate in three consecutive samples, and clear it when the qualifier finds the column
// without a hit. The bank goes to the reader when the event's last common-mode field is written.

module shr_ct_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,

  input  logic        px_valid,
  input  logic [8:0]  px_strip,
  input  logic [2:0]  px_sample,
  input  logic [9:0]  px_value,
  input  logic        px_mask,
  input  logic [8:0]  px_threshold,
  input  logic        px_first,
  input  logic        px_last,
  input  logic [5:0]  px_tag,
  input  logic [3:0]  px_flags,

  input  logic        cm_valid,
  input  logic [3:0]  cm_group,
  input  logic [2:0]  cm_sample,
  input  logic [9:0]  cm_value,
  input  logic        cm_last,

  output logic        bank0_write_select,
  output logic [8:0]  bank0_write_address,
  output logic [63:0] bank0_write_data,
  output logic [63:0] bank0_write_mask,
  output logic        bank1_write_select,
  output logic [8:0]  bank1_write_address,
  output logic [63:0] bank1_write_data,
  output logic [63:0] bank1_write_mask,

  output logic        bank_free,
  output logic        bank_full,
  output logic        full_bank,
  output logic [63:0] full_map,
  output logic [5:0]  full_tag,
  output logic [3:0]  full_flags,
  input  logic        bank_release,
  input  logic        release_bank,

  output logic [3:0]  final_count,
  output logic        final_bank,
  output logic [1:0]  write_next,
  input  logic        drop_valid,
  input  logic [63:0] drop_columns,
  input  logic        drop_bank,

  output logic        idle
);

  localparam logic [8:0] LAST_COLUMN_ADDRESS = 9'd383;

  // Position of the incoming strip
  logic        group_start;
  logic        group_end;
  logic [2:0]  column_strip;
  logic [2:0]  part;
  logic        column_end;

  // Excess stage
  logic signed [10:0] difference;
  logic [9:0]  excess;
  logic        delayed_valid;
  logic [9:0]  delayed_excess;
  logic [9:0]  delayed_field;
  logic [2:0]  delayed_strip;
  logic [2:0]  delayed_part;
  logic        delayed_parity;
  logic        delayed_part_start;
  logic        delayed_part_end;
  logic        delayed_sample0;
  logic [9:0]  part_best;
  logic [9:0]  running_best;
  logic [9:0]  part_excess [2][6];

  // Write sources
  logic [59:0] sample_word;
  logic [59:0] threshold_word;
  logic [8:0]  column_address;
  logic        column_step;
  logic        cm_pending;
  logic [3:0]  pending_group;
  logic [2:0]  pending_sample;
  logic [9:0]  pending_value;
  logic        pending_last;

  // Write schedule and port
  logic        event_bank;
  logic [1:0]  sample_to;
  logic [1:0]  threshold_to;
  logic [1:0]  cm_to;
  logic        sample_write;
  logic        cm_write;
  logic        sample_next;
  logic        threshold_next;
  logic        cm_pending_next;
  logic        cm_next;
  logic [63:0] cm_word;
  logic [63:0] field_mask;
  logic [8:0]  sample_address;
  logic [8:0]  threshold_address;
  logic [8:0]  cm_address;

  // Banks
  logic [1:0]  bank_busy;
  logic        next_bank;
  logic        cm_bank;
  logic [5:0]  event_tag;
  logic [3:0]  event_flags;

  // Candidate map
  logic [5:0]  candidate;
  logic        carry;
  logic [63:0] column_update;
  logic [63:0] column_candidate;
  logic [63:0] history1;
  logic [63:0] history2;
  logic [63:0] map;
  logic        map_drop;

  // Strip position in its column and group part
  // Counting is enough because every event brings all of its strips in order.
  assign group_start = px_strip[4:0] == 5'd0;
  assign group_end = px_strip[4:0] == 5'd31;
  assign column_end = column_strip == 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_strip <= 3'd0;
      part <= 3'd0;
    end else if (px_valid) begin
      column_strip <= column_end ? 3'd0 : column_strip + 3'd1;
      if (group_end) begin
        part <= 3'd0;
      end else if (column_end) begin
        part <= part + 3'd1;
      end
    end
  end

  // Excess over the strip threshold
  // We clamp at -512 and give masked strips that value too, because a part at -512 never beats a
  // common mode.
  assign difference = {px_value[9], px_value} - {2'b00, px_threshold};
  assign excess = (px_mask | (difference < -11'sd512)) ? 10'h200 : difference[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_valid <= 1'b0;
    end else begin
      delayed_valid <= px_valid;
    end
  end

  // Reset these fields because they steer load enables, and synthesis gates no clock whose enable can
  // be unknown.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_strip <= 3'd0;
      delayed_part <= 3'd0;
      delayed_parity <= 1'b0;
      delayed_part_start <= 1'b0;
      delayed_part_end <= 1'b0;
      delayed_sample0 <= 1'b0;
    end else if (px_valid) begin
      delayed_strip <= column_strip;
      delayed_part <= part;
      delayed_parity <= px_strip[5];
      delayed_part_start <= (column_strip == 3'd0) | group_start;
      delayed_part_end <= column_end | group_end;
      delayed_sample0 <= px_sample == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (px_valid) begin
      delayed_excess <= excess;
      delayed_field <= {px_mask, px_threshold};
    end
  end

  // Largest excess of each column part
  assign running_best = (delayed_part_start | ($signed(delayed_excess) > $signed(part_best))) ? delayed_excess : part_best;

  always_ff @(posedge clk) begin
    if (delayed_valid) begin
      part_best <= running_best;
    end
  end

  // One excess set per group parity
  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int k = 0; k < 6; k++) begin
        if (delayed_valid & delayed_part_end & (delayed_parity == parity[0]) & (delayed_part == k[2:0])) begin
          part_excess[parity][k] <= running_best;
        end
      end
    end
  end

  // Sample and threshold words
  always_ff @(posedge clk) begin
    for (int j = 0; j < 6; j++) begin
      if (px_valid & (column_strip == j[2:0])) begin
        sample_word[10*j +: 10] <= px_value;
      end
    end
  end

  // The threshold word fills one cycle behind the sample word, because both must be written before the
  // next column overwrites their first field.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 6; j++) begin
      if (delayed_valid & delayed_sample0 & (delayed_strip == j[2:0])) begin
        threshold_word[10*j +: 10] <= delayed_field;
      end
    end
  end

  // Write schedule
  // Each write is decided a cycle ahead into per-bank flags to keep the request outputs short. A
  // threshold write follows its column's sample write in sample 0, and a common-mode field waits for a
  // cycle with neither.
  assign event_bank = !next_bank;
  assign sample_write = sample_to[0] | sample_to[1];
  assign cm_write = cm_to[0] | cm_to[1];
  assign sample_next = px_valid & column_end;
  assign threshold_next = sample_write & (column_address[8:6] == 3'd0);
  assign cm_pending_next = cm_valid | (cm_pending & !cm_write);
  assign cm_next = cm_pending_next & !sample_next & !threshold_next;

  // The write flags and the column address drive the banks' inputs, so their reset is synchronous and they
  // change only at clock edges. A reset between edges would otherwise move a bank's inputs inside its hold time.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      sample_to <= 2'b00;
      threshold_to <= 2'b00;
      cm_to <= 2'b00;
    end else begin
      sample_to <= {sample_next & event_bank, sample_next & !event_bank};
      threshold_to <= {threshold_next & event_bank, threshold_next & !event_bank};
      cm_to <= {cm_next & cm_bank, cm_next & !cm_bank};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_pending <= 1'b0;
    end else begin
      cm_pending <= cm_pending_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_step <= 1'b0;
    end else begin
      column_step <= sample_write & sync_rst_n;
    end
  end

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      column_address <= 9'd0;
    end else if (column_step) begin
      column_address <= (column_address == LAST_COLUMN_ADDRESS) ? 9'd0 : column_address + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (cm_valid) begin
      pending_group <= cm_group;
      pending_sample <= cm_sample;
      pending_value <= cm_value;
      pending_last <= cm_last;
    end
  end

  // Bank write requests
  always_comb begin
    for (int s = 0; s < 6; s++) begin
      field_mask[10*s +: 10] = {10{pending_sample == s[2:0]}};
    end
    field_mask[63:60] = {4{pending_sample == 3'd0}};
  end

  assign cm_word = {4'd0, {6{pending_value}}};
  assign sample_address = column_address;
  assign threshold_address = {3'b110, column_address[5:0]};
  assign cm_address = {5'b11100, pending_group};

  assign bank0_write_select = sample_to[0] | threshold_to[0] | cm_to[0];
  assign bank0_write_address = ({9{sample_to[0]}} & sample_address) | ({9{threshold_to[0]}} & threshold_address) | ({9{cm_to[0]}} & cm_address);
  assign bank0_write_data = ({64{sample_to[0]}} & {4'd0, sample_word}) | ({64{threshold_to[0]}} & {4'd0, threshold_word}) | ({64{cm_to[0]}} & cm_word);
  assign bank0_write_mask = {64{sample_to[0] | threshold_to[0]}} | ({64{cm_to[0]}} & field_mask);

  assign bank1_write_select = sample_to[1] | threshold_to[1] | cm_to[1];
  assign bank1_write_address = ({9{sample_to[1]}} & sample_address) | ({9{threshold_to[1]}} & threshold_address) | ({9{cm_to[1]}} & cm_address);
  assign bank1_write_data = ({64{sample_to[1]}} & {4'd0, sample_word}) | ({64{threshold_to[1]}} & {4'd0, threshold_word}) | ({64{cm_to[1]}} & cm_word);
  assign bank1_write_mask = {64{sample_to[1] | threshold_to[1]}} | ({64{cm_to[1]}} & field_mask);

  // Banks written in the next cycle, for the qualifier's reads
  assign write_next = {(sample_next | threshold_next) & event_bank | cm_next & cm_bank,
                       (sample_next | threshold_next) & !event_bank | cm_next & !cm_bank};

  // Bank ownership
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_busy <= 2'b00;
      next_bank <= 1'b0;
    end else begin
      if (px_valid & px_first) begin
        bank_busy[next_bank] <= 1'b1;
        next_bank <= !next_bank;
      end
      if (bank_release) begin
        bank_busy[release_bank] <= 1'b0;
      end
    end
  end

  assign bank_free = !bank_busy[next_bank];

  always_ff @(posedge clk) begin
    if (px_valid & px_last) begin
      event_tag <= px_tag;
      event_flags <= px_flags;
    end
  end

  // Hand-over after the last common-mode field
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_full <= 1'b0;
      cm_bank <= 1'b0;
    end else begin
      bank_full <= cm_write & pending_last & sync_rst_n;
      if (cm_write & pending_last & sync_rst_n) begin
        cm_bank <= !cm_bank;
      end
    end
  end

  assign full_bank = !cm_bank;
  assign final_bank = cm_bank;

  // Groups of the filling bank whose last common mode is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_count <= 4'd0;
    end else if (cm_write & pending_last) begin
      final_count <= 4'd0;
    end else if (cm_write & (pending_sample == 3'd5)) begin
      final_count <= pending_group + 4'd1;
    end
  end

  assign full_map = map;
  assign full_tag = event_tag;
  assign full_flags = event_flags;

  // Candidates of the group whose common mode has arrived
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      candidate[k] = $signed(part_excess[cm_group[0]][k]) > $signed(cm_value);
    end
  end

  // A column that continues into the next group waits for that group's verdict
  always_ff @(posedge clk) begin
    if (cm_valid) begin
      carry <= candidate[5];
    end
  end

  for (genvar g = 0; g < 64; g++) begin : g_column
    localparam int FIRST_GROUP = (6 * g) / 32;
    localparam int LAST_GROUP = (6 * g + 5) / 32;
    localparam int FIRST_PART = g - (32 * FIRST_GROUP) / 6;

    if (FIRST_GROUP == LAST_GROUP) begin : g_whole
      assign column_update[g] = cm_valid & (cm_group == 4'(FIRST_GROUP));
      assign column_candidate[g] = candidate[FIRST_PART];
    end else begin : g_split
      assign column_update[g] = cm_valid & (cm_group == 4'(LAST_GROUP));
      assign column_candidate[g] = candidate[0] | carry;
    end
  end

  // Three consecutive candidate samples set the map bit
  // The qualifier drops only columns whose last common mode is written, which see no update before the
  // next event's first sample.
  assign map_drop = drop_valid & (drop_bank == cm_bank);

  always_ff @(posedge clk) begin
    for (int g = 0; g < 64; g++) begin
      if (column_update[g]) begin
        if (cm_sample == 3'd0) begin
          map[g] <= 1'b0;
          history2[g] <= 1'b0;
        end else begin
          map[g] <= map[g] | (column_candidate[g] & history1[g] & history2[g]);
          history2[g] <= history1[g];
        end
        history1[g] <= column_candidate[g];
      end else if (map_drop) begin
        map[g] <= map[g] & ~drop_columns[g];
      end
    end
  end

  assign idle = !bank_busy[0] & !bank_busy[1];

endmodule
