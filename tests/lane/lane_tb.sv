`timescale 1ns / 1ps

module lane_tb;

  localparam int MAX_CLOCKS = 10000;
  localparam int MAX_EPOCHS = 64;
  localparam logic [2:0] LANE_NODE = 3'd1;
  localparam int EPOCH_LOG2 = 8;

  logic         clk_smp = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_smp = 1'b1;
  logic         rst_ring = 1'b1;
  logic [47:0]  in_data = '0;
  logic         in_valid = 1'b0;
  logic [47:0]  out_data;
  logic         out_valid;
  logic [63:0]  cap_err;
  logic [63:0]  cap_slope;
  logic [63:0]  est_skew;
  logic [1:0]   fig_sel = 2'd0;
  logic [47:0]  fig_err_pow;
  logic [47:0]  fig_slope_pow;
  logic [7:0]   fig_epoch;
  logic [47:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_out_data;
  logic         ring_out_valid;
  logic         ring_busy;
  logic [15:0]  scan_out;

  logic [195:0] stimulus [MAX_CLOCKS];
  logic [47:0]  expected_out [MAX_CLOCKS];
  logic [511:0] expected_epoch [MAX_EPOCHS];
  logic [383:0] expected_sums [MAX_EPOCHS];

  int lane;
  int clocks;
  int outputs_seen;
  int output_errors;
  int epochs_seen;
  int epoch_errors;
  int register_errors;
  string case_name;

  always #0.47059 clk_smp = !clk_smp;
  always #5 clk_ring = !clk_ring;

  cal_lane dut (
    .clk_smp       (clk_smp),
    .clk_ring      (clk_ring),
    .rst_smp       (rst_smp),
    .rst_ring      (rst_ring),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .cap_err       (cap_err),
    .cap_slope     (cap_slope),
    .est_skew      (est_skew),
    .fig_sel       (fig_sel),
    .fig_err_pow   (fig_err_pow),
    .fig_slope_pow (fig_slope_pow),
    .fig_epoch     (fig_epoch),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_busy     (ring_busy),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // RING ACCESS
  task automatic ring_access(input logic [1:0] command, input logic [7:0] address,
                             input logic [31:0] data, output logic [2:0] status,
                             output logic [31:0] answer);
    @(negedge clk_ring);
    ring_in_data = {command, LANE_NODE, address, 3'd0, data};
    ring_in_valid = 1'b1;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    while (!ring_out_valid) begin
      @(negedge clk_ring);
    end
    status = ring_out_data[34:32];
    answer = ring_out_data[31:0];
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [2:0]  status;
    logic [31:0] answer;
    int tries;
    tries = 0;
    status = 3'd0;
    while (status != 3'd1 && tries < 50) begin
      ring_access(2'd2, address, value, status, answer);
      tries++;
      repeat (4) @(negedge clk_ring);
    end
    if (status != 3'd1) begin
      $error("write to %02h not accepted, status %0d", address, status);
    end
  endtask

  task automatic wait_idle();
    logic [2:0]  status;
    logic [31:0] answer;
    status = 3'd0;
    answer = '1;
    while (status != 3'd1 || answer[1:0] != 2'd0) begin
      ring_access(2'd1, 8'h1F, 32'd0, status, answer);
    end
  endtask

  task automatic write_config(input logic [31:0] value);
    logic [2:0]  status;
    logic [31:0] answer;
    write_register(8'h00, value);
    status = 3'd0;
    while (status != 3'd1 || answer != value) begin
      ring_access(2'd1, 8'h00, 32'd0, status, answer);
      repeat (2) @(negedge clk_ring);
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value);
    logic [2:0]  status;
    logic [31:0] answer;
    ring_access(2'd1, address, 32'd0, status, answer);
    if (status != 3'd1 || answer !== value) begin
      register_errors++;
      $display("register %02h: status %0d data %08h, expected %08h", address, status, answer, value);
    end
  endtask

  // A refused write must leave the register as it was
  task automatic expect_refused(input logic [7:0] address, input logic [31:0] value, input logic [31:0] kept);
    logic [2:0]  status;
    logic [31:0] answer;
    ring_access(2'd2, address, value, status, answer);
    if (status != 3'd3) begin
      register_errors++;
      $display("write of %08h to %02h: status %0d, expected 3", value, address, status);
    end
    expect_register(address, kept);
  endtask

  // OUTPUT CHECK
  always @(negedge clk_smp) begin
    if (!rst_smp && out_valid === 1'b1) begin
      if (out_data !== expected_out[outputs_seen]) begin
        output_errors++;
        if (output_errors <= 5) begin
          $display("output %0d: got %012h, expected %012h", outputs_seen, out_data, expected_out[outputs_seen]);
        end
      end
      outputs_seen++;
    end
  end

  // EPOCH CHECK
  function automatic int leading_one(input logic [47:0] value);
    int position;
    position = -1;
    for (int i = 0; i < 48; i++) begin
      if (value[i]) begin
        position = i;
      end
    end
    return position;
  endfunction

  task automatic check_epoch(input int index);
    logic [511:0] row;
    logic [383:0] sums;
    logic [47:0]  total;
    int           shift;
    row = expected_epoch[index];
    sums = expected_sums[index];
    if (est_skew !== row[447:384]) begin
      epoch_errors++;
      $display("epoch %0d: est_skew %016h, expected %016h", index + 1, est_skew, row[447:384]);
    end
    if (dut.hold_gradient !== sums[191:0] || dut.hold_square !== sums[383:192]) begin
      epoch_errors++;
      $display("epoch %0d: sums %048h %048h, expected %048h %048h", index + 1,
               dut.hold_gradient, dut.hold_square, sums[191:0], sums[383:192]);
    end
    for (int k = 0; k < 4; k++) begin
      fig_sel = 2'(k);
      repeat (2) @(negedge clk_smp);
      if (fig_err_pow !== row[48 * k +: 48] || fig_slope_pow !== row[192 + 48 * k +: 48]) begin
        epoch_errors++;
        $display("epoch %0d sub-ADC %0d: powers %012h %012h, expected %012h %012h", index + 1, k,
                 fig_err_pow, fig_slope_pow, row[48 * k +: 48], row[192 + 48 * k +: 48]);
      end
    end
    total = sums[192 +: 48] + sums[240 +: 48] + sums[288 +: 48] + sums[336 +: 48];
    if (total != '0) begin
      shift = 17 + EPOCH_LOG2 - leading_one(total);
      if (shift > 19) begin
        shift = 19;
      end
      if (dut.primed !== 1'b1 || int'(dut.shift) != shift) begin
        epoch_errors++;
        $display("epoch %0d: shift %0d primed %b, expected %0d", index + 1, dut.shift, dut.primed, shift);
      end
    end
  endtask

  // SNAPSHOT CHECK
  // Taken after the last epoch end, so the snapshot holds that epoch's values.
  task automatic check_snapshot(input int epochs);
    logic [511:0] row;
    logic [383:0] sums;
    logic [47:0]  value;
    row = expected_epoch[epochs - 1];
    sums = expected_sums[epochs - 1];
    write_register(8'h1E, 32'd1);
    wait_idle();
    for (int k = 0; k < 4; k++) begin
      expect_register(8'h20 + 8'(k), {{16{row[384 + 16 * k + 15]}}, row[384 + 16 * k +: 16]});
    end
    expect_register(8'h24, 32'(epochs));
    for (int k = 0; k < 4; k++) begin
      value = sums[48 * k +: 48];
      expect_register(8'h30 + 8'(2 * k), value[31:0]);
      expect_register(8'h31 + 8'(2 * k), {{16{value[47]}}, value[47:32]});
      value = sums[192 + 48 * k +: 48];
      expect_register(8'h38 + 8'(2 * k), value[31:0]);
      expect_register(8'h39 + 8'(2 * k), {16'd0, value[47:32]});
    end
  endtask

  initial begin : watch_epochs
    logic [7:0] last;
    @(negedge rst_smp);
    last = fig_epoch;
    forever begin
      @(negedge clk_smp);
      if (fig_epoch !== last) begin
        last = fig_epoch;
        check_epoch(epochs_seen);
        epochs_seen++;
      end
    end
  end

  // STIMULUS
  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "workload";
    end
    if (!$value$plusargs("lane=%d", lane)) begin
      lane = 0;
    end
    for (int i = 0; i < MAX_CLOCKS; i++) begin
      stimulus[i] = '1;
      expected_out[i] = '1;
    end
    for (int i = 0; i < MAX_EPOCHS; i++) begin
      expected_epoch[i] = '1;
      expected_sums[i] = '1;
    end
    $readmemh($sformatf("tests/cases/%s_in.hex", case_name), stimulus);
    $readmemh($sformatf("tests/cases/%s_out_lane%0d.hex", case_name, lane), expected_out);
    $readmemh($sformatf("tests/cases/%s_epoch_lane%0d.hex", case_name, lane), expected_epoch);
    $readmemh($sformatf("tests/cases/%s_sums_lane%0d.hex", case_name, lane), expected_sums);
    clocks = 0;
    while (clocks < MAX_CLOCKS && stimulus[clocks] !== '1) begin
      clocks++;
    end
    outputs_seen = 0;
    output_errors = 0;
    epochs_seen = 0;
    epoch_errors = 0;
    register_errors = 0;

    repeat (200) @(negedge clk_smp);
    rst_ring = 1'b0;
    rst_smp = 1'b0;
    repeat (20) @(negedge clk_ring);
    write_config(32'(EPOCH_LOG2 << 8) | 32'h80);
    expect_refused(8'h00, 32'(EPOCH_LOG2 << 8) | 32'h70, 32'(EPOCH_LOG2 << 8) | 32'h80);

    for (int i = 0; i < clocks; i++) begin
      @(negedge clk_smp);
      in_data = stimulus[i][48 * lane +: 48];
      in_valid = stimulus[i][192 + lane];
    end
    @(negedge clk_smp);
    in_valid = 1'b0;
    in_data = '0;
    repeat (100) @(negedge clk_smp);

    begin : report
      int expected_outputs;
      int expected_epochs;
      expected_outputs = 0;
      while (expected_outputs < MAX_CLOCKS && expected_out[expected_outputs] !== '1) begin
        expected_outputs++;
      end
      expected_epochs = 0;
      while (expected_epochs < MAX_EPOCHS && expected_epoch[expected_epochs] !== '1) begin
        expected_epochs++;
      end
      if (epochs_seen > 0) begin
        check_snapshot(epochs_seen);
      end
      $display("case %s lane %0d: %0d clocks, outputs %0d of %0d (%0d wrong), epochs %0d of %0d (%0d wrong), %0d register errors",
               case_name, lane, clocks, outputs_seen, expected_outputs, output_errors,
               epochs_seen, expected_epochs, epoch_errors, register_errors);
      if (output_errors != 0 || epoch_errors != 0 || register_errors != 0 || outputs_seen != expected_outputs
          || epochs_seen != expected_epochs) begin
        $error("LANE FAIL");
      end else begin
        $display("LANE PASS");
      end
    end
    $finish;
  end

endmodule
