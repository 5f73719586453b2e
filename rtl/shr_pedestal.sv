// Pedestal subtraction and strip thresholds. Each beat reads its strip's table word and travels two
// stages while the read completes. The input never pauses inside an event, which lets a fixed delay
// line up the beat with its word. We form x and both noise products next, and clamp the thresholds
// and compare x one stage later to give the multipliers a cycle of their own.

module shr_pedestal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,

  input  logic [5:0]  zs_k,
  input  logic [5:0]  cm_k,

  input  logic        beat_valid,
  input  logic [8:0]  beat_strip,
  input  logic [2:0]  beat_sample,
  input  logic [9:0]  beat_adc,
  input  logic        beat_first,
  input  logic        beat_last,
  input  logic [5:0]  beat_tag,
  input  logic [3:0]  beat_flags,

  output logic        ped_select,
  output logic [8:0]  ped_address,
  input  logic [31:0] ped_read_data,

  output logic        px_valid,
  output logic [8:0]  px_strip,
  output logic [2:0]  px_sample,
  output logic [9:0]  px_value,
  output logic        px_mask,
  output logic        px_over,
  output logic [8:0]  px_threshold,
  output logic        px_first,
  output logic        px_last,
  output logic [5:0]  px_tag,
  output logic [3:0]  px_flags,

  output logic        idle
);

  // strip, sample, first, last, tag, flags
  localparam int INFO_BITS = 24;

  logic [INFO_BITS-1:0] beat_info;
  logic [INFO_BITS-1:0] read_info;
  logic [INFO_BITS-1:0] data_info;
  logic [INFO_BITS-1:0] value_info;
  logic                 read_valid;
  logic                 data_valid;
  logic                 value_valid;
  logic [9:0]           read_adc;
  logic [9:0]           data_adc;

  logic [9:0]           pedestal;
  logic [7:0]           noise;
  logic [10:0]          difference;
  logic [9:0]           value;
  logic [13:0]          zs_product;
  logic [13:0]          cm_product;
  logic [11:0]          zs_quarter;
  logic [11:0]          cm_quarter;
  logic [8:0]           zs_threshold;

  logic [9:0]           value_x;
  logic                 value_mask;
  logic [11:0]          value_zs;
  logic [11:0]          value_cm;

  assign beat_info = {beat_strip, beat_sample, beat_first, beat_last, beat_tag, beat_flags};

  // Table read
  assign ped_select = beat_valid;
  assign ped_address = beat_strip & {9{beat_valid}};

  // Two stages while the word is read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= beat_valid & sync_rst_n;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      read_info <= beat_info;
      read_adc <= beat_adc;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_info <= read_info;
      data_adc <= read_adc;
    end
  end

  // Pedestal-subtracted value
  assign pedestal = ped_read_data[9:0];
  assign noise = ped_read_data[17:10];
  assign difference = {1'b0, data_adc} - {1'b0, pedestal};

  always_comb begin
    if ($signed(difference) > 11'sd511) begin
      value = 10'd511;
    end else if ($signed(difference) < -11'sd512) begin
      value = 10'h200;
    end else begin
      value = difference[9:0];
    end
  end

  // Thresholds in quarter-noise units
  assign zs_product = zs_k * noise;
  assign cm_product = cm_k * noise;
  assign zs_quarter = 12'(zs_product >> 2);
  assign cm_quarter = 12'(cm_product >> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      value_info <= data_info;
      value_x <= value;
      value_mask <= ped_read_data[31];
      value_zs <= zs_quarter;
      value_cm <= cm_quarter;
    end
  end

  // Over-threshold flag and output
  // x never exceeds 511, which lets us compare it with the unclamped common-mode threshold.
  assign zs_threshold = (value_zs > 12'd511) ? 9'd511 : value_zs[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
    end else begin
      px_valid <= value_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (value_valid) begin
      {px_strip, px_sample, px_first, px_last, px_tag, px_flags} <= value_info;
      px_value <= value_x;
      px_mask <= value_mask;
      px_threshold <= zs_threshold;
      px_over <= $signed({{3{value_x[9]}}, value_x}) > $signed({1'b0, value_cm});
    end
  end

  assign idle = !read_valid & !data_valid & !value_valid & !px_valid;

endmodule
