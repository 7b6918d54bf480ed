module bds_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan bypass: the chains control reset directly from the pin
  bds_clock_mux u_bypass (
    .clk0    (stage2),
    .clk1    (rst_n),
    .select  (scan_mode),
    .clk_out (sync_rst_n)
  );

endmodule
