// Top of the calibration engine: four lanes, the register ring and the units they have in common.
module cal_top (
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic [191:0] in_data,
  input  logic [3:0]   in_valid,
  output logic [191:0] out_data,
  output logic [3:0]   out_valid,
  output logic [159:0] trim_data,
  output logic         clk_trim_out,
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic [47:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [47:0]  ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out
);

  // CLOCKS
  logic       clk_root;
  logic [3:0] clk_lane;
  logic [3:0] lane_enable;
  logic       clk_capture;
  logic       clk_trim;
  logic [3:0] lane_enable_next;
  logic       capture_enable_next;
  logic       trim_enable_next;

  // RESETS
  logic       rst_smp;
  logic       rst_ring;
  logic       rst_smp_top;       // copy for the top's clk_smp units
  logic       rst_ring_top;      // copy for node 0
  logic [3:0] rst_smp_lane;
  logic [3:0] rst_ring_lane;
  logic       rst_source;        // rst_smp for node 0's copy sources, held off while node 0 holds them

  // LANE PORTS
  logic [191:0]     stage_data;
  logic [3:0]       stage_valid;
  logic [3:0][63:0] cap_err;
  logic [3:0][63:0] cap_slope;
  logic [3:0][63:0] est_skew;
  logic [3:0][1:0]  fig_sel;
  logic [3:0][47:0] fig_err_pow;
  logic [3:0][47:0] fig_slope_pow;
  logic [3:0][7:0]  fig_epoch;
  logic [3:0]       ring_busy;
  logic [4:0][47:0] ring_data;   // into lane c at index c, out of lane 3 at index 4
  logic [4:0]       ring_valid;
  logic [3:0][15:0] lane_scan_out;

  // LANE STAGES
  logic [3:0][63:0] stage_skew;
  logic [3:0][7:0]  stage_epoch;
  logic [3:0][47:0] stage_err_pow;
  logic [3:0][47:0] stage_slope_pow;
  logic [3:0][7:0]  fig_epoch_seen;  // staged epoch counts, registered again at the centre

  // REGISTER BLOCK SIGNALS
  logic         trim_wr;
  logic [3:0]   trim_index;
  logic [9:0]   trim_value;
  logic [159:0] trim_shadow;
  logic [3:0]   force_run;
  logic         cap_start;
  logic [3:0]   cap_lanes;
  logic         rdbk_req;
  logic [3:0]   rdbk_sel;
  logic [7:0]   rdbk_addr;
  logic         rdbk_done;
  logic [63:0]  rdbk_data;
  logic         cap_busy;
  logic [2:0]   log_level;
  logic         log_overflow;
  logic [6:0]   log_pointer;
  logic [255:0] jit_fig;
  logic [127:0] jit_epoch;

  // SEQUENCER TO CAPTURE
  logic       start_toggle;
  logic [3:0] start_lanes;
  logic       start_ack;
  logic       readback_toggle;
  logic [3:0] readback_sel;
  logic [7:0] readback_addr;
  logic       readback_ack;
  logic       capture_running;
  logic [3:0] capture_lanes;
  logic       capture_work;
  logic [3:0] log_request;
  logic [3:0] divider_pending;

  // CLOCK ROOT AND GATES
  top_clocks u_clk (
    .clk_smp            (clk_smp),
    .scan_en            (scan_en),
    .lane_enable_next   (lane_enable_next),
    .capture_enable_next(capture_enable_next),
    .trim_enable_next   (trim_enable_next),
    .clk_root           (clk_root),
    .clk_lane           (clk_lane),
    .lane_enable        (lane_enable),
    .clk_capture        (clk_capture),
    .clk_trim           (clk_trim)
  );

  assign clk_trim_out = clk_trim;

  // RESET SYNCHRONISERS AND COPIES
  reset_sync #(
    .STAGES(3)
  ) u_rst_smp_sync (
    .clk        (clk_root),
    .rst_n_async(rst_smp_n),
    .rst        (rst_smp)
  );

  reset_sync #(
    .STAGES(2)
  ) u_rst_ring_sync (
    .clk        (clk_ring),
    .rst_n_async(rst_ring_n),
    .rst        (rst_ring)
  );

  always_ff @(posedge clk_root) begin
    rst_smp_top <= rst_smp;
    rst_smp_lane <= {4{rst_smp}};
  end

  // EPOCH ENDS
  // The staged epoch counts are registered once more here, because the sequencer's and the divider's
  // comparisons with them feed the capture and lane gate enables, and the wire from a far lane leaves no time for
  // that logic. The figure powers pass the lane's figure mux and the stage, as many flops as the epoch count
  // here, so the divider sees an epoch and its powers change on the same clock. est_skew is held for a whole
  // epoch, so the queued word is the same.
  always_ff @(posedge clk_root) begin
    fig_epoch_seen <= stage_epoch;
  end

  always_ff @(posedge clk_ring) begin
    rst_ring_top <= rst_ring;
    rst_ring_lane <= {4{rst_ring}};
  end

  // INPUT STAGING
  in_stage u_in_stage (
    .clk        (clk_root),
    .rst        (rst_smp_top),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .stage_data (stage_data),
    .stage_valid(stage_valid)
  );

  // SEQUENCER
  sequencer u_seq (
    .clk                (clk_root),
    .rst_smp            (rst_smp),
    .rst                (rst_smp_top),
    .in_valid           (in_valid),
    .ring_busy          (ring_busy),
    .force_run          (force_run),
    .divider_pending    (divider_pending),
    .cap_start          (cap_start),
    .cap_lanes          (cap_lanes),
    .rdbk_req           (rdbk_req),
    .rdbk_sel           (rdbk_sel),
    .rdbk_addr          (rdbk_addr),
    .start_ack          (start_ack),
    .readback_ack       (readback_ack),
    .capture_running    (capture_running),
    .capture_lanes      (capture_lanes),
    .capture_work       (capture_work),
    .fig_epoch          (fig_epoch_seen),
    .log_request        (log_request),
    .start_toggle       (start_toggle),
    .start_lanes        (start_lanes),
    .readback_toggle    (readback_toggle),
    .readback_sel       (readback_sel),
    .readback_addr      (readback_addr),
    .lane_enable_next   (lane_enable_next),
    .capture_enable_next(capture_enable_next)
  );

  // JITTER DIVIDER
  jitter_divider #(
    .FIGURE_LATENCY(2)
  ) u_div (
    .clk            (clk_root),
    .rst            (rst_smp_top),
    .fig_err_pow    (stage_err_pow),
    .fig_slope_pow  (stage_slope_pow),
    .fig_epoch      (fig_epoch_seen),
    .fig_sel        (fig_sel),
    .divider_pending(divider_pending),
    .jit_fig        (jit_fig),
    .jit_epoch      (jit_epoch)
  );

  // TRIM REGISTERS
  trim_regs u_trim (
    .clk             (clk_root),
    .clk_trim        (clk_trim),
    .rst_smp         (rst_smp),
    .rst             (rst_smp_top),
    .rst_shadow      (rst_source),
    .trim_wr         (trim_wr),
    .trim_index      (trim_index),
    .trim_value      (trim_value),
    .trim_shadow     (trim_shadow),
    .trim_enable_next(trim_enable_next),
    .trim_data       (trim_data)
  );

  // CAPTURE AND LOG
  capture u_cap (
    .clk            (clk_capture),
    .rst            (rst_smp_top),
    .rst_readback   (rst_source),
    .log_request    (log_request),
    .cap_err        (cap_err),
    .cap_slope      (cap_slope),
    .est_skew       (stage_skew),
    .start_toggle   (start_toggle),
    .start_lanes    (start_lanes),
    .readback_toggle(readback_toggle),
    .readback_sel   (readback_sel),
    .readback_addr  (readback_addr),
    .start_ack      (start_ack),
    .readback_ack   (readback_ack),
    .capture_running(capture_running),
    .capture_lanes  (capture_lanes),
    .capture_work   (capture_work),
    .cap_busy       (cap_busy),
    .log_level      (log_level),
    .log_overflow   (log_overflow),
    .log_pointer    (log_pointer),
    .rdbk_done      (rdbk_done),
    .rdbk_data      (rdbk_data)
  );

  // RING NODE 0
  ring_top u_ring (
    .clk_smp        (clk_root),
    .clk_ring       (clk_ring),
    .rst_smp        (rst_smp_top),
    .rst_ring       (rst_ring_top),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .chain_out_data (ring_data[0]),
    .chain_out_valid(ring_valid[0]),
    .chain_in_data  (ring_data[4]),
    .chain_in_valid (ring_valid[4]),
    .trim_wr        (trim_wr),
    .trim_index     (trim_index),
    .trim_value     (trim_value),
    .trim_shadow    (trim_shadow),
    .force_run      (force_run),
    .cap_start      (cap_start),
    .cap_lanes      (cap_lanes),
    .rdbk_req       (rdbk_req),
    .rdbk_sel       (rdbk_sel),
    .rdbk_addr      (rdbk_addr),
    .rdbk_done      (rdbk_done),
    .rdbk_data      (rdbk_data),
    .cap_busy       (cap_busy),
    .log_level      (log_level),
    .log_overflow   (log_overflow),
    .log_pointer    (log_pointer),
    .jit_fig        (jit_fig),
    .jit_epoch      (jit_epoch),
    .rst_source     (rst_source)
  );

  // LANES
  cal_lane u_lane0 (
    .clk_smp       (clk_lane[0]),
    .clk_ring      (clk_ring),
    .rst_smp       (rst_smp_lane[0]),
    .rst_ring      (rst_ring_lane[0]),
    .in_data       (stage_data[47:0]),
    .in_valid      (stage_valid[0]),
    .out_data      (out_data[47:0]),
    .out_valid     (out_valid[0]),
    .cap_err       (cap_err[0]),
    .cap_slope     (cap_slope[0]),
    .est_skew      (est_skew[0]),
    .fig_sel       (fig_sel[0]),
    .fig_err_pow   (fig_err_pow[0]),
    .fig_slope_pow (fig_slope_pow[0]),
    .fig_epoch     (fig_epoch[0]),
    .ring_in_data  (ring_data[0]),
    .ring_in_valid (ring_valid[0]),
    .ring_out_data (ring_data[1]),
    .ring_out_valid(ring_valid[1]),
    .ring_busy     (ring_busy[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:0]),
    .scan_out      (lane_scan_out[0])
  );

  cal_lane u_lane1 (
    .clk_smp       (clk_lane[1]),
    .clk_ring      (clk_ring),
    .rst_smp       (rst_smp_lane[1]),
    .rst_ring      (rst_ring_lane[1]),
    .in_data       (stage_data[95:48]),
    .in_valid      (stage_valid[1]),
    .out_data      (out_data[95:48]),
    .out_valid     (out_valid[1]),
    .cap_err       (cap_err[1]),
    .cap_slope     (cap_slope[1]),
    .est_skew      (est_skew[1]),
    .fig_sel       (fig_sel[1]),
    .fig_err_pow   (fig_err_pow[1]),
    .fig_slope_pow (fig_slope_pow[1]),
    .fig_epoch     (fig_epoch[1]),
    .ring_in_data  (ring_data[1]),
    .ring_in_valid (ring_valid[1]),
    .ring_out_data (ring_data[2]),
    .ring_out_valid(ring_valid[2]),
    .ring_busy     (ring_busy[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:16]),
    .scan_out      (lane_scan_out[1])
  );

  cal_lane u_lane2 (
    .clk_smp       (clk_lane[2]),
    .clk_ring      (clk_ring),
    .rst_smp       (rst_smp_lane[2]),
    .rst_ring      (rst_ring_lane[2]),
    .in_data       (stage_data[143:96]),
    .in_valid      (stage_valid[2]),
    .out_data      (out_data[143:96]),
    .out_valid     (out_valid[2]),
    .cap_err       (cap_err[2]),
    .cap_slope     (cap_slope[2]),
    .est_skew      (est_skew[2]),
    .fig_sel       (fig_sel[2]),
    .fig_err_pow   (fig_err_pow[2]),
    .fig_slope_pow (fig_slope_pow[2]),
    .fig_epoch     (fig_epoch[2]),
    .ring_in_data  (ring_data[2]),
    .ring_in_valid (ring_valid[2]),
    .ring_out_data (ring_data[3]),
    .ring_out_valid(ring_valid[3]),
    .ring_busy     (ring_busy[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:32]),
    .scan_out      (lane_scan_out[2])
  );

  cal_lane u_lane3 (
    .clk_smp       (clk_lane[3]),
    .clk_ring      (clk_ring),
    .rst_smp       (rst_smp_lane[3]),
    .rst_ring      (rst_ring_lane[3]),
    .in_data       (stage_data[191:144]),
    .in_valid      (stage_valid[3]),
    .out_data      (out_data[191:144]),
    .out_valid     (out_valid[3]),
    .cap_err       (cap_err[3]),
    .cap_slope     (cap_slope[3]),
    .est_skew      (est_skew[3]),
    .fig_sel       (fig_sel[3]),
    .fig_err_pow   (fig_err_pow[3]),
    .fig_slope_pow (fig_slope_pow[3]),
    .fig_epoch     (fig_epoch[3]),
    .ring_in_data  (ring_data[3]),
    .ring_in_valid (ring_valid[3]),
    .ring_out_data (ring_data[4]),
    .ring_out_valid(ring_valid[4]),
    .ring_busy     (ring_busy[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[63:48]),
    .scan_out      (lane_scan_out[3])
  );

  // LANE STAGES
  // One stage a lane, placed beside it, so that the long wires to the centre start from a flop of the top.
  lane_stage u_stage0 (
    .clk            (clk_root),
    .lane_enable    (lane_enable[0]),
    .est_skew       (est_skew[0]),
    .fig_epoch      (fig_epoch[0]),
    .fig_err_pow    (fig_err_pow[0]),
    .fig_slope_pow  (fig_slope_pow[0]),
    .stage_skew     (stage_skew[0]),
    .stage_epoch    (stage_epoch[0]),
    .stage_err_pow  (stage_err_pow[0]),
    .stage_slope_pow(stage_slope_pow[0])
  );

  lane_stage u_stage1 (
    .clk            (clk_root),
    .lane_enable    (lane_enable[1]),
    .est_skew       (est_skew[1]),
    .fig_epoch      (fig_epoch[1]),
    .fig_err_pow    (fig_err_pow[1]),
    .fig_slope_pow  (fig_slope_pow[1]),
    .stage_skew     (stage_skew[1]),
    .stage_epoch    (stage_epoch[1]),
    .stage_err_pow  (stage_err_pow[1]),
    .stage_slope_pow(stage_slope_pow[1])
  );

  lane_stage u_stage2 (
    .clk            (clk_root),
    .lane_enable    (lane_enable[2]),
    .est_skew       (est_skew[2]),
    .fig_epoch      (fig_epoch[2]),
    .fig_err_pow    (fig_err_pow[2]),
    .fig_slope_pow  (fig_slope_pow[2]),
    .stage_skew     (stage_skew[2]),
    .stage_epoch    (stage_epoch[2]),
    .stage_err_pow  (stage_err_pow[2]),
    .stage_slope_pow(stage_slope_pow[2])
  );

  lane_stage u_stage3 (
    .clk            (clk_root),
    .lane_enable    (lane_enable[3]),
    .est_skew       (est_skew[3]),
    .fig_epoch      (fig_epoch[3]),
    .fig_err_pow    (fig_err_pow[3]),
    .fig_slope_pow  (fig_slope_pow[3]),
    .stage_skew     (stage_skew[3]),
    .stage_epoch    (stage_epoch[3]),
    .stage_err_pow  (stage_err_pow[3]),
    .stage_slope_pow(stage_slope_pow[3])
  );

  // SCAN
  // Chains are stitched by the flow, so the RTL ties every scan output low.
  assign scan_out = '0;

endmodule
