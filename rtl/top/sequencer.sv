// Wake and pause of the four lanes and of the capture region, and the capture, readback and log requests.
module sequencer #(
  parameter int DRAIN_CLOCKS = 24
) (
  input  logic       clk,
  input  logic       rst_smp,
  input  logic       rst,
  input  logic [3:0] in_valid,
  input  logic [3:0] ring_busy,
  input  logic [3:0] force_run,
  input  logic [3:0] divider_pending,
  input  logic       cap_start,
  input  logic [3:0] cap_lanes,
  input  logic       rdbk_req,
  input  logic [3:0] rdbk_sel,
  input  logic [7:0] rdbk_addr,
  input  logic       start_ack,
  input  logic       readback_ack,
  input  logic       capture_running,
  input  logic [3:0] capture_lanes,
  input  logic       capture_work,
  input  logic [3:0][7:0] fig_epoch,
  output logic [3:0] log_request,
  output logic       start_toggle,
  output logic [3:0] start_lanes,
  output logic       readback_toggle,
  output logic [3:0] readback_sel,
  output logic [7:0] readback_addr,
  output logic [3:0] lane_enable_next,
  output logic       capture_enable_next
);

  localparam int DRAIN_BITS = $clog2(DRAIN_CLOCKS + 1);

  logic [3:0]                 ring_busy_sync;
  logic [3:0][DRAIN_BITS-1:0] drain_count;
  logic                       start_pending;
  logic                       readback_pending;
  logic [3:0]                 lane_capture;
  logic [3:0][7:0]            log_seen;
  logic [3:0]                 log_event;

  // RING BUSY
  for (genvar lane = 0; lane < 4; lane++) begin : busy_sync
    sync_bit #(
      .STAGES(2)
    ) u_sync (
      .clk(clk),
      .rst(rst_smp),
      .d  (ring_busy[lane]),
      .q  (ring_busy_sync[lane])
    );
  end

  // DRAIN COUNTERS
  // Reloaded by each valid sample and by reset, so that a lane runs long enough after its last sample, or after
  // its reset, to empty its pipeline and let its own reset flop fall before the gate closes.
  for (genvar lane = 0; lane < 4; lane++) begin : drain
    always_ff @(posedge clk) begin
      if (rst_smp || rst || in_valid[lane]) begin
        drain_count[lane] <= DRAIN_BITS'(DRAIN_CLOCKS);
      end else if (drain_count[lane] != '0) begin
        drain_count[lane] <= drain_count[lane] - 1'b1;
      end
    end
  end

  // CAPTURE AND READBACK REQUESTS
  // A request flips a toggle here and the capture region flips its acknowledge when it takes the request, so a
  // request survives while the capture clock is stopped. A request while the previous one waits is dropped.
  assign start_pending = start_toggle ^ start_ack;
  assign readback_pending = readback_toggle ^ readback_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_toggle <= 1'b0;
      start_lanes <= '0;
    end else if (cap_start && !start_pending && !capture_running) begin
      start_toggle <= !start_toggle;
      start_lanes <= cap_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      readback_toggle <= 1'b0;
      readback_sel <= '0;
      readback_addr <= '0;
    end else if (rdbk_req && !readback_pending) begin
      readback_toggle <= !readback_toggle;
      readback_sel <= rdbk_sel;
      readback_addr <= rdbk_addr;
    end
  end

  // EPOCH ENDS FOR THE LOG
  // Watched here on the ungated clock, since the capture region's clock may be stopped when an end arrives. An end
  // seen at edge m opens the region's gate for edge m+1 and reaches the log queue as log_request on that edge, so
  // ends on successive edges enter the queue on successive region edges, in the order they came.
  for (genvar lane = 0; lane < 4; lane++) begin : epoch_watch
    assign log_event[lane] = fig_epoch[lane] != log_seen[lane];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      log_seen <= '0;
      log_request <= '0;
    end else begin
      log_seen <= fig_epoch;
      log_request <= log_event;
    end
  end

  // GATE ENABLES
  assign lane_capture = (start_pending ? start_lanes : 4'b0000) | capture_lanes;

  for (genvar lane = 0; lane < 4; lane++) begin : lane_wake
    assign lane_enable_next[lane] = in_valid[lane]
                                  | (drain_count[lane] != '0)
                                  | ring_busy_sync[lane]
                                  | rst_smp
                                  | lane_capture[lane]
                                  | divider_pending[lane]
                                  | force_run[lane];
  end

  assign capture_enable_next = start_pending | readback_pending | (|log_event) | capture_work | rst_smp | rst;

endmodule
