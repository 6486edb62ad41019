// Leave-one-out interpolation error of one corrected sample per clock, for the jitter figure.
module lane_jitter (
  input  logic          clk,
  input  logic [319:0]  window,         // jitter samples of words m-2 .. m+2, 16 bits each
  input  logic [1:0]    rotation,       // sample of word m to take
  output logic [15:0]   error           // in 2^-8 LSB
);

  import lane_pkg::csd_digit;

  localparam int TAPS = 5;
  localparam int COEFF_BITS = 18;

  function automatic int coefficient(input int i);
    int taps [TAPS];
    taps = '{54614, -31208, 11703, -2601, 260};
    return taps[i - 1];
  endfunction

  logic signed [15:0] sample [20];
  logic signed [15:0] center;
  logic signed [16:0] pair [TAPS];
  logic signed [36:0] partial_next [4];
  logic signed [36:0] partial [4];
  logic signed [36:0] total;

  always_comb begin
    for (int i = 0; i < 20; i++) begin
      sample[i] = window[16 * i +: 16];
    end
  end

  // STAGE 1: SELECTED SAMPLE AND SYMMETRIC PAIRS
  always_ff @(posedge clk) begin
    center <= sample[8 + int'(rotation)];
    for (int i = 1; i <= TAPS; i++) begin
      pair[i - 1] <= 17'(sample[8 + int'(rotation) + i]) + 17'(sample[8 + int'(rotation) - i]);
    end
  end

  // STAGE 2: CSD TERMS IN FOUR GROUPS
  // Groups by tap (centre and a1, a2, a3, a4 and a5) keep each tree to nine terms.
  function automatic int group(input int i);
    return (i >= 4) ? 3 : i - 1;
  endfunction

  always_comb begin
    partial_next[0] = 37'(center) <<< 16;
    for (int g = 1; g < 4; g++) begin
      partial_next[g] = '0;
    end
    for (int i = 1; i <= TAPS; i++) begin
      for (int p = 0; p < COEFF_BITS; p++) begin
        if (csd_digit(coefficient(i), p) > 0) begin
          partial_next[group(i)] = partial_next[group(i)] - (37'(pair[i - 1]) <<< p);
        end else if (csd_digit(coefficient(i), p) < 0) begin
          partial_next[group(i)] = partial_next[group(i)] + (37'(pair[i - 1]) <<< p);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    partial <= partial_next;
  end

  // STAGE 3: ROUNDING AND SATURATION
  always_comb begin
    total = (partial[0] + partial[1] + partial[2] + partial[3] + 37'sd2048) >>> 12;
  end

  always_ff @(posedge clk) begin
    if (total > 37'sd32767) begin
      error <= 16'h7FFF;
    end else if (total < -37'sd32768) begin
      error <= 16'h8000;
    end else begin
      error <= total[15:0];
    end
  end

endmodule
