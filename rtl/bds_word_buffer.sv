module bds_word_buffer
  import bds_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        alloc,
  input  logic [3:0]  alloc_bytes,
  input  logic [2:0]  alloc_shift,
  input  logic        alloc_end,

  input  logic        fill,
  input  logic [63:0] fill_data,

  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [3:0]  head_bytes,
  output logic [2:0]  head_shift,
  output logic        head_end,

  input  logic        drop,
  output logic        space,
  output logic        empty
);

  localparam int ENTRIES = WORD_CREDITS;
  localparam int AW = $clog2(ENTRIES);

  logic [AW:0]   alloc_ptr;
  logic [AW:0]   fill_ptr;
  logic [AW:0]   read_ptr;
  logic [AW:0]   drop_ptr;
  logic [AW:0]   count;
  logic          dropping;
  logic          dropping_now;
  logic          available;
  logic          move;
  logic [AW:0]   read_ptr_next;

  logic [63:0]   entry_data [ENTRIES];
  logic [7:0]    entry_meta [ENTRIES];
  logic [7:0]    head_meta;

  // one entry per outstanding or returned read, so the credit count is the space
  assign space = !count[AW];
  assign empty = (count == '0) && !head_valid;
  assign available = (read_ptr != fill_ptr);
  assign dropping_now = dropping || drop;
  assign move = available && (dropping_now || !head_valid || pop);
  assign read_ptr_next = read_ptr + (AW+1)'(move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      fill_ptr <= '0;
      read_ptr <= '0;
      drop_ptr <= '0;
      count <= '0;
      dropping <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      alloc_ptr <= alloc_ptr + (AW+1)'(alloc);
      fill_ptr <= fill_ptr + (AW+1)'(fill);
      read_ptr <= read_ptr_next;
      count <= count + (AW+1)'(alloc) - (AW+1)'(move);

      // discard everything allocated before the drop, as it returns
      if (drop) begin
        drop_ptr <= alloc_ptr;
        dropping <= (alloc_ptr != read_ptr_next);
      end else if (dropping) begin
        dropping <= (read_ptr_next != drop_ptr);
      end

      if (dropping_now) begin
        head_valid <= 1'b0;
      end else if (move) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // payload entries on gated clocks, written once per read
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    bds_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill && (fill_ptr[AW-1:0] == AW'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= fill_data;
    end

    assign entry_data[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      entry_meta[alloc_ptr[AW-1:0]] <= {alloc_end, alloc_shift, alloc_bytes};
    end
    if (move && !dropping_now) begin
      head_data <= entry_data[read_ptr[AW-1:0]];
      head_meta <= entry_meta[read_ptr[AW-1:0]];
    end
  end

  assign head_bytes = head_meta[3:0];
  assign head_shift = head_meta[6:4];
  assign head_end = head_meta[7];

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
    if (rst_n && checks_on) begin
      assert (!(alloc && count[AW])) else $error("word read without a free entry");
      assert (!(fill && (fill_ptr == alloc_ptr))) else $error("word response without a request");
      assert (!(pop && !head_valid)) else $error("pop of an empty head");
    end
  end

endmodule
