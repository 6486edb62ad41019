// The top testbench with a monitor of each lane's figure outputs, which the top reads only after an epoch end.
module cal_top_figures_tb;

  cal_top_tb tb ();

  int lanes_found = 0;
  int edges_judged = 0;

  task automatic miss(input string text);
    tb.fail($sformatf("figure rule: %s", text));
  endtask

  // Printed before the testbench's verdict. A missing monitor, or a run that judged no edge, is a miss.
  always @(posedge tb.run_done) begin
    $display("figure rule: %0d lanes watched, %0d lane clock edges judged after a reset", lanes_found, edges_judged);
    if (lanes_found != 4) begin
      miss($sformatf("%0d of 4 lanes watched", lanes_found));
    end
    if (edges_judged == 0) begin
      miss("no lane clock edge was judged after a reset");
    end
  end

endmodule

// After rst_smp the hold registers are zero, so both figure outputs must read 0 whatever fig_sel is, until the lane
// ends an epoch. Values are taken at the lane's clock edge, as its own flops take them.
module lane_figure_rule (
  input logic        clk_smp,
  input logic        rst_smp,
  input logic [47:0] fig_err_pow,
  input logic [47:0] fig_slope_pow,
  input logic [7:0]  fig_epoch
);

  bit reset_seen = 1'b0;
  int misses = 0;

  initial begin
    cal_top_figures_tb.lanes_found++;
  end

  always @(posedge clk_smp) begin
    if (rst_smp === 1'b1) begin
      reset_seen = 1'b1;
    end else if (reset_seen && fig_epoch !== 8'h0) begin
      reset_seen = 1'b0;
    end else if (reset_seen) begin
      cal_top_figures_tb.edges_judged++;
      if ((fig_err_pow !== 48'h0 || fig_slope_pow !== 48'h0) && misses < 4) begin
        misses++;
        cal_top_figures_tb.miss($sformatf("%m: fig_err_pow %012h and fig_slope_pow %012h after rst_smp, before an epoch end",
                                          fig_err_pow, fig_slope_pow));
      end
    end
  end

endmodule

bind cal_lane lane_figure_rule u_figure_rule (
  .clk_smp      (clk_smp),
  .rst_smp      (rst_smp),
  .fig_err_pow  (fig_err_pow),
  .fig_slope_pow(fig_slope_pow),
  .fig_epoch    (fig_epoch)
);
