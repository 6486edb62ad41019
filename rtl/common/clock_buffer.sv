// Clock root buffer around a kit cell, so that the tree starts at a named instance.
module clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  BUFx12f_ASAP7_75t_L u_buf (
    .A(clk_in),
    .Y(clk_out)
  );

endmodule
