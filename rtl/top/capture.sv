// Capture of error and slope words into the history buffers, the estimate log and their readback.
module capture (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_readback,    // rst_smp once node 0 no longer holds the readback word for its copy
  input  logic [3:0][63:0] cap_err,
  input  logic [3:0][63:0] cap_slope,
  input  logic [3:0][63:0] est_skew,
  input  logic [3:0]       log_request,     // epoch ends, one edge after each, from the ungated clock
  input  logic             start_toggle,
  input  logic [3:0]       start_lanes,
  input  logic             readback_toggle,
  input  logic [3:0]       readback_sel,
  input  logic [7:0]       readback_addr,
  output logic             start_ack,
  output logic             readback_ack,
  output logic             capture_running,
  output logic [3:0]       capture_lanes,
  output logic             capture_work,
  output logic             cap_busy,
  output logic [2:0]       log_level,
  output logic             log_overflow,
  output logic [6:0]       log_pointer,
  output logic             rdbk_done,
  output logic [63:0]      rdbk_data
);

  // CAPTURE STATE
  logic       start_pending;
  logic       capture_active;
  logic [7:0] capture_count;
  logic [3:0] capture_lanes_held;

  // HISTORY BUFFER PORTS
  logic [3:0][7:0]  hist_address;
  logic [3:0]       hist_write;
  logic [3:0]       hist_enable_err;
  logic [3:0]       hist_enable_slope;
  logic [3:0][63:0] hist_data_err;
  logic [3:0][63:0] hist_data_slope;
  logic [3:0][63:0] hist_read_err;
  logic [3:0][63:0] hist_read_slope;

  // LOG
  logic [3:0][63:0] queue_word;
  logic [2:0]       queue_count;
  logic [3:0][63:0] queue_next;
  logic [2:0]       count_next;
  logic             overflow_next;
  logic             log_pop;
  logic             log_enable;
  logic             log_write;
  logic [6:0]       log_address;
  logic [63:0]      log_data;
  logic [63:0]      log_read;

  // READBACK
  logic       readback_pending;
  logic       readback_hist;
  logic       readback_accept;
  logic       read_start;
  logic       read_capture;
  logic [3:0] read_sel;
  logic [1:0] read_lane;

  // CAPTURE CONTROL
  assign start_pending = start_toggle ^ start_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_ack <= 1'b0;
      capture_active <= 1'b0;
      capture_count <= '0;
      capture_lanes_held <= '0;
    end else if (capture_active) begin
      capture_count <= capture_count + 8'd1;
      capture_active <= capture_count != 8'd255;
    end else if (start_pending) begin
      start_ack <= start_toggle;
      capture_active <= 1'b1;
      capture_count <= '0;
      capture_lanes_held <= start_lanes;
    end
  end

  assign capture_running = capture_active;
  assign capture_lanes = capture_active ? capture_lanes_held : 4'b0000;
  assign cap_busy = start_pending | capture_active | (|hist_write);

  // READBACK CONTROL
  // A history buffer is read only when no capture is running or waiting to start, and the log only when its
  // queue is empty. The register block passes no select above 8, so select bit 3 alone picks the log.
  assign readback_pending = readback_toggle ^ readback_ack;
  assign readback_hist = !readback_sel[3];
  assign read_lane = read_sel[1:0];

  always_comb begin
    readback_accept = 1'b0;
    if (readback_pending) begin
      if (readback_hist) begin
        readback_accept = !capture_active && !start_pending;
      end else begin
        readback_accept = queue_count == '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      readback_ack <= 1'b0;
      read_start <= 1'b0;
      read_capture <= 1'b0;
      rdbk_done <= 1'b0;
    end else begin
      if (readback_accept) begin
        readback_ack <= readback_toggle;
      end
      read_start <= readback_accept;
      read_capture <= read_start;
      rdbk_done <= read_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (readback_accept) begin
      read_sel <= readback_sel;
    end
  end

  // The memories present a word for one clock after the read, so it is taken here and held.
  always_ff @(posedge clk) begin
    if (rst_readback) begin
      rdbk_data <= '0;
    end else if (read_capture) begin
      if (read_sel[3]) begin
        rdbk_data <= log_read;
      end else if (read_sel[2]) begin
        rdbk_data <= hist_read_slope[read_lane];
      end else begin
        rdbk_data <= hist_read_err[read_lane];
      end
    end
  end

  // HISTORY BUFFERS
  // Every memory input comes from a register here, which is also the stage between the lanes and the buffers.
  for (genvar lane = 0; lane < 4; lane++) begin : hist_port
    always_ff @(posedge clk) begin
      if (rst) begin
        hist_write[lane] <= 1'b0;
        hist_enable_err[lane] <= 1'b0;
        hist_enable_slope[lane] <= 1'b0;
      end else if (capture_active && capture_lanes_held[lane]) begin
        hist_write[lane] <= 1'b1;
        hist_enable_err[lane] <= 1'b1;
        hist_enable_slope[lane] <= 1'b1;
      end else if (readback_accept && readback_hist && (readback_sel[1:0] == 2'(lane))) begin
        hist_write[lane] <= 1'b0;
        hist_enable_err[lane] <= !readback_sel[2];
        hist_enable_slope[lane] <= readback_sel[2];
      end else begin
        hist_write[lane] <= 1'b0;
        hist_enable_err[lane] <= 1'b0;
        hist_enable_slope[lane] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (capture_active && capture_lanes_held[lane]) begin
        hist_address[lane] <= capture_count;
      end else if (readback_accept && readback_hist && (readback_sel[1:0] == 2'(lane))) begin
        hist_address[lane] <= readback_addr;
      end
    end

    always_ff @(posedge clk) begin
      if (capture_active && capture_lanes_held[lane]) begin
        hist_data_err[lane] <= cap_err[lane];
        hist_data_slope[lane] <= cap_slope[lane];
      end
    end
  end

  hist_buffer u_hist_err [3:0] (
    .clk       (clk),
    .enable    (hist_enable_err),
    .write     (hist_write),
    .address   (hist_address),
    .write_data(hist_data_err),
    .read_data (hist_read_err)
  );

  hist_buffer u_hist_slope [3:0] (
    .clk       (clk),
    .enable    (hist_enable_slope),
    .write     (hist_write),
    .address   (hist_address),
    .write_data(hist_data_slope),
    .read_data (hist_read_slope)
  );

  // EPOCH ENDS
  // The sequencer watches the epoch counts on the ungated clock and opens this region's gate for the edge on which
  // each end's request arrives. Lanes ending on the same clock enter the queue in lane order; a word that finds
  // the queue full is dropped and sets the sticky overflow.
  assign log_pop = queue_count != '0;

  always_comb begin
    queue_next = queue_word;
    count_next = queue_count;
    overflow_next = log_overflow;
    if (log_pop) begin
      queue_next[0] = queue_word[1];
      queue_next[1] = queue_word[2];
      queue_next[2] = queue_word[3];
      count_next = queue_count - 3'd1;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (log_request[lane]) begin
        if (count_next[2]) begin
          overflow_next = 1'b1;
        end else begin
          queue_next[count_next[1:0]] = est_skew[lane];
          count_next = count_next + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      log_overflow <= 1'b0;
    end else begin
      queue_count <= count_next;
      log_overflow <= overflow_next;
    end
  end

  always_ff @(posedge clk) begin
    queue_word <= queue_next;
  end

  assign log_level = queue_count;

  // LOG MEMORY PORT
  always_ff @(posedge clk) begin
    if (rst) begin
      log_enable <= 1'b0;
      log_write <= 1'b0;
      log_pointer <= '0;
    end else if (readback_accept && !readback_hist) begin
      log_enable <= 1'b1;
      log_write <= 1'b0;
    end else if (log_pop) begin
      log_enable <= 1'b1;
      log_write <= 1'b1;
      log_pointer <= log_pointer + 7'd1;
    end else begin
      log_enable <= 1'b0;
      log_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (readback_accept && !readback_hist) begin
      log_address <= readback_addr[6:0];
    end else if (log_pop) begin
      log_address <= log_pointer;
      log_data <= queue_word[0];
    end
  end

  estimate_log u_est_log (
    .clk       (clk),
    .enable    (log_enable),
    .write     (log_write),
    .address   (log_address),
    .write_data(log_data),
    .read_data (log_read)
  );

  // CLOCK DEMAND
  // Anything that changes a register here on the next edge keeps the capture gate open; the requests themselves,
  // epoch ends among them, are added in the sequencer.
  assign capture_work = capture_active
                      | (|hist_enable_err)
                      | (|hist_enable_slope)
                      | log_enable
                      | (queue_count != '0)
                      | read_start
                      | read_capture
                      | rdbk_done;

endmodule
