module bds_clk_div (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic cfg_clk,
  output logic cfg_clk_out,
  output logic divider_rst_n,
  output logic cfg_phase,
  output logic core_ready
);

  logic divided;
  logic phase;

  // the reset sync output asserts asynchronously, so one more flop keeps a
  // mid-phase reset from cutting a cfg_clk pulse short
  always_ff @(posedge core_clk) begin
    divider_rst_n <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!divider_rst_n) begin
      divided <= 1'b0;
    end else begin
      divided <= !divided;
    end
  end

  // scan bypass
  bds_clock_mux u_mux (
    .clk0    (divided),
    .clk1    (core_clk),
    .select  (scan_mode),
    .clk_out (cfg_clk)
  );

  bds_clk_fwd u_fwd (
    .clk     (cfg_clk),
    .clk_out (cfg_clk_out)
  );

  // high in the core cycle that ends on a cfg_clk falling edge. Core flops read
  // on cfg_clk change only on those edges, because a simulator raises cfg_clk
  // after the core flops of the same edge have updated. A copy of the divider
  // flop drives it to keep data loads off the clock net.
  always_ff @(posedge core_clk) begin
    if (!divider_rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign cfg_phase = phase;

  // core domain out of reset, as the register file sees it
  always_ff @(posedge core_clk) begin
    if (phase) begin
      core_ready <= divider_rst_n;
    end
  end

endmodule
