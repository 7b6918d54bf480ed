module bds_lane_tx
  import bds_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      fifo_empty,
  input  logic [LANE_WORD_BITS-1:0] fifo_data,
  output logic                      fifo_read,
  output logic [LANE_WORD_BITS-1:0] lane_word
);

  // a burst is published at the core rate, so reading whenever a word is
  // there keeps the marker up from header to trailer
  assign fifo_read = !fifo_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_word <= '0;
    end else if (fifo_empty) begin
      lane_word <= '0;
    end else begin
      lane_word <= fifo_data;
    end
  end

endmodule
