// Lane 0's ring node beside a changed copy, with free inputs and the clocks and resets that the specification allows.
module ring_node_miter #(
  parameter int RING_GAP = 10,          // clk_smp edges at least between two clk_ring edges
  parameter int WAKE_EDGES = 5,         // clk_smp edges of ring_busy before the lane clock must run
  parameter int SMP_RESET_EDGES = 4,    // clk_ring edges that rst_smp spans at least
  parameter bit ADDRESS_ALWAYS = 1'b0   // compare exec_address outside the cycles that lane_regs reads it
) (
  input  logic        clk_root,
  input  logic        clk_ring,
  input  logic        lane_wake,
  input  logic        rst_smp_next,
  input  logic        rst_ring_next,
  input  logic [47:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        read_ring,
  input  logic        read_copy,
  input  logic [31:0] read_data,
  input  logic        write_legal,
  output logic        differs
);

  // CLOCK EDGES
  logic root_before;
  logic ring_before;
  logic root_rise;
  logic ring_rise;

  always @($global_clock) begin
    root_before <= clk_root;
    ring_before <= clk_ring;
  end

  assign root_rise = clk_root && !root_before;
  assign ring_rise = clk_ring && !ring_before;

  // LANE CLOCK GATE
  // The enable latch is open while the root clock is low, so the lane clock rises only with the root clock.
  logic lane_enable;
  logic clk_lane;

  always @($global_clock) begin
    if (!clk_root) begin
      lane_enable <= lane_wake;
    end
  end

  assign clk_lane = clk_root && lane_enable;

  // LOCAL RESET FLOPS
  logic rst_smp;
  logic rst_ring;

  always_ff @(posedge clk_lane) begin
    rst_smp <= rst_smp_next;
  end

  always_ff @(posedge clk_ring) begin
    rst_ring <= rst_ring_next;
  end

  // NODES
  logic [47:0] gold_out_data, changed_out_data;
  logic        gold_out_valid, changed_out_valid;
  logic        gold_busy, changed_busy;
  logic [7:0]  gold_decode_address, changed_decode_address;
  logic [31:0] gold_decode_data, changed_decode_data;
  logic        gold_write_accept, changed_write_accept;
  logic        gold_copy_load, changed_copy_load;
  logic        gold_open, changed_open;
  logic        gold_reload, changed_reload;
  logic        gold_exec, changed_exec;
  logic        gold_exec_reload, changed_exec_reload;
  logic        gold_copy_hold, changed_copy_hold;
  logic [7:0]  gold_exec_address, changed_exec_address;
  logic [31:0] gold_exec_data, changed_exec_data;

  // exec_wait is tied low, as lane_regs drives it.
  ring_node #(
    .NODE_ID  (3'd1),
    .NODE_STEP(3'd1)
  ) gold (
    .clk_ring      (clk_ring),
    .rst_ring      (rst_ring),
    .clk_smp       (clk_lane),
    .rst_smp       (rst_smp),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (gold_out_data),
    .ring_out_valid(gold_out_valid),
    .ring_busy     (gold_busy),
    .decode_address(gold_decode_address),
    .decode_data   (gold_decode_data),
    .read_ring     (read_ring),
    .read_copy     (read_copy),
    .read_data     (read_data),
    .write_legal   (write_legal),
    .write_accept  (gold_write_accept),
    .copy_load     (gold_copy_load),
    .status_open   (gold_open),
    .status_reload (gold_reload),
    .exec          (gold_exec),
    .exec_reload   (gold_exec_reload),
    .copy_hold     (gold_copy_hold),
    .exec_address  (gold_exec_address),
    .exec_data     (gold_exec_data),
    .exec_wait     (1'b0)
  );

  ring_node_changed #(
    .NODE_ID  (3'd1),
    .NODE_STEP(3'd1)
  ) changed (
    .clk_ring      (clk_ring),
    .rst_ring      (rst_ring),
    .clk_smp       (clk_lane),
    .rst_smp       (rst_smp),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (changed_out_data),
    .ring_out_valid(changed_out_valid),
    .ring_busy     (changed_busy),
    .decode_address(changed_decode_address),
    .decode_data   (changed_decode_data),
    .read_ring     (read_ring),
    .read_copy     (read_copy),
    .read_data     (read_data),
    .write_legal   (write_legal),
    .write_accept  (changed_write_accept),
    .copy_load     (changed_copy_load),
    .status_open   (changed_open),
    .status_reload (changed_reload),
    .exec          (changed_exec),
    .exec_reload   (changed_exec_reload),
    .copy_hold     (changed_copy_hold),
    .exec_address  (changed_exec_address),
    .exec_data     (changed_exec_data),
    .exec_wait     (1'b0)
  );

  // ASSUMPTIONS
  logic [3:0] roots_since_ring;
  logic [2:0] busy_roots;
  logic [2:0] busy_count;
  logic       busy_before;
  logic [2:0] smp_reset_rings;
  logic       rst_smp_before;
  logic       broken_before;
  logic       broken;

  assign busy_count = !busy_before ? 3'd0 : (busy_roots == 3'd7 ? 3'd7 : busy_roots + 3'd1);

  always @($global_clock) begin
    if (ring_rise) begin
      roots_since_ring <= 4'd0;
    end else if (root_rise && roots_since_ring != 4'd15) begin
      roots_since_ring <= roots_since_ring + 4'd1;
    end
    if (root_rise) begin
      busy_roots <= busy_count;
    end
    busy_before <= gold_busy;
    if (!rst_smp) begin
      smp_reset_rings <= 3'd0;
    end else if (ring_rise && smp_reset_rings != 3'd7) begin
      smp_reset_rings <= smp_reset_rings + 3'd1;
    end
    rst_smp_before <= rst_smp;
    broken_before <= broken;
  end

  // The clock rates are those under Ports and registers (941.176 ps and 100 MHz). Ten clk_smp periods take 9.41 ns,
  // so a clk_ring period holds at least RING_GAP clk_smp edges besides one on its own edge.
  // Under Pause and wake and the minimum lengths of Resets, the top opens the lane clock within WAKE_EDGES clk_smp
  // cycles after ring_busy rises and keeps it running while ring_busy stays high.
  // rst_smp_n stays low for at least 50 ns, or 5 clk_ring cycles (Resets, Minimum lengths). The lane's copy loses up
  // to four clk_smp cycles to the gate opening and the pin's synchroniser, and still spans SMP_RESET_EDGES edges.
  assign broken = broken_before
               || (ring_rise && roots_since_ring < RING_GAP)
               || (root_rise && busy_count >= WAKE_EDGES && !lane_enable)
               || (rst_smp_before && !rst_smp && smp_reset_rings < SMP_RESET_EDGES);

  // OUTPUTS
  // lane_regs reads exec_address only under apply, that is with exec high and exec_reload low, and copy_hold
  // only in rst_smp, where it keeps the copy sources out of the reset.
  logic address_read;

  assign address_read = ADDRESS_ALWAYS || (gold_exec && !gold_exec_reload);

  assign differs = !broken
                && ({gold_out_data, gold_out_valid, gold_busy, gold_decode_address, gold_decode_data,
                     gold_write_accept, gold_copy_load, gold_open, gold_reload, gold_exec, gold_exec_reload,
                     gold_exec_data} !=
                    {changed_out_data, changed_out_valid, changed_busy, changed_decode_address, changed_decode_data,
                     changed_write_accept, changed_copy_load, changed_open, changed_reload, changed_exec,
                     changed_exec_reload, changed_exec_data}
                    || (address_read && gold_exec_address != changed_exec_address)
                    || (rst_smp && gold_copy_hold != changed_copy_hold));

endmodule
