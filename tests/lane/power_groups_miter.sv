// The released lane_epoch beside the current one on the same free inputs, compared once a reset of four clocks is over.
module power_groups_miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         counted,
  input  logic [4:0]   epoch_log2,
  input  logic [31:0]  jitter_square,
  input  logic [127:0] gradient_term,
  input  logic [127:0] square_term,
  input  logic [63:0]  estimate,
  input  logic [1:0]   fig_sel
);

  // START
  // clocks is the only register with an initial value, so every register of both copies powers up free.
  logic [2:0] clocks = 3'd0;
  logic       tied;                 // reset has acted on both copies
  logic       compared;             // the outputs are compared

  always_ff @(posedge clk) begin
    if (clocks != 3'd4) begin
      clocks <= clocks + 3'd1;
    end
  end

  assign tied = (clocks != 3'd0);
  assign compared = (clocks == 3'd4);

  always_comb begin
    if (!compared) begin
      assume (rst);
    end
  end

  // COPIES
  logic [1:0]         released_rotation, current_rotation;
  logic signed [5:0]  released_shift, current_shift;
  logic               released_primed, current_primed;
  logic [63:0]        released_est_skew, current_est_skew;
  logic [15:0]        released_epoch_count, current_epoch_count;
  logic [47:0]        released_fig_err_pow, current_fig_err_pow;
  logic [47:0]        released_fig_slope_pow, current_fig_slope_pow;
  logic [191:0]       released_hold_gradient, current_hold_gradient;
  logic [191:0]       released_hold_square, current_hold_square;

  lane_epoch_released released (
    .clk          (clk),
    .rst          (rst),
    .counted      (counted),
    .epoch_log2   (epoch_log2),
    .jitter_square(jitter_square),
    .gradient_term(gradient_term),
    .square_term  (square_term),
    .estimate     (estimate),
    .fig_sel      (fig_sel),
    .rotation     (released_rotation),
    .shift        (released_shift),
    .primed       (released_primed),
    .est_skew     (released_est_skew),
    .epoch_count  (released_epoch_count),
    .fig_err_pow  (released_fig_err_pow),
    .fig_slope_pow(released_fig_slope_pow),
    .hold_gradient(released_hold_gradient),
    .hold_square  (released_hold_square)
  );

  lane_epoch current (
    .clk          (clk),
    .rst          (rst),
    .counted      (counted),
    .epoch_log2   (epoch_log2),
    .jitter_square(jitter_square),
    .gradient_term(gradient_term),
    .square_term  (square_term),
    .estimate     (estimate),
    .fig_sel      (fig_sel),
    .rotation     (current_rotation),
    .shift        (current_shift),
    .primed       (current_primed),
    .est_skew     (current_est_skew),
    .epoch_count  (current_epoch_count),
    .fig_err_pow  (current_fig_err_pow),
    .fig_slope_pow(current_fig_slope_pow),
    .hold_gradient(current_hold_gradient),
    .hold_square  (current_hold_square)
  );

  // OUTPUTS
  always_comb begin
    if (compared) begin
      rotation_equal: assert (released_rotation == current_rotation);
      shift_equal: assert (released_shift == current_shift);
      primed_equal: assert (released_primed == current_primed);
      est_skew_equal: assert (released_est_skew == current_est_skew);
      epoch_count_equal: assert (released_epoch_count == current_epoch_count);
      fig_err_pow_equal: assert (released_fig_err_pow == current_fig_err_pow);
      fig_slope_pow_equal: assert (released_fig_slope_pow == current_fig_slope_pow);
      hold_gradient_equal: assert (released_hold_gradient == current_hold_gradient);
      hold_square_equal: assert (released_hold_square == current_hold_square);
    end
  end

  // INVARIANTS
  // The outputs alone are not inductive, so these tie the copies together and are proved with them. The induction
  // may start on the last clock of the first reset with the figure registers anywhere, so the refresh flag is also
  // asserted through that reset.
  always_comb begin
    if (tied && !compared) begin
      reset_refresh: assert (current.fig_refresh);
    end
    if (tied) begin
      counter_equal: assert (released.index == current.index && released.log2_count == current.log2_count);
      lengths_equal: assert (released.log2_sum == current.log2_sum && released.hold_log2 == current.hold_log2);
      pending_equal: assert (released.pending_total == current.pending_total
                             && released.pending_shift == current.pending_shift);
      if (current.pending_shift) begin
        total_equal: assert (released.total_power == current.total_power);
      end
      if (current.tag_counted[4]) begin
        slope_square_equal: assert (released.slope_square == current.slope_square);
      end
      if (!current.fig_refresh) begin
        fig_err_held: assert (current.fig_err_pow == current.hold_err[current.fig_sel_last]);
        fig_slope_held: assert (current.fig_slope_pow == current.hold_slope[current.fig_sel_last]);
      end
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_tag
    always_comb begin
      if (tied) begin
        tag_equal: assert (released.tag_counted[i] == current.tag_counted[i]
                           && released.tag_end[i] == current.tag_end[i]);
        if (current.tag_counted[i]) begin
          rotation_tag_equal: assert (released.tag_rotation[i] == current.tag_rotation[i]);
        end
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_adc
    always_comb begin
      if (tied) begin
        acc_equal: assert (released.err_acc[k] == current.err_acc[k] && released.slope_acc[k] == current.slope_acc[k]);
        hold_equal: assert (released.hold_err[k] == current.hold_err[k]
                            && released.hold_slope[k] == current.hold_slope[k]);
        gradient_sum_equal: assert (released.g_sum[k].u_gradient.low == current.g_sum[k].u_gradient.low
                                    && released.g_sum[k].u_gradient.top == current.g_sum[k].u_gradient.top
                                    && released.g_sum[k].u_gradient.high == current.g_sum[k].u_gradient.high);
        square_sum_equal: assert (released.g_sum[k].u_square.low == current.g_sum[k].u_square.low
                                  && released.g_sum[k].u_square.top == current.g_sum[k].u_square.top
                                  && released.g_sum[k].u_square.high == current.g_sum[k].u_square.high);
      end
    end
  end

endmodule
