module log_order_tb;

  localparam real SMP_PERIOD = 0.83333;
  localparam real RING_PERIOD = 10.0;
  localparam int  EPOCHS = 3;

  localparam logic [1:0] COMMAND_READ = 2'd1;
  localparam logic [1:0] COMMAND_WRITE = 2'd2;
  localparam logic [2:0] STATUS_OK = 3'd1;

  localparam logic [7:0] ADDRESS_READBACK = 8'h12;
  localparam logic [7:0] ADDRESS_READBACK_LOW = 8'h18;
  localparam logic [7:0] ADDRESS_READBACK_HIGH = 8'h19;
  localparam logic [7:0] ADDRESS_SNAPSHOT = 8'h1E;
  localparam logic [7:0] ADDRESS_NODE_STATUS = 8'h1F;
  localparam logic [7:0] ADDRESS_SKEW = 8'h20;
  localparam logic [7:0] ADDRESS_CAPTURE_STATUS = 8'h30;
  localparam logic [3:0] SELECT_LOG = 4'd8;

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

  int smp_edge;

  always @(posedge clk_smp) begin
    smp_edge++;
  end

  // LANE DATA
  // A xorshift per lane, so that the four lanes see different samples and settle on different estimates
  logic [31:0] noise [4];

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [47:0] next_word(input int lane);
    logic [31:0] low;
    noise[lane] = xorshift(noise[lane]);
    low = noise[lane];
    noise[lane] = xorshift(noise[lane]);
    return {noise[lane][15:0], low};
  endfunction

  // EPOCH ENDS
  // Sampled on the falling edge, half a cycle after the lane clock has moved
  bit          recording;
  logic [7:0]  epoch_seen [4];
  int          ends [4];
  logic [63:0] words [4][EPOCHS];
  int          end_edges [4][EPOCHS];

  always @(negedge clk_smp) begin
    if (recording) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (dut.fig_epoch[lane] !== epoch_seen[lane]) begin
          epoch_seen[lane] = dut.fig_epoch[lane];
          if (ends[lane] < EPOCHS) begin
            words[lane][ends[lane]] = dut.est_skew[lane];
            end_edges[lane][ends[lane]] = smp_edge;
          end
          ends[lane]++;
        end
      end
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
    expect_true(status_word[2] === 1'b1, $sformatf("readback of select %0d word %0d ready", select, address));
    ring_read(3'd0, ADDRESS_READBACK_LOW, low);
    ring_read(3'd0, ADDRESS_READBACK_HIGH, high);
    word = {high, low};
  endtask

  task automatic snapshot(input logic [2:0] node);
    logic [31:0] status_word;
    int          polls;
    ring_write(node, ADDRESS_SNAPSHOT, 32'd0);
    polls = 0;
    do begin
      ring_read(node, ADDRESS_NODE_STATUS, status_word);
      polls++;
    end while (status_word[0] !== 1'b0 && polls < 100);
    expect_true(status_word[0] === 1'b0, $sformatf("snapshot handshake of node %0d closed", node));
  endtask

  // ONE CASE
  // Lane c raises in_valid on edge k + start[c] and keeps it high until every lane has ended its third epoch.
  // Nothing touches the ring until then, so the capture region is gated off when the epoch ends arrive.
  task automatic run_case(input string name, input int start [4], input logic [31:0] seed);
    int          order [4];
    string       order_text;
    int          first_edge;
    int          cycles;
    logic [63:0] word;
    logic [31:0] answer;

    // Arrival order from the schedule, ties in lane order
    for (int position = 0; position < 4; position++) begin
      order[position] = position;
    end
    for (int pass = 0; pass < 3; pass++) begin
      for (int position = 0; position < 3; position++) begin
        if (start[order[position + 1]] < start[order[position]]) begin
          int swap;
          swap = order[position];
          order[position] = order[position + 1];
          order[position + 1] = swap;
        end
      end
    end
    order_text = $sformatf("%0d %0d %0d %0d", order[0], order[1], order[2], order[3]);
    $display("%0t: case %s, in_valid from edges k+%0d k+%0d k+%0d k+%0d, arrival order %s", $time, name,
             start[0], start[1], start[2], start[3], order_text);

    // Both resets at their minimum lengths
    recording = 1'b0;
    in_valid = '0;
    in_data = '0;
    rst_smp_n = 1'b0;
    rst_ring_n = 1'b0;
    #50;
    rst_smp_n = 1'b1;
    #10;
    rst_ring_n = 1'b1;

    // Lanes paused, ring reloaded
    repeat (20) @(posedge clk_ring);
    for (int lane = 0; lane < 4; lane++) begin
      noise[lane] = seed ^ (32'h9E37_79B9 * (lane + 1));
      epoch_seen[lane] = 8'd0;
      ends[lane] = 0;
    end
    expect_true(dut.fig_epoch === '0, $sformatf("%s: epoch counts zero after reset", name));
    recording = 1'b1;

    // Traffic until the third epoch end of every lane
    @(negedge clk_smp);
    first_edge = smp_edge + 2;
    cycles = 0;
    while ((ends[0] < EPOCHS || ends[1] < EPOCHS || ends[2] < EPOCHS || ends[3] < EPOCHS) && cycles < 2000) begin
      for (int lane = 0; lane < 4; lane++) begin
        in_valid[lane] = smp_edge + 1 >= first_edge + start[lane];
        in_data[48 * lane +: 48] = next_word(lane);
      end
      @(negedge clk_smp);
      cycles++;
    end
    in_valid = '0;
    repeat (60) @(posedge clk_smp);

    for (int lane = 0; lane < 4; lane++) begin
      expect_true(ends[lane] == EPOCHS, $sformatf("%s: lane %0d ended %0d epochs (expected %0d)", name, lane,
                                                  ends[lane], EPOCHS));
    end
    if (ends[0] < EPOCHS || ends[1] < EPOCHS || ends[2] < EPOCHS || ends[3] < EPOCHS) begin
      return;
    end

    // Epoch ends spaced as the in_valid starts
    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      int base;
      base = end_edges[0][epoch] - start[0];
      for (int lane = 1; lane < 4; lane++) begin
        expect_true(end_edges[lane][epoch] - start[lane] == base,
                    $sformatf("%s: epoch %0d of lane %0d ended on edge %0d, %0d after lane 0 (expected %0d)", name,
                              epoch + 1, lane, end_edges[lane][epoch], end_edges[lane][epoch] - end_edges[0][epoch],
                              start[lane] - start[0]));
      end
    end

    // The first epoch ends before any update, so its four words are zero and cannot tell the lanes apart
    for (int lane = 0; lane < 4; lane++) begin
      expect_true(words[lane][0] == '0, $sformatf("%s: lane %0d's estimates at its first epoch end are zero", name,
                                                  lane));
    end
    for (int epoch = 1; epoch < EPOCHS; epoch++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int other = lane + 1; other < 4; other++) begin
          expect_true(words[lane][epoch] !== words[other][epoch],
                      $sformatf("%s: lanes %0d and %0d ended epoch %0d with the same word %h, so order cannot be judged",
                                name, lane, other, epoch + 1, words[lane][epoch]));
        end
      end
    end

    // Log entries 0 to 11
    for (int entry = 0; entry < 4 * EPOCHS; entry++) begin
      int epoch;
      int expected;
      int found;
      epoch = entry / 4;
      expected = order[entry % 4];
      readback(SELECT_LOG, 8'(entry), word);
      found = -1;
      for (int lane = 3; lane >= 0; lane--) begin
        if (word === words[lane][epoch]) begin
          found = lane;
        end
      end
      checks++;
      if (word !== words[expected][epoch]) begin
        errors++;
        if (found >= 0) begin
          $display("%0t: FAIL %s: log entry %0d holds lane %0d's word, expected lane %0d's (arrival order %s)", $time,
                   name, entry, found, expected, order_text);
        end else begin
          $display("%0t: FAIL %s: log entry %0d holds %h, no lane's word of epoch %0d, expected lane %0d's %h (arrival order %s)",
                   $time, name, entry, word, epoch + 1, expected, words[expected][epoch], order_text);
        end
      end
    end

    // Log pointer and flags after the reads
    snapshot(3'd0);
    ring_read(3'd0, ADDRESS_CAPTURE_STATUS, answer);
    expect_true(answer[14:8] == 7'(4 * EPOCHS) && answer[4:0] == 5'd0,
                $sformatf("%s: CAPTURE_STATUS %h holds write pointer %0d, an empty queue and no overflow", name,
                          answer, 4 * EPOCHS));

    // SKEW registers against the last words taken from the lane ports
    for (int lane = 0; lane < 4; lane++) begin
      snapshot(3'(lane + 1));
      for (int adc = 0; adc < 4; adc++) begin
        logic [15:0] estimate;
        estimate = words[lane][EPOCHS - 1][16 * adc +: 16];
        ring_read(3'(lane + 1), ADDRESS_SKEW + 8'(adc), answer);
        expect_true(answer == {{16{estimate[15]}}, estimate},
                    $sformatf("%s: SKEW%0d of lane %0d reads %h (expected %h)", name, adc, lane, answer,
                              {{16{estimate[15]}}, estimate}));
      end
    end
    expect_true(ends[0] == EPOCHS && ends[1] == EPOCHS && ends[2] == EPOCHS && ends[3] == EPOCHS,
                $sformatf("%s: no epoch ended after the traffic stopped", name));
  endtask

  // SEQUENCE
  initial begin
    errors = 0;
    checks = 0;
    smp_edge = 0;
    recording = 1'b0;
    rst_smp_n = 1'b0;
    rst_ring_n = 1'b0;
    in_data = '0;
    in_valid = '0;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    run_case("lane 2 late", '{0, 0, 1, 0}, 32'h1234_5678);
    run_case("pairs", '{0, 1, 0, 1}, 32'h2468_ACE1);
    run_case("reversed", '{3, 2, 1, 0}, 32'h1357_9BDF);
    run_case("together", '{0, 0, 0, 0}, 32'h0F1E_2D3C);
    run_case("two apart", '{4, 0, 6, 2}, 32'h5A5A_C3C3);

    if (errors == 0) begin
      $display("log_order_tb: %0d passed, 0 failed", checks);
    end else begin
      $error("log_order_tb: %0d passed, %0d failed", checks - errors, errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("log_order_tb: watchdog");
    $finish;
  end

endmodule
