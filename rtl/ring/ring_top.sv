// Ring node 0 with the top registers, and the return register that closes the ring at the west pins.
module ring_top (
  input  logic         clk_smp,
  input  logic         clk_ring,
  input  logic         rst_smp,
  input  logic         rst_ring,

  input  logic [47:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [47:0]  ring_out_data,
  output logic         ring_out_valid,
  output logic [47:0]  chain_out_data,   // to lane 0
  output logic         chain_out_valid,
  input  logic [47:0]  chain_in_data,    // from lane 3
  input  logic         chain_in_valid,

  output logic         trim_wr,
  output logic [3:0]   trim_index,
  output logic [9:0]   trim_value,
  input  logic [159:0] trim_shadow,
  output logic [3:0]   force_run,
  output logic         cap_start,
  output logic [3:0]   cap_lanes,
  output logic         rdbk_req,
  output logic [3:0]   rdbk_sel,
  output logic [7:0]   rdbk_addr,
  input  logic         rdbk_done,
  input  logic [63:0]  rdbk_data,
  input  logic         cap_busy,
  input  logic [2:0]   log_level,
  input  logic [6:0]   log_pointer,
  input  logic         log_overflow,
  input  logic [255:0] jit_fig,
  input  logic [127:0] jit_epoch,
  output logic         rst_source       // rst_smp for node 0's copy sources outside the register block
);

  logic        ring_reset;
  logic        unused_busy;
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

  // LOCAL RESET COPY
  // One flop, like the lanes' own, so that node 0 never leaves reset before lane 0 and answers a word
  // that lane 0 would then drop.
  always_ff @(posedge clk_ring) begin
    ring_reset <= rst_ring;
  end

  // NODE 0
  // Node 0 runs on the root clock, so its busy flag has no gate to hold open.
  ring_node #(
    .NODE_ID  (3'd0),
    .NODE_STEP(3'd0)
  ) u_node (
    .clk_ring      (clk_ring),
    .rst_ring      (ring_reset),
    .clk_smp       (clk_smp),
    .rst_smp       (rst_smp),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (chain_out_data),
    .ring_out_valid(chain_out_valid),
    .ring_busy     (unused_busy),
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

  top_regs u_regs (
    .clk_ring      (clk_ring),
    .rst_ring      (ring_reset),
    .clk_smp       (clk_smp),
    .rst_smp       (rst_smp),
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
    .copy_hold     (copy_hold),
    .rst_source    (rst_source),
    .trim_wr       (trim_wr),
    .trim_index    (trim_index),
    .trim_value    (trim_value),
    .trim_shadow   (trim_shadow),
    .force_run     (force_run),
    .cap_start     (cap_start),
    .cap_lanes     (cap_lanes),
    .rdbk_req      (rdbk_req),
    .rdbk_sel      (rdbk_sel),
    .rdbk_addr     (rdbk_addr),
    .rdbk_done     (rdbk_done),
    .rdbk_data     (rdbk_data),
    .cap_busy      (cap_busy),
    .log_level     (log_level),
    .log_pointer   (log_pointer),
    .log_overflow  (log_overflow),
    .jit_fig       (jit_fig),
    .jit_epoch     (jit_epoch)
  );

  // RETURN REGISTER
  // Each lane took one off the node field, so four are added back and the word leaves as it was sent.
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= chain_in_valid;
      ring_out_data <= {chain_in_data[47:46], chain_in_valid ? chain_in_data[45:43] + 3'd4 : chain_in_data[45:43], chain_in_data[42:0]};
    end
  end

endmodule
