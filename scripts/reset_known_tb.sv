`timescale 1ns/1ps
module reset_known_tb;

  logic         clk_smp = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_smp_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic [191:0] in_data = '0;
  logic [3:0]   in_valid = '0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic         scan_en = 1'b0;
  logic [71:0]  scan_in = '0;
  wire  [191:0] out_data;
  wire  [3:0]   out_valid;
  wire  [159:0] trim_data;
  wire          clk_trim_out;
  wire  [47:0]  ring_out_data;
  wire          ring_out_valid;
  wire  [71:0]  scan_out;

  int checked;
  int unknown;

  cal_top dut (
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .trim_data     (trim_data),
    .clk_trim_out  (clk_trim_out),
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #0.470588 clk_smp = ~clk_smp;
  always #5 clk_ring = ~clk_ring;

  // CONTROL OUTPUTS
  // Sampled at every falling clk_smp edge from 40 clk_smp cycles after both resets end. The first clk_trim edge
  // comes 11 cycles after rst_smp_n rises, so trim_data is known by then too.
  task automatic look(input string name, input logic [159:0] value);
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("%0.1f ns: %s is unknown (%b)", $realtime, name, value);
      end
    end
  endtask

  initial begin
    checked = 0;
    unknown = 0;

    // Both resets at twice their minimum lengths (50 ns and 60 ns). +skip_reset leaves them off, to see the check
    // fail on a design that starts from X.
    if ($test$plusargs("skip_reset")) begin
      rst_smp_n = 1'b1;
      rst_ring_n = 1'b1;
    end
    #120;
    rst_ring_n = 1'b1;
    #3;
    rst_smp_n = 1'b1;
    repeat (40) @(negedge clk_smp);

    repeat (400) begin
      @(negedge clk_smp);
      look("out_valid", 160'(out_valid));
      look("ring_out_valid", 160'(ring_out_valid));
      look("clk_trim_out", 160'(clk_trim_out));
      look("trim_data", trim_data);
    end

    if (unknown != 0) begin
      $error("RESET KNOWN FAIL: %0d of %0d samples unknown", unknown, checked);
    end else begin
      $display("RESET KNOWN PASS: %0d samples of out_valid, ring_out_valid, clk_trim_out and trim_data", checked);
    end
    $finish;
  end

endmodule
