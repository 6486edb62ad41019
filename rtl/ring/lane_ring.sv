// Ring node and register block of one lane.
module lane_ring (
  input  logic         clk_smp,
  input  logic         clk_ring,
  input  logic         rst_smp,
  input  logic         rst_ring,

  input  logic [47:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [47:0]  ring_out_data,
  output logic         ring_out_valid,
  output logic         ring_busy,

  output logic         cfg_freeze,
  output logic         cfg_bypass,
  output logic [3:0]   cfg_mu_shift,
  output logic [4:0]   cfg_epoch_log2,
  input  logic [63:0]  st_skew,
  input  logic [15:0]  st_epoch,
  input  logic [191:0] st_gradient,
  input  logic [191:0] st_slope_power
);

  logic [7:0]  decode_address;
  logic [31:0] decode_data;
  logic        read_ring;
  logic        read_copy;
  logic [31:0] read_data;
  logic        write_legal;
  logic        write_accept;
  logic        copy_load;
  logic        status_open;
  logic        status_reload;
  logic        exec;
  logic        exec_reload;
  logic [7:0]  exec_address;
  logic [31:0] exec_data;
  logic        exec_wait;
  logic        copy_hold;

  ring_node #(
    .NODE_ID  (3'd1),
    .NODE_STEP(3'd1)
  ) u_node (
    .clk_ring      (clk_ring),
    .rst_ring      (rst_ring),
    .clk_smp       (clk_smp),
    .rst_smp       (rst_smp),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_busy     (ring_busy),
    .decode_address(decode_address),
    .decode_data   (decode_data),
    .read_ring     (read_ring),
    .read_copy     (read_copy),
    .read_data     (read_data),
    .write_legal   (write_legal),
    .write_accept  (write_accept),
    .copy_load     (copy_load),
    .status_open   (status_open),
    .status_reload (status_reload),
    .exec          (exec),
    .exec_reload   (exec_reload),
    .exec_address  (exec_address),
    .exec_data     (exec_data),
    .exec_wait     (exec_wait),
    .copy_hold     (copy_hold)
  );

  lane_regs u_regs (
    .clk_ring      (clk_ring),
    .clk_smp       (clk_smp),
    .rst_smp       (rst_smp),
    .decode_address(decode_address),
    .decode_data   (decode_data),
    .read_ring     (read_ring),
    .read_copy     (read_copy),
    .read_data     (read_data),
    .write_legal   (write_legal),
    .copy_load     (copy_load),
    .status_open   (status_open),
    .status_reload (status_reload),
    .exec          (exec),
    .exec_reload   (exec_reload),
    .copy_hold     (copy_hold),
    .exec_address  (exec_address),
    .exec_data     (exec_data),
    .exec_wait     (exec_wait),
    .cfg_freeze    (cfg_freeze),
    .cfg_bypass    (cfg_bypass),
    .cfg_mu_shift  (cfg_mu_shift),
    .cfg_epoch_log2(cfg_epoch_log2),
    .st_skew       (st_skew),
    .st_epoch      (st_epoch),
    .st_gradient   (st_gradient),
    .st_slope_power(st_slope_power)
  );

endmodule
