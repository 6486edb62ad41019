// The top testbench with a monitor of the regional clocks at the lanes' clock pins and the capture gate.
`ifdef NETLIST
`define CAPTURE_GATE tb.dut.\u_clk.u_cap_gate.u_icg
`else
`define CAPTURE_GATE tb.dut.u_clk.u_cap_gate.u_icg
`endif

module cal_top_clocks_tb;

  cal_top_tb tb ();

  region_clock_rule u_rule (
    .clk_smp       (tb.clk_smp),
    .clk_ring      (tb.clk_ring),
    .rst_smp_n     (tb.rst_smp_n),
    .in_valid      (tb.in_valid),
    .ring_out_data (tb.ring_out_data),
    .ring_out_valid(tb.ring_out_valid),
    .lane_clk      ({tb.dut.u_lane3.clk_smp, tb.dut.u_lane2.clk_smp, tb.dut.u_lane1.clk_smp, tb.dut.u_lane0.clk_smp}),
    .lane_ring_busy({tb.dut.u_lane3.ring_busy, tb.dut.u_lane2.ring_busy, tb.dut.u_lane1.ring_busy,
                     tb.dut.u_lane0.ring_busy}),
    .lane_fig_epoch({tb.dut.u_lane3.fig_epoch, tb.dut.u_lane2.fig_epoch, tb.dut.u_lane1.fig_epoch,
                     tb.dut.u_lane0.fig_epoch}),
    .capture_clk   (`CAPTURE_GATE.GCLK),
    .run_done      (tb.run_done)
  );

  // The monitor reports through the testbench, so that its misses count in the run's verdict.
  always @(u_rule.miss_count) begin
    if (u_rule.miss_count != 0) begin
      tb.fail(u_rule.miss_text);
    end
  end

endmodule

// Pause and wake, edge by edge. Each condition is sampled on clk_smp edge n as the gate's enable flop samples it,
// and decides whether edge n+1 reaches the region. Conditions that the pins show exactly are judged exactly; a
// condition that lives inside the top is judged only where the specification bounds it, and the edges between its
// earliest and latest bound are not judged.
module region_clock_rule (
  input logic        clk_smp,
  input logic        clk_ring,
  input logic        rst_smp_n,
  input logic [3:0]  in_valid,
  input logic [47:0] ring_out_data,
  input logic        ring_out_valid,
  input logic [3:0]  lane_clk,
  input logic [3:0]  lane_ring_busy,
  input logic [31:0] lane_fig_epoch,
  input logic        capture_clk,
  input logic        run_done
);

  // RULE NUMBERS (Pause and wake, Handshake, Capture and readback)
  localparam int DRAIN_EDGES    = 24;   // in_valid at edge k holds the condition through edge k+24
  localparam int BUSY_STAGES    = 2;    // ring_busy synchroniser
  localparam int RESET_STAGES   = 3;    // rst_smp_n synchroniser
  localparam int RESET_COPY     = 1;    // the top's copy of rst_smp
  localparam int EFFECT_EDGES   = 12;   // a node-0 register holds a written value within 12 cycles after A
  localparam int CAPTURE_EDGES  = 258;  // a capture holds the condition for its 256 words, the start and the last write
  localparam int CAPTURE_TAIL   = 4;    // the last buffer write and the log words it may meet
  localparam int READBACK_EDGES = 16;   // a fetch and its three read stages, once nothing holds it back
  localparam int DIVIDER_EDGES  = 240;  // a divider read ends within 240 cycles after the lane's epoch end
  localparam int LOG_EDGES      = 8;    // the log queue is written within 8 cycles after an epoch end

  localparam int HISTORY = 512;
  localparam int RING_HISTORY = 16;

  int    miss_count = 0;
  string miss_text;

  // SAMPLES
  // Taken at the clk_smp edge as the design's flops take them. A pin that changes in the same time step as the
  // edge may be taken either way, so its sample there is not trusted.
  int          edge_count = 0;
  realtime     edge_ns = 0.0;
  logic [3:0]  valid_at   [HISTORY];
  logic [3:0]  busy_at    [HISTORY];
  logic [3:0]  busy_sure  [HISTORY];
  logic        reset_at   [HISTORY];    // rst_smp_n low
  logic        reset_sure [HISTORY];
  logic [3:0]  epoch_end  [HISTORY];    // fig_epoch differs from the sample one edge before
  logic [31:0] epoch_last;
  realtime     busy_change_ns [4];
  realtime     reset_change_ns;

  always @(lane_ring_busy[0]) busy_change_ns[0] = $realtime;
  always @(lane_ring_busy[1]) busy_change_ns[1] = $realtime;
  always @(lane_ring_busy[2]) busy_change_ns[2] = $realtime;
  always @(lane_ring_busy[3]) busy_change_ns[3] = $realtime;
  always @(rst_smp_n) reset_change_ns = $realtime;

  always @(posedge clk_smp) begin
    edge_count++;
    edge_ns = $realtime;
    valid_at[edge_count % HISTORY] = in_valid;
    busy_at[edge_count % HISTORY] = lane_ring_busy;
    reset_at[edge_count % HISTORY] = !rst_smp_n;
    for (int c = 0; c < 4; c++) begin
      epoch_end[edge_count % HISTORY][c] = lane_fig_epoch[8 * c +: 8] !== epoch_last[8 * c +: 8];
    end
    epoch_last = lane_fig_epoch;
  end

  // RING ANSWERS
  // Node 0 answers on clk_ring edge A, and the answer is sampled from ring_out on edge A+6.
  int ring_count = 0;
  int edge_at_ring [RING_HISTORY];

  int         run_edge = 0;            // A of the last RUN write, as a clk_smp edge
  logic [3:0] run_before = '0;
  logic [3:0] run_after = '0;
  int         capture_must_from = 0;
  int         capture_must_to = -1;
  logic [3:0] capture_lanes = '0;
  int         capture_may_to = -1;     // lanes of every capture that may run
  logic [3:0] capture_may_lanes = '0;
  int         readback_may_to = -1;
  int         log_may_to = -1;

  always @(posedge clk_ring) begin
    int a_edge;
    ring_count++;
    edge_at_ring[ring_count % RING_HISTORY] = edge_count;
    if (ring_out_valid === 1'b1 && ring_out_data[47:46] == 2'd2 && ring_out_data[45:43] == 3'd0 &&
        ring_out_data[34:32] == 3'd1 && ring_count > 6) begin
      a_edge = edge_at_ring[(ring_count - 6) % RING_HISTORY];
      case (ring_out_data[42:35])
        8'h10: begin
          run_before = run_value(edge_count);
          run_after = ring_out_data[3:0];
          run_edge = a_edge;
        end
        8'h11: begin
          if (a_edge > capture_may_to) begin
            capture_must_from = a_edge + EFFECT_EDGES + 1;
            capture_must_to = a_edge + CAPTURE_EDGES + 1;
            capture_lanes = ring_out_data[3:0];
            capture_may_lanes = ring_out_data[3:0];
          end else begin
            capture_may_lanes |= ring_out_data[3:0];
          end
          capture_may_to = a_edge + EFFECT_EDGES + CAPTURE_EDGES + CAPTURE_TAIL;
        end
        8'h12: begin
          readback_may_to = latest(a_edge + EFFECT_EDGES, latest(capture_may_to, log_may_to)) + READBACK_EDGES;
        end
        default: ;
      endcase
    end
  end

  function automatic int latest(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  // RUN holds the written bits from 12 cycles after A, and either value before that.
  function automatic logic [3:0] run_value(input int n);
    return (n > run_edge + EFFECT_EDGES) ? run_after : run_before;
  endfunction

  function automatic logic [3:0] run_may(input int n);
    return (n > run_edge + EFFECT_EDGES) ? run_after : ((n > run_edge) ? (run_before | run_after) : run_before);
  endfunction

  function automatic logic [3:0] run_must(input int n);
    return (n > run_edge + EFFECT_EDGES) ? run_after : ((n > run_edge) ? (run_before & run_after) : run_before);
  endfunction

  // CONDITIONS
  logic [3:0] lane_must;
  logic [3:0] lane_may;
  logic       capture_must;
  logic       capture_may;
  bit         judging = 1'b0;
  int         divider_may_to [4] = '{default: -1};

  task automatic conditions(input int n);
    int  j;
    bit  reset_lane_must;
    bit  reset_lane_may;
    bit  reset_capture_must;
    bit  reset_capture_may;
    lane_must = '0;
    lane_may = '0;

    // rst_smp and its copy, then the drain that the copy reloads
    reset_lane_must = 1'b0;
    reset_lane_may = 1'b0;
    for (j = n - RESET_STAGES - RESET_COPY - DRAIN_EDGES; j <= n - RESET_STAGES; j++) begin
      if (reset_at[j % HISTORY] && reset_sure[j % HISTORY]) reset_lane_must = 1'b1;
      if (reset_at[j % HISTORY] || !reset_sure[j % HISTORY]) reset_lane_may = 1'b1;
    end
    reset_capture_must = 1'b0;
    reset_capture_may = 1'b0;
    for (j = n - RESET_STAGES - RESET_COPY; j <= n - RESET_STAGES; j++) begin
      if (reset_at[j % HISTORY] && reset_sure[j % HISTORY]) reset_capture_must = 1'b1;
      if (reset_at[j % HISTORY] || !reset_sure[j % HISTORY]) reset_capture_may = 1'b1;
    end

    // a reset cuts a capture and clears RUN
    if (reset_capture_must) begin
      capture_must_to = (capture_must_to < n) ? capture_must_to : n;
      run_before = '0;
      run_after = '0;
    end

    for (int c = 0; c < 4; c++) begin
      for (j = n - DRAIN_EDGES; j <= n; j++) begin
        if (valid_at[j % HISTORY][c]) lane_must[c] = 1'b1;
      end
      j = n - BUSY_STAGES;
      if (busy_at[j % HISTORY][c] && busy_sure[j % HISTORY][c]) lane_must[c] = 1'b1;
      if (busy_at[j % HISTORY][c] || !busy_sure[j % HISTORY][c]) lane_may[c] = 1'b1;
      if (reset_lane_must || run_must(n)[c]) lane_must[c] = 1'b1;
      if (reset_lane_may || run_may(n)[c]) lane_may[c] = 1'b1;
      if (capture_lanes[c] && n >= capture_must_from && n <= capture_must_to) lane_must[c] = 1'b1;
      if (capture_may_lanes[c] && n <= capture_may_to) lane_may[c] = 1'b1;
      if (epoch_end[n % HISTORY][c]) divider_may_to[c] = n + DIVIDER_EDGES;
      if (n <= divider_may_to[c]) lane_may[c] = 1'b1;
    end
    lane_may |= lane_must;

    if (|epoch_end[n % HISTORY]) log_may_to = n + LOG_EDGES;
    capture_must = reset_capture_must || (n >= capture_must_from && n <= capture_must_to);
    capture_may = capture_must || reset_capture_may || n <= capture_may_to || n <= readback_may_to
               || n <= log_may_to;

    // judged once a reset has reached every gate
    if (reset_capture_must && reset_lane_must) begin
      judging = 1'b1;
    end
  endtask

  // EDGES
  int lane_edges [4] = '{default: 0};
  int lane_edges_seen [4] = '{default: 0};
  int capture_edges = 0;
  int capture_edges_seen = 0;

  always @(posedge lane_clk[0]) lane_edges[0]++;
  always @(posedge lane_clk[1]) lane_edges[1]++;
  always @(posedge lane_clk[2]) lane_edges[2]++;
  always @(posedge lane_clk[3]) lane_edges[3]++;
  always @(posedge capture_clk) capture_edges++;

  // JUDGEMENT
  // A node-0 write is known only when its answer leaves the ring, six clk_ring edges after A, and it acts only on
  // later edges. An edge is therefore judged once every answer that can act on it has come out, which is at most
  // about 70 clk_smp edges behind.
  int must_count [5] = '{default: 0};
  int stop_count [5] = '{default: 0};
  int free_count [5] = '{default: 0};
  int miss_shown [5] = '{default: 0};

  task automatic miss(input int region, input string text);
    miss_shown[region]++;
    if (miss_shown[region] <= 4) begin
      miss_text = $sformatf("clock rule: %s", text);
      miss_count++;
    end
  endtask

  task automatic judge(input int region, input string name, input bit must, input bit may, input int edges,
                       input int n);
    if (edges > 1) begin
      miss(region, $sformatf("%s clock has %0d edges in clk_smp cycle %0d", name, edges, n + 1));
    end else if (must) begin
      must_count[region]++;
      if (edges == 0) begin
        miss(region, $sformatf("%s clock misses clk_smp edge %0d while a wake condition holds", name, n + 1));
      end
    end else if (!may) begin
      stop_count[region]++;
      if (edges != 0) begin
        miss(region, $sformatf("%s clock passes clk_smp edge %0d with every wake condition false", name, n + 1));
      end
    end else begin
      free_count[region]++;
    end
  endtask

  int lane_seen [HISTORY][4];
  int capture_seen [HISTORY];
  int judged_to = 0;

  always @(negedge clk_smp) begin
    int m;
    int known;
    m = edge_count;
    for (int c = 0; c < 4; c++) begin
      busy_sure[m % HISTORY][c] = busy_change_ns[c] != edge_ns;
    end
    reset_sure[m % HISTORY] = reset_change_ns != edge_ns;
    for (int c = 0; c < 4; c++) begin
      lane_seen[m % HISTORY][c] = lane_edges[c] - lane_edges_seen[c];
      lane_edges_seen[c] = lane_edges[c];
    end
    capture_seen[m % HISTORY] = capture_edges - capture_edges_seen;
    capture_edges_seen = capture_edges;

    known = (ring_count > 5) ? edge_at_ring[(ring_count - 5) % RING_HISTORY] : 0;
    if (known > m - 1) begin
      known = m - 1;
    end
    while (judged_to < known) begin
      judged_to++;
      if (judged_to > 2 * (RESET_STAGES + RESET_COPY + DRAIN_EDGES)) begin
        conditions(judged_to);
        if (judging) begin
          for (int c = 0; c < 4; c++) begin
            judge(c, $sformatf("lane %0d", c), lane_must[c], lane_may[c], lane_seen[(judged_to + 1) % HISTORY][c],
                  judged_to);
          end
          judge(4, "capture region", capture_must, capture_may, capture_seen[(judged_to + 1) % HISTORY],
                judged_to);
        end
      end
    end
  end

  // SUMMARY
  // Printed before the testbench's verdict. A region that was never seen both running and stopped is a miss.
  always @(posedge run_done) begin
    for (int region = 0; region < 5; region++) begin
      $display("clock rule, %s: %0d edges required, %0d edges barred, %0d not judged",
               region < 4 ? $sformatf("lane %0d", region) : "capture region", must_count[region], stop_count[region],
               free_count[region]);
      if (must_count[region] == 0 || stop_count[region] == 0) begin
        miss(region, $sformatf("%s was not judged both running and stopped",
                               region < 4 ? $sformatf("lane %0d", region) : "capture region"));
      end
    end
  end

endmodule
