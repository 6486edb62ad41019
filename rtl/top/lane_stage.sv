// Register stage beside one lane for the buses that cross the die to the log queue and the divider.
module lane_stage (
  input  logic        clk,
  input  logic        lane_enable,      // enable flop of the lane's clock gate
  input  logic [63:0] est_skew,
  input  logic [7:0]  fig_epoch,
  input  logic [47:0] fig_err_pow,
  input  logic [47:0] fig_slope_pow,
  output logic [63:0] stage_skew,
  output logic [7:0]  stage_epoch,
  output logic [47:0] stage_err_pow,
  output logic [47:0] stage_slope_pow
);

  logic lane_ran;

  // LANE EDGES
  // The lane's gate passes the edge after its enable flop is set, and the lane outputs change only on such an
  // edge, so this flop is high exactly on the clock after each lane edge.
  always_ff @(posedge clk) begin
    lane_ran <= lane_enable;
  end

  // STAGE
  // No reset here. The lane clock runs through rst_smp, so the stage takes the lane's reset values one clock after
  // the lane does.
  always_ff @(posedge clk) begin
    if (lane_ran) begin
      stage_skew <= est_skew;
      stage_epoch <= fig_epoch;
      stage_err_pow <= fig_err_pow;
      stage_slope_pow <= fig_slope_pow;
    end
  end

endmodule
