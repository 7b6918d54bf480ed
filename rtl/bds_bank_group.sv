module bds_bank_group
  import bds_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       stage_valid,
  input  logic [255:0]               stage_data,
  input  logic [7:0]                 stage_base,
  input  logic [2:0]                 stage_words,
  input  logic [1:0]                 stage_row_high,
  input  logic                       stage_last,
  output logic                       stage_done,
  output logic                       stage_done_last,

  input  logic [PORTS-1:0]           read_valid,
  input  logic [PORTS-1:0][1:0]      read_way,
  input  logic [PORTS-1:0][7:0]      read_row,
  output logic [PORTS-1:0]           read_grant,
  output logic [PORTS-1:0]           read_rsp_valid,
  output logic [PORTS-1:0][63:0]     read_rsp_data
);

  localparam int WAYS = 4;
  localparam int WRITE_AGE = 8;

  // incoming beat, rotated onto the ways
  logic [WAYS-1:0]            in_pending;
  logic [WAYS-1:0][7:0]       in_row;
  logic [WAYS-1:0][63:0]      in_data;

  always_comb begin
    for (int v = 0; v < WAYS; v++) begin
      logic [1:0] word;
      logic       carry;
      word = 2'(v) - stage_base[1:0];
      carry = 2'(v) < stage_base[1:0];
      in_pending[v] = {1'b0, word} < stage_words;
      in_row[v] = {stage_row_high, stage_base[7:2] + 6'(carry)};
      in_data[v] = stage_data[64 * word +: 64];
    end
  end

  // holding beat and staged beat
  logic                       hold_valid;
  logic [WAYS-1:0]            hold_pending;
  logic [WAYS-1:0][7:0]       hold_row;
  logic [WAYS-1:0][63:0]      hold_data;
  logic                       hold_last;

  logic                       staged_valid;
  logic [WAYS-1:0]            staged_pending;
  logic [WAYS-1:0][7:0]       staged_row;
  logic [WAYS-1:0][63:0]      staged_data;
  logic                       staged_last;
  logic [3:0]                 staged_age;

  // read request queues, one per port
  logic [PORTS-1:0]           queue_valid;
  logic [PORTS-1:0][9:0]      queue_head;
  logic [PORTS-1:0]           grant;

  for (genvar p = 0; p < PORTS; p++) begin : g_queue
    bds_shift_queue #(
      .WIDTH (10),
      .DEPTH (2)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (read_valid[p]),
      .push_data  ({read_way[p], read_row[p]}),
      .pop        (grant[p]),
      .head_valid (queue_valid[p]),
      .head_data  (queue_head[p])
    );
  end

  // per-way arbitration
  logic                       aged;
  logic [WAYS-1:0]            write_go;
  logic [WAYS-1:0]            read_go;
  logic [WAYS-1:0][1:0]       winner;
  logic [WAYS-1:0][7:0]       winner_row;
  logic [WAYS-1:0][1:0]       round_robin;

  assign aged = staged_age >= 4'(WRITE_AGE);

  always_comb begin
    grant = '0;
    for (int v = 0; v < WAYS; v++) begin
      logic [PORTS-1:0] request;
      logic             found;
      logic             write_pending;
      for (int p = 0; p < PORTS; p++) begin
        request[p] = queue_valid[p] && queue_head[p][9:8] == 2'(v);
      end
      found = 1'b0;
      winner[v] = round_robin[v];
      for (int offset = 0; offset < PORTS; offset++) begin
        logic [1:0] candidate;
        candidate = round_robin[v] + 2'(offset);
        if (!found && request[candidate]) begin
          found = 1'b1;
          winner[v] = candidate;
        end
      end
      winner_row[v] = queue_head[winner[v]][7:0];
      write_pending = staged_valid && staged_pending[v];
      write_go[v] = write_pending && (aged || request == '0);
      read_go[v] = found && !(write_pending && aged);
      if (read_go[v]) begin
        grant[winner[v]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= '0;
    end else begin
      for (int v = 0; v < WAYS; v++) begin
        if (read_go[v]) begin
          round_robin[v] <= winner[v] + 2'd1;
        end
      end
    end
  end

  // staging
  logic [WAYS-1:0]            staged_left;
  logic                       staged_free;

  assign staged_left = staged_pending & ~write_go;
  assign staged_free = !staged_valid || staged_left == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      staged_pending <= '0;
      staged_row <= '0;
      staged_data <= '0;
      staged_last <= 1'b0;
      staged_age <= '0;
      hold_valid <= 1'b0;
      hold_pending <= '0;
      hold_row <= '0;
      hold_data <= '0;
      hold_last <= 1'b0;
    end else if (staged_free && hold_valid) begin
      staged_valid <= 1'b1;
      staged_pending <= hold_pending;
      staged_row <= hold_row;
      staged_data <= hold_data;
      staged_last <= hold_last;
      staged_age <= '0;
      hold_valid <= stage_valid;
      hold_pending <= in_pending;
      hold_row <= in_row;
      hold_data <= in_data;
      hold_last <= stage_last;
    end else if (staged_free) begin
      staged_valid <= stage_valid;
      staged_pending <= in_pending;
      staged_row <= in_row;
      staged_data <= in_data;
      staged_last <= stage_last;
      staged_age <= '0;
    end else begin
      staged_pending <= staged_left;
      if (!aged) begin
        staged_age <= staged_age + 4'd1;
      end
      if (stage_valid) begin
        hold_valid <= 1'b1;
        hold_pending <= in_pending;
        hold_row <= in_row;
        hold_data <= in_data;
        hold_last <= stage_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_done <= 1'b0;
      stage_done_last <= 1'b0;
    end else begin
      stage_done <= staged_valid && staged_free;
      stage_done_last <= staged_valid && staged_free && staged_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_grant <= '0;
    end else begin
      read_grant <= grant;
    end
  end

  // macro input registers
  logic [WAYS-1:0]            memory_enable;
  logic [WAYS-1:0]            memory_write;
  logic [WAYS-1:0][7:0]       memory_address;
  logic [WAYS-1:0][63:0]      memory_write_data;
  logic [WAYS-1:0][63:0]      memory_read_data;
  logic [WAYS-1:0]            issue_read;
  logic [WAYS-1:0][1:0]       issue_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= '0;
      memory_write <= '0;
      memory_address <= '0;
      memory_write_data <= '0;
      issue_read <= '0;
      issue_port <= '0;
    end else begin
      for (int v = 0; v < WAYS; v++) begin
        memory_enable[v] <= write_go[v] || read_go[v];
        memory_write[v] <= write_go[v];
        memory_address[v] <= write_go[v] ? staged_row[v] : winner_row[v];
        memory_write_data[v] <= staged_data[v];
        issue_read[v] <= read_go[v];
        issue_port[v] <= winner[v];
      end
    end
  end

  for (genvar v = 0; v < WAYS; v++) begin : g_way
    bds_sram_256x64 u_bank (
      .clk   (clk),
      .ce    (memory_enable[v]),
      .we    (memory_write[v]),
      .addr  (memory_address[v]),
      .wdata (memory_write_data[v]),
      .rdata (memory_read_data[v])
    );
  end

  // read data is valid in the cycle after the macro read
  logic [WAYS-1:0]            data_valid;
  logic [WAYS-1:0][1:0]       data_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= '0;
      data_port <= '0;
    end else begin
      data_valid <= issue_read;
      data_port <= issue_port;
    end
  end

  // first-level read mux
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_rsp_valid <= '0;
      read_rsp_data <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        read_rsp_valid[p] <= 1'b0;
        for (int v = 0; v < WAYS; v++) begin
          if (data_valid[v] && data_port[v] == 2'(p)) begin
            read_rsp_valid[p] <= 1'b1;
            read_rsp_data[p] <= memory_read_data[v];
          end
        end
      end
    end
  end

  // a read must never reach a word that is still waiting in the staging
  logic [WAYS-1:0]            stale_read;

  always_comb begin
    for (int v = 0; v < WAYS; v++) begin
      stale_read[v] = read_go[v]
        && ((staged_valid && staged_pending[v] && staged_row[v] == winner_row[v])
        || (hold_valid && hold_pending[v] && hold_row[v] == winner_row[v]));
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

  no_stale_read : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) stale_read == '0)
    else $error("word read from a ring address that is still staged");

  no_staging_overrun : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(stage_valid && hold_valid && !staged_free))
    else $error("beat sent to a full staging");

  // round robin order, kept apart from the arbiter: each way goes to the first requesting port after
  // the port it was last granted to
  logic [WAYS-1:0][1:0] granted_last;

  always @(posedge clk) begin
    for (int v = 0; v < WAYS; v++) begin
      if (!rst_n) begin
        granted_last[v] <= 2'(PORTS - 1);
      end else if (read_go[v]) begin
        granted_last[v] <= winner[v];
      end
    end
  end

  function automatic logic [1:0] next_in_turn(input logic [PORTS-1:0] valid, input logic [PORTS-1:0][9:0] head,
                                              input int way, input logic [1:0] last);
    logic [1:0] port;
    logic       found;
    port = last;
    found = 1'b0;
    for (int offset = 1; offset <= PORTS; offset++) begin
      if (!found && valid[2'(last + offset)] && head[2'(last + offset)][9:8] == 2'(way)) begin
        found = 1'b1;
        port = 2'(last + offset);
      end
    end
    return port;
  endfunction

  for (genvar v = 0; v < WAYS; v++) begin : g_turn
    round_robin_order : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      read_go[v] |-> winner[v] == next_in_turn(queue_valid, queue_head, v, granted_last[v]))
      else $error("way %0d granted to port %0d out of round robin order", v, winner[v]);
  end

  // with that order at most one read of each other port and one aged write go ahead of a read at
  // the head of its queue, since aged writes come at least 9 cycles apart, so it waits at most 4 cycles
  for (genvar p = 0; p < PORTS; p++) begin : g_wait
    read_wait_bound : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      !(queue_valid[p] && !grant[p] && $past(queue_valid[p] && !grant[p], 1) && $past(queue_valid[p] && !grant[p], 2)
        && $past(queue_valid[p] && !grant[p], 3) && $past(queue_valid[p] && !grant[p], 4)))
      else $error("read of port %0d waited more than 4 cycles for its way", p);
  end

endmodule
