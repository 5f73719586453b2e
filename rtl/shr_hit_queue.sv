// Hit queue between zero suppression and the fit lanes

module shr_hit_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [5:0]  hit_tag,
  input  logic [8:0]  hit_strip,
  input  logic [59:0] hit_samples,

  output logic        queue_valid,
  input  logic        queue_pop,
  output logic [5:0]  queue_tag,
  output logic [8:0]  queue_strip,
  output logic [59:0] queue_samples,

  output logic        idle
);

  localparam int DEPTH = 8;

  logic [5:0]  entry_tag     [DEPTH];
  logic [8:0]  entry_strip   [DEPTH];
  logic [59:0] entry_samples [DEPTH];

  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic       push;

  assign hit_ready = count != 4'(DEPTH);
  assign queue_valid = count != 4'd0;
  assign idle = count == 4'd0;
  assign push = hit_valid & hit_ready;

  // Entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry_tag[write_pointer] <= hit_tag;
      entry_strip[write_pointer] <= hit_strip;
      entry_samples[write_pointer] <= hit_samples;
    end
  end

  assign queue_tag = entry_tag[read_pointer];
  assign queue_strip = entry_strip[read_pointer];
  assign queue_samples = entry_samples[read_pointer];

  // Pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (queue_pop) begin
      read_pointer <= read_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push && !queue_pop) begin
      count <= count + 4'd1;
    end else if (queue_pop && !push) begin
      count <= count - 4'd1;
    end
  end

  // Checks
  pop_needs_entry: assert property (@(posedge clk) disable iff (!rst_n) !queue_pop || queue_valid)
    else $error("hit queue popped while empty");

endmodule
