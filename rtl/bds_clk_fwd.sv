module bds_clk_fwd (
  input  logic clk,
  output logic clk_out
);

  BUFx4_ASAP7_75t_SL u_fwd (
    .A (clk),
    .Y (clk_out)
  );

endmodule
