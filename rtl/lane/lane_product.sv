// Two-stage signed multiplier, split on the low half of the second operand.
module lane_product #(
  parameter int A_BITS = 16,
  parameter int B_BITS = 16
) (
  input  logic                               clk,
  input  logic signed [A_BITS-1:0]           a,
  input  logic signed [B_BITS-1:0]           b,
  output logic signed [A_BITS+B_BITS-1:0]    product
);

  localparam int LOW_BITS = B_BITS / 2;
  localparam int HIGH_BITS = B_BITS - LOW_BITS;
  localparam int P_BITS = A_BITS + B_BITS;

  logic signed [A_BITS+HIGH_BITS-1:0] product_high;
  logic signed [A_BITS+LOW_BITS:0]    product_low;

  // STAGE 1: PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    product_high <= a * $signed(b[B_BITS-1:LOW_BITS]);
    product_low <= a * $signed({1'b0, b[LOW_BITS-1:0]});
  end

  // STAGE 2: ALIGNED SUM
  always_ff @(posedge clk) begin
    product <= (P_BITS'(product_high) <<< LOW_BITS) + P_BITS'(product_low);
  end

endmodule
