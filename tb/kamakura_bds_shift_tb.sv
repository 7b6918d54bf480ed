`timescale 1ns/1ps

module kamakura_bds_shift_tb;

  localparam int CHAINS = 20;
  localparam int PATTERN_BITS = 48;
  localparam real PERIOD_NS = 10.0;

  logic core_clk = 1'b0;
  logic [3:0] port_clk = '0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  int length [CHAINS];
  int mismatches [CHAINS];
  int longest;
  int errors;

  // every input other than clocks and scan is held, resets released
  kamakura_bds dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .cfg_rst_n      (1'b1),
    .cfg_clk_out    (),
    .port_clk0      (port_clk[0]),
    .port_clk1      (port_clk[1]),
    .port_clk2      (port_clk[2]),
    .port_clk3      (port_clk[3]),
    .port_rst_n     (4'hf),
    .s_axis_tdata   ('0),
    .s_axis_tkeep   ('0),
    .s_axis_tlast   (1'b0),
    .s_axis_tdest   ('0),
    .s_axis_tvalid  (1'b0),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_rready  (1'b0),
    .slot_start     (1'b0),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // one shift clock for every domain, as on the tester
  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PERIOD_NS / 2) port_clk = ~port_clk;

  // 0011 repeated, a run of five ones as the marker, then the chain's number in five bits, so that
  // a chain that leaves at another chain's output is seen
  function automatic logic pattern_bit(int chain, int index);
    if (index < 0 || index >= PATTERN_BITS) begin
      return 1'b0;
    end
    if (index >= 16 && index < 21) begin
      return 1'b1;
    end
    if (index == 21 || index == 27) begin
      return 1'b0;
    end
    if (index >= 22 && index < 27) begin
      return logic'((chain >> (index - 22)) & 1);
    end
    return logic'((index / 2) % 2);
  endfunction

  initial begin
    errors = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length given for scan chain %0d", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // flush
    repeat (longest + 8) begin
      @(negedge core_clk);
      scan_in = '0;
    end

    // pattern, checked at every shift against the bit that entered as many shifts before as the chain
    // is long; each scan flop drives the next from QN, so a chain of odd length inverts
    for (int shift = 0; shift < longest + PATTERN_BITS; shift++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        expected = pattern_bit(chain, shift - length[chain]) ^ logic'(length[chain] % 2);
        if (scan_out[chain] !== expected) begin
          if (errors < 20) begin
            $error("chain %0d, shift %0d: scan_out %b, expected %b", chain, shift, scan_out[chain], expected);
          end
          mismatches[chain]++;
          errors++;
        end
        scan_in[chain] = pattern_bit(chain, shift);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d mismatches in %0d shifts", chain, length[chain],
               (length[chain] % 2) ? "inverting" : "not inverting", mismatches[chain], longest + PATTERN_BITS);
    end
    if (errors) begin
      $display("SHIFT FAIL: %0d mismatches", errors);
      $fatal(1, "shift simulation failed");
    end
    $display("SHIFT PASS");
    $finish;
  end

endmodule
