// Record FIFO and AXI4-Stream master. The FIFO holds four records: the output register, which drives the
// east ports straight from flops for their short budget, and a three-entry buffer behind it. A record goes
// straight into the output register when that is free and the buffer is empty.

module shr_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        record_valid,
  output logic        record_ready,
  input  logic [63:0] record_data,
  input  logic        record_last,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        output_blocked,
  output logic        idle
);

  localparam int DEPTH = 3;

  logic [63:0] entry_data [DEPTH];
  logic        entry_last [DEPTH];

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] count;

  logic [63:0] head_data;
  logic        head_last;

  logic push;
  logic out_free;
  logic out_load;
  logic from_buffer;
  logic buffer_write;

  assign record_ready = !(m_axis_tvalid && count == 2'(DEPTH));
  assign output_blocked = !record_ready;
  assign idle = !m_axis_tvalid && count == 2'd0;

  assign push = record_valid && record_ready;
  assign out_free = !m_axis_tvalid || m_axis_tready;
  assign from_buffer = count != 2'd0;
  assign out_load = out_free && (from_buffer || push);
  assign buffer_write = push && !(out_free && !from_buffer);

  // Buffer
  always_ff @(posedge clk) begin
    if (buffer_write) begin
      entry_data[write_pointer] <= record_data;
      entry_last[write_pointer] <= record_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (buffer_write) begin
      write_pointer <= write_pointer == 2'(DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (out_load && from_buffer) begin
      read_pointer <= read_pointer == 2'(DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (buffer_write && !(out_load && from_buffer)) begin
      count <= count + 2'd1;
    end else if (out_load && from_buffer && !buffer_write) begin
      count <= count - 2'd1;
    end
  end

  // Buffer head
  // Three entries, so the pointer's fourth value is folded onto an entry rather than read past the end.
  always_comb begin
    case (read_pointer)
      2'd0:    head_data = entry_data[0];
      2'd1:    head_data = entry_data[1];
      default: head_data = entry_data[2];
    endcase
  end

  always_comb begin
    case (read_pointer)
      2'd0:    head_last = entry_last[0];
      2'd1:    head_last = entry_last[1];
      default: head_last = entry_last[2];
    endcase
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (out_free) begin
      m_axis_tvalid <= from_buffer || push;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else if (out_load) begin
      m_axis_tlast <= from_buffer ? head_last : record_last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      m_axis_tdata <= from_buffer ? head_data : record_data;
    end
  end

endmodule
