module bds_lane_out
  import bds_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [LANE_WORD_BITS-1:0] lane_word,
  output logic [15:0]               lane0_data,
  output logic                      lane0_marker,
  output logic                      lane0_clk,
  output logic [15:0]               lane1_data,
  output logic                      lane1_marker,
  output logic                      lane1_clk,
  output logic [15:0]               lane2_data,
  output logic                      lane2_marker,
  output logic                      lane2_clk,
  output logic [15:0]               lane3_data,
  output logic                      lane3_marker,
  output logic                      lane3_clk
);

  logic [63:0]      data;
  logic [LANES-1:0] marker;

  // lane registers
  // one marker flop per lane keeps each lane's data, marker and clock on a
  // short matched path, so synthesis must not merge the copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data <= '0;
      marker <= '0;
    end else begin
      data <= lane_word[63:0];
      marker <= {LANES{lane_word[64]}};
    end
  end

  assign lane0_data = data[15:0];
  assign lane1_data = data[31:16];
  assign lane2_data = data[47:32];
  assign lane3_data = data[63:48];

  assign lane0_marker = marker[0];
  assign lane1_marker = marker[1];
  assign lane2_marker = marker[2];
  assign lane3_marker = marker[3];

  // forwarded lane clocks
  bds_clk_fwd u_fwd0 (
    .clk     (clk),
    .clk_out (lane0_clk)
  );

  bds_clk_fwd u_fwd1 (
    .clk     (clk),
    .clk_out (lane1_clk)
  );

  bds_clk_fwd u_fwd2 (
    .clk     (clk),
    .clk_out (lane2_clk)
  );

  bds_clk_fwd u_fwd3 (
    .clk     (clk),
    .clk_out (lane3_clk)
  );

endmodule
