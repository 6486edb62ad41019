// Lane partition that corrects one converter's samples and learns its four sub-ADC skews.
module cal_lane #(
  parameter int DIFF_TAPS = 7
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
  logic         cfg_bypass;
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
  logic [47:0]  sample_late;          // edge 7, input samples for the bypass
  logic [47:0]  corrected_delay;      // edge 8
  logic [63:0]  jitter_sample;        // edge 7
  logic [63:0]  jitter_delay [8:11];

  logic signed [11:0] early_row [6];  // y(m-1) samples 2, 3 and y(m)
  logic signed [11:0] late_row [5];   // y(m) samples 1 to 3 and y(m+1) samples 0, 1
  logic signed [15:0] error_early [4];  // edge 8
  logic signed [15:0] loop_error [4];   // edge 9
  logic [127:0] gradient;             // edge 11
  logic [127:0] gradient_delay [12:13];
  logic [15:0]  slope_magnitude [4];
  logic [13:0]  square_input [4];     // edge 11
  logic [27:0]  square [4];           // edge 13
  logic [127:0] square_term;

  logic [1:0]   rotation;
  logic [15:0]  jitter_error;
  logic signed [31:0] jitter_square;
  logic [191:0] hold_gradient;
  logic [191:0] hold_square;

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
      .sample_late  (sample_late[12 * k +: 12]),
      .jitter_sample(jitter_sample[16 * k +: 16])
    );
  end

  // OUTPUT REGISTER
  // The bypass selects all four samples of a word at once, and only here, so the loop and the estimates
  // never see it.
  always_ff @(posedge clk_smp) begin
    if (cfg_bypass) begin
      out_data <= sample_late;
    end else begin
      out_data <= corrected;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (rst_smp_local) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[7];
    end
  end

  // LOOP ERROR
  // The first three terms of each error lie in words m-1 and m and are summed one clock early, so the stage
  // that waits for y(m+1) adds only the last two. All five in that stage missed the clock after placement.
  always_ff @(posedge clk_smp) begin
    corrected_delay <= corrected;
  end

  always_comb begin
    early_row[0] = corrected_delay[24 +: 12];
    early_row[1] = corrected_delay[36 +: 12];
    for (int k = 0; k < 4; k++) begin
      early_row[2 + k] = corrected[12 * k +: 12];
    end
  end

  always_ff @(posedge clk_smp) begin
    for (int k = 0; k < 4; k++) begin
      error_early[k] <= 16'(early_row[k]) - 16'sd4 * 16'(early_row[k + 1]) + 16'sd6 * 16'(early_row[k + 2]);
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      late_row[i] = corrected_delay[12 * (i + 1) +: 12];
    end
    late_row[3] = corrected[0 +: 12];
    late_row[4] = corrected[12 +: 12];
  end

  always_ff @(posedge clk_smp) begin
    for (int k = 0; k < 4; k++) begin
      loop_error[k] <= error_early[k] - 16'sd4 * 16'(late_row[k]) + 16'(late_row[k + 1]);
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

  // SLOPE SQUARES
  // cap_slope doubles as the slope's edge-10 register. The squares are taken two clocks after the
  // gradient, so that both reach the epoch sums on the same clock. A slope never exceeds 13,555 in
  // magnitude, so 14 bits of it are squared.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (cap_slope[16 * k + 15]) begin
        slope_magnitude[k] = -cap_slope[16 * k +: 16];
      end else begin
        slope_magnitude[k] = cap_slope[16 * k +: 16];
      end
    end
  end

  always_ff @(posedge clk_smp) begin
    for (int k = 0; k < 4; k++) begin
      square_input[k] <= counted[10] ? slope_magnitude[k][13:0] : '0;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_square
    lane_square #(
      .BITS(14)
    ) u_square (
      .clk   (clk_smp),
      .value (square_input[k]),
      .square(square[k])
    );

    assign square_term[32 * k +: 32] = {4'd0, square[k]};
  end

  // GRADIENT FOR THE EPOCH SUMS
  always_ff @(posedge clk_smp) begin
    gradient_delay[12] <= counted[11] ? gradient : '0;
    gradient_delay[13] <= gradient_delay[12];
  end

  // JITTER ERROR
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

  // EPOCH, SUMS AND FIGURES
  lane_epoch u_epoch (
    .clk          (clk_smp),
    .rst          (rst_smp_local),
    .counted      (counted[9]),
    .epoch_log2   (cfg_epoch_log2),
    .jitter_square(jitter_square),
    .gradient_term(gradient_delay[13]),
    .square_term  (square_term),
    .estimate     (estimate),
    .fig_sel      (fig_sel),
    .rotation     (rotation),
    .shift        (shift),
    .primed       (primed),
    .est_skew     (est_skew),
    .epoch_count  (epoch_count),
    .fig_err_pow  (fig_err_pow),
    .fig_slope_pow(fig_slope_pow),
    .hold_gradient(hold_gradient),
    .hold_square  (hold_square)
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
    .cfg_bypass    (cfg_bypass),
    .cfg_mu_shift  (cfg_mu_shift),
    .cfg_epoch_log2(cfg_epoch_log2),
    .st_skew       (est_skew),
    .st_epoch      (epoch_count),
    .st_gradient   (hold_gradient),
    .st_slope_power(hold_square)
  );

  assign scan_out = '0;

endmodule
