// First-order skew correction of one sub-ADC's sample, sample minus estimate times slope.
module lane_correct (
  input  logic               clk,
  input  logic signed [11:0] sample,
  input  logic signed [15:0] slope,
  input  logic signed [15:0] estimate,
  output logic signed [11:0] corrected,
  output logic signed [11:0] sample_late,      // input sample with the latency of corrected
  output logic signed [15:0] jitter_sample     // corrected sample in 1/16 LSB
);

  logic signed [11:0] sample_held;
  logic signed [23:0] product_high;
  logic signed [24:0] product_low;
  logic signed [32:0] difference;
  logic signed [32:0] rounded;
  logic signed [32:0] rounded_fine;

  // STAGE 1: PRODUCTS ON THE TWO ESTIMATE BYTES
  always_ff @(posedge clk) begin
    sample_held <= sample;
    product_high <= slope * $signed(estimate[15:8]);
    product_low <= slope * $signed({1'b0, estimate[7:0]});
  end

  // STAGE 2: SUM, ROUNDING AND SATURATION
  always_comb begin
    difference = (33'(sample_held) <<< 16) - (33'(product_high) <<< 8) - 33'(product_low);
    rounded = (difference + 33'sd32768) >>> 16;
    rounded_fine = (difference + 33'sd2048) >>> 12;
  end

  always_ff @(posedge clk) begin
    sample_late <= sample_held;

    if (rounded > 33'sd2047) begin
      corrected <= 12'sd2047;
    end else if (rounded < -33'sd2048) begin
      corrected <= -12'sd2048;
    end else begin
      corrected <= rounded[11:0];
    end

    if (rounded_fine > 33'sd32767) begin
      jitter_sample <= 16'sh7FFF;
    end else if (rounded_fine < -33'sd32768) begin
      jitter_sample <= -16'sd32768;
    end else begin
      jitter_sample <= rounded_fine[15:0];
    end
  end

endmodule
