// Ring node that answers one node's words and carries its writes to clk_smp through a request and acknowledge handshake.
module ring_node #(
  parameter logic [2:0] NODE_ID = 3'd0,
  parameter logic [2:0] NODE_STEP = 3'd0   // taken off the node field of every word that leaves
) (
  input  logic        clk_ring,
  input  logic        rst_ring,
  input  logic        clk_smp,
  input  logic        rst_smp,

  input  logic [47:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [47:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_busy,

  output logic [7:0]  decode_address,
  output logic [31:0] decode_data,
  input  logic        read_ring,       // always current, answered OK
  input  logic        read_copy,       // answered OK only while the copies are valid
  input  logic [31:0] read_data,
  input  logic        write_legal,
  output logic        write_accept,
  output logic        copy_load,
  output logic        status_open,
  output logic        status_reload,

  output logic        exec,
  output logic        exec_reload,
  output logic        copy_hold,       // the copy sources take rst_smp only while this is low
  output logic [7:0]  exec_address,
  output logic [31:0] exec_data,
  input  logic        exec_wait
);

  localparam logic [1:0] COMMAND_NONE = 2'd0;
  localparam logic [1:0] COMMAND_READ = 2'd1;
  localparam logic [1:0] COMMAND_WRITE = 2'd2;

  localparam logic [2:0] STATUS_NONE = 3'd0;
  localparam logic [2:0] STATUS_OK = 3'd1;
  localparam logic [2:0] STATUS_BUSY = 3'd2;
  localparam logic [2:0] STATUS_ERROR = 3'd3;

  logic [1:0]  in_command;
  logic [2:0]  in_node;
  logic [2:0]  in_status;
  logic        addressed;

  logic        request;
  logic        request_reload;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        ack_seen;
  logic        smp_in_reset;
  logic        reload_pending;
  logic        handshake_idle;
  logic        copies_valid;
  logic        start_reload;
  logic [2:0]  answer_status;
  logic [31:0] answer_data;

  logic        request_seen;
  logic        active;
  logic        settle;
  logic        ack;
  logic        take;

  // WORD FIELDS
  assign in_command = ring_in_data[47:46];
  assign in_node = ring_in_data[45:43];
  assign decode_address = ring_in_data[42:35];
  assign in_status = ring_in_data[34:32];
  assign decode_data = ring_in_data[31:0];

  assign addressed = ring_in_valid && (in_node == NODE_ID) && (in_status == STATUS_NONE) && (in_command != COMMAND_NONE);

  // CROSSINGS INTO CLK_RING
  // Neither synchroniser is cleared by rst_ring. After a ring reset the acknowledge must show its true level,
  // because a stale one taken for a new request would close that handshake without executing it.
  sync_bit #(
    .STAGES(2)
  ) u_ack_sync (
    .clk(clk_ring),
    .rst(1'b0),
    .d  (ack),
    .q  (ack_seen)
  );

  sync_bit #(
    .STAGES(2)
  ) u_smp_reset_sync (
    .clk(clk_ring),
    .rst(1'b0),
    .d  (rst_smp),
    .q  (smp_in_reset)
  );

  // ANSWER
  assign handshake_idle = !request && !ack_seen;
  assign copies_valid = !reload_pending && !smp_in_reset;
  assign start_reload = reload_pending && !smp_in_reset && handshake_idle;

  always_comb begin
    answer_status = in_status;
    answer_data = decode_data;
    write_accept = 1'b0;
    if (addressed) begin
      case (in_command)
        COMMAND_READ: begin
          if (read_ring || (read_copy && copies_valid)) begin
            answer_status = STATUS_OK;
            answer_data = read_data;
          end else if (read_copy) begin
            answer_status = STATUS_BUSY;
          end else begin
            answer_status = STATUS_ERROR;
          end
        end
        COMMAND_WRITE: begin
          if (!write_legal) begin
            answer_status = STATUS_ERROR;
          end else if (handshake_idle && copies_valid) begin
            answer_status = STATUS_OK;
            write_accept = 1'b1;
          end else begin
            answer_status = STATUS_BUSY;
          end
        end
        default: begin
          answer_status = STATUS_ERROR;
        end
      endcase
    end
  end

  // NODE REGISTER
  // The four lanes are one hardened block, so each answers node 1 and numbers the rest relative to itself.
  // An idle word keeps its node field, so the ring's outputs read 0 after a reset.
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= {in_command, ring_in_valid ? in_node - NODE_STEP : in_node, decode_address, answer_status, answer_data};
    end
  end

  // REQUEST
  always_ff @(posedge clk_ring) begin
    if (rst_ring || smp_in_reset) begin
      request <= 1'b0;
    end else if (write_accept || start_reload) begin
      request <= 1'b1;
    end else if (ack_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (write_accept) begin
      request_reload <= 1'b0;
      request_address <= decode_address;
      request_data <= decode_data;
    end else if (start_reload) begin
      request_reload <= 1'b1;
    end
  end

  assign copy_load = request && ack_seen;

  // RELOAD
  always_ff @(posedge clk_ring) begin
    if (rst_ring || smp_in_reset) begin
      reload_pending <= 1'b1;
    end else if (copy_load) begin
      reload_pending <= 1'b0;
    end
  end

  // Held high through rst_ring, so that a paused lane gets the clock it needs to see its request fall.
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      ring_busy <= 1'b1;
    end else begin
      ring_busy <= write_accept || request || ack_seen || reload_pending;
    end
  end

  assign status_open = request || ack_seen;
  assign status_reload = reload_pending || smp_in_reset;

  // CROSSING INTO CLK_SMP
  // Not cleared by rst_smp, so that an acknowledge raised before the reset falls only once the ring side has
  // dropped its request.
  sync_bit #(
    .STAGES(2)
  ) u_request_sync (
    .clk(clk_smp),
    .rst(1'b0),
    .d  (request),
    .q  (request_seen)
  );

  // EXECUTION
  // Nothing is taken in rst_smp: the ring side clears a request that the reset meets.
  assign take = request_seen && !active && !rst_smp;

  always_ff @(posedge clk_smp) begin
    if (take) begin
      exec_reload <= request_reload;
      exec_address <= request_address;
      exec_data <= request_data;
    end
  end

  // The acknowledge waits two cycles after the strobe, so that a register written by a unit one flop
  // further on has settled before the ring side loads its copy.
  always_ff @(posedge clk_smp) begin
    if (rst_smp) begin
      exec <= 1'b0;
      settle <= 1'b0;
    end else begin
      exec <= take;
      settle <= exec;
    end
  end

  // rst_smp cuts a handshake whose acknowledge has not risen. A raised acknowledge stays high through rst_smp
  // until the ring side has dropped its request, after loading its copies or after clearing the request on seeing
  // the reset, because the ring side can load while its request and its view of the acknowledge are both high.
  always_ff @(posedge clk_smp) begin
    if (rst_smp) begin
      active <= ack && request_seen;
      ack <= ack && request_seen;
    end else if (take) begin
      active <= 1'b1;
    end else if (ack && !request_seen) begin
      active <= 1'b0;
      ack <= 1'b0;
    end else if (active && !exec && !settle && !exec_wait) begin
      ack <= 1'b1;
    end
  end

  // COPY SOURCES
  // Every clk_smp value that the ring side copies holds still while the acknowledge is high, rst_smp included.
  // A request falls, and no new one rises until the ring side has seen the acknowledge low, so the copies cannot
  // load once the acknowledge has fallen.
  assign copy_hold = ack;

endmodule
