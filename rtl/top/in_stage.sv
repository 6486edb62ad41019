// Staging register for each converter's samples on the ungated root clock.
module in_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic [191:0] in_data,
  input  logic [3:0]   in_valid,
  output logic [191:0] stage_data,
  output logic [3:0]   stage_valid
);

  // The data register holds a burst's first sample for the one clock that a paused lane's gate needs to open.
  always_ff @(posedge clk) begin
    stage_data <= in_data;
  end

  // The reset is the same registered copy that the lanes get, so that the first sample taken after reset reaches
  // a lane whose own reset flop has already let go.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= in_valid;
    end
  end

endmodule
