module jitter_divider_tb;

  localparam int CASES = 64;
  localparam int ROUNDS = CASES / 16;

  logic             clk;
  logic             rst;
  logic [3:0][47:0] fig_err_pow;
  logic [3:0][47:0] fig_slope_pow;
  logic [3:0][7:0]  fig_epoch;
  logic [3:0][1:0]  fig_sel;
  logic [3:0]       divider_pending;
  logic [255:0]     jit_fig;
  logic [127:0]     jit_epoch;

  jitter_divider dut (
    .clk            (clk),
    .rst            (rst),
    .fig_err_pow    (fig_err_pow),
    .fig_slope_pow  (fig_slope_pow),
    .fig_epoch      (fig_epoch),
    .fig_sel        (fig_sel),
    .divider_pending(divider_pending),
    .jit_fig        (jit_fig),
    .jit_epoch      (jit_epoch)
  );

  // CASES FROM THE MODEL
  logic [111:0] cases [0:CASES-1];

  // LANES
  // Each lane shows its held powers through a registered mux that fig_sel selects, and its clock runs from the
  // second edge after the divider asks for it, as behind a regional gate.
  logic [3:0][3:0][47:0] hold_err;
  logic [3:0][3:0][47:0] hold_slope;
  logic [3:0][7:0]       hold_epoch;
  logic [3:0]            lane_run;

  always_ff @(posedge clk) begin
    lane_run <= divider_pending;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lane_model
    always_ff @(posedge clk) begin
      if (rst) begin
        fig_err_pow[lane] <= '0;
        fig_slope_pow[lane] <= '0;
      end else if (lane_run[lane]) begin
        fig_err_pow[lane] <= hold_err[lane][fig_sel[lane]];
        fig_slope_pow[lane] <= hold_slope[lane][fig_sel[lane]];
      end
    end
    assign fig_epoch[lane] = hold_epoch[lane];
  end

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  int errors;
  int checks;

  task automatic end_epoch(input int lane, input int first_case);
    for (int k = 0; k < 4; k++) begin
      hold_err[lane][k] = cases[first_case + k][111:64];
      hold_slope[lane][k] = cases[first_case + k][63:16];
    end
    hold_epoch[lane] = hold_epoch[lane] + 8'd1;
  endtask

  task automatic check_lane(input int lane, input int first_case);
    for (int k = 0; k < 4; k++) begin
      checks++;
      if (jit_fig[16*(4*lane+k) +: 16] !== cases[first_case + k][15:0]
          || jit_epoch[8*(4*lane+k) +: 8] !== hold_epoch[lane]) begin
        errors++;
        $display("mismatch lane %0d figure %0d: %h epoch %h, expected %h epoch %h", lane, k,
                 jit_fig[16*(4*lane+k) +: 16], jit_epoch[8*(4*lane+k) +: 8], cases[first_case + k][15:0],
                 hold_epoch[lane]);
      end
    end
  endtask

  task automatic wait_idle(output int cycles);
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while ((divider_pending != 4'b0000 || dut.sample_full || dut.divide_busy) && cycles < 2000);
    repeat (2) @(posedge clk);
  endtask

  initial begin
    int cycles;
    errors = 0;
    checks = 0;
    $readmemh("tests/cases/top_divider.hex", cases);
    hold_err = '0;
    hold_slope = '0;
    hold_epoch = '0;
    rst = 1'b1;
    repeat (4) @(posedge clk);
    #0.1 rst = 1'b0;
    repeat (4) @(posedge clk);

    // All four lanes end together
    for (int round = 0; round < ROUNDS; round++) begin
      #0.1;
      for (int lane = 0; lane < 4; lane++) begin
        end_epoch(lane, 16 * round + 4 * lane);
      end
      wait_idle(cycles);
      $display("round %0d: sixteen figures written %0d clocks after the epoch end", round, cycles);
      for (int lane = 0; lane < 4; lane++) begin
        check_lane(lane, 16 * round + 4 * lane);
      end
    end

    // An epoch that ends while its lane is being read restarts the lane with the newer powers
    #0.1 end_epoch(2, 0);
    repeat (30) @(posedge clk);
    #0.1 end_epoch(2, 16);
    wait_idle(cycles);
    check_lane(2, 16);

    // A lane whose epoch ends twice before it is served gives the newer figures
    #0.1;
    end_epoch(0, 32);
    end_epoch(1, 36);
    repeat (3) @(posedge clk);
    #0.1 end_epoch(1, 40);
    wait_idle(cycles);
    check_lane(0, 32);
    check_lane(1, 40);

    if (errors == 0) begin
      $display("jitter_divider_tb: %0d passed, 0 failed", checks);
    end else begin
      $error("jitter_divider_tb: %0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

endmodule
