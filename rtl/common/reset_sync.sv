// Synchroniser that turns an asynchronous active-low reset into a synchronous active-high one.
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic [STAGES-1:0] stage;

  // The chain has no reset of its own, because ASAP7 has no scan flop with an asynchronous one.
  // A low input is clocked in like data, so the reset is asserted STAGES clocks after the pin falls.
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], ~rst_n_async};
  end

  assign rst = stage[STAGES-1];

endmodule
