module bds_desc_queue
  import bds_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        push,
  input  logic [7:0]  push_offset,
  input  logic [10:0] push_bytes,

  input  logic        pop,
  output logic        head_valid,
  output logic [7:0]  head_offset,
  output logic [10:0] head_bytes,

  output logic [$clog2(PREFETCH_DEPTH):0] count
);

  localparam int AW = $clog2(PREFETCH_DEPTH);

  logic [AW-1:0] write_index;
  logic [AW-1:0] read_index;
  logic [18:0]   entry [PREFETCH_DEPTH];
  logic [18:0]   head_entry;

  assign head_valid = (count != '0);
  // the index wraps at the depth, so codes past it never occur; the guard keeps
  // the read defined there for the equivalence check
  assign head_entry = (read_index < AW'(PREFETCH_DEPTH)) ? entry[read_index] : '0;
  assign head_offset = head_entry[7:0];
  assign head_bytes = head_entry[18:8];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == AW'(PREFETCH_DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == AW'(PREFETCH_DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + (AW+1)'(push) - (AW+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= {push_bytes, push_offset};
    end
  end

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

  always_ff @(posedge clk) begin
    if (rst_n && checks_on && !flush) begin
      assert (!(push && (count == (AW+1)'(PREFETCH_DEPTH)) && !pop)) else $error("descriptor queue overrun");
      assert (!(pop && !head_valid)) else $error("descriptor queue underrun");
    end
  end

endmodule
