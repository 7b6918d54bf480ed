`timescale 1ns/1ps

module bds_port_shift_tb;

  localparam int CHAINS = 4;
  localparam int PATTERN_BITS = 40;
  localparam real PERIOD_NS = 10.0;

  logic core_clk = 1'b0;
  logic port_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int mismatches [CHAINS];
  int longest;
  int errors;

  bds_port dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .port_clk   (port_clk),
    .port_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PERIOD_NS / 2) port_clk = ~port_clk;

  // 0011 repeated, with a run of five ones in the middle as the marker, and zeros around it
  function automatic logic pattern_bit(int index);
    if (index < 0 || index >= PATTERN_BITS) begin
      return 1'b0;
    end
    if (index >= 16 && index < 21) begin
      return 1'b1;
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
        expected = pattern_bit(shift - length[chain]) ^ logic'(length[chain] % 2);
        if (scan_out[chain] !== expected) begin
          if (errors < 20) begin
            $error("chain %0d, shift %0d: scan_out %b, expected %b", chain, shift, scan_out[chain], expected);
          end
          mismatches[chain]++;
          errors++;
        end
        scan_in[chain] = pattern_bit(shift);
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
