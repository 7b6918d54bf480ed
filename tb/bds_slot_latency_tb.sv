`timescale 1ns/1ps

module bds_slot_latency_probe #(
  parameter int POINTER_BITS = $clog2(bds_pkg::FIFO_DEPTH) + 1
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    slot_start,
  input logic                    header_write,
  input logic [POINTER_BITS-1:0] write_pointer,
  input logic                    publish_step,
  input logic [POINTER_BITS-1:0] publish_pointer
);

  longint edges = 0;
  longint slot_edge = -1;
  longint header_edge;
  logic [POINTER_BITS-1:0] header_pointer;
  bit header_open = 0;

  int bursts = 0;
  int orphans = 0;
  int worst_cycles = 0;
  int best_cycles = 1 << 30;
  longint lead_min = 1 << 30;
  longint lead_max = -(1 << 30);

  // edge E1 samples slot_start and ends cycle 1, so a header published at edge En lies in cycle n.
  // The published pointer is checked before a new header is taken, since a header is never
  // written and published at the same edge.
  always @(posedge clk) begin
    edges++;
    if (slot_start === 1'b1) begin
      slot_edge = edges;
    end

    if (rst_n !== 1'b1) begin
      header_open = 0;
    end else begin
      if (header_open && publish_step === 1'b1 && publish_pointer === header_pointer) begin
        header_open = 0;
        if (slot_edge < 0) begin
          orphans++;
        end else begin
          bursts++;
          worst_cycles = (edges - slot_edge + 1 > worst_cycles) ? int'(edges - slot_edge + 1) : worst_cycles;
          best_cycles = (edges - slot_edge + 1 < best_cycles) ? int'(edges - slot_edge + 1) : best_cycles;
          lead_min = (slot_edge - header_edge < lead_min) ? slot_edge - header_edge : lead_min;
          lead_max = (slot_edge - header_edge > lead_max) ? slot_edge - header_edge : lead_max;
        end
      end
      if (header_write === 1'b1) begin
        header_open = 1;
        header_pointer = write_pointer;
        header_edge = edges;
      end
    end
  end

endmodule

module bds_slot_latency_tb;

  kamakura_bds_tb bench ();

  bds_slot_latency_probe port0 (
    .clk             (bench.core_clk),
    .rst_n           (bench.dut.u_port0.u_fifo.wr_rst_n),
    .slot_start      (bench.slot_start),
    .header_write    (bench.dut.u_port0.u_fifo.accept && bench.dut.u_port0.u_fifo.wr_first),
    .write_pointer   (bench.dut.u_port0.u_fifo.wr_ptr),
    .publish_step    (bench.dut.u_port0.u_fifo.advance),
    .publish_pointer (bench.dut.u_port0.u_fifo.pub_ptr)
  );

  bds_slot_latency_probe port1 (
    .clk             (bench.core_clk),
    .rst_n           (bench.dut.u_port1.u_fifo.wr_rst_n),
    .slot_start      (bench.slot_start),
    .header_write    (bench.dut.u_port1.u_fifo.accept && bench.dut.u_port1.u_fifo.wr_first),
    .write_pointer   (bench.dut.u_port1.u_fifo.wr_ptr),
    .publish_step    (bench.dut.u_port1.u_fifo.advance),
    .publish_pointer (bench.dut.u_port1.u_fifo.pub_ptr)
  );

  bds_slot_latency_probe port2 (
    .clk             (bench.core_clk),
    .rst_n           (bench.dut.u_port2.u_fifo.wr_rst_n),
    .slot_start      (bench.slot_start),
    .header_write    (bench.dut.u_port2.u_fifo.accept && bench.dut.u_port2.u_fifo.wr_first),
    .write_pointer   (bench.dut.u_port2.u_fifo.wr_ptr),
    .publish_step    (bench.dut.u_port2.u_fifo.advance),
    .publish_pointer (bench.dut.u_port2.u_fifo.pub_ptr)
  );

  bds_slot_latency_probe port3 (
    .clk             (bench.core_clk),
    .rst_n           (bench.dut.u_port3.u_fifo.wr_rst_n),
    .slot_start      (bench.slot_start),
    .header_write    (bench.dut.u_port3.u_fifo.accept && bench.dut.u_port3.u_fifo.wr_first),
    .write_pointer   (bench.dut.u_port3.u_fifo.wr_ptr),
    .publish_step    (bench.dut.u_port3.u_fifo.advance),
    .publish_pointer (bench.dut.u_port3.u_fifo.pub_ptr)
  );

  int limit_cycles;

  initial begin
    if (!$value$plusargs("latency_limit=%d", limit_cycles)) begin
      limit_cycles = 10;
    end
  end

  final begin
    int bursts [4];
    int orphans [4];
    int worst [4];
    int best [4];
    longint lead_min [4];
    longint lead_max [4];
    int overall;
    bit failed;

    bursts = '{port0.bursts, port1.bursts, port2.bursts, port3.bursts};
    orphans = '{port0.orphans, port1.orphans, port2.orphans, port3.orphans};
    worst = '{port0.worst_cycles, port1.worst_cycles, port2.worst_cycles, port3.worst_cycles};
    best = '{port0.best_cycles, port1.best_cycles, port2.best_cycles, port3.best_cycles};
    lead_min = '{port0.lead_min, port1.lead_min, port2.lead_min, port3.lead_min};
    lead_max = '{port0.lead_max, port1.lead_max, port2.lead_max, port3.lead_max};

    overall = 0;
    failed = 0;
    for (int p = 0; p < 4; p++) begin
      if (bursts[p] == 0) begin
        $display("SLOT_LATENCY port %0d: no header published", p);
        failed = 1;
        continue;
      end
      $display("SLOT_LATENCY port %0d: %0d bursts, header published in cycle %0d to %0d, written %0d to %0d cycles before slot start",
               p, bursts[p], best[p], worst[p], lead_min[p], lead_max[p]);
      if (orphans[p] > 0) begin
        $display("SLOT_LATENCY port %0d: %0d headers published with no slot start before them", p, orphans[p]);
        failed = 1;
      end
      overall = (worst[p] > overall) ? worst[p] : overall;
    end
    $display("SLOT_LATENCY worst %0d cycles, limit %0d", overall, limit_cycles);
    if (overall > limit_cycles) begin
      failed = 1;
    end
    if (failed) begin
      $display("SLOT_LATENCY FAIL");
      $error("slot latency over its limit or not measured at every port");
    end else begin
      $display("SLOT_LATENCY PASS");
    end
  end

endmodule
