module bds_crc32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        valid,
  input  logic [63:0] data,
  input  logic [3:0]  bytes,
  input  logic        last,
  output logic        done,
  output logic [31:0] crc
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  // register contents after shifting in message bits from a zero state
  function automatic logic [31:0] shift_in(input logic [63:0] message, input int bits);
    logic [31:0] state;
    state = '0;
    for (int i = 0; i < bits; i++) begin
      state = (state >> 1) ^ (POLY & {32{state[0] ^ message[i]}});
    end
    return state;
  endfunction

  // message bits that feed one result bit
  function automatic logic [63:0] matrix_row(input logic [4:0] result_bit, input int bits);
    logic [63:0] row;
    logic [31:0] column;
    row = '0;
    for (int i = 0; i < bits; i++) begin
      column = shift_in(64'd1 << i, bits);
      row[i] = column[result_bit];
    end
    return row;
  endfunction

  logic        word_valid;
  logic [31:0] word_term;
  logic [31:0] word_reg;
  logic [31:0] state;
  logic [31:0] state_next;
  logic [31:0] state_term;
  logic [55:0] tail;
  logic [55:0] tail_next;
  logic [2:0]  tail_bytes;
  logic [2:0]  tail_bytes_next;
  logic [31:0] quad_in;
  logic [15:0] pair_in;
  logic [7:0]  byte_in;
  logic [31:0] quad_term;
  logic [31:0] pair_term;
  logic [31:0] byte_term;
  logic        last_seen;

  assign quad_in = state ^ tail[31:0];
  assign pair_in = state[15:0] ^ tail[15:0];
  assign byte_in = state[7:0] ^ tail[7:0];

  // parallel update matrices
  for (genvar j = 0; j < 32; j++) begin : g_term
    localparam logic [63:0] WORD_ROW = matrix_row(5'(j), 64);
    localparam logic [63:0] QUAD_ROW = matrix_row(5'(j), 32);
    localparam logic [63:0] PAIR_ROW = matrix_row(5'(j), 16);
    localparam logic [63:0] BYTE_ROW = matrix_row(5'(j), 8);

    assign word_term[j] = ^(data & WORD_ROW);
    assign state_term[j] = ^(state & WORD_ROW[31:0]);
    assign quad_term[j] = ^(quad_in & QUAD_ROW[31:0]);
    assign pair_term[j] = ^(pair_in & PAIR_ROW[15:0]);
    assign byte_term[j] = ^(byte_in & BYTE_ROW[7:0]);
  end

  // full words take the data term one cycle ahead of the loop; a short last
  // word is folded in afterwards as four, two and one byte steps
  always_comb begin
    state_next = state;
    tail_next = tail;
    tail_bytes_next = tail_bytes;

    if (word_valid) begin
      state_next = state_term ^ word_reg;
    end else if (tail_bytes[2]) begin
      state_next = quad_term;
      tail_next = {32'd0, tail[55:32]};
      tail_bytes_next[2] = 1'b0;
    end else if (tail_bytes[1]) begin
      state_next = {16'd0, state[31:16]} ^ pair_term;
      tail_next = {16'd0, tail[55:16]};
      tail_bytes_next[1] = 1'b0;
    end else if (tail_bytes[0]) begin
      state_next = {8'd0, state[31:8]} ^ byte_term;
      tail_bytes_next[0] = 1'b0;
    end

    if (valid && !bytes[3]) begin
      tail_next = data[55:0];
      tail_bytes_next = bytes[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      word_valid <= 1'b0;
      tail_bytes <= '0;
      last_seen <= 1'b0;
      state <= '1;
    end else begin
      word_valid <= valid && bytes[3];
      tail_bytes <= tail_bytes_next;
      last_seen <= last_seen || (valid && last);
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    tail <= tail_next;
    if (valid && bytes[3]) begin
      word_reg <= word_term;
    end
  end

  assign done = last_seen && !word_valid && (tail_bytes == '0);
  assign crc = ~state;

  // checks start once a reset has been held for four cycles, as a random
  // power-up state can look like a reset of up to two
  logic [2:0] reset_cycles;
  logic       checks_on;

  initial begin
    reset_cycles = '0;
    checks_on = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd4) begin
      checks_on <= 1'b1;
    end
  end

  // a short word ends the payload
  always_ff @(posedge clk) begin
    if (rst_n && checks_on && valid) begin
      assert (bytes[3] || last) else $error("short word inside a payload");
      assert (bytes != '0) else $error("empty payload word");
    end
  end

endmodule
