// Lane partition that corrects one converter's samples and learns its four sub-ADC skews.
module cal_lane #(
  parameter int DIFF_TAPS = 11
) (
  input  logic         clk_smp,
  input  logic         clk_ring,
  input  logic         rst_smp,
  input  logic         rst_ring,

  input  logic [47:0]  in_data,
  input  logic         in_valid,
  output logic [47:0]  out_data,
  output logic         out_valid,

  output logic [63:0]  cap_err,
  output logic [63:0]  cap_slope,
  output logic [63:0]  est_skew,
  input  logic [1:0]   fig_sel,
  output logic [47:0]  fig_err_pow,
  output logic [47:0]  fig_slope_pow,
  output logic [7:0]   fig_epoch,

  input  logic [47:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [47:0]  ring_out_data,
  output logic         ring_out_valid,
  output logic         ring_busy,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic         rst_smp_local;
  logic         rst_ring_local;

  logic         cfg_freeze;
  logic [3:0]   cfg_mu_shift;
  logic [4:0]   cfg_epoch_log2;
  logic [15:0]  epoch_count;

  logic [47:0]  word [6];             // lane input register and sample history, word m at index i after edge i
  logic         valid [8];
  logic         counted [4:11];       // counted flag by edge
  logic         counted_now;

  logic [63:0]  slope;                // edge 5
  logic [63:0]  slope_delay [6:9];
  logic [63:0]  estimate;

  logic [47:0]  corrected;            // edge 7
  logic [47:0]  corrected_delay [8:9];
  logic [63:0]  jitter_sample;        // edge 7
  logic [63:0]  jitter_delay [8:11];

  logic signed [11:0] neighbour [8];
  logic signed [15:0] loop_error [4];  // edge 9
  logic [127:0] gradient;             // edge 11

  logic [1:0]   rotation;
  logic signed [15:0] slope_selected;
  logic signed [31:0] slope_square;
  logic [31:0]  slope_square_delay [13:14];
  logic [15:0]  jitter_error;
  logic signed [31:0] jitter_square;

  logic signed [5:0] shift;
  logic         primed;

  // LOCAL RESET COPIES
  always_ff @(posedge clk_smp) begin
    rst_smp_local <= rst_smp;
  end

  always_ff @(posedge clk_ring) begin
    rst_ring_local <= rst_ring;
  end

  // LANE INPUT REGISTER
  // Invalid words enter as zeros, so the history never depends on what in_data held.
  always_ff @(posedge clk_smp) begin
    if (rst_smp_local || !in_valid) begin
      word[0] <= '0;
    end else begin
      word[0] <= in_data;
    end
    for (int i = 1; i < 6; i++) begin
      word[i] <= word[i - 1];
    end
  end

  always_ff @(posedge clk_smp) begin
    if (rst_smp_local) begin
      for (int i = 0; i < 8; i++) begin
        valid[i] <= 1'b0;
      end
    end else begin
      valid[0] <= in_valid;
      for (int i = 1; i < 8; i++) begin
        valid[i] <= valid[i - 1];
      end
    end
  end

  // COUNTED WORDS
  // Word m counts when words m-3 to m+3 were all valid, which covers every filter window.
  always_comb begin
    counted_now = 1'b1;
    for (int i = 0; i < 7; i++) begin
      counted_now = counted_now && valid[i];
    end
  end

  always_ff @(posedge clk_smp) begin
    if (rst_smp_local) begin
      for (int i = 4; i <= 11; i++) begin
        counted[i] <= 1'b0;
      end
    end else begin
      counted[4] <= counted_now;
      for (int i = 5; i <= 11; i++) begin
        counted[i] <= counted[i - 1];
      end
    end
  end

  // DIFFERENTIATOR
  lane_diff #(
    .DIFF_TAPS(DIFF_TAPS)
  ) u_diff (
    .clk   (clk_smp),
    .window({word[0], word[1], word[2], word[3], word[4]}),
    .slope (slope)
  );

  always_ff @(posedge clk_smp) begin
    slope_delay[6] <= slope;
    for (int i = 7; i <= 9; i++) begin
      slope_delay[i] <= slope_delay[i - 1];
    end
  end

  // CORRECTION
  for (genvar k = 0; k < 4; k++) begin : g_correct
    lane_correct u_correct (
      .clk          (clk_smp),
      .sample       (word[5][12 * k +: 12]),
      .slope        (slope[16 * k +: 16]),
      .estimate     (estimate[16 * k +: 16]),
      .corrected    (corrected[12 * k +: 12]),
      .jitter_sample(jitter_sample[16 * k +: 16])
    );
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk_smp) begin
    out_data <= corrected;
  end

  always_ff @(posedge clk_smp) begin
    if (rst_smp_local) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[7];
    end
  end

  // LOOP ERROR
  always_ff @(posedge clk_smp) begin
    corrected_delay[8] <= corrected;
    corrected_delay[9] <= corrected_delay[8];
  end

  always_comb begin
    neighbour[0] = corrected_delay[9][24 +: 12];
    neighbour[1] = corrected_delay[9][36 +: 12];
    for (int k = 0; k < 4; k++) begin
      neighbour[2 + k] = corrected_delay[8][12 * k +: 12];
    end
    neighbour[6] = corrected[0 +: 12];
    neighbour[7] = corrected[12 +: 12];
  end

  always_ff @(posedge clk_smp) begin
    for (int k = 0; k < 4; k++) begin
      loop_error[k] <= 16'sd6 * 16'(neighbour[k + 2])
                     - 16'sd4 * (16'(neighbour[k + 1]) + 16'(neighbour[k + 3]))
                     + 16'(neighbour[k]) + 16'(neighbour[k + 4]);
    end
  end

  // CAPTURE OUTPUTS
  always_ff @(posedge clk_smp) begin
    for (int k = 0; k < 4; k++) begin
      cap_err[16 * k +: 16] <= loop_error[k];
    end
    cap_slope <= slope_delay[9];
  end

  // ERROR TIMES SLOPE
  for (genvar k = 0; k < 4; k++) begin : g_gradient
    lane_product #(
      .A_BITS(16),
      .B_BITS(16)
    ) u_product (
      .clk    (clk_smp),
      .a      (loop_error[k]),
      .b      (slope_delay[9][16 * k +: 16]),
      .product(gradient[32 * k +: 32])
    );
  end

  // SKEW ESTIMATES
  lane_lms u_lms (
    .clk     (clk_smp),
    .rst     (rst_smp_local),
    .gradient(gradient),
    .counted (counted[11]),
    .primed  (primed),
    .shift   (shift),
    .freeze  (cfg_freeze),
    .mu_shift(cfg_mu_shift),
    .estimate(estimate)
  );

  // JITTER ERROR AND SLOPE OF THE ROTATED SAMPLE
  always_ff @(posedge clk_smp) begin
    jitter_delay[8] <= jitter_sample;
    for (int i = 9; i <= 11; i++) begin
      jitter_delay[i] <= jitter_delay[i - 1];
    end
  end

  lane_jitter u_jitter (
    .clk     (clk_smp),
    .window  ({jitter_sample, jitter_delay[8], jitter_delay[9], jitter_delay[10], jitter_delay[11]}),
    .rotation(rotation),
    .error   (jitter_error)
  );

  lane_product #(
    .A_BITS(16),
    .B_BITS(16)
  ) u_jitter_square (
    .clk    (clk_smp),
    .a      (jitter_error),
    .b      (jitter_error),
    .product(jitter_square)
  );

  always_ff @(posedge clk_smp) begin
    slope_selected <= slope_delay[9][16 * rotation +: 16];
  end

  lane_product #(
    .A_BITS(16),
    .B_BITS(16)
  ) u_slope_square (
    .clk    (clk_smp),
    .a      (slope_selected),
    .b      (slope_selected),
    .product(slope_square)
  );

  always_ff @(posedge clk_smp) begin
    slope_square_delay[13] <= slope_square;
    slope_square_delay[14] <= slope_square_delay[13];
  end

  // EPOCH, POWERS AND FIGURES
  lane_epoch u_epoch (
    .clk          (clk_smp),
    .rst          (rst_smp_local),
    .counted      (counted[9]),
    .epoch_log2   (cfg_epoch_log2),
    .jitter_square(jitter_square),
    .slope_square (slope_square_delay[14]),
    .estimate     (estimate),
    .fig_sel      (fig_sel),
    .rotation     (rotation),
    .shift        (shift),
    .primed       (primed),
    .est_skew     (est_skew),
    .epoch_count  (epoch_count),
    .fig_err_pow  (fig_err_pow),
    .fig_slope_pow(fig_slope_pow)
  );

  assign fig_epoch = epoch_count[7:0];

  // RING NODE AND LANE REGISTERS
  lane_ring u_ring (
    .clk_smp       (clk_smp),
    .clk_ring      (clk_ring),
    .rst_smp       (rst_smp_local),
    .rst_ring      (rst_ring_local),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_busy     (ring_busy),
    .cfg_freeze    (cfg_freeze),
    .cfg_mu_shift  (cfg_mu_shift),
    .cfg_epoch_log2(cfg_epoch_log2),
    .st_skew       (est_skew),
    .st_epoch      (epoch_count)
  );

  assign scan_out = '0;

endmodule
