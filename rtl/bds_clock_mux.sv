module bds_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // kit cells, because an inferred mux gains a consensus term that lets clk1
  // through while select is held low
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (select),
    .A2 (clk1),
    .B1 (select_n),
    .B2 (clk0),
    .Y  (clk_out)
  );

endmodule
