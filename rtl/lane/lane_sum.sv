// Epoch sum of one sub-ADC's products, added in two 24-bit halves, with its hold register.
module lane_sum (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [31:0] term,       // zero for a word that does not count
  input  logic               restart,    // the word in the upper stage is the last of its epoch
  output logic [47:0]        hold
);

  logic               clear;
  logic [24:0]        low;               // lower half with the carry of its last add
  logic signed [7:0]  top;
  logic [23:0]        high;
  logic [23:0]        high_step;         // upper byte of the term and the carry, added to the upper half
  logic [23:0]        high_next;

  // Reset clears the halves through the restart path. The terms are already zero by then, because they
  // are gated by the counted flag, which the reset clears first.
  assign clear = rst || restart;

  // LOWER HALF
  // On the clock that closes an epoch this stage already holds the first word of the next one, so it
  // starts again from zero.
  always_ff @(posedge clk) begin
    low <= (clear ? 25'd0 : {1'b0, low[23:0]}) + {1'b0, term[23:0]};
    top <= term[31:24];
  end

  // UPPER HALF AND HOLD
  // The upper half loads only when its step is not zero, so that it sits behind a clock gate. With small
  // terms it changes only on a carry.
  assign high_step = {{16{top[7]}}, top} + {23'd0, low[24]};
  assign high_next = high + high_step;

  always_ff @(posedge clk) begin
    if (clear) begin
      high <= '0;
    end else if (high_step != '0) begin
      high <= high_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= '0;
    end else if (restart) begin
      hold <= {high_next, low[23:0]};
    end
  end

endmodule
