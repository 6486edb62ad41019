// Two-stage square of a slope magnitude, with each cross product formed once.
module lane_square #(
  parameter int BITS = 14
) (
  input  logic                clk,
  input  logic [BITS-1:0]     value,
  output logic [2*BITS-1:0]   square
);

  localparam int SQUARE_BITS = 2 * BITS;
  localparam int SPLIT = BITS / 2;      // rows summed in the first group

  logic [SQUARE_BITS-1:0] row [BITS];
  logic [SQUARE_BITS-1:0] group_next [2];
  logic [SQUARE_BITS-1:0] group [2];

  // ROWS
  // Row 0 holds the diagonal terms x_i at 2i. Row i + 1 holds x_i times the bits above it, which carry the
  // factor 2 of the symmetric pairs.
  always_comb begin
    row[0] = '0;
    for (int i = 0; i < BITS; i++) begin
      row[0][2 * i] = value[i];
    end
    for (int i = 0; i < BITS - 1; i++) begin
      row[i + 1] = value[i] ? (SQUARE_BITS'(value >> (i + 1)) << (2 * i + 2)) : '0;
    end
  end

  // STAGE 1: TWO GROUPS OF ROWS
  always_comb begin
    group_next[0] = '0;
    group_next[1] = '0;
    for (int i = 0; i < BITS; i++) begin
      if (i < SPLIT) begin
        group_next[0] = group_next[0] + row[i];
      end else begin
        group_next[1] = group_next[1] + row[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    group <= group_next;
  end

  // STAGE 2: SUM
  always_ff @(posedge clk) begin
    square <= group[0] + group[1];
  end

endmodule
