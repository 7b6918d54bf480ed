module bds_async_fifo
  import bds_pkg::*;
(
  input  logic                      sync_rst_n,
  input  logic                      wr_clk,
  input  logic                      wr_rst_n,
  input  logic                      test_enable,
  input  logic                      wr_en,
  input  logic                      wr_first,
  input  logic [LANE_WORD_BITS-1:0] wr_data,
  output logic                      wr_ready,
  input  logic                      rewind,
  input  logic                      publish,
  output logic                      settled,
  output logic                      drained,
  output logic                      hold,

  input  logic                      rd_clk,
  input  logic                      rd_rst_n,
  input  logic                      rd_en,
  output logic                      rd_empty,
  output logic [LANE_WORD_BITS-1:0] rd_data
);

  localparam int AW = $clog2(FIFO_DEPTH);

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [AW:0] from_gray(input logic [AW:0] value);
    logic [AW:0] result;
    result[AW] = value[AW];
    for (int i = AW - 1; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [LANE_WORD_BITS-1:0] memory [FIFO_DEPTH];

  // write side
  logic [AW:0] wr_ptr;
  logic [AW:0] pub_ptr;
  logic [AW:0] pub_gray;
  logic [AW:0] pub_ptr_next;
  logic [AW:0] rd_gray_sync;
  logic [AW:0] rd_ptr_seen;
  logic [AW:0] occupancy;
  logic        accept;
  logic        advance;
  logic [AW:0] rd_ptr;
  logic [AW:0] rd_gray;
  logic [AW:0] rd_ptr_next;
  logic [AW:0] pub_gray_sync;

  // a reset drops the burst being written, up to the next burst's header
  assign accept = wr_en && (!hold || wr_first);
  assign advance = publish && (pub_ptr != wr_ptr);
  assign pub_ptr_next = pub_ptr + (AW+1)'(1);
  assign occupancy = wr_ptr - rd_ptr_seen;
  assign settled = (pub_ptr == wr_ptr);
  assign drained = (rd_ptr_seen == pub_ptr);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_ptr <= '0;
      pub_ptr <= '0;
      pub_gray <= '0;
      rd_ptr_seen <= '0;
      wr_ready <= 1'b1;
      hold <= 1'b1;
    end else begin
      if (rewind) begin
        wr_ptr <= pub_ptr;
      end else if (accept) begin
        wr_ptr <= wr_ptr + (AW+1)'(1);
      end
      if (advance) begin
        pub_ptr <= pub_ptr_next;
        pub_gray <= to_gray(pub_ptr_next);
      end
      rd_ptr_seen <= from_gray(rd_gray_sync);
      // one write may follow in the cycle after, so keep a spare entry
      wr_ready <= (occupancy < (AW+1)'(FIFO_DEPTH - 1));
      if (accept && wr_first) begin
        hold <= 1'b0;
      end
    end
  end

  // storage rows on gated clocks
  for (genvar row = 0; row < FIFO_DEPTH; row++) begin : g_row
    logic row_clk;
    logic [LANE_WORD_BITS-1:0] row_data;

    bds_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (accept && (wr_ptr[AW-1:0] == AW'(row))),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_data <= wr_data;
    end

    assign memory[row] = row_data;
  end

  bds_sync #(
    .WIDTH (AW + 1)
  ) u_rd_sync (
    .clk   (wr_clk),
    .rst_n (sync_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  // read side
  assign rd_empty = (rd_gray == pub_gray_sync);
  assign rd_data = memory[rd_ptr[AW-1:0]];
  assign rd_ptr_next = rd_ptr + (AW+1)'(1);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_ptr <= '0;
      rd_gray <= '0;
    end else if (rd_en && !rd_empty) begin
      rd_ptr <= rd_ptr_next;
      rd_gray <= to_gray(rd_ptr_next);
    end
  end

  bds_sync #(
    .WIDTH (AW + 1)
  ) u_pub_sync (
    .clk   (rd_clk),
    .rst_n (sync_rst_n),
    .d     (pub_gray),
    .q     (pub_gray_sync)
  );

  // checks start once a reset has been held for four cycles, as a random
  // power-up state can look like a reset of up to two
  logic [2:0] reset_cycles;
  logic       checks_on;

  initial begin
    reset_cycles = '0;
    checks_on = 1'b0;
  end

  always @(posedge wr_clk) begin
    if (wr_rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd4) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst_n && checks_on) begin
      assert (!(accept && (occupancy >= (AW+1)'(FIFO_DEPTH)))) else $error("fifo written when full");
      assert (!(accept && rewind)) else $error("fifo write during rewind");
    end
  end

endmodule
