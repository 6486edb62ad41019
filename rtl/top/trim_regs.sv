// Trim codes for the sixteen delay lines, with the divide-by-8 enable of the trim clock.
module trim_regs #(
  parameter logic [9:0] RESET_CODE = 10'h200
) (
  input  logic         clk,
  input  logic         clk_trim,
  input  logic         rst_smp,
  input  logic         rst,
  input  logic         rst_shadow,      // rst_smp once node 0 no longer holds the shadow for its ring copy
  input  logic         trim_wr,
  input  logic [3:0]   trim_index,
  input  logic [9:0]   trim_value,
  output logic [159:0] trim_shadow,
  output logic         trim_enable_next,
  output logic [159:0] trim_data
);

  logic [2:0] divide_count;

  // SHADOW
  for (genvar code = 0; code < 16; code++) begin : shadow
    always_ff @(posedge clk) begin
      if (rst_shadow) begin
        trim_shadow[10*code +: 10] <= RESET_CODE;
      end else if (trim_wr && (trim_index == 4'(code))) begin
        trim_shadow[10*code +: 10] <= trim_value;
      end
    end
  end

  // DIVIDER
  // The count runs through rst_smp, so the trim outputs take the reset codes within the reset. It is realigned
  // once, in the first cycle after rst_smp falls, and the edge that cycle would have enabled is dropped. A realigned
  // count only stretches the gap between two edges, so the delay lines never see edges less than eight cycles apart.
  logic rst_smp_before;
  logic reset_released;

  always_ff @(posedge clk) begin
    rst_smp_before <= rst_smp;
  end

  assign reset_released = rst_smp_before && !rst_smp;

  always_ff @(posedge clk) begin
    if (reset_released) begin
      divide_count <= '0;
    end else begin
      divide_count <= divide_count + 3'd1;
    end
  end

  // Loaded into the gate's enable flop one cycle ahead of the edge it lets through
  assign trim_enable_next = (divide_count == 3'd6) && !reset_released;

  // OUTPUT REGISTERS
  // Reset with the top's copy of rst_smp, since the shadow can take its codes only late in the reset. The trim
  // clock runs through rst_smp, so the first edge in it sets the reset codes.
  always_ff @(posedge clk_trim) begin
    if (rst) begin
      trim_data <= {16{RESET_CODE}};
    end else begin
      trim_data <= trim_shadow;
    end
  end

endmodule
