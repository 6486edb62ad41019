module copy_hold_tb;

  localparam real RING_PERIOD = 10.0;
  localparam real SMP_PERIOD [2] = '{0.94118, 0.83333};
  localparam real FIRST_OFFSET = -10.0;    // rst_smp_n fall after the clk_ring edge that raises the requests
  localparam real OFFSET_STEP = 0.3;
  localparam int  STEPS = 250;
  localparam real RESET_NS = 50.0;
  localparam real LONG_RESET_NS = 120.0;
  localparam int  PRINT_LIMIT = 40;

  localparam logic [1:0] COMMAND_READ = 2'd1;
  localparam logic [1:0] COMMAND_WRITE = 2'd2;
  localparam logic [2:0] STATUS_OK = 3'd1;

  localparam logic [7:0] ADDRESS_CONFIG = 8'h00;
  localparam logic [7:0] ADDRESS_TRIM = 8'h00;
  localparam logic [7:0] ADDRESS_RUN = 8'h10;
  localparam logic [7:0] ADDRESS_CAPTURE = 8'h11;
  localparam logic [7:0] ADDRESS_READBACK = 8'h12;
  localparam logic [7:0] ADDRESS_READBACK_LOW = 8'h18;
  localparam logic [7:0] ADDRESS_READBACK_HIGH = 8'h19;
  localparam logic [7:0] ADDRESS_SNAPSHOT = 8'h1E;
  localparam logic [7:0] ADDRESS_NODE_STATUS = 8'h1F;
  localparam logic [7:0] ADDRESS_SKEW = 8'h20;
  localparam logic [7:0] ADDRESS_JITTER = 8'h20;
  localparam logic [7:0] ADDRESS_EPOCH = 8'h24;
  localparam logic [7:0] ADDRESS_SUMS = 8'h30;
  localparam logic [7:0] ADDRESS_CAPTURE_STATUS = 8'h30;

  localparam logic [31:0] CONFIG_RESET = 32'h08A0;
  localparam logic [31:0] TRIM_RESET = 32'h200;

  localparam int NODES = 5;
  localparam int SOURCES = 10;

  logic         clk_smp;
  logic         rst_smp_n;
  logic [191:0] in_data;
  logic [3:0]   in_valid;
  logic [191:0] out_data;
  logic [3:0]   out_valid;
  logic [159:0] trim_data;
  logic         clk_trim_out;
  logic         clk_ring;
  logic         rst_ring_n;
  logic [47:0]  ring_in_data;
  logic         ring_in_valid;
  logic [47:0]  ring_out_data;
  logic         ring_out_valid;
  logic         scan_en;
  logic [71:0]  scan_in;
  logic [71:0]  scan_out;

  cal_top dut (
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .trim_data     (trim_data),
    .clk_trim_out  (clk_trim_out),
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int errors;
  int checks;

  function automatic void expect_true(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= PRINT_LIMIT) begin
        $display("FAIL %s", message);
      end
    end
  endfunction

  // CLOCKS
  real smp_half;

  initial begin
    smp_half = SMP_PERIOD[0] / 2.0;
    clk_smp = 1'b0;
    forever #(smp_half) clk_smp = !clk_smp;
  end

  initial begin
    clk_ring = 1'b0;
    #3.3;
    forever #(RING_PERIOD / 2.0) clk_ring = !clk_ring;
  end

  // SAMPLE STREAM
  // Lanes are fed while a trial takes snapshots, so that the snapshot registers hold more than their reset values.
  bit streaming;

  always @(negedge clk_smp) begin
    if (streaming) begin
      in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      in_valid = 4'hF;
    end else begin
      in_valid = 4'h0;
    end
  end

  // NODE VIEW
  // Node 0 is the top's, node c + 1 the node of lane c, as in the ring's node field. Every copy source is widened
  // to 256 bits.
  typedef struct {
    logic         exec;
    logic         ack;
    logic         request;
    logic         ack_seen;
    logic         rst;
    logic [255:0] value [SOURCES];
  } node_state;

  string source_name [NODES][SOURCES];
  int    source_count [NODES];

  initial begin
    source_name[0] = '{"force_run", "cap_lanes", "rdbk_sel", "rdbk_addr", "readback_ready", "snapshot_fig",
                       "snapshot_epoch", "snapshot_capture", "trim_shadow", "rdbk_data"};
    source_count[0] = 10;
    for (int node = 1; node < NODES; node++) begin
      source_name[node] = '{"cfg_freeze", "cfg_bypass", "cfg_mu_shift", "cfg_epoch_log2", "snapshot_skew",
                            "snapshot_epoch", "snapshot_gradient", "snapshot_slope_power", "", ""};
      source_count[node] = 8;
    end
  end

  `define NODE_HANDSHAKE(RING) \
    state.exec = dut.RING.u_node.exec; \
    state.ack = dut.RING.u_node.ack; \
    state.request = dut.RING.u_node.request; \
    state.ack_seen = dut.RING.u_node.ack_seen; \
    state.rst = dut.RING.u_node.rst_smp;

  `define LANE_SOURCES(LANE) \
    `NODE_HANDSHAKE(LANE.u_ring) \
    state.value[0] = 256'(dut.LANE.u_ring.u_regs.cfg_freeze); \
    state.value[1] = 256'(dut.LANE.u_ring.u_regs.cfg_bypass); \
    state.value[2] = 256'(dut.LANE.u_ring.u_regs.cfg_mu_shift); \
    state.value[3] = 256'(dut.LANE.u_ring.u_regs.cfg_epoch_log2); \
    state.value[4] = 256'(dut.LANE.u_ring.u_regs.snapshot_skew); \
    state.value[5] = 256'(dut.LANE.u_ring.u_regs.snapshot_epoch); \
    state.value[6] = 256'(dut.LANE.u_ring.u_regs.snapshot_gradient); \
    state.value[7] = 256'(dut.LANE.u_ring.u_regs.snapshot_slope_power);

  function automatic node_state sample(input int node);
    node_state state;
    state.value = '{default: '0};
    case (node)
      0: begin
        `NODE_HANDSHAKE(u_ring)
        state.value[0] = 256'(dut.u_ring.u_regs.force_run);
        state.value[1] = 256'(dut.u_ring.u_regs.cap_lanes);
        state.value[2] = 256'(dut.u_ring.u_regs.rdbk_sel);
        state.value[3] = 256'(dut.u_ring.u_regs.rdbk_addr);
        state.value[4] = 256'(dut.u_ring.u_regs.readback_ready);
        state.value[5] = 256'(dut.u_ring.u_regs.snapshot_fig);
        state.value[6] = 256'(dut.u_ring.u_regs.snapshot_epoch);
        state.value[7] = 256'(dut.u_ring.u_regs.snapshot_capture);
        state.value[8] = 256'(dut.u_trim.trim_shadow);
        state.value[9] = 256'(dut.u_cap.rdbk_data);
      end
      1: begin
        `LANE_SOURCES(u_lane0)
      end
      2: begin
        `LANE_SOURCES(u_lane1)
      end
      3: begin
        `LANE_SOURCES(u_lane2)
      end
      default: begin
        `LANE_SOURCES(u_lane3)
      end
    endcase
    return state;
  endfunction

  `undef LANE_SOURCES
  `undef NODE_HANDSHAKE

  // SOURCE WATCH
  // Values are read on each edge of the node's own clk_smp before the edge's updates, so a change made on one edge
  // is seen on the next, and is judged by the handshake state read on the edge that made it.
  bit        armed;
  int        period_index;
  bit        seen [NODES];
  node_state previous [NODES];
  real       previous_at [NODES];
  int        reset_trials [2][NODES];
  int        ack_at_reset [2][NODES];
  int        load_in_reset [2][NODES];
  real       trial_offset;
  real       first_hit [2][NODES];
  real       last_hit [2][NODES];
  bit        loaded [NODES];
  int        exec_age [NODES] = '{default: 1000};
  int        acks_judged [NODES];

  function automatic void watch(input int node);
    node_state now;
    now = sample(node);
    if (armed && seen[node]) begin
      for (int index = 0; index < source_count[node]; index++) begin
        if (now.value[index] !== previous[node].value[index]) begin
          expect_true(previous[node].ack === 1'b0,
                      $sformatf("node %0d %s changed at %.1f ns while ack was high", node,
                                source_name[node][index], previous_at[node]));
          expect_true((previous[node].request && previous[node].ack_seen) === 1'b0,
                      $sformatf("node %0d %s changed at %.1f ns while the ring side could load", node,
                                source_name[node][index], previous_at[node]));
        end
      end
      // The acknowledge waits two settling cycles after the strobe, so it rises three edges after it at the earliest.
      if (now.ack === 1'b1 && previous[node].ack === 1'b0) begin
        acks_judged[node]++;
        expect_true(exec_age[node] >= 3,
                    $sformatf("node %0d acknowledge rose at %.1f ns, %0d clk_smp edges after the strobe", node,
                              previous_at[node], exec_age[node]));
      end
      if (now.rst === 1'b1 && previous[node].rst === 1'b0) begin
        reset_trials[period_index][node]++;
        if (now.ack === 1'b1) begin
          if (ack_at_reset[period_index][node] == 0 || trial_offset < first_hit[period_index][node]) begin
            first_hit[period_index][node] = trial_offset;
          end
          if (ack_at_reset[period_index][node] == 0 || trial_offset > last_hit[period_index][node]) begin
            last_hit[period_index][node] = trial_offset;
          end
          ack_at_reset[period_index][node]++;
        end
      end
    end
    exec_age[node] = (now.exec === 1'b1) ? 1 : exec_age[node] + 1;
    previous[node] = now;
    previous_at[node] = $realtime;
    seen[node] = 1'b1;
  endfunction

  always @(posedge dut.clk_root) watch(0);
  always @(posedge dut.clk_lane[0]) watch(1);
  always @(posedge dut.clk_lane[1]) watch(2);
  always @(posedge dut.clk_lane[2]) watch(3);
  always @(posedge dut.clk_lane[3]) watch(4);

  // Loads of the copies while the node's own rst_smp is high, counted once a trial
  always @(posedge clk_ring) begin
    for (int node = 0; node < NODES; node++) begin
      node_state now;
      now = sample(node);
      if (armed && !loaded[node] && now.request === 1'b1 && now.ack_seen === 1'b1 && now.rst === 1'b1) begin
        loaded[node] = 1'b1;
        load_in_reset[period_index][node]++;
      end
    end
  end

  // RING ACCESS
  // Words go out on successive clk_ring edges and their answers come back in the same order.
  logic [47:0] answers [$];

  function automatic logic [47:0] ring_word(input logic [1:0] command, input int node, input logic [7:0] address,
                                            input logic [31:0] data);
    return {command, 3'(node), address, 3'd0, data};
  endfunction

  task automatic send(input logic [47:0] words [$]);
    foreach (words[index]) begin
      @(posedge clk_ring);
      #0.1;
      ring_in_data = words[index];
      ring_in_valid = 1'b1;
    end
    @(posedge clk_ring);
    #0.1;
    ring_in_valid = 1'b0;
  endtask

  task automatic collect(input int count);
    int idle;
    answers.delete();
    idle = 0;
    while (answers.size() < count && idle < 40) begin
      @(posedge clk_ring);
      #0.1;
      if (ring_out_valid === 1'b1) begin
        answers.push_back(ring_out_data);
      end else begin
        idle++;
      end
    end
  endtask

  task automatic ring_pass(input logic [47:0] words [$]);
    fork
      send(words);
      collect(words.size());
    join
  endtask

  // Polls every node's NODE_STATUS until no handshake is open and every copy is valid
  task automatic wait_idle(input string after);
    logic [47:0] words [$];
    bit          idle;
    int          polls;
    for (int node = 0; node < NODES; node++) begin
      words.push_back(ring_word(COMMAND_READ, node, ADDRESS_NODE_STATUS, 32'd0));
    end
    polls = 0;
    do begin
      ring_pass(words);
      idle = answers.size() == NODES;
      foreach (answers[index]) begin
        idle &= answers[index][34:32] == STATUS_OK && answers[index][1:0] == 2'b00;
      end
      polls++;
    end while (!idle && polls < 50);
    expect_true(idle, $sformatf("every node idle with valid copies %s", after));
  endtask

  // RESET VALUES OF THE COPIES
  task automatic check_reset_values(input int trial);
    logic [47:0] words [$];
    logic [31:0] expected [$];

    // Node 0
    for (int code = 0; code < 16; code++) begin
      words.push_back(ring_word(COMMAND_READ, 0, ADDRESS_TRIM + 8'(code), 32'd0));
      expected.push_back(TRIM_RESET);
    end
    words.push_back(ring_word(COMMAND_READ, 0, ADDRESS_RUN, 32'd0));
    words.push_back(ring_word(COMMAND_READ, 0, ADDRESS_CAPTURE, 32'd0));
    words.push_back(ring_word(COMMAND_READ, 0, ADDRESS_READBACK, 32'd0));
    words.push_back(ring_word(COMMAND_READ, 0, ADDRESS_READBACK_LOW, 32'd0));
    words.push_back(ring_word(COMMAND_READ, 0, ADDRESS_READBACK_HIGH, 32'd0));
    words.push_back(ring_word(COMMAND_READ, 0, ADDRESS_CAPTURE_STATUS, 32'd0));
    repeat (6) expected.push_back(32'd0);
    for (int figure = 0; figure < 16; figure++) begin
      words.push_back(ring_word(COMMAND_READ, 0, ADDRESS_JITTER + 8'(figure), 32'd0));
      expected.push_back(32'd0);
    end

    // Lane nodes
    for (int node = 1; node < NODES; node++) begin
      words.push_back(ring_word(COMMAND_READ, node, ADDRESS_CONFIG, 32'd0));
      expected.push_back(CONFIG_RESET);
      for (int word = 0; word < 4; word++) begin
        words.push_back(ring_word(COMMAND_READ, node, ADDRESS_SKEW + 8'(word), 32'd0));
        expected.push_back(32'd0);
      end
      words.push_back(ring_word(COMMAND_READ, node, ADDRESS_EPOCH, 32'd0));
      expected.push_back(32'd0);
      for (int word = 0; word < 16; word++) begin
        words.push_back(ring_word(COMMAND_READ, node, ADDRESS_SUMS + 8'(word), 32'd0));
        expected.push_back(32'd0);
      end
    end

    ring_pass(words);
    expect_true(answers.size() == words.size(),
                $sformatf("trial %0d: %0d of %0d reads answered", trial, answers.size(), words.size()));
    foreach (answers[index]) begin
      expect_true(answers[index][34:32] == STATUS_OK && answers[index][31:0] === expected[index],
                  $sformatf("trial %0d: node %0d address %h read %h with status %0d after the reset (expected %h)",
                            trial, words[index][45:43], words[index][42:35], answers[index][31:0],
                            answers[index][34:32], expected[index]));
    end
  endtask

  // TRIAL
  // One write to every node, sent node 4 first so that all five requests rise on the same clk_ring edge, then
  // rst_smp_n low from that edge plus the offset. Lanes alternate between CONFIG and SNAPSHOT, and node 0 takes
  // TRIM, SNAPSHOT, RUN, READBACK and CAPTURE in turn.
  function automatic logic [47:0] lane_write(input int trial, input int node);
    if (trial % 2 == 0) begin
      return ring_word(COMMAND_WRITE, node, ADDRESS_CONFIG,
                       {19'd0, 5'($urandom_range(9, 16)), 4'($urandom_range(11, 15)), 2'd0, 1'($urandom), 1'b1});
    end
    return ring_word(COMMAND_WRITE, node, ADDRESS_SNAPSHOT, 32'd0);
  endfunction

  function automatic logic [47:0] top_write(input int trial);
    case (trial % 5)
      0: return ring_word(COMMAND_WRITE, 0, ADDRESS_TRIM + 8'(trial % 16), 32'($urandom_range(0, 511)));
      1: return ring_word(COMMAND_WRITE, 0, ADDRESS_SNAPSHOT, 32'd0);
      2: return ring_word(COMMAND_WRITE, 0, ADDRESS_RUN, 32'($urandom_range(1, 15)));
      3: return ring_word(COMMAND_WRITE, 0, ADDRESS_READBACK, {20'd0, 4'($urandom_range(0, 3)), 8'($urandom)});
      default: return ring_word(COMMAND_WRITE, 0, ADDRESS_CAPTURE, 32'($urandom_range(1, 15)));
    endcase
  endfunction

  task automatic run_trial(input int trial, input real offset, input real hold);
    logic [47:0] words [$];

    // Lanes need one ended epoch after the last reset before a snapshot holds more than zeros
    streaming = (trial % 2 == 1) || (trial % 5 == 1);
    if (streaming) begin
      repeat (400) @(posedge clk_smp);
    end

    for (int node = NODES - 1; node > 0; node--) begin
      words.push_back(lane_write(trial, node));
    end
    words.push_back(top_write(trial));
    loaded = '{default: 1'b0};
    trial_offset = offset;

    fork
      collect(NODES);
      send(words);
      begin
        @(posedge clk_ring);
        #(NODES * RING_PERIOD + offset);
        rst_smp_n = 1'b0;
        #(hold);
        rst_smp_n = 1'b1;
      end
    join

    expect_true(answers.size() == NODES, $sformatf("trial %0d: %0d of %0d writes answered", trial, answers.size(),
                                                   NODES));
    foreach (answers[index]) begin
      expect_true(answers[index][34:32] == STATUS_OK,
                  $sformatf("trial %0d: write to node %0d answered %0d", trial, answers[index][45:43],
                            answers[index][34:32]));
    end

    wait_idle($sformatf("after the reset of trial %0d", trial));
    check_reset_values(trial);
    streaming = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    int trial;

    errors = 0;
    checks = 0;
    armed = 1'b0;
    period_index = 0;
    streaming = 1'b0;
    rst_smp_n = 1'b0;
    rst_ring_n = 1'b0;
    in_data = '0;
    in_valid = '0;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Reset
    #100;
    @(negedge clk_smp);
    rst_smp_n = 1'b1;
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (10) @(posedge clk_ring);
    wait_idle("after the first reset");
    armed = 1'b1;

    // Offset sweep at each clk_smp period
    trial = 0;
    for (int period = 0; period < 2; period++) begin
      period_index = period;
      smp_half = SMP_PERIOD[period] / 2.0;
      repeat (10) @(posedge clk_ring);
      for (int step = 0; step < STEPS; step++) begin
        run_trial(trial, FIRST_OFFSET + OFFSET_STEP * step, (step % 4 == 3) ? LONG_RESET_NS : RESET_NS);
        trial++;
      end
    end
    armed = 1'b0;

    // Every node must have met rst_smp with its acknowledge high
    for (int period = 0; period < 2; period++) begin
      for (int node = 0; node < NODES; node++) begin
        $write("%.2f ps node %0d: ack high where rst_smp acted in %0d of %0d trials", SMP_PERIOD[period] * 1000.0,
               node, ack_at_reset[period][node], reset_trials[period][node]);
        $display(" (offsets %.1f to %.1f ns), %0d loads in rst_smp", first_hit[period][node], last_hit[period][node],
                 load_in_reset[period][node]);
      end
    end
    for (int period = 0; period < 2; period++) begin
      for (int node = 0; node < NODES; node++) begin
        expect_true(ack_at_reset[period][node] > 0,
                    $sformatf("node %0d met rst_smp with ack high at %.2f ps", node, SMP_PERIOD[period] * 1000.0));
      end
    end
    for (int node = 0; node < NODES; node++) begin
      $display("node %0d: %0d acknowledges judged against the strobe", node, acks_judged[node]);
      expect_true(acks_judged[node] > 0, $sformatf("node %0d raised an acknowledge", node));
    end

    if (errors > PRINT_LIMIT) begin
      $display("%0d more failures not shown", errors - PRINT_LIMIT);
    end
    if (errors == 0) begin
      $display("copy_hold_tb: %0d passed, 0 failed", checks);
    end else begin
      $error("copy_hold_tb: %0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("copy_hold_tb: watchdog");
    $finish;
  end

endmodule
