// Common mode of each 32-strip group and sample. We sum x over the group's unmasked strips that are not
// over the common-mode threshold. Once the group's last strip has passed, a serial divider takes
// sum / count toward zero in ten steps while the next group accumulates. A count of zero skips the
// divider and gives 0.

module shr_common_mode (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        px_valid,
  input  logic [8:0]  px_strip,
  input  logic [2:0]  px_sample,
  input  logic [9:0]  px_value,
  input  logic        px_mask,
  input  logic        px_over,

  output logic        cm_valid,
  output logic [3:0]  cm_group,
  output logic [2:0]  cm_sample,
  output logic [9:0]  cm_value,
  output logic        cm_last,

  output logic        idle
);

  logic               counted;
  logic               group_start;
  logic               group_end;
  logic signed [14:0] addend;
  logic signed [14:0] sum;
  logic [5:0]         count;

  logic               done;
  logic               empty;
  logic [3:0]         group;
  logic [2:0]         sample;
  logic [14:0]        magnitude;

  logic               busy;
  logic               finish;
  logic [3:0]         step;
  logic               negative;
  logic [5:0]         divisor;
  logic [4:0]         remainder;
  logic [9:0]         quotient;
  logic [5:0]         trial;
  logic               fits;
  logic [4:0]         reduced;
  logic               result_ready;

  // Group sum and count
  assign counted = !px_mask & !px_over;
  assign group_start = px_strip[4:0] == 5'd0;
  assign group_end = px_strip[4:0] == 5'd31;
  assign addend = counted ? {{5{px_value[9]}}, px_value} : 15'sd0;

  always_ff @(posedge clk) begin
    if (px_valid) begin
      if (group_start) begin
        sum <= addend;
        count <= {5'd0, counted};
      end else begin
        sum <= sum + addend;
        count <= count + {5'd0, counted};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= px_valid & group_end;
    end
  end

  always_ff @(posedge clk) begin
    if (px_valid & group_end) begin
      group <= px_strip[8:5];
      sample <= px_sample;
    end
  end

  // Divider start
  // The magnitude of the sum is at most 512 times the count. This bounds the quotient to ten bits and
  // puts the top five bits of the dividend below the divisor from the start.
  assign empty = count == 6'd0;
  assign magnitude = sum[14] ? 15'd0 - sum : sum;

  always_ff @(posedge clk) begin
    if (done) begin
      negative <= sum[14];
      divisor <= count;
    end
  end

  // Restoring division steps
  assign trial = {remainder, quotient[9]};
  assign fits = trial >= divisor;
  assign reduced = 5'(trial - divisor);

  always_ff @(posedge clk) begin
    if (done) begin
      remainder <= magnitude[14:10];
      quotient <= magnitude[9:0];
    end else if (busy) begin
      remainder <= fits ? reduced : trial[4:0];
      quotient <= {quotient[8:0], fits};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      finish <= 1'b0;
      step <= 4'd0;
    end else begin
      finish <= busy & (step == 4'd9);
      if (done) begin
        busy <= !empty;
        step <= 4'd0;
      end else if (busy) begin
        busy <= step != 4'd9;
        step <= step + 4'd1;
      end
    end
  end

  // Result
  assign result_ready = finish | (done & empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cm_valid <= 1'b0;
    end else begin
      cm_valid <= result_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (result_ready) begin
      cm_group <= group;
      cm_sample <= sample;
      cm_last <= (group == 4'd11) & (sample == 3'd5);
      cm_value <= finish ? (negative ? 10'd0 - quotient : quotient) : 10'd0;
    end
  end

  assign idle = !done & !busy & !finish & !cm_valid;

endmodule
