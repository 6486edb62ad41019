// Lane register block with the datapath settings, the status snapshot and their ring copies.
module lane_regs (
  input  logic        clk_ring,
  input  logic        clk_smp,
  input  logic        rst_smp,

  input  logic [7:0]  decode_address,
  input  logic [31:0] decode_data,
  output logic        read_ring,
  output logic        read_copy,
  output logic [31:0] read_data,
  output logic        write_legal,
  input  logic        copy_load,
  input  logic        status_open,
  input  logic        status_reload,

  input  logic        exec,
  input  logic        exec_reload,
  input  logic [7:0]  exec_address,
  input  logic [31:0] exec_data,
  output logic        exec_wait,

  output logic        cfg_freeze,
  output logic [3:0]  cfg_mu_shift,
  output logic [4:0]  cfg_epoch_log2,
  input  logic [63:0] st_skew,
  input  logic [15:0] st_epoch
);

  localparam logic [7:0] ADDRESS_CONFIG = 8'h00;
  localparam logic [7:0] ADDRESS_SNAPSHOT = 8'h1E;
  localparam logic [7:0] ADDRESS_NODE_STATUS = 8'h1F;
  localparam logic [7:0] ADDRESS_SKEW = 8'h20;
  localparam logic [7:0] ADDRESS_EPOCH = 8'h24;

  localparam logic [3:0] RESET_MU_SHIFT = 4'd10;
  localparam logic [4:0] RESET_EPOCH_LOG2 = 5'd8;

  logic [63:0] snapshot_skew;
  logic [15:0] snapshot_epoch;

  logic        copy_freeze;
  logic [3:0]  copy_mu_shift;
  logic [4:0]  copy_epoch_log2;
  logic [63:0] copy_skew;
  logic [15:0] copy_epoch;
  logic [15:0] skew_word;
  logic [4:0]  write_epoch_log2;
  logic        apply;
  logic        snapshot_take;

  // SETTINGS
  assign apply = exec && !exec_reload;

  always_ff @(posedge clk_smp) begin
    if (rst_smp) begin
      cfg_freeze <= 1'b0;
      cfg_mu_shift <= RESET_MU_SHIFT;
      cfg_epoch_log2 <= RESET_EPOCH_LOG2;
    end else if (apply && (exec_address == ADDRESS_CONFIG)) begin
      cfg_freeze <= exec_data[0];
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
    if (rst_smp) begin
      snapshot_skew <= '0;
      snapshot_epoch <= '0;
    end else if (snapshot_take) begin
      snapshot_skew <= st_skew;
      snapshot_epoch <= st_epoch;
    end
  end

  assign exec_wait = 1'b0;

  // RING COPIES
  // Loaded only when the synchronised acknowledge is high, while the clk_smp side holds every source still.
  always_ff @(posedge clk_ring) begin
    if (copy_load) begin
      copy_freeze <= cfg_freeze;
      copy_mu_shift <= cfg_mu_shift;
      copy_epoch_log2 <= cfg_epoch_log2;
      copy_skew <= snapshot_skew;
      copy_epoch <= snapshot_epoch;
    end
  end

  // READ DECODE
  assign skew_word = copy_skew[16*decode_address[1:0] +: 16];

  always_comb begin
    read_ring = 1'b0;
    read_copy = 1'b0;
    read_data = '0;
    if (decode_address == ADDRESS_CONFIG) begin
      read_copy = 1'b1;
      read_data = {19'd0, copy_epoch_log2, copy_mu_shift, 3'd0, copy_freeze};
    end else if (decode_address == ADDRESS_NODE_STATUS) begin
      read_ring = 1'b1;
      read_data = {30'd0, status_reload, status_open};
    end else if (decode_address[7:2] == ADDRESS_SKEW[7:2]) begin
      read_copy = 1'b1;
      read_data = {{16{skew_word[15]}}, skew_word};
    end else if (decode_address == ADDRESS_EPOCH) begin
      read_copy = 1'b1;
      read_data = {16'd0, copy_epoch};
    end
  end

  // WRITE DECODE
  assign write_epoch_log2 = decode_data[12:8];

  always_comb begin
    write_legal = 1'b0;
    if (decode_address == ADDRESS_CONFIG) begin
      write_legal = (write_epoch_log2 >= 5'd8) && (write_epoch_log2 <= 5'd16);
    end else if (decode_address == ADDRESS_SNAPSHOT) begin
      write_legal = 1'b1;
    end
  end

endmodule
