// Epoch counter, jitter rotation, power and product sums, hold registers and normalization shift.
module lane_epoch (
  input  logic               clk,
  input  logic               rst,
  input  logic               counted,          // word at the counter stage counts
  input  logic [4:0]         epoch_log2,
  input  logic [31:0]        jitter_square,    // ej*ej of the rotated sample
  input  logic [127:0]       gradient_term,    // e*s of the four sub-ADCs, zero for a word that does not count
  input  logic [127:0]       square_term,      // s*s of the four sub-ADCs, likewise
  input  logic [63:0]        estimate,
  input  logic [1:0]         fig_sel,
  output logic [1:0]         rotation,
  output logic signed [5:0]  shift,
  output logic               primed,
  output logic [63:0]        est_skew,
  output logic [15:0]        epoch_count,
  output logic [47:0]        fig_err_pow,
  output logic [47:0]        fig_slope_pow,
  output logic [191:0]       hold_gradient,
  output logic [191:0]       hold_square
);

  localparam int TAG_STAGES = 5;
  localparam logic [47:0] JIT_FLOOR = 48'd15951;
  localparam logic signed [7:0] SHIFT_OFFSET = 8'sd17;    // 15 + 2, as the slope power holds 4L squares

  logic [4:0]          log2_request;
  logic [15:0]         index;
  logic [4:0]          log2_count;
  logic                last_word;
  logic                tag_counted [TAG_STAGES];
  logic [1:0]          tag_rotation [TAG_STAGES];
  logic                tag_end [TAG_STAGES];
  logic                epoch_end;
  logic [31:0]         slope_square;
  logic [4:0]          log2_sum;
  logic [4:0]          hold_log2;
  logic signed [47:0]  floor_start;
  logic signed [47:0]  err_acc [4];
  logic [47:0]         slope_acc [4];
  logic                acc_add [4];
  logic signed [47:0]  err_sum;
  logic [47:0]         slope_sum;
  logic signed [47:0]  err_next [4];
  logic [47:0]         slope_next [4];
  logic [47:0]         hold_err [4];
  logic [47:0]         hold_slope [4];
  logic                pending_total;
  logic                pending_shift;
  logic [47:0]         total_power;
  logic [1:0]          fig_sel_last;
  logic                fig_refresh;
  logic [5:0]          leading;
  logic signed [7:0]   shift_wide;

  // EPOCH LENGTH REQUEST
  always_comb begin
    if (epoch_log2 < 5'd8) begin
      log2_request = 5'd8;
    end else if (epoch_log2 > 5'd16) begin
      log2_request = 5'd16;
    end else begin
      log2_request = epoch_log2;
    end
  end

  // EPOCH COUNTER AND ROTATION
  assign rotation = index[1:0];
  assign last_word = (17'(index) == ((17'd1 << log2_count) - 17'd1));

  always_ff @(posedge clk) begin
    if (rst) begin
      index <= '0;
      log2_count <= log2_request;
    end else if (counted) begin
      if (last_word) begin
        index <= '0;
        log2_count <= log2_request;
      end else begin
        index <= index + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < TAG_STAGES; i++) begin
        tag_counted[i] <= 1'b0;
        tag_end[i] <= 1'b0;
      end
    end else begin
      tag_counted[0] <= counted;
      tag_end[0] <= counted && last_word;
      for (int i = 1; i < TAG_STAGES; i++) begin
        tag_counted[i] <= tag_counted[i - 1];
        tag_end[i] <= tag_end[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_rotation[0] <= rotation;
    for (int i = 1; i < TAG_STAGES; i++) begin
      tag_rotation[i] <= tag_rotation[i - 1];
    end
  end

  assign epoch_end = tag_end[TAG_STAGES - 1];

  // EPOCH SUMS OF E*S AND S*S
  for (genvar k = 0; k < 4; k++) begin : g_sum
    lane_sum u_gradient (
      .clk    (clk),
      .rst    (rst),
      .term   (gradient_term[32 * k +: 32]),
      .restart(epoch_end),
      .hold   (hold_gradient[48 * k +: 48])
    );

    lane_sum u_square (
      .clk    (clk),
      .rst    (rst),
      .term   (square_term[32 * k +: 32]),
      .restart(epoch_end),
      .hold   (hold_square[48 * k +: 48])
    );
  end

  // ROTATED SLOPE SQUARE
  always_ff @(posedge clk) begin
    slope_square <= square_term[32 * tag_rotation[TAG_STAGES - 2] +: 32];
  end

  // POWER ACCUMULATORS
  // The error sums start below zero by the quantization floor of the epoch ahead. Only the pair of the rotated
  // sub-ADC adds on a clock, so one adder of each kind serves all four.
  assign floor_start = -$signed(JIT_FLOOR << (log2_count - 5'd2));

  assign err_sum = err_acc[tag_rotation[TAG_STAGES - 1]] + $signed({16'd0, jitter_square});
  assign slope_sum = slope_acc[tag_rotation[TAG_STAGES - 1]] + {16'd0, slope_square};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      acc_add[k] = tag_counted[TAG_STAGES - 1] && (tag_rotation[TAG_STAGES - 1] == 2'(k));
      err_next[k] = acc_add[k] ? err_sum : err_acc[k];
      slope_next[k] = acc_add[k] ? slope_sum : slope_acc[k];
    end
  end

  // Each sub-ADC's pair adds only on its own words, one counted clock in four, and loads only then, so that
  // it sits behind a clock gate.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        err_acc[k] <= -$signed(JIT_FLOOR << (log2_request - 5'd2));
        slope_acc[k] <= '0;
      end else if (epoch_end) begin
        err_acc[k] <= floor_start;
        slope_acc[k] <= '0;
      end else if (acc_add[k]) begin
        err_acc[k] <= err_sum;
        slope_acc[k] <= slope_sum;
      end
    end
  end

  // HOLD REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 4; k++) begin
        hold_err[k] <= '0;
        hold_slope[k] <= '0;
      end
      est_skew <= '0;
      epoch_count <= '0;
      log2_sum <= log2_request;
      hold_log2 <= log2_request;
    end else if (epoch_end) begin
      for (int k = 0; k < 4; k++) begin
        hold_err[k] <= err_next[k][47] ? 48'd0 : 48'(err_next[k]);
        hold_slope[k] <= slope_next[k];
      end
      est_skew <= estimate;
      epoch_count <= epoch_count + 16'd1;
      log2_sum <= log2_count;
      hold_log2 <= log2_sum;
    end
  end

  // NORMALIZATION SHIFT
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_total <= 1'b0;
      pending_shift <= 1'b0;
    end else begin
      pending_total <= epoch_end;
      pending_shift <= pending_total;
    end
  end

  // The held square sums change only at an epoch end or in reset, so their total loads only on the clock after.
  always_ff @(posedge clk) begin
    if (rst || pending_total) begin
      total_power <= hold_square[0 +: 48] + hold_square[48 +: 48] + hold_square[96 +: 48] + hold_square[144 +: 48];
    end
  end

  always_comb begin
    leading = '0;
    for (int i = 0; i < 48; i++) begin
      if (total_power[i]) begin
        leading = 6'(i);
      end
    end
    shift_wide = SHIFT_OFFSET + $signed({3'd0, hold_log2}) - $signed({2'd0, leading});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shift <= '0;
      primed <= 1'b0;
    end else if (pending_shift && (total_power != '0)) begin
      shift <= (shift_wide > 8'sd19) ? 6'sd19 : shift_wide[5:0];
      primed <= 1'b1;
    end
  end

  // FIGURE MUX
  // A figure changes only with the select or with the hold registers, so it loads on the clock after a new
  // select, an epoch end or a reset, and holds otherwise.
  always_ff @(posedge clk) begin
    fig_sel_last <= fig_sel;
    fig_refresh <= rst || epoch_end;
  end

  always_ff @(posedge clk) begin
    if (fig_refresh || (fig_sel != fig_sel_last)) begin
      fig_err_pow <= hold_err[fig_sel];
      fig_slope_pow <= hold_slope[fig_sel];
    end
  end

endmodule
