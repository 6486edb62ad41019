// Unit test of the register ring: node 0 and four lane nodes with models of the top's clock gates and units.
module ring_tb;

  localparam real SMP_PERIOD = 0.941176;
  localparam int LATENCY = 6;
  localparam real SMP_RESET_NS = 50.0;
  localparam real RING_RESET_NS = 60.0;

  localparam logic [1:0] READ = 2'd1;
  localparam logic [1:0] WRITE = 2'd2;
  localparam logic [2:0] OK = 3'd1;
  localparam logic [2:0] BUSY = 3'd2;
  localparam logic [2:0] ERROR = 3'd3;
  localparam logic [2:0] LOST = 3'd7;

  localparam logic [31:0] CONFIG_RESET = 32'h08A0;
  localparam logic [31:0] TRIM_RESET = 32'h200;

  // CLOCKS AND PINS
  logic clk_smp = 1'b0;
  logic clk_ring = 1'b0;
  real  ring_half = 5.0;
  logic rst_smp_n = 1'b0;
  logic rst_ring_n = 1'b0;

  always #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;

  initial begin
    #3.3;
    forever begin
      #(ring_half) clk_ring = ~clk_ring;
    end
  end

  // TOP RESETS
  logic rst_smp;
  logic rst_ring;
  logic rst_smp_top;
  logic rst_ring_top;

  reset_sync #(
    .STAGES(3)
  ) u_smp_reset (
    .clk        (clk_smp),
    .rst_n_async(rst_smp_n),
    .rst        (rst_smp)
  );

  reset_sync #(
    .STAGES(2)
  ) u_ring_reset (
    .clk        (clk_ring),
    .rst_n_async(rst_ring_n),
    .rst        (rst_ring)
  );

  always_ff @(posedge clk_smp) begin
    rst_smp_top <= rst_smp;
  end

  always_ff @(posedge clk_ring) begin
    rst_ring_top <= rst_ring;
  end

  // RING HOST
  logic [47:0] ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [47:0] ring_out_data;
  logic        ring_out_valid;
  logic [47:0] chain_data [0:4];
  logic        chain_valid [0:4];
  int          ring_cycle = 0;
  logic [47:0] answer_word [0:63];
  logic        answer_seen [0:63];
  realtime     edge_time [0:63];

  always @(posedge clk_ring) begin
    ring_cycle = ring_cycle + 1;
    answer_word[ring_cycle % 64] = ring_out_data;
    answer_seen[ring_cycle % 64] = ring_out_valid;
    edge_time[ring_cycle % 64] = $realtime;
  end

  // TOP UNIT MODELS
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
  logic [8:0]   cap_count;
  logic [2:0]   log_level = 3'd0;
  logic [255:0] jit_fig;
  logic [127:0] jit_epoch;
  logic         fetch_pending;
  logic [1:0]   fetch_delay;
  int           trim_exec_count = 0;
  logic [3:0]   traffic = 4'b0;

  for (genvar index = 0; index < 16; index++) begin : gen_jitter
    assign jit_fig[16*index +: 16] = 16'h1000 + 16'(index);
    assign jit_epoch[8*index +: 8] = 8'h40 + 8'(index);
  end

  always_ff @(posedge clk_smp) begin
    if (rst_smp_top) begin
      trim_shadow <= {16{10'h200}};
    end else if (trim_wr) begin
      trim_shadow[10*trim_index +: 10] <= trim_value;
    end
  end

  always @(posedge clk_smp) begin
    if (trim_wr) begin
      trim_exec_count = trim_exec_count + 1;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (rst_smp_top) begin
      cap_busy <= 1'b0;
      cap_count <= '0;
    end else if (cap_start) begin
      cap_busy <= 1'b1;
      cap_count <= 9'd255;
    end else if (cap_busy && (cap_count == 0)) begin
      cap_busy <= 1'b0;
    end else if (cap_busy) begin
      cap_count <= cap_count - 9'd1;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (rst_smp_top) begin
      fetch_pending <= 1'b0;
      fetch_delay <= '0;
      rdbk_done <= 1'b0;
      rdbk_data <= '0;
    end else if (rdbk_req) begin
      fetch_pending <= 1'b1;
      fetch_delay <= 2'd3;
      rdbk_done <= 1'b0;
    end else if (fetch_pending && ((rdbk_sel < 4'd8) ? !cap_busy : (log_level == 3'd0))) begin
      if (fetch_delay == 0) begin
        fetch_pending <= 1'b0;
        rdbk_done <= 1'b1;
        rdbk_data <= {20'hABCDE, rdbk_sel, rdbk_addr, ~{20'hABCDE, rdbk_sel, rdbk_addr}};
      end else begin
        fetch_delay <= fetch_delay - 2'd1;
      end
    end else begin
      rdbk_done <= 1'b0;
    end
  end

  ring_top u_top (
    .clk_smp        (clk_smp),
    .clk_ring       (clk_ring),
    .rst_smp        (rst_smp_top),
    .rst_ring       (rst_ring_top),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .chain_out_data (chain_data[0]),
    .chain_out_valid(chain_valid[0]),
    .chain_in_data  (chain_data[4]),
    .chain_in_valid (chain_valid[4]),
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
    .log_pointer    (7'h55),
    .log_overflow   (1'b1),
    .jit_fig        (jit_fig),
    .jit_epoch      (jit_epoch)
  );

  // LANES
  function automatic logic [47:0] gradient_sum(input logic [15:0] epoch, input int k);
    return -(48'(epoch) << 16) * 48'(k + 1);
  endfunction

  function automatic logic [47:0] slope_power_sum(input logic [15:0] epoch, input int k);
    return {epoch, 8'(k), 24'h5A5A5A};
  endfunction

  logic [12:0] lane_config [0:3];
  int          config_exec_count [0:3];
  realtime     config_change_time [0:3];
  logic [3:0]  lane_clock_on;
  logic [15:0] lane_epoch [0:3];

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    logic        busy;
    logic        busy_seen;
    logic        enable;
    logic        clk_lane;
    logic        rst_smp_copy;
    logic        rst_ring_copy;
    logic        rst_smp_lane;
    logic        rst_ring_lane;
    logic [3:0]  count;
    logic [15:0] epoch;
    logic [63:0] skew;
    logic [191:0] gradient;
    logic [191:0] slope_power;
    logic        freeze;
    logic [3:0]  mu_shift;
    logic [4:0]  epoch_log2;

    sync_bit #(
      .STAGES(2)
    ) u_busy_sync (
      .clk(clk_smp),
      .rst(rst_smp_top),
      .d  (busy),
      .q  (busy_seen)
    );

    always_ff @(posedge clk_smp) begin
      enable <= busy_seen || rst_smp_top || force_run[lane] || traffic[lane];
    end

    clock_gate u_gate (
      .clk        (clk_smp),
      .enable     (enable),
      .test_enable(1'b0),
      .gated_clk  (clk_lane)
    );

    always_ff @(posedge clk_smp) begin
      rst_smp_copy <= rst_smp;
    end

    always_ff @(posedge clk_ring) begin
      rst_ring_copy <= rst_ring;
    end

    always_ff @(posedge clk_lane) begin
      rst_smp_lane <= rst_smp_copy;
    end

    always_ff @(posedge clk_ring) begin
      rst_ring_lane <= rst_ring_copy;
    end

    // Status that moves on every lane clock, with the four estimates summing to zero
    always_ff @(posedge clk_lane) begin
      if (rst_smp_lane) begin
        count <= '0;
        epoch <= '0;
      end else begin
        count <= count + 4'd1;
        if (count == 4'd15) begin
          epoch <= epoch + 16'd1;
        end
      end
    end

    assign skew = {-epoch, -epoch, -epoch, 16'(3 * epoch)};

    // Negative gradients reach the high word, so its sign extension is seen
    for (genvar k = 0; k < 4; k++) begin : gen_sum
      assign gradient[48 * k +: 48] = gradient_sum(epoch, k);
      assign slope_power[48 * k +: 48] = slope_power_sum(epoch, k);
    end

    lane_ring u_ring (
      .clk_smp       (clk_lane),
      .clk_ring      (clk_ring),
      .rst_smp       (rst_smp_lane),
      .rst_ring      (rst_ring_lane),
      .ring_in_data  (chain_data[lane]),
      .ring_in_valid (chain_valid[lane]),
      .ring_out_data (chain_data[lane+1]),
      .ring_out_valid(chain_valid[lane+1]),
      .ring_busy     (busy),
      .cfg_freeze    (freeze),
      .cfg_mu_shift  (mu_shift),
      .cfg_epoch_log2(epoch_log2),
      .st_skew       (skew),
      .st_epoch      (epoch),
      .st_gradient   (gradient),
      .st_slope_power(slope_power)
    );

    assign lane_config[lane] = {epoch_log2, mu_shift, 3'd0, freeze};
    assign lane_clock_on[lane] = enable;
    assign lane_epoch[lane] = epoch;

    logic [12:0] config_previous;

    always @(posedge clk_smp) begin
      config_previous <= lane_config[lane];
      if (lane_config[lane] != config_previous) begin
        config_change_time[lane] = $realtime;
      end
    end

    always @(posedge clk_lane) begin
      if (u_ring.u_regs.apply && (u_ring.u_regs.exec_address == 8'h00)) begin
        config_exec_count[lane] = config_exec_count[lane] + 1;
      end
    end
  end

  // HOST TASKS
  int failures = 0;

  function automatic logic [47:0] make_word(input logic [1:0] command, input int node, input logic [7:0] address,
                                             input logic [31:0] data);
    return {command, 3'(node), address, 3'd0, data};
  endfunction

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      failures = failures + 1;
      $error("%s", message);
    end
  endtask

  // Sends one word on the next ring cycle and returns the cycle whose edge samples it.
  task automatic send(input logic [47:0] word, output int cycle);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    cycle = ring_cycle + 1;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic collect(input int cycle, output logic [2:0] status, output logic [31:0] data);
    while (ring_cycle < cycle + LATENCY) begin
      @(posedge clk_ring);
    end
    #0.1;
    if (answer_seen[(cycle + LATENCY) % 64]) begin
      status = answer_word[(cycle + LATENCY) % 64][34:32];
      data = answer_word[(cycle + LATENCY) % 64][31:0];
    end else begin
      status = LOST;
      data = '0;
    end
  endtask

  task automatic access(input logic [1:0] command, input int node, input logic [7:0] address, input logic [31:0] value,
                        output logic [2:0] status, output logic [31:0] data);
    int          cycle;
    logic [47:0] word;
    word = make_word(command, node, address, value);
    send(word, cycle);
    collect(cycle, status, data);
    check(status == LOST || answer_word[(cycle + LATENCY) % 64][47:35] == word[47:35],
          $sformatf("word to node %0d came back with another header", node));
  endtask

  // Sends one word on each of the next count cycles.
  int burst_cycle [0:39];

  task automatic burst(input logic [47:0] word, input int count);
    burst_pair(word, word, count);
  endtask

  // Alternates two words, the first on even cycles.
  task automatic burst_pair(input logic [47:0] even_word, input logic [47:0] odd_word, input int count);
    for (int index = 0; index < count; index++) begin
      @(negedge clk_ring);
      ring_in_valid = 1'b1;
      ring_in_data = index[0] ? odd_word : even_word;
      burst_cycle[index] = ring_cycle + 1;
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic expect_read(input int node, input logic [7:0] address, input logic [31:0] value, input string what);
    logic [2:0]  status;
    logic [31:0] data;
    access(READ, node, address, 32'h0, status, data);
    check(status == OK && data == value, $sformatf("%s: node %0d 0x%02h read status %0d data 0x%08h, expected 0x%08h",
                                                   what, node, address, status, data, value));
  endtask

  task automatic expect_status(input logic [1:0] command, input int node, input logic [7:0] address,
                               input logic [31:0] value, input logic [2:0] expected, input string what);
    logic [2:0]  status;
    logic [31:0] data;
    access(command, node, address, value, status, data);
    check(status == expected, $sformatf("%s: node %0d 0x%02h status %0d, expected %0d", what, node, address, status,
                                        expected));
  endtask

  // Polls NODE_STATUS on every cycle until the node is idle and its copies are valid.
  task automatic wait_idle(input int node, input int limit, output int cycles);
    logic [2:0]  status;
    logic [31:0] data;
    cycles = 0;
    do begin
      access(READ, node, 8'h1F, 32'h0, status, data);
      cycles = cycles + 1;
    end while (!(status == OK && data[1:0] == 2'b00) && cycles < limit);
    check(cycles < limit, $sformatf("node %0d did not become idle", node));
  endtask

  task automatic wait_all_idle();
    int cycles;
    for (int node = 0; node < 5; node++) begin
      wait_idle(node, 200, cycles);
    end
  endtask

  // Mu shifts stay in the legal range 8 to 15
  function automatic logic [31:0] config_value(input int seed);
    logic [4:0] log2;
    logic [3:0] mu_shift;
    log2 = 5'd8 + 5'(seed % 9);
    mu_shift = 4'd8 + 4'((seed / 9) % 8);
    return {19'd0, log2, mu_shift, 3'd0, 1'(seed / 144)};
  endfunction

  // NORMAL OPERATION
  task automatic test_reset_values();
    for (int lane = 0; lane < 4; lane++) begin
      expect_read(lane + 1, 8'h00, CONFIG_RESET, "config reset");
      expect_read(lane + 1, 8'h1F, 32'h0, "lane status");
      expect_read(lane + 1, 8'h20 + 8'(lane), 32'h0, "skew reset");
      expect_read(lane + 1, 8'h24, 32'h0, "epoch reset");
    end
    for (int index = 0; index < 16; index++) begin
      expect_read(0, 8'(index), TRIM_RESET, "trim reset");
    end
    expect_read(0, 8'h10, 32'h0, "run reset");
    expect_read(0, 8'h11, 32'h0, "capture reset");
    expect_read(0, 8'h12, 32'h0, "readback reset");
    expect_read(0, 8'h2F, 32'h0, "jitter reset");
    expect_read(0, 8'h30, 32'h0, "capture status reset");
    expect_read(0, 8'h1F, 32'h0, "top status");
  endtask

  task automatic test_errors();
    logic [2:0]  status;
    logic [31:0] data;
    expect_status(READ, 1, 8'h05, 0, ERROR, "no register");
    expect_status(WRITE, 2, 8'h20, 0, ERROR, "read-only");
    expect_status(READ, 3, 8'h1E, 0, ERROR, "write-only");
    expect_status(2'd3, 4, 8'h00, 0, ERROR, "reserved command");
    expect_status(WRITE, 1, 8'h00, 32'h0700, ERROR, "epoch 7");
    expect_status(WRITE, 1, 8'h00, 32'h1100, ERROR, "epoch 17");
    expect_status(WRITE, 2, 8'h00, 32'h0870, ERROR, "mu shift 7");
    expect_status(WRITE, 3, 8'h00, 32'h0800, ERROR, "mu shift 0");
    expect_status(WRITE, 0, 8'h11, 32'h0, ERROR, "capture of no lane");
    expect_status(WRITE, 0, 8'h12, 32'h900, ERROR, "select 9");
    expect_status(WRITE, 0, 8'h12, 32'h880, ERROR, "log word 128");
    expect_status(READ, 5, 8'h00, 0, 3'd0, "no such node");
    expect_status(WRITE, 6, 8'h00, 0, 3'd0, "no such node");
    expect_status(READ, 7, 8'h1F, 0, 3'd0, "no such node");
    expect_status(2'd0, 1, 8'h00, 0, 3'd0, "command none");
    access(READ, 0, 8'h0A, 0, status, data);
    check(status == OK, "a word with status 0 is answered");
    for (int lane = 0; lane < 3; lane++) begin
      expect_read(lane + 1, 8'h00, CONFIG_RESET, "config after refused writes");
    end
    check(config_exec_count[0] == 0 && config_exec_count[1] == 0 && config_exec_count[2] == 0,
          "refused write executed");
  endtask

  // Writes CONFIG of one lane and measures the handshake from the edge A at which the node answered.
  task automatic timed_write(input int lane, input logic [31:0] value, output int copy_edges, output int idle_edges,
                             output real exec_smp_cycles);
    int          cycle;
    int          answer_edge;
    int          count_before;
    logic [2:0]  status;
    logic [31:0] data;
    count_before = config_exec_count[lane];
    send(make_word(WRITE, lane + 1, 8'h00, value), cycle);
    answer_edge = cycle + lane + 1;

    // copy and handshake state, read on alternate cycles
    burst_pair(make_word(READ, lane + 1, 8'h00, 0), make_word(READ, lane + 1, 8'h1F, 0), 32);
    copy_edges = 99;
    idle_edges = 99;
    for (int index = 31; index >= 0; index--) begin
      collect(burst_cycle[index], status, data);
      if (!index[0] && status == OK && data == value) begin
        copy_edges = burst_cycle[index] + lane + 1 - answer_edge;
      end
      if (index[0] && status == OK && data[1:0] == 2'b00) begin
        idle_edges = burst_cycle[index] + lane + 1 - answer_edge;
      end
    end
    collect(cycle, status, data);
    check(status == OK, $sformatf("timed write to lane %0d answered %0d", lane, status));
    exec_smp_cycles = (config_change_time[lane] - edge_time[answer_edge % 64]) / SMP_PERIOD;
    check(config_exec_count[lane] == count_before + 1, $sformatf("lane %0d write executed %0d times", lane,
                                                           config_exec_count[lane] - count_before));
  endtask

  int worst_copy = 0;
  int worst_idle = 0;
  real worst_exec = 0.0;

  task automatic measure_writes(input string what);
    int  copy_edges;
    int  idle_edges;
    real exec_cycles;
    worst_exec = 0.0;
    worst_copy = 0;
    worst_idle = 0;
    for (int trial = 0; trial < 24; trial++) begin
      int lane;
      lane = trial % 4;
      timed_write(lane, config_value(trial * 7 + 3), copy_edges, idle_edges, exec_cycles);
      if (copy_edges > worst_copy) begin
        worst_copy = copy_edges;
      end
      if (idle_edges > worst_idle) begin
        worst_idle = idle_edges;
      end
      if (exec_cycles > worst_exec) begin
        worst_exec = exec_cycles;
      end
      repeat (trial % 3) @(posedge clk_ring);
      #((trial * 37 % 90) / 10.0);
    end
    $display("%s: worst write in effect %.1f clk_smp cycles, copy by edge A+%0d, idle by edge A+%0d", what, worst_exec,
             worst_copy, worst_idle);
  endtask

  task automatic test_paused_writes();
    int cycles;
    traffic = 4'b0;
    repeat (10) @(posedge clk_ring);
    check(lane_clock_on == 4'b0, "lane clocks did not stop");
    measure_writes("paused lanes");
    check(worst_exec <= 12.0, "write to a paused lane took effect late");
    check(worst_copy <= 5, "copy updated late");
    check(worst_idle <= 10, "handshake closed late");
    repeat (10) @(posedge clk_ring);
    check(lane_clock_on == 4'b0, "lane clocks kept running after the writes");
  endtask

  task automatic test_running_writes();
    traffic = 4'b1111;
    measure_writes("running lanes");
    check(worst_exec <= 12.0, "write took effect late");
    check(worst_copy <= 5, "copy updated late");
    check(worst_idle <= 10, "handshake closed late");
  endtask

  task automatic test_collisions();
    int          first;
    int          second;
    int          accepted;
    int          count_before;
    logic [2:0]  status;
    logic [31:0] data;
    logic [31:0] previous;
    traffic = 4'b0;
    access(READ, 2, 8'h00, 0, status, previous);
    count_before = config_exec_count[1];

    // two writes, one pass apart
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = make_word(WRITE, 2, 8'h00, config_value(11));
    first = ring_cycle + 1;
    @(negedge clk_ring);
    ring_in_data = make_word(WRITE, 2, 8'h00, config_value(12));
    @(negedge clk_ring);
    ring_in_data = make_word(READ, 2, 8'h00, 0);
    @(negedge clk_ring);
    ring_in_data = make_word(WRITE, 3, 8'h00, config_value(13));
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    collect(first, status, data);
    check(status == OK, "first of two writes refused");
    collect(first + 1, status, data);
    check(status == BUSY, "second write during the handshake not BUSY");
    collect(first + 2, status, data);
    check(status == OK && data == previous, "read during the handshake did not return the old copy");
    collect(first + 3, status, data);
    check(status == OK, "write to another node refused");
    wait_all_idle();
    expect_read(2, 8'h00, config_value(11), "first write kept");
    expect_read(3, 8'h00, config_value(13), "other node written");
    check(config_exec_count[1] == count_before + 1, "BUSY write executed");

    // writes on every cycle after a handshake, each one answered OK must execute
    count_before = config_exec_count[2];
    send(make_word(WRITE, 3, 8'h00, config_value(20)), first);
    burst(make_word(WRITE, 3, 8'h00, config_value(21)), 16);
    accepted = 0;
    for (int index = 15; index >= 0; index--) begin
      collect(burst_cycle[index], status, data);
      accepted = accepted + (status == OK);
    end
    wait_all_idle();
    check(accepted >= 1, "no write accepted after the handshake closed");
    check(config_exec_count[2] == count_before + 1 + accepted, "a write answered OK did not execute");
    expect_read(3, 8'h00, config_value(21), "last write in effect");
  endtask

  task automatic test_snapshots();
    logic [2:0]  status;
    logic [31:0] data;
    logic [15:0] epoch;
    logic [15:0] skew;
    logic [47:0] gradient;
    logic [47:0] slope_power;
    traffic = 4'b0101;
    repeat (30) @(posedge clk_ring);
    for (int lane = 0; lane < 4; lane++) begin
      expect_status(WRITE, lane + 1, 8'h1E, 0, OK, "snapshot");
      wait_all_idle();
      access(READ, lane + 1, 8'h24, 0, status, data);
      epoch = data[15:0];
      // A paused lane runs for the handshake, so its count moves on a little after the snapshot
      check(status == OK && (traffic[lane] || (lane_epoch[lane] >= epoch && lane_epoch[lane] <= epoch + 8)),
            "snapshot epoch of a paused lane");
      check(epoch != 0 || !traffic[lane], "snapshot epoch of a running lane");
      for (int k = 0; k < 4; k++) begin
        skew = (k == 0) ? 16'(3 * epoch) : -epoch;
        expect_read(lane + 1, 8'h20 + 8'(k), {{16{skew[15]}}, skew}, "snapshot skew");
      end
      for (int k = 0; k < 4; k++) begin
        gradient = gradient_sum(epoch, k);
        slope_power = slope_power_sum(epoch, k);
        expect_read(lane + 1, 8'h30 + 8'(2 * k), gradient[31:0], "snapshot gradient low");
        expect_read(lane + 1, 8'h31 + 8'(2 * k), {{16{gradient[47]}}, gradient[47:32]}, "snapshot gradient high");
        expect_read(lane + 1, 8'h38 + 8'(2 * k), slope_power[31:0], "snapshot slope power low");
        expect_read(lane + 1, 8'h39 + 8'(2 * k), {16'd0, slope_power[47:32]}, "snapshot slope power high");
      end
    end
    expect_status(WRITE, 0, 8'h1E, 0, OK, "top snapshot");
    wait_all_idle();
    for (int index = 0; index < 16; index++) begin
      expect_read(0, 8'h20 + 8'(index), {8'h0, 8'h40 + 8'(index), 16'h1000 + 16'(index)}, "jitter");
    end
    expect_read(0, 8'h30, 32'h5510, "capture status");
    traffic = 4'b0;
  endtask

  task automatic test_trim_and_run();
    int count_before;
    count_before = trim_exec_count;
    expect_status(WRITE, 0, 8'h05, 32'hFFFF_F123, OK, "trim write");
    wait_all_idle();
    check(trim_shadow[59:50] == 10'h123, "trim shadow not written");
    check(trim_exec_count == count_before + 1, "trim write not executed once");
    expect_read(0, 8'h05, 32'h123, "trim copy");
    expect_read(0, 8'h04, TRIM_RESET, "other trim kept");
    expect_status(WRITE, 0, 8'h10, 32'h4, OK, "run write");
    wait_all_idle();
    repeat (4) @(posedge clk_ring);
    check(lane_clock_on == 4'b0100, "run bit did not hold the lane clock");
    expect_status(WRITE, 0, 8'h10, 32'h0, OK, "run clear");
    wait_all_idle();
  endtask

  task automatic test_readback();
    int          cycle;
    logic [2:0]  status;
    logic [31:0] data;
    int          polls;
    expect_status(WRITE, 0, 8'h11, 32'h3, OK, "capture start");
    wait_idle(0, 50, polls);
    expect_status(WRITE, 0, 8'h12, 32'h0507, OK, "readback during capture");
    expect_status(WRITE, 0, 8'h05, 32'h0, BUSY, "write while the readback is open");
    polls = 0;
    do begin
      access(READ, 0, 8'h1F, 0, status, data);
      polls = polls + 1;
      check(data[2] == 1'b0 || !cap_busy, "ready before the capture ended");
    end while (!data[2] && polls < 100);
    check(!cap_busy, "readback finished before the capture");
    expect_read(0, 8'h18, ~{20'hABCDE, 4'h5, 8'h07}, "readback low");
    expect_read(0, 8'h19, {20'hABCDE, 4'h5, 8'h07}, "readback high");
    expect_read(0, 8'h12, 32'h0507, "readback register");
    wait_all_idle();

    // a start while a capture runs is dropped
    send(make_word(WRITE, 0, 8'h11, 32'h1), cycle);
    repeat (10) @(posedge clk_ring);
    expect_status(WRITE, 0, 8'h11, 32'h4, OK, "capture start while busy");
    check(cap_busy, "capture ended before the second start");
    wait_idle(0, 50, polls);
    expect_read(0, 8'h11, 32'h1, "capture lanes kept");
    wait (!cap_busy);

    // log readback waits for the queue to drain
    log_level = 3'd2;
    expect_status(WRITE, 0, 8'h12, 32'h087F, OK, "log readback");
    repeat (12) @(posedge clk_ring);
    access(READ, 0, 8'h1F, 0, status, data);
    check(data[2:0] == 3'b001, "log readback finished while words were queued");
    log_level = 3'd0;
    polls = 0;
    do begin
      access(READ, 0, 8'h1F, 0, status, data);
      polls = polls + 1;
    end while (!data[2] && polls < 50);
    expect_read(0, 8'h19, {20'hABCDE, 4'h8, 8'h7F}, "log readback high");
    wait_all_idle();
  endtask

  // RESETS
  int worst_read_edge = 0;
  int worst_write_edge = 0;

  int phase_step = 0;

  // The phase within the clk_ring cycle steps through 0 to 9.9 ns over successive pulses.
  task automatic pulse_reset(input bit smp, input bit ring);
    real phase;
    phase_step = phase_step + 1;
    phase = ((phase_step * 37) % 100) / 10.0;
    #(phase);
    if (smp) begin
      rst_smp_n = 1'b0;
    end
    if (ring) begin
      rst_ring_n = 1'b0;
    end
    #((ring ? RING_RESET_NS : SMP_RESET_NS));
    rst_smp_n = 1'b1;
    rst_ring_n = 1'b1;
  endtask

  // Pulses one or both reset pins a given number of ring cycles after the edge at which a write or snapshot handshake
  // began, then checks the answers and execution counts around it.
  task automatic reset_during_write(input bit smp, input bit ring, input int lane, input int offset, input bit snapshot);
    int          cycle;
    int          answer_edge;
    int          count_before;
    int          after_reset;
    int          release_cycle;
    int          read_cycle;
    int          write_cycle;
    logic [2:0]  status;
    logic [31:0] data;
    logic [2:0]  read_status;
    logic [31:0] read_data;
    logic [2:0]  write_status;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] last_value;
    logic [31:0] expected;
    bit          answer_seen_ok;

    access(READ, lane + 1, 8'h00, 0, status, old_value);
    new_value = config_value(((offset + 1) * 5 + lane + 1) % 288);
    if (new_value == old_value) begin
      new_value = config_value(((offset + 1) * 5 + lane + 2) % 288);
    end
    last_value = config_value(((offset + 1) * 11 + lane + 40) % 288);
    count_before = config_exec_count[lane];

    send(make_word(WRITE, lane + 1, snapshot ? 8'h1E : 8'h00, new_value), cycle);
    answer_edge = cycle + lane + 1;
    while (ring_cycle < answer_edge + offset) begin
      @(posedge clk_ring);
    end
    pulse_reset(smp, ring);
    release_cycle = ring_cycle;
    after_reset = config_exec_count[lane];
    collect(cycle, status, data);
    answer_seen_ok = (status == OK);

    // read and write in the first ring pass after the reset
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = make_word(READ, lane + 1, 8'h00, 0);
    read_cycle = ring_cycle + 1;
    @(negedge clk_ring);
    ring_in_data = make_word(WRITE, lane + 1, 8'h00, last_value);
    write_cycle = ring_cycle + 1;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    collect(read_cycle, read_status, read_data);
    collect(write_cycle, write_status, data);
    wait_all_idle();

    if (smp) begin
      expected = CONFIG_RESET;
    end else if (snapshot) begin
      expected = old_value;
    end else if (answer_seen_ok) begin
      expected = new_value;
    end else begin
      expected = (config_exec_count[lane] > count_before) ? new_value : old_value;
    end
    check(read_status inside {BUSY, LOST} || (read_status == OK && read_data == expected),
          $sformatf("first read after reset (smp %0d ring %0d offset %0d): status %0d data 0x%0h, expected 0x%0h",
                    smp, ring, offset, read_status, read_data, expected));
    if (!snapshot) begin
      check(config_exec_count[lane] - count_before <= 1 + (write_status == OK),
            $sformatf("write executed twice (smp %0d ring %0d offset %0d)", smp, ring, offset));
      check(!ring || smp || !answer_seen_ok || config_exec_count[lane] > count_before,
            $sformatf("write answered OK was lost by the ring reset (offset %0d)", offset));
    end
    if (smp) begin
      check(config_exec_count[lane] - after_reset == (write_status == OK),
            $sformatf("a write from count_before rst_smp executed after it (offset %0d)", offset));
    end
    if (write_status == OK) begin
      expected = last_value;
    end
    expect_read(lane + 1, 8'h00, expected, $sformatf("value after reset (smp %0d ring %0d offset %0d)", smp, ring,
                                                     offset));
    check(lane_config[lane] == expected[12:0], "copy and register differ after reset");
  endtask

  // Sends the same word on every cycle from the release of a reset, to find the first ring_in edge at which it is
  // answered OK.
  task automatic reset_recovery(input bit smp, input bit ring, input int node, input logic [1:0] command,
                                output int first);
    int          rise_cycle;
    logic [2:0]  status;
    logic [31:0] data;
    pulse_reset(smp, ring);
    rise_cycle = ring_cycle;
    burst(make_word(command, node, 8'h00, CONFIG_RESET), 24);
    first = 99;
    for (int index = 23; index >= 0; index--) begin
      collect(burst_cycle[index], status, data);
      if (status == OK) begin
        first = burst_cycle[index] - rise_cycle;
      end
    end
    wait_all_idle();
  endtask

  // A readback left open by a reset of either side must close, and the next one must work.
  task automatic test_readback_reset();
    int          cycle;
    int          polls;
    logic [2:0]  status;
    logic [31:0] data;
    for (int kind = 0; kind < 3; kind++) begin
      expect_status(WRITE, 0, 8'h11, 32'h2, OK, "capture start");
      wait_idle(0, 50, polls);
      expect_status(WRITE, 0, 8'h12, 32'h0203, OK, "readback before reset");
      pulse_reset(kind != 1, kind != 0);
      wait_idle(0, 100, polls);
      access(READ, 0, 8'h1F, 0, status, data);
      // A ring reset alone leaves the fetch running, and its word arrives with the reload.
      check(data == ((kind == 1) ? 32'h4 : 32'h0), $sformatf("node status 0x%0h after a reset cut a readback", data));
      wait (!cap_busy);
      expect_status(WRITE, 0, 8'h12, 32'h0310, OK, "readback after reset");
      polls = 0;
      do begin
        access(READ, 0, 8'h1F, 0, status, data);
        polls = polls + 1;
      end while (!data[2] && polls < 50);
      expect_read(0, 8'h19, {20'hABCDE, 4'h3, 8'h10}, "readback after reset");
      wait_all_idle();
    end
  endtask

  task automatic test_resets();
    for (int kind = 0; kind < 3; kind++) begin
      bit smp;
      bit ring;
      smp = (kind != 1);
      ring = (kind != 0);
      for (int offset = -1; offset < 12; offset++) begin
        for (int lane = 0; lane < 4; lane += 3) begin
          traffic = (offset % 2 == 0) ? 4'b0 : 4'b1111;
          reset_during_write(smp, ring, lane, offset, 1'b0);
          reset_during_write(smp, ring, lane, offset, 1'b1);
        end
      end
      for (int trial = 0; trial < 10; trial++) begin
        int first;
        traffic = trial[0] ? 4'b0 : 4'b1010;
        reset_recovery(smp, ring, trial % 5, READ, first);
        if (first > worst_read_edge) begin
          worst_read_edge = first;
        end
        reset_recovery(smp, ring, trial % 5, WRITE, first);
        if (first > worst_write_edge) begin
          worst_write_edge = first;
        end
      end
    end
    traffic = 4'b0;
    $display("after a reset pin rises: reads OK by edge %0d, writes accepted by edge %0d", worst_read_edge,
             worst_write_edge);
    check(worst_read_edge <= 11, "reads refused too long after reset");
    check(worst_write_edge <= 14, "writes refused too long after reset");
  endtask

  // SEQUENCE
  initial begin
    int cycle;
    logic [2:0]  status;
    logic [31:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      config_exec_count[lane] = 0;
    end
    #100;
    rst_smp_n = 1'b1;
    rst_ring_n = 1'b1;
    wait_all_idle();
    check(!$isunknown({ring_out_valid, ring_out_data, gen_lane[0].busy, gen_lane[1].busy, gen_lane[2].busy,
                       gen_lane[3].busy}), "ring outputs unknown after reset");

    send(make_word(READ, 4, 8'h00, 0), cycle);
    collect(cycle, status, data);
    check(status == OK, "ring latency is not 6 cycles");

    test_reset_values();
    test_errors();
    test_paused_writes();
    test_running_writes();
    test_collisions();
    test_snapshots();
    test_trim_and_run();
    test_readback();
    test_readback_reset();

    test_resets();

    ring_half = 5.05;
    test_resets();
    ring_half = 4.95;
    test_paused_writes();
    test_resets();

    if (failures == 0) begin
      $display("RING TEST PASS");
    end else begin
      $display("RING TEST FAIL (%0d)", failures);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
