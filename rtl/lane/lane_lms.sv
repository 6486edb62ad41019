// Normalized zero-sum LMS update of the four skew estimates.
module lane_lms (
  input  logic               clk,
  input  logic               rst,
  input  logic [127:0]       gradient,        // e*s of the four sub-ADCs, 32 bits each
  input  logic               counted,         // the gradient's word counts
  input  logic               primed,
  input  logic signed [5:0]  shift,
  input  logic               freeze,
  input  logic [3:0]         mu_shift,
  output logic [63:0]        estimate
);

  localparam int G_BITS = 20;
  localparam int D_BITS = 23;
  localparam int U_BITS = 38;
  localparam int ACC_BITS = 33;
  localparam int ACC_FRAC = 17;
  localparam logic signed [ACC_BITS-1:0] HALF = 33'sd65536;
  localparam logic signed [ACC_BITS+1:0] RESET_SUM = 35'sd262144;    // four times HALF

  logic signed [31:0]          raw [4];
  logic [5:0]                  amount;
  logic [31:0]                 band;               // changes whose two bits both land from bit 19 to bit 51
  logic [82:0]                 extended [4];
  logic [G_BITS-1:0]           kept [4];
  logic [31:0]                 change [4];         // bit t set where gradient bits t - 1 and t differ, below bit 0 a zero
  logic                        fits [4];
  logic [63:0]                 upper [4];          // bit a lands at bit 51 for an amount of a
  logic                        upper_sign [4];
  logic signed [G_BITS-1:0]    normalized [4];
  logic                        norm_permit;
  logic signed [D_BITS-1:0]    total;
  logic signed [D_BITS-1:0]    difference [4];
  logic signed [U_BITS-1:0]    update [4];
  logic                        update_permit;
  logic signed [U_BITS:0]      trial [4];
  logic                        trial_fits;
  logic signed [ACC_BITS-1:0]  accumulator [4];
  logic signed [ACC_BITS+1:0]  accumulator_sum;
  logic signed [U_BITS+1:0]    update_sum;
  logic signed [U_BITS+2:0]    sum_next;

  // NORMALIZATION SHIFT
  // Both directions are one right shift, by 31 - shift, of the gradient set between 31 zeros and copies of its
  // sign, and only the 20 kept bits are shifted. The 52-bit shifted word fits in them when the gradient changes
  // sign nowhere in the band of bits that land from bit 19 to bit 51, and else saturates by the bit at 51.
  assign amount = 6'(7'sd31 - 7'(shift));

  always_comb begin
    for (int t = 0; t < 32; t++) begin
      band[t] = (int'(amount) <= t + 11) && (t <= int'(amount) + 20);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      raw[k] = gradient[32 * k +: 32];
      extended[k] = {{20{raw[k][31]}}, raw[k], 31'd0};
      kept[k] = 20'(extended[k] >> amount);
      change[k] = raw[k] ^ {raw[k][30:0], 1'b0};
      fits[k] = (change[k] & band) == '0;
      upper[k] = {{52{raw[k][31]}}, raw[k][31:20]};
      upper_sign[k] = upper[k][amount];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (fits[k]) begin
        normalized[k] <= kept[k];
      end else if (upper_sign[k]) begin
        normalized[k] <= -20'sd524288;
      end else begin
        normalized[k] <= 20'sd524287;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_permit <= 1'b0;
    end else begin
      norm_permit <= counted && primed;
    end
  end

  // FOUR-WAY MEAN AND STEP SIZE
  always_comb begin
    total = D_BITS'(normalized[0]) + D_BITS'(normalized[1]) + D_BITS'(normalized[2]) + D_BITS'(normalized[3]);
    for (int k = 0; k < 4; k++) begin
      difference[k] = (D_BITS'(normalized[k]) <<< 2) - total;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      update[k] <= U_BITS'(difference[k]) <<< (4'd15 - mu_shift);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_permit <= 1'b0;
    end else begin
      update_permit <= norm_permit && !freeze;
    end
  end

  // SKEW ACCUMULATORS
  // All four take the update or none does, so their sum never moves.
  always_comb begin
    trial_fits = 1'b1;
    for (int k = 0; k < 4; k++) begin
      trial[k] = (U_BITS + 1)'(accumulator[k]) + (U_BITS + 1)'(update[k]);
      if ((trial[k] > 39'sd4294967295) || (trial[k] < -39'sd4294967296)) begin
        trial_fits = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 4; k++) begin
        accumulator[k] <= HALF;
      end
    end else if (update_permit && trial_fits) begin
      for (int k = 0; k < 4; k++) begin
        accumulator[k] <= trial[k][ACC_BITS-1:0];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      estimate[16 * k +: 16] = accumulator[k][ACC_BITS-1:ACC_FRAC];
    end
  end

  // ZERO-SUM CHECK
  // Each property compares values sampled on two edges that have both happened, so none can fire from the start
  // state. The update is checked on its own because its register holds an arbitrary value until the first edge.
  assign accumulator_sum = (ACC_BITS + 2)'(accumulator[0]) + (ACC_BITS + 2)'(accumulator[1])
                         + (ACC_BITS + 2)'(accumulator[2]) + (ACC_BITS + 2)'(accumulator[3]);
  assign update_sum = (U_BITS + 2)'(update[0]) + (U_BITS + 2)'(update[1])
                    + (U_BITS + 2)'(update[2]) + (U_BITS + 2)'(update[3]);
  assign sum_next = (update_permit && trial_fits) ? ((U_BITS + 3)'(accumulator_sum) + (U_BITS + 3)'(update_sum))
                                                  : (U_BITS + 3)'(accumulator_sum);

  assert property (@(posedge clk) rst |=> (accumulator_sum == RESET_SUM))
    else $error("skew accumulators do not hold the reset sum after a reset");

  assert property (@(posedge clk) !rst |=> (accumulator_sum == $past(sum_next)))
    else $error("skew accumulators did not take exactly the update");

  assert property (@(posedge clk) !rst |=> (!update_permit || (update_sum == '0)))
    else $error("skew updates do not sum to zero");

endmodule
