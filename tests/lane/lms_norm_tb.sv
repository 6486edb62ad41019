// Unit bench of the LMS normalization shift against the 52-bit shift and saturation that it replaced.
module lms_norm_tb;

  logic               clk = 1'b0;
  logic               rst;
  logic [127:0]       gradient;
  logic signed [5:0]  shift;
  logic [63:0]        estimate;
  int                 checked = 0;
  int                 failed = 0;

  lane_lms dut (
    .clk     (clk),
    .rst     (rst),
    .gradient(gradient),
    .counted (1'b0),
    .primed  (1'b0),
    .shift   (shift),
    .freeze  (1'b1),
    .mu_shift(4'd8),
    .estimate(estimate)
  );

  always #0.5 clk = ~clk;

  // REFERENCE
  function automatic logic signed [19:0] reference(input logic signed [31:0] raw, input logic signed [5:0] amount);
    logic signed [51:0] scaled;
    if (amount >= 0) begin
      scaled = 52'(raw) <<< amount;
    end else begin
      scaled = 52'(raw) >>> (-amount);
    end
    if (scaled > 52'sd524287) begin
      return 20'sd524287;
    end else if (scaled < -52'sd524288) begin
      return -20'sd524288;
    end
    return scaled[19:0];
  endfunction

  // One word per sub-ADC, the same shift for all four, judged on the clock after.
  task automatic judge(input logic [31:0] words [4], input logic signed [5:0] amount);
    for (int k = 0; k < 4; k++) begin
      gradient[32 * k +: 32] = words[k];
    end
    shift = amount;
    @(posedge clk);
    #0.1;
    for (int k = 0; k < 4; k++) begin
      checked++;
      if (dut.normalized[k] !== reference(words[k], amount)) begin
        failed++;
        if (failed <= 10) begin
          $error("sub-ADC %0d: gradient %08h at shift %0d gives %05h, expected %05h", k, words[k], amount,
                 dut.normalized[k], reference(words[k], amount));
        end
      end
    end
  endtask

  logic [31:0] words [4];

  initial begin
    rst = 1'b1;
    gradient = '0;
    shift = '0;
    repeat (2) @(posedge clk);
    rst = 1'b0;

    // A single change of sign between bits t - 1 and t, both ways and both signs, in every sub-ADC, at every
    // shift that the datapath can take.
    for (int amount = -32; amount <= 31; amount++) begin
      for (int t = 1; t < 32; t++) begin
        for (int k = 0; k < 4; k++) begin
          case ((t + k) % 4)
            0: words[k] = (32'd1 << t) - 32'd1;
            1: words[k] = ~((32'd1 << t) - 32'd1);
            2: words[k] = 32'd1 << (t - 1);
            default: words[k] = ~(32'd1 << (t - 1));
          endcase
        end
        judge(words, 6'(amount));
        for (int k = 0; k < 4; k++) begin
          words[k] = ~words[k];
        end
        judge(words, 6'(amount));
      end
    end

    // The saturation bounds at every shift, one step inside and outside
    for (int amount = -12; amount <= 19; amount++) begin
      for (int step = -1; step <= 1; step++) begin
        for (int k = 0; k < 4; k++) begin
          if (amount >= 0) begin
            words[k] = (k % 2 == 0) ? 32'((64'sd524287 >>> amount) + step) : 32'((-64'sd524288 >>> amount) + step);
          end else begin
            words[k] = (k % 2 == 0) ? 32'((64'sd524287 <<< (-amount)) + step) : 32'((-64'sd524288 <<< (-amount)) + step);
          end
        end
        judge(words, 6'(amount));
      end
    end

    // Random gradients of every magnitude
    for (int round = 0; round < 4000; round++) begin
      for (int k = 0; k < 4; k++) begin
        words[k] = $urandom() >> ($urandom() % 32);
        if ($urandom() % 2) begin
          words[k] = ~words[k];
        end
      end
      judge(words, 6'(int'($urandom() % 32) - 12));
    end

    if (failed == 0) begin
      $display("lms_norm_tb: %0d passed, 0 failed", checked);
    end else begin
      $display("lms_norm_tb: %0d passed, %0d failed", checked - failed, failed);
    end
    $finish;
  end

endmodule
