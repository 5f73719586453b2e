// Register file and core side of the APB handshake. A synchronized request is taken only after the request
// has been seen low once since the core reset, so an access that was in flight across a core reset is never
// done twice. The access runs from a copy of the held request, and the acknowledge stays high with the read
// data and error until the request falls. Settings and tables change only while the block is stopped and idle.

module shr_regs #(
  parameter int UNITS = 15
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sync_rst_n,

  input  logic             apb_request,
  // Bits [1:0] of the byte address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]      apb_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]      apb_write_data,
  input  logic             apb_write,
  output logic             core_ack,
  output logic [31:0]      core_read_data,
  output logic             core_error,

  output logic             run,
  output logic [5:0]       zs_k,
  output logic [5:0]       cm_k,
  output logic [5:0]       window_low,
  output logic [5:0]       window_high,
  output logic [11:0]      template_set,
  output logic             counters_clear,

  input  logic             count_event,
  input  logic             count_hit,
  input  logic             count_cluster,
  input  logic             count_stall,
  input  logic             count_error,
  input  logic [5:0]       fit_latency_max,

  input  logic             input_active,
  input  logic             input_waiting,
  input  logic             output_blocked,
  input  logic [UNITS-1:0] unit_idle,

  output logic             ped_table_select,
  output logic [3:0]       template_table_select,
  output logic             table_write,
  output logic [8:0]       table_address,
  output logic [47:0]      table_write_data,
  output logic [47:0]      table_write_mask,
  input  logic [31:0]      ped_read_data,
  input  logic [47:0]      template0_read_data,
  input  logic [47:0]      template1_read_data,
  input  logic [47:0]      template2_read_data,
  input  logic [47:0]      template3_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h5348_5201;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    TABLE_ACCESS,
    TABLE_WAIT,
    TABLE_CAPTURE,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  state_t next_state;

  // Handshake
  logic       request_seen;
  logic [1:0] warm_stage;
  logic       armed;
  logic       accept;

  // Request copy
  logic [13:0] word_address;
  logic [31:0] write_data;
  logic        write;

  // Decode
  logic        register_space;
  logic        pedestal_space;
  logic        template_space;
  logic [3:0]  register_index;
  logic        stopped;
  logic        read_only;
  logic        setting;
  logic        table_allowed;
  logic        register_error;
  logic        register_write;
  logic [31:0] register_read_data;

  // Counters
  localparam int COUNTERS = 5;
  logic [COUNTERS-1:0] counter_event;
  logic [15:0]         counter_low  [COUNTERS];
  logic [15:0]         counter_high [COUNTERS];

  // Table port
  logic        table_active;
  logic        table_high;
  logic [8:0]  table_word;
  logic [31:0] table_data;
  logic [47:0] template_word;
  logic [31:0] table_read_data;

  // Request synchronizer
  shr_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_request),
    .q     (request_seen)
  );

  // The synchronizer shows its reset value for two edges, so only a low request seen after that arms the
  // core. A request still high from before a core reset is then never taken again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warm_stage <= '0;
    end else if (!warm_stage[1]) begin
      warm_stage <= {warm_stage[0], 1'b1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (warm_stage[1] && !request_seen) begin
      armed <= 1'b1;
    end
  end

  assign accept = state == IDLE && armed && request_seen;

  // Request copy
  always_ff @(posedge clk) begin
    if (accept) begin
      word_address <= apb_address[15:2];
      write_data <= apb_write_data;
      write <= apb_write;
    end
  end

  // Decode
  assign register_space = word_address[13:4] == 10'd0 && word_address[3:0] <= 4'd11;
  assign pedestal_space = word_address[13:9] == 5'b00010;
  assign template_space = word_address[13:12] == 2'b10;
  assign register_index = word_address[3:0];
  assign stopped = !run && &unit_idle;
  assign read_only = register_index != 4'd1 && !setting;
  assign setting = register_index >= 4'd3 && register_index <= 4'd5;
  assign table_allowed = (pedestal_space || template_space) && stopped;
  assign register_error = !register_space || (write && (read_only || (setting && !stopped)));
  assign register_write = state == EXECUTE && register_space && write && !register_error;

  always_comb begin
    case (register_index)
      4'd0:    register_read_data = ID_VALUE;
      4'd1:    register_read_data = {31'd0, run};
      4'd2:    register_read_data = {28'd0, output_blocked, input_waiting, input_active, &unit_idle};
      4'd3:    register_read_data = {18'd0, cm_k, 2'd0, zs_k};
      4'd4:    register_read_data = {18'd0, window_high, 2'd0, window_low};
      4'd5:    register_read_data = {20'd0, template_set};
      4'd6:    register_read_data = {26'd0, fit_latency_max};
      4'd7:    register_read_data = {counter_high[0], counter_low[0]};
      4'd8:    register_read_data = {counter_high[1], counter_low[1]};
      4'd9:    register_read_data = {counter_high[2], counter_low[2]};
      4'd10:   register_read_data = {counter_high[3], counter_low[3]};
      default: register_read_data = {counter_high[4], counter_low[4]};
    endcase
  end

  // Access sequence
  always_comb begin
    case (state)
      IDLE:          next_state = accept ? EXECUTE : IDLE;
      EXECUTE:       next_state = table_allowed && !write ? TABLE_ACCESS : ACKNOWLEDGE;
      TABLE_ACCESS:  next_state = TABLE_WAIT;
      TABLE_WAIT:    next_state = TABLE_CAPTURE;
      TABLE_CAPTURE: next_state = ACKNOWLEDGE;
      default:       next_state = request_seen ? ACKNOWLEDGE : IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= next_state;
    end
  end

  // The acknowledge crosses into pclk, so it comes straight from a flop. It rises at the edge that completes
  // the access, so a core reset can never cut a write whose acknowledge was seen. For a table write that is
  // the edge that loads the table request, since the macro then writes at the next edge whatever the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= next_state == ACKNOWLEDGE;
    end
  end

  // Response, held while the acknowledge is high
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      core_error <= table_allowed ? 1'b0 : register_error;
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE && !write) begin
      core_read_data <= table_allowed || register_error ? 32'd0 : register_read_data;
    end else if (state == TABLE_CAPTURE) begin
      core_read_data <= table_read_data;
    end
  end

  // Settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (register_write && register_index == 4'd1) begin
      run <= write_data[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counters_clear <= 1'b0;
    end else begin
      counters_clear <= register_write && register_index == 4'd1 && write_data[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zs_k <= 6'd12;
      cm_k <= 6'd12;
    end else if (register_write && register_index == 4'd3) begin
      zs_k <= write_data[5:0];
      cm_k <= write_data[13:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_low <= 6'd0;
      window_high <= 6'd63;
    end else if (register_write && register_index == 4'd4) begin
      window_low <= write_data[5:0];
      window_high <= write_data[13:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_set <= '0;
    end else if (register_write && register_index == 4'd5) begin
      template_set <= write_data[11:0];
    end
  end

  // Counters
  // Each counter is two halves, so the upper half sees only the carry out of the lower one. A clear in the
  // same cycle as an event wins, and the event is lost.
  assign counter_event = {count_error, count_stall, count_cluster, count_hit, count_event};

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter_low[k] <= '0;
      end else if (counters_clear) begin
        counter_low[k] <= '0;
      end else if (counter_event[k]) begin
        counter_low[k] <= counter_low[k] + 16'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter_high[k] <= '0;
      end else if (counters_clear) begin
        counter_high[k] <= '0;
      end else if (counter_event[k] && &counter_low[k]) begin
        counter_high[k] <= counter_high[k] + 16'd1;
      end
    end
  end

  // Table port
  // One request cycle per access. Template writes use the bit mask to write one half of the 48-bit word.
  // The request flops drive the macros' inputs and clock gates, so their reset is synchronous and they change
  // only at clock edges. A write is acknowledged at the edge that loads it, and a core reset after that edge
  // lets the macro write at the next one.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      ped_table_select <= 1'b0;
      template_table_select <= '0;
      table_write <= 1'b0;
    end else if (state == EXECUTE && table_allowed) begin
      ped_table_select <= pedestal_space;
      template_table_select <= template_space ? 4'b0001 << word_address[11:10] : 4'b0000;
      table_write <= write;
    end else begin
      ped_table_select <= 1'b0;
      template_table_select <= '0;
      table_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE && table_allowed) begin
      table_word <= pedestal_space ? word_address[8:0] : {1'b0, word_address[8:1]};
      table_high <= template_space && word_address[0];
      table_data <= write_data;
    end
  end

  assign table_active = ped_table_select || template_table_select != 4'b0000;
  assign table_address = table_active ? table_word : 9'd0;
  assign table_write_data = table_write ? {table_data[15:0], table_data} : 48'd0;
  assign table_write_mask = {{16{table_write && table_high}}, {32{table_write && !table_high}}};

  // Table read data
  always_comb begin
    case (word_address[11:10])
      2'd0:    template_word = template0_read_data;
      2'd1:    template_word = template1_read_data;
      2'd2:    template_word = template2_read_data;
      default: template_word = template3_read_data;
    endcase
  end

  always_comb begin
    if (!template_space) begin
      table_read_data = ped_read_data;
    end else if (word_address[0]) begin
      table_read_data = {16'd0, template_word[47:32]};
    end else begin
      table_read_data = template_word[31:0];
    end
  end

endmodule
