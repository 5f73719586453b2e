// Two-flop synchronizer for the APB crossing harness, with a first stage that can resolve either way

module shr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  longint window = 0;
  bit always_old = 1'b0;
  int unsigned state;

  longint change_time [$];
  logic [WIDTH-1:0] change_value [$];
  logic [WIDTH-1:0] settled;

  // Own generator, seeded from the run's seed and the instance name, so the draws of one instance
  // do not depend on how often the others draw
  function automatic int unsigned next_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    int seed;
    string name;
    seed = 1;
    void'($value$plusargs("window_ps=%d", window));
    void'($value$plusargs("seed=%d", seed));
    always_old = $test$plusargs("resolve=old");
    name = $sformatf("%m");
    state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    for (int i = 0; i < name.len(); i++)
      state = (state ^ 32'(name[i])) * 32'h0100_0193;
    if (state == 0)
      state = 1;
    settled = d;
  end

  // Input history over the window
  always @(d) begin
    change_time.push_back($time);
    change_value.push_back(d);
  end

  // Value of the input at the start of the window
  function automatic logic [WIDTH-1:0] value_before(longint edge_time);
    while (change_time.size() != 0 && change_time[0] <= edge_time - window) begin
      settled = change_value[0];
      void'(change_time.pop_front());
      void'(change_value.pop_front());
    end
    return settled;
  endfunction

  // A first stage that goes metastable settles to either value. When the input moved within +window_ps
  // before the edge, each bit takes the value from before the window or the new one at random, or always
  // the old one with +resolve=old, which costs the crossing a whole cycle.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= '0;
      sync_stage2 <= '0;
    end else begin
      logic [WIDTH-1:0] old_value;
      logic [WIDTH-1:0] sampled;
      int unsigned draw;
      old_value = value_before($time);
      if (change_time.size() == 0 && old_value !== d) begin
        $display("APB CROSSING FAIL %m missed a change of its input at %0d ps", $time);
        settled = d;
        old_value = d;
      end
      sampled = d;
      for (int i = 0; i < WIDTH; i++) begin
        draw = next_word();
        if (old_value[i] != d[i] && (always_old || draw[7]))
          sampled[i] = old_value[i];
      end
      sync_stage1 <= sampled;
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule
