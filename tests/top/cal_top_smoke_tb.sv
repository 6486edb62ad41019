module cal_top_smoke_tb;

  localparam real SMP_PERIOD = 0.94118;
  localparam real RING_PERIOD = 10.0;

  localparam logic [1:0] COMMAND_READ = 2'd1;
  localparam logic [1:0] COMMAND_WRITE = 2'd2;
  localparam logic [2:0] STATUS_OK = 3'd1;

  localparam logic [7:0] ADDRESS_TRIM = 8'h00;
  localparam logic [7:0] ADDRESS_CAPTURE = 8'h11;
  localparam logic [7:0] ADDRESS_READBACK = 8'h12;
  localparam logic [7:0] ADDRESS_READBACK_LOW = 8'h18;
  localparam logic [7:0] ADDRESS_READBACK_HIGH = 8'h19;
  localparam logic [7:0] ADDRESS_SNAPSHOT = 8'h1E;
  localparam logic [7:0] ADDRESS_NODE_STATUS = 8'h1F;
  localparam logic [7:0] ADDRESS_JITTER = 8'h20;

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

  task automatic expect_true(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("%0t: FAIL %s", $time, message);
    end
  endtask

  // CLOCKS
  initial begin
    clk_smp = 1'b0;
    forever #(SMP_PERIOD / 2.0) clk_smp = !clk_smp;
  end

  initial begin
    clk_ring = 1'b0;
    #3.3;
    forever #(RING_PERIOD / 2.0) clk_ring = !clk_ring;
  end

  // SAMPLE COUNTS
  int smp_edge;
  int count_from;
  int samples_in [4];
  int samples_out [4];
  int trim_edges [$];

  always @(posedge clk_smp) begin
    smp_edge++;
    for (int lane = 0; lane < 4; lane++) begin
      if (rst_smp_n && smp_edge >= count_from && in_valid[lane] === 1'b1) begin
        samples_in[lane]++;
      end
      if (rst_smp_n && out_valid[lane] === 1'b1) begin
        samples_out[lane]++;
      end
    end
  end

  always @(posedge clk_trim_out) begin
    trim_edges.push_back(smp_edge);
  end

  // First clk_trim edge of the realigned count. An edge of the old phase can still come on edge 4 after the pin.
  function automatic int first_edge_after(input int release_at);
    foreach (trim_edges[index]) begin
      if (trim_edges[index] > release_at + 4) begin
        return trim_edges[index] - release_at;
      end
    end
    return -1;
  endfunction

  function automatic bit edges_apart();
    for (int index = 1; index < trim_edges.size(); index++) begin
      if (trim_edges[index] - trim_edges[index - 1] < 8) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Every capture word of lane 0, for matching the readback against
  logic [63:0] cap_history [$];

  always @(posedge dut.clk_lane[0]) begin
    cap_history.push_back(dut.cap_err[0]);
  end

  // Every epoch-end estimate of lane 0, for matching the log against
  logic [63:0] log_expected [$];
  logic [7:0]  epoch_seen;

  always @(posedge clk_smp) begin
    if (!rst_smp_n || $isunknown(dut.fig_epoch[0])) begin
      epoch_seen <= 8'd0;
    end else if (dut.fig_epoch[0] != epoch_seen) begin
      epoch_seen <= dut.fig_epoch[0];
      log_expected.push_back(dut.est_skew[0]);
    end
  end

  // RING ACCESS
  task automatic ring_access(input logic [1:0] command, input logic [2:0] node, input logic [7:0] address,
                             input logic [31:0] data, output logic [2:0] status, output logic [31:0] answer);
    int wait_cycles;
    @(posedge clk_ring);
    #0.1;
    ring_in_data = {command, node, address, 3'd0, data};
    ring_in_valid = 1'b1;
    @(posedge clk_ring);
    #0.1;
    ring_in_valid = 1'b0;
    wait_cycles = 0;
    while (!(ring_out_valid === 1'b1) && wait_cycles < 20) begin
      @(posedge clk_ring);
      #0.1;
      wait_cycles++;
    end
    status = ring_out_data[34:32];
    answer = ring_out_data[31:0];
  endtask

  task automatic ring_write(input logic [2:0] node, input logic [7:0] address, input logic [31:0] data);
    logic [2:0]  status;
    logic [31:0] answer;
    int          tries;
    tries = 0;
    do begin
      ring_access(COMMAND_WRITE, node, address, data, status, answer);
      tries++;
    end while (status != STATUS_OK && tries < 50);
    expect_true(status == STATUS_OK, $sformatf("write of node %0d address %h answered OK", node, address));
  endtask

  task automatic ring_read(input logic [2:0] node, input logic [7:0] address, output logic [31:0] answer);
    logic [2:0] status;
    int         tries;
    tries = 0;
    do begin
      ring_access(COMMAND_READ, node, address, 32'd0, status, answer);
      tries++;
    end while (status != STATUS_OK && tries < 50);
    expect_true(status == STATUS_OK, $sformatf("read of node %0d address %h answered OK", node, address));
  endtask

  task automatic readback(input logic [3:0] select, input logic [7:0] address, output logic [63:0] word);
    logic [31:0] status_word;
    logic [31:0] low;
    logic [31:0] high;
    int          polls;
    ring_write(3'd0, ADDRESS_READBACK, {20'd0, select, address});
    polls = 0;
    do begin
      ring_read(3'd0, ADDRESS_NODE_STATUS, status_word);
      polls++;
    end while (!status_word[2] && polls < 100);
    expect_true(status_word[2] === 1'b1, "readback ready");
    ring_read(3'd0, ADDRESS_READBACK_LOW, low);
    ring_read(3'd0, ADDRESS_READBACK_HIGH, high);
    word = {high, low};
  endtask

  // SEQUENCE
  initial begin
    int          release_edge;
    logic [63:0] word;
    logic [63:0] first_word;
    int          first_index;

    errors = 0;
    checks = 0;
    smp_edge = 0;
    count_from = 0;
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
    release_edge = smp_edge;
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (60) @(posedge clk_smp);
    #0.1;
    expect_true(!$isunknown(out_valid), "out_valid known after reset");
    expect_true(!$isunknown(ring_out_valid), "ring_out_valid known after reset");
    expect_true(!$isunknown(trim_data), "trim_data known after the first clk_trim edge");
    expect_true(trim_data == {16{10'h200}}, "trim_data holds the reset code");
    expect_true(first_edge_after(release_edge) == 12,
                $sformatf("first clk_trim edge on clk_smp edge 12 after release (seen %0d)",
                          first_edge_after(release_edge)));
    expect_true(trim_edges.size() > 1 && trim_edges[trim_edges.size() - 1] - trim_edges[trim_edges.size() - 2] == 8,
                "clk_trim every 8 cycles");

    // The lanes pause once their ring nodes have reloaded after the reset
    repeat (200) @(posedge clk_smp);
    expect_true(dut.u_clk.lane_enable == 4'b0000,
                $sformatf("lanes paused after reset (enables %b, ring_busy %b)", dut.u_clk.lane_enable, dut.ring_busy));

    // Burst through lane 0, starting on a paused lane
    for (int sample = 0; sample < 600; sample++) begin
      @(negedge clk_smp);
      in_data[47:0] = 48'({$urandom, $urandom});
      in_valid[0] = 1'b1;
      if (sample == 300) begin
        fork
          ring_write(3'd0, ADDRESS_CAPTURE, 32'h1);
        join_none
      end
    end
    @(negedge clk_smp);
    in_valid[0] = 1'b0;
    repeat (60) @(posedge clk_smp);
    expect_true(samples_out[0] == samples_in[0],
                $sformatf("lane 0 gave every sample back (%0d in, %0d out)", samples_in[0], samples_out[0]));
    expect_true(dut.u_clk.lane_enable[0] === 1'b0, "lane 0 paused after its drain");

    // Trim write through the ring
    ring_write(3'd0, ADDRESS_TRIM + 8'd5, 32'h155);
    repeat (24) @(posedge clk_smp);
    expect_true(trim_data[59:50] == 10'h155, "trim code 5 reached trim_data");
    expect_true(trim_data[49:40] == 10'h200 && trim_data[69:60] == 10'h200, "neighbouring codes unchanged");

    // Capture readback of lane 0, checked against the lane's own capture outputs
    readback(4'd0, 8'd0, first_word);
    first_index = -1;
    for (int index = 0; index < cap_history.size(); index++) begin
      if (cap_history[index] == first_word && first_index < 0) begin
        first_index = index;
      end
    end
    expect_true(first_index >= 0, $sformatf("word 0 of the capture (%h) is a lane 0 capture output", first_word));
    for (int address = 1; address < 256; address += 51) begin
      readback(4'd0, 8'(address), word);
      expect_true(first_index >= 0 && word == cap_history[first_index + address],
                  $sformatf("capture word %0d is clock %0d of the capture", address, address));
    end

    // Readback of a buffer that was not captured leaves lane 0's buffer alone
    readback(4'd0, 8'd0, word);
    expect_true(word == first_word, "a second read of word 0 gives the same word");

    // Estimate log, one word per epoch end of lane 0
    expect_true(log_expected.size() >= 2, $sformatf("lane 0 ended %0d epochs", log_expected.size()));
    for (int entry = 0; entry < log_expected.size(); entry++) begin
      readback(4'd8, 8'(entry), word);
      expect_true(word == log_expected[entry], $sformatf("log entry %0d is %h (expected %h)", entry, word,
                                                         log_expected[entry]));
    end
    expect_true(dut.log_pointer == 7'(log_expected.size()), "log pointer after the last entry");

    // Jitter figures of lane 0 carry the lane's last epoch
    ring_write(3'd0, ADDRESS_SNAPSHOT, 32'd0);
    repeat (20) @(posedge clk_ring);
    for (int figure = 0; figure < 4; figure++) begin
      logic [31:0] answer;
      ring_read(3'd0, ADDRESS_JITTER + 8'(figure), answer);
      expect_true(answer[23:16] == 8'(log_expected.size()),
                  $sformatf("jitter figure %0d tagged with epoch %0d (read %h)", figure, log_expected.size(), answer));
    end

    // Reset of clk_smp alone in the middle of a capture and a burst
    for (int sample = 0; sample < 200; sample++) begin
      @(negedge clk_smp);
      in_data[47:0] = 48'({$urandom, $urandom});
      in_valid[0] = 1'b1;
      if (sample == 20) begin
        fork
          ring_write(3'd0, ADDRESS_CAPTURE, 32'h1);
        join_none
      end
    end
    rst_smp_n = 1'b0;
    repeat (12) @(negedge clk_smp);
    trim_edges.delete();
    repeat (48) @(negedge clk_smp);
    expect_true(trim_edges.size() >= 5, "clk_trim runs through rst_smp");
    expect_true(trim_data == {16{10'h200}}, "trim_data takes the reset code within rst_smp");
    in_valid[0] = 1'b0;
    rst_smp_n = 1'b1;
    release_edge = smp_edge;
    samples_in = '{default: 0};
    samples_out = '{default: 0};

    // A sample on edge 4 after the release is ignored, and from edge 5 on every sample is taken
    repeat (3) @(posedge clk_smp);
    @(negedge clk_smp);
    count_from = release_edge + 5;
    in_valid[1] = 1'b1;
    for (int sample = 0; sample < 100; sample++) begin
      @(negedge clk_smp);
      in_data[95:48] = 48'({$urandom, $urandom});
    end
    in_valid[1] = 1'b0;
    repeat (60) @(posedge clk_smp);
    expect_true(samples_out[1] == samples_in[1] && samples_in[1] == 99,
                $sformatf("lane 1 after reset gave every sample back (%0d in, %0d out)", samples_in[1],
                          samples_out[1]));
    expect_true(samples_out[0] == 0, "lane 0 gave nothing back after the reset");
    expect_true(first_edge_after(release_edge) == 12, "first clk_trim edge after the second reset on clk_smp edge 12");
    expect_true(edges_apart(), "clk_trim edges at least 8 cycles apart through the reset and after it");
    expect_true(trim_data == {16{10'h200}}, "trim codes back at the reset code");

    // Capture and readback straight after the reset
    cap_history.delete();
    ring_write(3'd0, ADDRESS_CAPTURE, 32'h2);
    readback(4'd5, 8'd0, first_word);
    expect_true(!$isunknown(first_word), "slope word 0 of lane 1 is known");

    if (errors == 0) begin
      $display("cal_top_smoke_tb: %0d passed, 0 failed", checks);
    end else begin
      $error("cal_top_smoke_tb: %0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("cal_top_smoke_tb: watchdog");
    $finish;
  end

endmodule
