// Top register block with trim, run, capture and readback controls, the status snapshot and their ring copies.
module top_regs (
  input  logic         clk_ring,
  input  logic         rst_ring,
  input  logic         clk_smp,
  input  logic         rst_smp,

  input  logic [7:0]   decode_address,
  input  logic [31:0]  decode_data,
  output logic         read_ring,
  output logic         read_copy,
  output logic [31:0]  read_data,
  output logic         write_legal,
  input  logic         write_accept,
  input  logic         copy_load,
  input  logic         status_open,
  input  logic         status_reload,

  input  logic         exec,
  input  logic         exec_reload,
  input  logic         copy_hold,
  output logic         rst_source,      // rst_smp for the copy sources, also the trim shadow's and the readback's
  input  logic [7:0]   exec_address,
  input  logic [31:0]  exec_data,
  output logic         exec_wait,

  output logic         trim_wr,
  output logic [3:0]   trim_index,
  output logic [9:0]   trim_value,
  input  logic [159:0] trim_shadow,
  output logic [3:0]   force_run,
  output logic         cap_start,
  output logic [3:0]   cap_lanes,
  output logic         rdbk_req,
  output logic [3:0]   rdbk_sel,
  output logic [7:0]   rdbk_addr,
  input  logic         rdbk_done,
  input  logic [63:0]  rdbk_data,
  input  logic         cap_busy,
  input  logic [2:0]   log_level,
  input  logic [6:0]   log_pointer,
  input  logic         log_overflow,
  input  logic [255:0] jit_fig,
  input  logic [127:0] jit_epoch
);

  localparam logic [7:0] ADDRESS_TRIM = 8'h00;
  localparam logic [7:0] ADDRESS_RUN = 8'h10;
  localparam logic [7:0] ADDRESS_CAPTURE = 8'h11;
  localparam logic [7:0] ADDRESS_READBACK = 8'h12;
  localparam logic [7:0] ADDRESS_READBACK_LOW = 8'h18;
  localparam logic [7:0] ADDRESS_READBACK_HIGH = 8'h19;
  localparam logic [7:0] ADDRESS_SNAPSHOT = 8'h1E;
  localparam logic [7:0] ADDRESS_NODE_STATUS = 8'h1F;
  localparam logic [7:0] ADDRESS_JITTER = 8'h20;
  localparam logic [7:0] ADDRESS_CAPTURE_STATUS = 8'h30;

  localparam logic [3:0] SELECT_LOG = 4'd8;

  logic         apply;
  logic         snapshot_take;
  logic         readback_pending;
  logic         readback_ready;
  logic [255:0] snapshot_fig;
  logic [127:0] snapshot_epoch;
  logic [11:0]  snapshot_capture;

  logic [159:0] copy_trim;
  logic [3:0]   copy_run;
  logic [3:0]   copy_capture;
  logic [3:0]   copy_select;
  logic [7:0]   copy_word;
  logic [63:0]  copy_readback;
  logic [255:0] copy_fig;
  logic [127:0] copy_epoch;
  logic [11:0]  copy_status;
  logic         ready;
  logic [9:0]   trim_word;
  logic [15:0]  fig_word;
  logic [7:0]   epoch_word;
  logic [3:0]   write_select;

  assign apply = exec && !exec_reload;

  // The ring copies' sources take rst_smp only while the node does not hold them for a load.
  assign rst_source = rst_smp && !copy_hold;

  // TRIM STROBE
  always_ff @(posedge clk_smp) begin
    if (rst_smp) begin
      trim_wr <= 1'b0;
    end else begin
      trim_wr <= apply && (exec_address[7:4] == ADDRESS_TRIM[7:4]);
    end
  end

  always_ff @(posedge clk_smp) begin
    if (apply) begin
      trim_index <= exec_address[3:0];
      trim_value <= exec_data[9:0];
    end
  end

  // RUN
  always_ff @(posedge clk_smp) begin
    if (rst_source) begin
      force_run <= '0;
    end else if (apply && (exec_address == ADDRESS_RUN)) begin
      force_run <= exec_data[3:0];
    end
  end

  // CAPTURE START
  // A start that meets a running capture is dropped, and the register keeps the running capture's lanes.
  always_ff @(posedge clk_smp) begin
    if (rst_smp) begin
      cap_start <= 1'b0;
    end else begin
      cap_start <= apply && (exec_address == ADDRESS_CAPTURE) && !cap_busy;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (rst_source) begin
      cap_lanes <= '0;
    end else if (apply && (exec_address == ADDRESS_CAPTURE) && !cap_busy) begin
      cap_lanes <= exec_data[3:0];
    end
  end

  // READBACK
  always_ff @(posedge clk_smp) begin
    if (rst_smp) begin
      rdbk_req <= 1'b0;
    end else begin
      rdbk_req <= apply && (exec_address == ADDRESS_READBACK);
    end
  end

  always_ff @(posedge clk_smp) begin
    if (rst_source) begin
      rdbk_sel <= '0;
      rdbk_addr <= '0;
    end else if (apply && (exec_address == ADDRESS_READBACK)) begin
      rdbk_sel <= exec_data[11:8];
      rdbk_addr <= exec_data[7:0];
    end
  end

  // The handshake stays open until the word is fetched, so the ready flag crosses with the data.
  always_ff @(posedge clk_smp) begin
    if (rst_smp) begin
      readback_pending <= 1'b0;
    end else if (apply && (exec_address == ADDRESS_READBACK)) begin
      readback_pending <= 1'b1;
    end else if (readback_pending && rdbk_done) begin
      readback_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (rst_source) begin
      readback_ready <= 1'b0;
    end else if (apply && (exec_address == ADDRESS_READBACK)) begin
      readback_ready <= 1'b0;
    end else if (readback_pending && rdbk_done) begin
      readback_ready <= 1'b1;
    end
  end

  assign exec_wait = readback_pending;

  // STATUS SNAPSHOT
  // The strobe is registered to take the address decode off the wide enable, which the acknowledge's two
  // settling cycles allow.
  always_ff @(posedge clk_smp) begin
    if (rst_smp) begin
      snapshot_take <= 1'b0;
    end else begin
      snapshot_take <= apply && (exec_address == ADDRESS_SNAPSHOT);
    end
  end

  always_ff @(posedge clk_smp) begin
    if (rst_source) begin
      snapshot_fig <= '0;
      snapshot_epoch <= '0;
      snapshot_capture <= '0;
    end else if (snapshot_take) begin
      snapshot_fig <= jit_fig;
      snapshot_epoch <= jit_epoch;
      snapshot_capture <= {log_pointer, log_overflow, log_level, cap_busy};
    end
  end

  // RING COPIES
  // Loaded only when the synchronised acknowledge is high, while the clk_smp side holds every source still.
  always_ff @(posedge clk_ring) begin
    if (copy_load) begin
      copy_trim <= trim_shadow;
      copy_run <= force_run;
      copy_capture <= cap_lanes;
      copy_select <= rdbk_sel;
      copy_word <= rdbk_addr;
      copy_readback <= rdbk_data;
      copy_fig <= snapshot_fig;
      copy_epoch <= snapshot_epoch;
      copy_status <= snapshot_capture;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      ready <= 1'b0;
    end else if (write_accept && (decode_address == ADDRESS_READBACK)) begin
      ready <= 1'b0;
    end else if (copy_load) begin
      ready <= readback_ready;
    end
  end

  // READ DECODE
  assign trim_word = copy_trim[10*decode_address[3:0] +: 10];
  assign fig_word = copy_fig[16*decode_address[3:0] +: 16];
  assign epoch_word = copy_epoch[8*decode_address[3:0] +: 8];

  always_comb begin
    read_ring = 1'b0;
    read_copy = 1'b0;
    read_data = '0;
    if (decode_address[7:4] == ADDRESS_TRIM[7:4]) begin
      read_copy = 1'b1;
      read_data = {22'd0, trim_word};
    end else if (decode_address == ADDRESS_RUN) begin
      read_copy = 1'b1;
      read_data = {28'd0, copy_run};
    end else if (decode_address == ADDRESS_CAPTURE) begin
      read_copy = 1'b1;
      read_data = {28'd0, copy_capture};
    end else if (decode_address == ADDRESS_READBACK) begin
      read_copy = 1'b1;
      read_data = {20'd0, copy_select, copy_word};
    end else if (decode_address == ADDRESS_READBACK_LOW) begin
      read_copy = 1'b1;
      read_data = copy_readback[31:0];
    end else if (decode_address == ADDRESS_READBACK_HIGH) begin
      read_copy = 1'b1;
      read_data = copy_readback[63:32];
    end else if (decode_address == ADDRESS_NODE_STATUS) begin
      read_ring = 1'b1;
      read_data = {29'd0, ready && !status_reload, status_reload, status_open};
    end else if (decode_address[7:4] == ADDRESS_JITTER[7:4]) begin
      read_copy = 1'b1;
      read_data = {8'd0, epoch_word, fig_word};
    end else if (decode_address == ADDRESS_CAPTURE_STATUS) begin
      read_copy = 1'b1;
      read_data = {17'd0, copy_status[11:5], 3'd0, copy_status[4:0]};
    end
  end

  // WRITE DECODE
  assign write_select = decode_data[11:8];

  always_comb begin
    write_legal = 1'b0;
    if (decode_address[7:4] == ADDRESS_TRIM[7:4]) begin
      write_legal = 1'b1;
    end else if (decode_address == ADDRESS_RUN) begin
      write_legal = 1'b1;
    end else if (decode_address == ADDRESS_CAPTURE) begin
      write_legal = (decode_data[3:0] != 4'd0);
    end else if (decode_address == ADDRESS_READBACK) begin
      write_legal = (write_select < SELECT_LOG) || ((write_select == SELECT_LOG) && !decode_data[7]);
    end else if (decode_address == ADDRESS_SNAPSHOT) begin
      write_legal = 1'b1;
    end
  end

endmodule
