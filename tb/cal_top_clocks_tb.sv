// The top testbench with a monitor that holds the regional clock gates to the rule of Pause and wake.
module cal_top_clocks_tb;

  cal_top_tb tb ();

  region_clock_rule u_rule (
    .clk_smp       (tb.clk_smp),
    .clk_ring      (tb.clk_ring),
    .rst_smp_n     (tb.rst_smp_n),
    .rst_ring_n    (tb.rst_ring_n),
    .in_valid      (tb.in_valid),
    .ring_out_data (tb.ring_out_data),
    .ring_out_valid(tb.ring_out_valid),
    .run_done      (tb.run_done)
  );

  // The monitor reports through the testbench, so that its misses count in the run's verdict.
  always @(u_rule.miss_count) begin
    if (u_rule.miss_count != 0) begin
      tb.fail(u_rule.miss_text);
    end
  end

endmodule

// PROBES
// Bound into every clock gate cell and into the log memory, so that they are found by cell and instance name in
// the RTL, in both netlists and in a flattened model alike. Gates other than the five regional ones are ignored.
module region_gate_probe (
  input logic gated_clk
);

  int region = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 12 < path.len(); i++) begin
      if (path.substr(i, i + 11) == "u_lane_gate[") begin
        region = path.getc(i + 12) - "0";
      end else if (path.substr(i, i + 9) == "u_cap_gate") begin
        region = 4;
      end
    end
    if (region >= 0) begin
      cal_top_clocks_tb.u_rule.gates_found++;
    end
  end

  always @(posedge gated_clk) begin
    if (region >= 0) begin
      cal_top_clocks_tb.u_rule.region_edges[region]++;
    end
  end

endmodule

module log_write_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  initial begin
    cal_top_clocks_tb.u_rule.logs_found++;
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      cal_top_clocks_tb.u_rule.log_write = 1'b1;
    end
  end

endmodule

bind ICGx2_ASAP7_75t_L region_gate_probe u_region_probe (.gated_clk(GCLK));
bind fakeram7_128x64 log_write_probe u_log_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));

// Pause and wake, edge by edge. Each condition is sampled on clk_smp edge n, as the gate's enable flop samples it,
// and decides whether edge n+1 reaches the region. Conditions that the pins show are judged exactly. Those that
// live inside the design are judged from the ring's answers and the log writes, within the bounds that the
// specification gives, and the edges between a bound's earliest and latest case are not judged.
module region_clock_rule (
  input logic        clk_smp,
  input logic        clk_ring,
  input logic        rst_smp_n,
  input logic        rst_ring_n,
  input logic [3:0]  in_valid,
  input logic [47:0] ring_out_data,
  input logic        ring_out_valid,
  input logic        run_done
);

  // RULE NUMBERS (Pause and wake, Handshake, Resets)
  localparam int DRAIN_EDGES    = 24;   // in_valid at edge k holds the condition through edge k+24
  localparam int BUSY_STAGES    = 2;    // ring_busy synchroniser
  localparam int RESET_STAGES   = 3;    // rst_smp_n synchroniser
  localparam int RESET_COPY     = 1;    // the top's copy of rst_smp
  localparam int EFFECT_EDGES   = 12;   // a written register executes within 12 clk_smp cycles after A
  localparam int CAPTURE_EDGES  = 258;  // a capture holds its lanes for its 256 words and its start
  localparam int CAPTURE_REGION = 259;  // and the capture region for the last buffer write too
  localparam int READBACK_EDGES = 16;   // a fetch and its read stages, once nothing holds it back
  localparam int DIVIDER_EDGES  = 240;  // a divider read ends within 240 cycles after the lane's epoch end
  localparam int LOG_EDGES      = 8;    // the log words of an epoch end are written within 8 cycles
  localparam int EPOCH_LATENCY  = 16;   // an epoch ends within 16 lane clocks of its last counted sample
  localparam int BUSY_LEAST     = 4;    // clk_ring cycles that a lane's ring_busy stays high at least
  localparam int BUSY_MOST      = 9;    // clk_ring edge after A by which the handshake has closed
  localparam int RELOAD_MOST    = 14;   // clk_ring edge after a reset pin rises by which the reload is done

  localparam int HISTORY        = 1024;
  localparam int RING_HISTORY   = 64;
  localparam int JUDGE_LAG      = 16;   // clk_ring edges between an edge and its judgement

  int    miss_count = 0;
  string miss_text;
  int    gates_found = 0;
  int    logs_found = 0;

  // SAMPLES
  // Taken at the clk_smp edge as the design's flops take them. rst_smp_n may change in the same time step as an
  // edge, and its sample there is then not trusted.
  int          edge_count = 0;
  realtime     edge_ns = 0.0;
  int          ring_count = 0;
  logic [3:0]  valid_at   [HISTORY];
  logic        reset_at   [HISTORY];    // rst_smp_n low
  logic        reset_sure [HISTORY];
  logic        log_at     [HISTORY];    // a log word written on this edge
  int          ring_at    [HISTORY];    // clk_ring edges before this edge
  realtime     reset_change_ns = -1.0;
  logic        log_write = 1'b0;

  always @(rst_smp_n) reset_change_ns = $realtime;

  always @(posedge clk_smp) begin
    edge_count++;
    edge_ns = $realtime;
    valid_at[edge_count % HISTORY] = in_valid;
    reset_at[edge_count % HISTORY] = rst_smp_n !== 1'b1;
    ring_at[edge_count % HISTORY] = ring_count;
  end

  // RING ANSWERS
  // Node k answers on clk_ring edge A, and the answer leaves ring_out on edge A+6-k. Writes to node 0 set RUN and
  // start captures and readbacks. A write to a lane opens its handshake, whose ring_busy rises on edge A.
  int edge_at_ring [RING_HISTORY];

  int         run_edge = 0;
  logic [3:0] run_before = '0;
  logic [3:0] run_after = '0;
  int         capture_must_from = 0;
  int         capture_must_to = -1;
  logic [3:0] capture_lanes = '0;
  int         capture_may_from = 0;
  int         capture_may_to = -1;
  logic [3:0] capture_may_lanes = '0;
  int         readback_may_from = 0;
  int         readback_may_to = -1;
  int         last_log = -1000;
  int         busy_ring [4][$];           // A of each lane handshake not yet passed
  int         reset_ring_last = 0;        // last clk_ring edge with a reset pin low

  always @(posedge clk_ring) begin
    int a_ring;
    int a_edge;
    int node;
    ring_count++;
    edge_at_ring[ring_count % RING_HISTORY] = edge_count;
    if (rst_ring_n !== 1'b1 || rst_smp_n !== 1'b1) begin
      reset_ring_last = ring_count;
    end
    if (ring_out_valid === 1'b1 && ring_out_data[47:46] == 2'd2 && ring_out_data[34:32] == 3'd1 &&
        ring_count > 6) begin
      node = ring_out_data[45:43];
      a_ring = ring_count - 6 + node;
      a_edge = edge_at_ring[a_ring % RING_HISTORY];
      if (node >= 1 && node <= 4) begin
        busy_ring[node - 1].push_back(a_ring);
      end else if (node == 0) begin
        case (ring_out_data[42:35])
          8'h10: begin
            run_before = run_value(edge_count);
            run_after = ring_out_data[3:0];
            run_edge = a_edge;
          end
          8'h11: begin
            if (a_edge > capture_may_to) begin
              capture_may_from = a_edge + 1;
              capture_must_from = a_edge + EFFECT_EDGES + 1;
              capture_must_to = a_edge + CAPTURE_EDGES + 1;
              capture_lanes = ring_out_data[3:0];
              capture_may_lanes = ring_out_data[3:0];
            end else begin
              capture_may_lanes |= ring_out_data[3:0];
            end
            capture_may_to = a_edge + EFFECT_EDGES + CAPTURE_REGION;
          end
          8'h12: begin
            if (a_edge > readback_may_to) begin
              readback_may_from = a_edge + 1;
            end
            readback_may_to = latest(a_edge + EFFECT_EDGES, latest(capture_may_to, last_log + LOG_EDGES))
                            + READBACK_EDGES;
          end
          default: ;
        endcase
      end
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
  int         last_valid [4] = '{default: -1000};
  int         last_reset_sure = -1000;   // last edge with rst_smp_n surely low
  int         last_reset_may = -1000;    // last edge with rst_smp_n low or not trusted

  task automatic conditions(input int n);
    int j;
    bit reset_lane_must;
    bit reset_lane_may;
    bit reset_capture_must;
    bit reset_capture_may;
    bit busy_reset_may;
    lane_must = '0;
    lane_may = '0;

    // rst_smp and its copy, then the drain that the copy reloads
    j = n - RESET_STAGES;
    if (reset_at[j % HISTORY] && reset_sure[j % HISTORY]) last_reset_sure = j;
    if (reset_at[j % HISTORY] || !reset_sure[j % HISTORY]) last_reset_may = j;
    reset_lane_must = last_reset_sure >= n - RESET_STAGES - RESET_COPY - DRAIN_EDGES;
    reset_lane_may = last_reset_may >= n - RESET_STAGES - RESET_COPY - DRAIN_EDGES;
    reset_capture_must = last_reset_sure >= n - RESET_STAGES - RESET_COPY;
    reset_capture_may = last_reset_may >= n - RESET_STAGES - RESET_COPY;

    // a reset cuts a capture and clears RUN
    if (reset_capture_must) begin
      capture_must_to = (capture_must_to < n) ? capture_must_to : n;
      run_before = '0;
      run_after = '0;
    end

    // ring_busy is held through either reset and the reload after it
    busy_reset_may = ring_at[(n - BUSY_STAGES) % HISTORY] <= reset_ring_last + RELOAD_MOST;

    // epoch ends, known from the log word that each one writes
    if (log_at[(n + LOG_EDGES) % HISTORY]) last_log = n + LOG_EDGES;

    for (int c = 0; c < 4; c++) begin
      if (valid_at[n % HISTORY][c]) last_valid[c] = n;
      if (last_valid[c] >= n - DRAIN_EDGES) lane_must[c] = 1'b1;

      // handshakes whose ring_busy was sampled at edge n-2
      while (busy_ring[c].size() > 0 && busy_ring[c][0] + BUSY_MOST < ring_count &&
             edge_at_ring[(busy_ring[c][0] + BUSY_MOST) % RING_HISTORY] < n - BUSY_STAGES) begin
        void'(busy_ring[c].pop_front());
      end
      foreach (busy_ring[c][i]) begin
        j = n - BUSY_STAGES;
        if (j > edge_at_ring[busy_ring[c][i] % RING_HISTORY] + 1 &&
            j < edge_at_ring[(busy_ring[c][i] + BUSY_LEAST) % RING_HISTORY]) lane_must[c] = 1'b1;
        if (j >= edge_at_ring[busy_ring[c][i] % RING_HISTORY]) lane_may[c] = 1'b1;
      end
      if (busy_reset_may) lane_may[c] = 1'b1;

      if (reset_lane_must || run_must(n)[c]) lane_must[c] = 1'b1;
      if (reset_lane_may || run_may(n)[c]) lane_may[c] = 1'b1;
      if (capture_lanes[c] && n >= capture_must_from && n <= capture_must_to) lane_must[c] = 1'b1;
      if (capture_may_lanes[c] && n >= capture_may_from && n < capture_may_to) lane_may[c] = 1'b1;

      // a divider read needs an epoch end of this lane, which needs a counted sample of it
      if (last_log >= n - DIVIDER_EDGES && last_valid[c] >= n - DIVIDER_EDGES - EPOCH_LATENCY) lane_may[c] = 1'b1;
    end
    lane_may |= lane_must;

    capture_must = reset_capture_must || (n >= capture_must_from && n <= capture_must_to + 1);
    capture_may = capture_must || reset_capture_may || (n >= capture_may_from && n <= capture_may_to)
               || (n >= readback_may_from && n <= readback_may_to) || last_log >= n - LOG_EDGES;

    // judged once a reset has reached every gate
    if (reset_capture_must && reset_lane_must) begin
      judging = 1'b1;
    end
  endtask

  // JUDGEMENT
  // A write is known only when its answer leaves the ring, and a handshake's bounds only some clk_ring edges later,
  // so an edge is judged JUDGE_LAG clk_ring edges after it came.
  int region_edges [5] = '{default: 0};
  int region_edges_seen [5] = '{default: 0};
  int region_seen [HISTORY][5];
  int must_count [5] = '{default: 0};
  int stop_count [5] = '{default: 0};
  int free_count [5] = '{default: 0};
  int miss_shown [5] = '{default: 0};
  int judged_to = 0;

  function automatic string region_name(input int region);
    return (region < 4) ? $sformatf("lane %0d", region) : "capture region";
  endfunction

  task automatic miss(input int region, input string text);
    miss_shown[region]++;
    if (miss_shown[region] <= 4) begin
      miss_text = $sformatf("clock rule: %s", text);
      miss_count++;
    end
  endtask

  task automatic judge(input int region, input bit must, input bit may, input int edges, input int n);
    if (edges > 1) begin
      miss(region, $sformatf("%s clock has %0d edges in clk_smp cycle %0d", region_name(region), edges, n + 1));
    end else if (must) begin
      must_count[region]++;
      if (edges == 0) begin
        miss(region, $sformatf("%s clock misses clk_smp edge %0d while a wake condition holds",
                               region_name(region), n + 1));
      end
    end else if (!may) begin
      stop_count[region]++;
      if (edges != 0) begin
        miss(region, $sformatf("%s clock passes clk_smp edge %0d with every wake condition false",
                               region_name(region), n + 1));
      end
    end else begin
      free_count[region]++;
    end
  endtask

  // At the falling edge after edge m, the region edges and log writes counted since the last falling edge came
  // with edge m.
  always @(negedge clk_smp) begin
    int m;
    int known;
    m = edge_count;
    reset_sure[m % HISTORY] = reset_change_ns != edge_ns;
    log_at[m % HISTORY] = log_write;
    log_write = 1'b0;
    for (int region = 0; region < 5; region++) begin
      region_seen[m % HISTORY][region] = region_edges[region] - region_edges_seen[region];
      region_edges_seen[region] = region_edges[region];
    end

    known = (ring_count > JUDGE_LAG) ? edge_at_ring[(ring_count - JUDGE_LAG) % RING_HISTORY] : 0;
    while (judged_to < known) begin
      judged_to++;
      if (judged_to > 2 * (RESET_STAGES + RESET_COPY + DRAIN_EDGES)) begin
        conditions(judged_to);
        if (judging) begin
          for (int c = 0; c < 4; c++) begin
            judge(c, lane_must[c], lane_may[c], region_seen[(judged_to + 1) % HISTORY][c], judged_to);
          end
          judge(4, capture_must, capture_may, region_seen[(judged_to + 1) % HISTORY][4], judged_to);
        end
      end
    end
  end

  // SUMMARY
  // Printed before the testbench's verdict. Missing probes, or a region never seen both running and stopped, are
  // misses.
  always @(posedge run_done) begin
    if (gates_found != 5 || logs_found != 1) begin
      miss(4, $sformatf("%0d of 5 regional gates and %0d of 1 log memory found", gates_found, logs_found));
    end
    for (int region = 0; region < 5; region++) begin
      $display("clock rule, %s: %0d edges required, %0d edges barred, %0d not judged", region_name(region),
               must_count[region], stop_count[region], free_count[region]);
      if (must_count[region] == 0 || stop_count[region] == 0) begin
        miss(region, $sformatf("%s was not judged both running and stopped", region_name(region)));
      end
    end
  end

endmodule
