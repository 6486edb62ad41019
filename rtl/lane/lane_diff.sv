// Polyphase antisymmetric differentiator giving the slope of the four samples of a word.
module lane_diff #(
  parameter int DIFF_TAPS = 7
) (
  input  logic          clk,
  input  logic [239:0]  window,         // words m-2 .. m+2, sample 0 of word m-2 in bits 11:0
  output logic [63:0]   slope           // s(m), phase k in bits 16k+15:16k
);

  import lane_pkg::csd_digit;

  localparam int M = (DIFF_TAPS - 1) / 2;
  localparam int COEFF_BITS = 13;
  localparam int GROUPS = 4;

  // COEFFICIENTS
  function automatic int coefficient(input int taps, input int j);
    int table7 [3];
    int table9 [4];
    int table11 [5];
    int table13 [6];
    int table15 [7];
    table7 = '{3162, -689, 89};
    table9 = '{3412, -964, 225, -28};
    table11 = '{3594, -1200, 391, -95, 12};
    table13 = '{3736, -1409, 574, -204, 54, -8};
    table15 = '{3852, -1597, 770, -357, 145, -46, 8};
    case (taps)
      7: return table7[j - 1];
      9: return table9[j - 1];
      11: return table11[j - 1];
      13: return table13[j - 1];
      default: return table15[j - 1];
    endcase
  endfunction

  logic signed [11:0] sample [20];
  logic signed [12:0] difference [4][M];
  logic signed [27:0] partial_next [4][GROUPS];
  logic signed [27:0] partial [4][GROUPS];
  logic signed [27:0] total [4];

  always_comb begin
    for (int i = 0; i < 20; i++) begin
      sample[i] = window[12 * i +: 12];
    end
  end

  // STAGE 1: SYMMETRIC DIFFERENCES
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 1; j <= M; j++) begin
        difference[k][j - 1] <= 13'(sample[8 + k + j]) - 13'(sample[8 + k - j]);
      end
    end
  end

  // STAGE 2: CSD TERMS IN FOUR GROUPS
  // Terms are dealt to the groups in turn, so every tree has a quarter of them. The digit and group tables are
  // constants worked out once, because a simulator that inlines the functions into the adder loops blows up.
  localparam int TERMS = M * COEFF_BITS;

  function automatic logic [TERMS-1:0] digit_mask(input int taps, input int sign);
    logic [TERMS-1:0] mask;
    mask = '0;
    for (int j = 1; j <= M; j++) begin
      for (int p = 0; p < COEFF_BITS; p++) begin
        mask[(j - 1) * COEFF_BITS + p] = (csd_digit(coefficient(taps, j), p) == sign);
      end
    end
    return mask;
  endfunction

  function automatic logic [2*TERMS-1:0] group_table(input int taps);
    logic [2*TERMS-1:0] table_bits;
    int count;
    table_bits = '0;
    count = 0;
    for (int j = 1; j <= M; j++) begin
      for (int p = 0; p < COEFF_BITS; p++) begin
        table_bits[2 * ((j - 1) * COEFF_BITS + p) +: 2] = 2'(count % GROUPS);
        if (csd_digit(coefficient(taps, j), p) != 0) begin
          count++;
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [TERMS-1:0] PLUS = digit_mask(DIFF_TAPS, 1);
  localparam logic [TERMS-1:0] MINUS = digit_mask(DIFF_TAPS, -1);
  localparam logic [2*TERMS-1:0] GROUP = group_table(DIFF_TAPS);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int g = 0; g < GROUPS; g++) begin
        partial_next[k][g] = '0;
      end
      for (int j = 1; j <= M; j++) begin
        for (int p = 0; p < COEFF_BITS; p++) begin
          if (PLUS[(j - 1) * COEFF_BITS + p]) begin
            partial_next[k][GROUP[2 * ((j - 1) * COEFF_BITS + p) +: 2]] = partial_next[k][GROUP[2 * ((j - 1) * COEFF_BITS + p) +: 2]]
                                                                        + (28'(difference[k][j - 1]) <<< p);
          end else if (MINUS[(j - 1) * COEFF_BITS + p]) begin
            partial_next[k][GROUP[2 * ((j - 1) * COEFF_BITS + p) +: 2]] = partial_next[k][GROUP[2 * ((j - 1) * COEFF_BITS + p) +: 2]]
                                                                        - (28'(difference[k][j - 1]) <<< p);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    partial <= partial_next;
  end

  // STAGE 3: ROUNDED SLOPE
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      total[k] = partial[k][0] + partial[k][1] + partial[k][2] + partial[k][3] + 28'sd1024;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      slope[16 * k +: 16] <= total[k][26:11];
    end
  end

endmodule
