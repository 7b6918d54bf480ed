module bds_shift_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // entries shift towards entry 0, so the head is always a register and no wide read select is needed
  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            shifted_valid;
  logic [DEPTH-1:0][WIDTH-1:0] shifted_entry;
  logic [DEPTH-1:0]            write_here;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop && i == DEPTH - 1) begin
        shifted_valid[i] = 1'b0;
        shifted_entry[i] = entry[i];
      end else if (pop) begin
        shifted_valid[i] = valid[i + 1];
        shifted_entry[i] = entry[i + 1];
      end else begin
        shifted_valid[i] = valid[i];
        shifted_entry[i] = entry[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        write_here[i] = push && !shifted_valid[0];
      end else begin
        write_here[i] = push && !shifted_valid[i] && shifted_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      entry <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        valid[i] <= shifted_valid[i] || write_here[i];
        entry[i] <= write_here[i] ? push_data : shifted_entry[i];
      end
    end
  end

  assign head_valid = valid[0];
  assign head_data = entry[0];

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

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(push && shifted_valid[DEPTH - 1]))
    else $error("request queue overflow");

  no_empty_pop : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(pop && !valid[0]))
    else $error("pop from an empty request queue");

endmodule
