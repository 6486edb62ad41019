// One divider for all sixteen sub-ADCs that turns error and slope powers into 16-bit jitter figures.
module jitter_divider #(
  parameter int FIGURE_SHIFT   = 16,
  parameter int FIGURE_LATENCY = 1    // flops from fig_sel to the figure inputs
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0][47:0] fig_err_pow,
  input  logic [3:0][47:0] fig_slope_pow,
  input  logic [3:0][7:0]  fig_epoch,
  output logic [3:0][1:0]  fig_sel,
  output logic [3:0]       divider_pending,
  output logic [255:0]     jit_fig,
  output logic [127:0]     jit_epoch
);

  localparam int SETTLE = FIGURE_LATENCY + 1;
  localparam int NUMERATOR_BITS = 48 + FIGURE_SHIFT;
  localparam int HIGH_BITS = NUMERATOR_BITS - 16;
  localparam int SPLIT = HIGH_BITS / 2;

  // LANE STATE
  logic [3:0][7:0] epoch_last;     // fig_epoch one clock ago
  logic [3:0][7:0] taken_epoch;    // epoch whose four figures were all sampled
  logic [3:0][7:0] serve_epoch;    // epoch of figure 0 of the lane being read
  logic [3:0][1:0] next_figure;
  logic [3:0][1:0] settle_count;
  logic [3:0]      ready;
  logic [1:0]      current_lane;
  logic            service_active;

  // SELECTION
  logic [1:0] chosen_lane;
  logic       chosen_ready;
  logic       take;
  logic       restart;
  logic [1:0] take_figure;

  // SAMPLE STAGE
  logic        sample_full;
  logic [47:0] sample_err;
  logic [47:0] sample_slope;
  logic [3:0]  sample_index;
  logic [7:0]  sample_epoch;

  // DIVIDE STAGE
  logic        load;
  logic        divide_busy;
  logic [4:0]  steps_left;
  logic [47:0] divisor;
  logic [47:0] remainder;
  logic [15:0] low_bits;
  logic [14:0] quotient;
  logic        upper_above;
  logic        upper_equal;
  logic        lower_not_below;
  logic        saturated;
  logic [3:0]  divide_index;
  logic [7:0]  divide_epoch;

  logic [NUMERATOR_BITS-1:0] numerator;
  logic [HIGH_BITS-1:0]      numerator_high;
  logic [HIGH_BITS-1:0]      slope_wide;
  logic                      load_upper_above;
  logic                      load_upper_equal;
  logic                      load_lower_not_below;
  logic [48:0]               step_trial;
  logic [48:0]               step_difference;
  logic                      step_quotient;
  logic [47:0]               step_result;

  // RESULT STAGE
  logic        result_write;
  logic [15:0] result_figure;

  // PENDING AND SETTLING
  // A lane is read only after its fig_sel and fig_epoch have been steady for SETTLE clocks while its clock runs,
  // which covers the flops between fig_sel and the figure inputs and the two clocks its gate takes to open.
  for (genvar lane = 0; lane < 4; lane++) begin : lane_state
    assign divider_pending[lane] = fig_epoch[lane] != taken_epoch[lane];
    assign ready[lane] = divider_pending[lane] && (settle_count[lane] == 2'(SETTLE));

    always_ff @(posedge clk) begin
      if (rst) begin
        epoch_last[lane] <= '0;
      end else begin
        epoch_last[lane] <= fig_epoch[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        settle_count[lane] <= '0;
      end else if (take && (chosen_lane == 2'(lane))) begin
        settle_count[lane] <= '0;
      end else if (!divider_pending[lane] || (fig_epoch[lane] != epoch_last[lane])) begin
        settle_count[lane] <= '0;
      end else if (settle_count[lane] != 2'(SETTLE)) begin
        settle_count[lane] <= settle_count[lane] + 2'd1;
      end
    end
  end

  // ROUND ROBIN
  // A lane keeps the divider until its four figures are sampled; otherwise the lane after the last one served
  // comes first.
  always_comb begin
    chosen_lane = current_lane;
    chosen_ready = 1'b0;
    if (service_active) begin
      chosen_ready = ready[current_lane];
    end else begin
      for (int offset = 4; offset >= 1; offset--) begin
        if (ready[2'(current_lane + 2'(offset))]) begin
          chosen_lane = 2'(current_lane + 2'(offset));
          chosen_ready = 1'b1;
        end
      end
    end
  end

  assign load = sample_full && (!divide_busy || (steps_left == 5'd1));
  assign take = chosen_ready && (!sample_full || load);
  assign take_figure = next_figure[chosen_lane];

  // An epoch that ends part way through a lane's figures starts that lane again from figure 0.
  assign restart = (take_figure != 2'd0) && (fig_epoch[chosen_lane] != serve_epoch[chosen_lane]);

  always_ff @(posedge clk) begin
    if (rst) begin
      fig_sel <= '0;
      next_figure <= '0;
      serve_epoch <= '0;
      taken_epoch <= '0;
      current_lane <= '0;
      service_active <= 1'b0;
    end else if (take && restart) begin
      fig_sel[chosen_lane] <= 2'd0;
      next_figure[chosen_lane] <= 2'd0;
      service_active <= 1'b0;
    end else if (take) begin
      fig_sel[chosen_lane] <= take_figure + 2'd1;
      next_figure[chosen_lane] <= take_figure + 2'd1;
      current_lane <= chosen_lane;
      service_active <= take_figure != 2'd3;
      if (take_figure == 2'd0) begin
        serve_epoch[chosen_lane] <= fig_epoch[chosen_lane];
      end
      if (take_figure == 2'd3) begin
        taken_epoch[chosen_lane] <= fig_epoch[chosen_lane];
      end
    end
  end

  // SAMPLE STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_full <= 1'b0;
    end else if (take && !restart) begin
      sample_full <= 1'b1;
    end else if (load) begin
      sample_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !restart) begin
      sample_err <= fig_err_pow[chosen_lane];
      sample_slope <= fig_slope_pow[chosen_lane];
      sample_index <= {chosen_lane, take_figure};
      sample_epoch <= fig_epoch[chosen_lane];
    end
  end

  // DIVIDE STEP
  // q = min(0xFFFF, floor(err_pow * 2^FIGURE_SHIFT / slope_pow)). The high part of the numerator is compared
  // with the divisor on loading: if it is not smaller the quotient needs more than 16 bits, which also covers a
  // zero slope power. Otherwise sixteen restoring steps give one quotient bit a clock. Loading uses no step logic,
  // so the next figure loads on the clock of the last step.
  assign numerator = NUMERATOR_BITS'(sample_err) << FIGURE_SHIFT;
  assign numerator_high = numerator[NUMERATOR_BITS-1:16];
  assign slope_wide = HIGH_BITS'(sample_slope);

  // The comparison is taken in two halves on loading and joined only when the result is written, because one
  // full-width compare between the sample and divide registers was the slowest path of the top after placement.
  assign load_upper_above = numerator_high[HIGH_BITS-1:SPLIT] > slope_wide[HIGH_BITS-1:SPLIT];
  assign load_upper_equal = numerator_high[HIGH_BITS-1:SPLIT] == slope_wide[HIGH_BITS-1:SPLIT];
  assign load_lower_not_below = numerator_high[SPLIT-1:0] >= slope_wide[SPLIT-1:0];
  assign saturated = upper_above | (upper_equal & lower_not_below);

  assign step_trial = {remainder, low_bits[15]};
  assign step_difference = step_trial - {1'b0, divisor};
  assign step_quotient = !step_difference[48];
  assign step_result = step_quotient ? step_difference[47:0] : step_trial[47:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_busy <= 1'b0;
      steps_left <= '0;
    end else if (load) begin
      divide_busy <= 1'b1;
      steps_left <= 5'd16;
    end else if (divide_busy) begin
      divide_busy <= steps_left != 5'd1;
      steps_left <= steps_left - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      divisor <= sample_slope;
      upper_above <= load_upper_above;
      upper_equal <= load_upper_equal;
      lower_not_below <= load_lower_not_below;
      divide_index <= sample_index;
      divide_epoch <= sample_epoch;
      remainder <= numerator_high[47:0];
      low_bits <= numerator[15:0];
      quotient <= '0;
    end else if (divide_busy) begin
      remainder <= step_result;
      low_bits <= {low_bits[14:0], 1'b0};
      quotient <= {quotient[13:0], step_quotient};
    end
  end

  // RESULTS
  // Every figure is written through a slice at a constant offset. A write at the variable offset 16*divide_index
  // turns into a negative part-select in the flattened netlist, which the simulator reads from bit 0.
  assign result_write = divide_busy && (steps_left == 5'd1);
  assign result_figure = saturated ? 16'hFFFF : {quotient[14:0], step_quotient};

  for (genvar figure = 0; figure < 16; figure++) begin : result
    always_ff @(posedge clk) begin
      if (rst) begin
        jit_fig[16*figure +: 16] <= '0;
        jit_epoch[8*figure +: 8] <= '0;
      end else if (result_write && (divide_index == 4'(figure))) begin
        jit_fig[16*figure +: 16] <= result_figure;
        jit_epoch[8*figure +: 8] <= divide_epoch;
      end
    end
  end

endmodule
