// Lane register block with the datapath settings, the status snapshot and their ring copies.
module lane_regs (
  input  logic         clk_ring,
  input  logic         clk_smp,
  input  logic         rst_smp,

  input  logic [7:0]   decode_address,
  input  logic [31:0]  decode_data,
  output logic         read_ring,
  output logic         read_copy,
  output logic [31:0]  read_data,
  output logic         write_legal,
  input  logic         copy_load,
  input  logic         status_open,
  input  logic         status_reload,

  input  logic         exec,
  input  logic         exec_reload,
  input  logic         copy_hold,
  input  logic [7:0]   exec_address,
  input  logic [31:0]  exec_data,
  output logic         exec_wait,

  output logic         cfg_freeze,
  output logic         cfg_bypass,
  output logic [3:0]   cfg_mu_shift,
  output logic [4:0]   cfg_epoch_log2,
  input  logic [63:0]  st_skew,
  input  logic [15:0]  st_epoch,
  input  logic [191:0] st_gradient,      // held sums of e*s, 48 bits a sub-ADC
  input  logic [191:0] st_slope_power    // held sums of s*s, likewise
);

  localparam logic [7:0] ADDRESS_CONFIG = 8'h00;
  localparam logic [7:0] ADDRESS_SNAPSHOT = 8'h1E;
  localparam logic [7:0] ADDRESS_NODE_STATUS = 8'h1F;
  localparam logic [7:0] ADDRESS_SKEW = 8'h20;
  localparam logic [7:0] ADDRESS_EPOCH = 8'h24;
  localparam logic [7:0] ADDRESS_SUMS = 8'h30;     // 0x30 to 0x3F

  localparam logic [3:0] RESET_MU_SHIFT = 4'd10;
  localparam logic [3:0] MU_SHIFT_MIN = 4'd8;
  localparam logic [4:0] RESET_EPOCH_LOG2 = 5'd8;

  logic [63:0]  snapshot_skew;
  logic [15:0]  snapshot_epoch;
  logic [191:0] snapshot_gradient;
  logic [191:0] snapshot_slope_power;

  logic         copy_freeze;
  logic         copy_bypass;
  logic [3:0]   copy_mu_shift;
  logic [4:0]   copy_epoch_log2;
  logic [63:0]  copy_skew;
  logic [15:0]  copy_epoch;
  logic [191:0] copy_gradient;
  logic [191:0] copy_slope_power;
  logic [15:0]  skew_word;
  logic [47:0]  sum_value;
  logic [31:0]  sum_word;
  logic [3:0]   write_mu_shift;
  logic [4:0]   write_epoch_log2;
  logic         apply;
  logic         snapshot_take;
  logic         rst_source;

  // SETTINGS
  assign apply = exec && !exec_reload;

  // The ring copies' sources take rst_smp only while the node does not hold them for a load.
  assign rst_source = rst_smp && !copy_hold;

  always_ff @(posedge clk_smp) begin
    if (rst_source) begin
      cfg_freeze <= 1'b0;
      cfg_bypass <= 1'b0;
      cfg_mu_shift <= RESET_MU_SHIFT;
      cfg_epoch_log2 <= RESET_EPOCH_LOG2;
    end else if (apply && (exec_address == ADDRESS_CONFIG)) begin
      cfg_freeze <= exec_data[0];
      cfg_bypass <= exec_data[1];
      cfg_mu_shift <= exec_data[7:4];
      cfg_epoch_log2 <= exec_data[12:8];
    end
  end

  // STATUS SNAPSHOT
  // The strobe is registered to take the address decode off the wide enable, which the acknowledge's two
  // settling cycles allow.
  always_ff @(posedge clk_smp) begin
    if (rst_smp) begin
      snapshot_take <= 1'b0;
    end else begin
      snapshot_take <= apply && (exec_address == ADDRESS_SNAPSHOT);
    end
  end

  always_ff @(posedge clk_smp) begin
    if (rst_source) begin
      snapshot_skew <= '0;
      snapshot_epoch <= '0;
      snapshot_gradient <= '0;
      snapshot_slope_power <= '0;
    end else if (snapshot_take) begin
      snapshot_skew <= st_skew;
      snapshot_epoch <= st_epoch;
      snapshot_gradient <= st_gradient;
      snapshot_slope_power <= st_slope_power;
    end
  end

  assign exec_wait = 1'b0;

  // RING COPIES
  // Loaded only when the synchronised acknowledge is high, while the clk_smp side holds every source still.
  always_ff @(posedge clk_ring) begin
    if (copy_load) begin
      copy_freeze <= cfg_freeze;
      copy_bypass <= cfg_bypass;
      copy_mu_shift <= cfg_mu_shift;
      copy_epoch_log2 <= cfg_epoch_log2;
      copy_skew <= snapshot_skew;
      copy_epoch <= snapshot_epoch;
      copy_gradient <= snapshot_gradient;
      copy_slope_power <= snapshot_slope_power;
    end
  end

  // READ DECODE
  // Each sum is read as a pair of words, the low one at the even address. Address bit 3 picks the slope
  // power and bits 2:1 the sub-ADC.
  assign skew_word = copy_skew[16*decode_address[1:0] +: 16];

  always_comb begin
    if (decode_address[3]) begin
      sum_value = copy_slope_power[48*decode_address[2:1] +: 48];
    end else begin
      sum_value = copy_gradient[48*decode_address[2:1] +: 48];
    end
    if (!decode_address[0]) begin
      sum_word = sum_value[31:0];
    end else if (decode_address[3]) begin
      sum_word = {16'd0, sum_value[47:32]};
    end else begin
      sum_word = {{16{sum_value[47]}}, sum_value[47:32]};
    end
  end

  always_comb begin
    read_ring = 1'b0;
    read_copy = 1'b0;
    read_data = '0;
    if (decode_address == ADDRESS_CONFIG) begin
      read_copy = 1'b1;
      read_data = {19'd0, copy_epoch_log2, copy_mu_shift, 2'd0, copy_bypass, copy_freeze};
    end else if (decode_address == ADDRESS_NODE_STATUS) begin
      read_ring = 1'b1;
      read_data = {30'd0, status_reload, status_open};
    end else if (decode_address[7:2] == ADDRESS_SKEW[7:2]) begin
      read_copy = 1'b1;
      read_data = {{16{skew_word[15]}}, skew_word};
    end else if (decode_address == ADDRESS_EPOCH) begin
      read_copy = 1'b1;
      read_data = {16'd0, copy_epoch};
    end else if (decode_address[7:4] == ADDRESS_SUMS[7:4]) begin
      read_copy = 1'b1;
      read_data = sum_word;
    end
  end

  // WRITE DECODE
  // A mu shift below 8 lets the nine-clock loop oscillate at the top of the chirp sweep, so it is refused.
  assign write_mu_shift = decode_data[7:4];
  assign write_epoch_log2 = decode_data[12:8];

  always_comb begin
    write_legal = 1'b0;
    if (decode_address == ADDRESS_CONFIG) begin
      write_legal = (write_mu_shift >= MU_SHIFT_MIN) && (write_epoch_log2 >= 5'd8) && (write_epoch_log2 <= 5'd16);
    end else if (decode_address == ADDRESS_SNAPSHOT) begin
      write_legal = 1'b1;
    end
  end

endmodule
