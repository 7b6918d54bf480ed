module bds_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // select is static in each mode, so no glitch-free switch is needed
  assign clk_out = select ? clk1 : clk0;

endmodule
