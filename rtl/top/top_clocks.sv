// Clock root, regional gates and the trim gate, each gate with its own enable flop.
module top_clocks (
  input  logic       clk_smp,
  input  logic       scan_en,
  input  logic [3:0] lane_enable_next,
  input  logic       capture_enable_next,
  input  logic       trim_enable_next,
  output logic       clk_root,
  output logic [3:0] clk_lane,
  output logic [3:0] lane_enable,
  output logic       clk_capture,
  output logic       clk_trim
);

  logic       capture_enable;
  logic       trim_enable;

  // ROOT
  clock_buffer u_root (
    .clk_in (clk_smp),
    .clk_out(clk_root)
  );

  // ENABLE FLOPS
  // Each flop is placed beside its gate with no logic after it, because the gate sees the early root clock and
  // leaves the enable only about half a period. The lane enables also run to the lane stages, into a flop that
  // has a whole period for the wire.
  always_ff @(posedge clk_root) begin
    lane_enable <= lane_enable_next;
  end

  always_ff @(posedge clk_root) begin
    capture_enable <= capture_enable_next;
  end

  always_ff @(posedge clk_root) begin
    trim_enable <= trim_enable_next;
  end

  // GATES
  clock_gate u_lane_gate [3:0] (
    .clk        (clk_root),
    .enable     (lane_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_lane)
  );

  clock_gate u_cap_gate (
    .clk        (clk_root),
    .enable     (capture_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_capture)
  );

  clock_gate u_trim_gate (
    .clk        (clk_root),
    .enable     (trim_enable),
    .test_enable(scan_en),
    .gated_clk  (clk_trim)
  );

endmodule
