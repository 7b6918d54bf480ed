module bds_prefetch
  import bds_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        next_valid,
  input  logic        next_enable,
  input  logic [3:0]  next_dest,
  input  logic [9:0]  next_budget,

  output logic        voq_req_valid,
  output logic [3:0]  voq_req_dest,
  input  logic        voq_rsp_valid,
  input  logic [6:0]  voq_rsp_head,
  input  logic [6:0]  voq_rsp_tail,
  input  logic [10:0] voq_rsp_carry,
  input  logic [15:0] voq_rsp_seq,

  output logic        desc_req_valid,
  output logic        desc_req_refill,
  output logic [3:0]  desc_req_dest,
  output logic [5:0]  desc_req_index,
  input  logic        desc_rsp_valid,
  input  logic [31:0] desc_rsp_data,

  // command waiting for its prefetch
  output logic        cmd_valid,
  output logic        cmd_enable,
  output logic [3:0]  cmd_dest,
  output logic        cmd_short,
  input  logic        cmd_consume,
  input  logic        cmd_restart,

  // burst context
  output logic [2:0]  phase,
  output logic [3:0]  ctx_dest,
  output logic [6:0]  ctx_head,
  output logic [6:0]  ctx_tail,
  output logic [10:0] ctx_carry,
  output logic [15:0] ctx_seq,
  output logic [10:0] ctx_capacity,
  input  logic        ctx_go,
  input  logic        ctx_abort,
  input  logic        ctx_commit,
  input  logic        fetch_stop,

  output logic        desc_valid,
  output logic [7:0]  desc_head_offset,
  output logic [10:0] desc_head_bytes,
  input  logic        desc_pop
);

  localparam logic [2:0] PH_IDLE = 3'd0;
  localparam logic [2:0] PH_QUERY = 3'd1;
  localparam logic [2:0] PH_FILL = 3'd2;
  localparam logic [2:0] PH_EMPTY = 3'd3;
  localparam logic [2:0] PH_LIVE = 3'd4;
  localparam int QW = $clog2(PREFETCH_DEPTH) + 1;
  localparam int CW = $clog2(DESC_CREDITS) + 1;

  logic [10:0]   cmd_capacity;
  logic          voq_pending;
  logic          voq_discard;
  logic          start;
  logic          flush;
  logic [6:0]    fetch_index;
  logic [CW-1:0] outstanding;
  logic [CW-1:0] outstanding_next;
  logic [CW-1:0] discard;
  logic          request;
  logic          response_keep;
  logic [QW-1:0] queue_count;
  logic [QW:0]   reserved;

  // next-slot command
  assign start = (phase == PH_IDLE) && cmd_valid && cmd_enable && !cmd_short &&
                 !voq_pending && !cmd_consume && !next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_enable <= 1'b0;
      cmd_dest <= '0;
      cmd_short <= 1'b0;
      cmd_capacity <= '0;
    end else begin
      if (next_valid) begin
        cmd_valid <= 1'b1;
        cmd_enable <= next_enable;
        cmd_dest <= next_dest;
        cmd_short <= $signed(next_budget) < $signed(10'(MIN_BUDGET_WORDS));
        cmd_capacity <= (next_budget[9:8] == 2'b00) ? {next_budget[7:0] - 8'd2, 3'd0} : 11'h7F8;
      end else if (cmd_restart) begin
        cmd_valid <= 1'b1;
      end else if (cmd_consume || start) begin
        cmd_valid <= 1'b0;
      end
    end
  end

  // context and vOQ query
  assign flush = ctx_abort || ctx_commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PH_IDLE;
      voq_req_valid <= 1'b0;
      voq_req_dest <= '0;
      voq_pending <= 1'b0;
      voq_discard <= 1'b0;
      ctx_dest <= '0;
      ctx_capacity <= '0;
      ctx_head <= '0;
      ctx_tail <= '0;
      ctx_carry <= '0;
      ctx_seq <= '0;
    end else begin
      voq_req_valid <= start;

      if (start) begin
        phase <= PH_QUERY;
        voq_req_dest <= cmd_dest;
        voq_pending <= 1'b1;
        ctx_dest <= cmd_dest;
        ctx_capacity <= cmd_capacity;
      end else if (flush) begin
        phase <= PH_IDLE;
        if (voq_pending && !voq_rsp_valid) begin
          voq_discard <= 1'b1;
        end
      end else if (ctx_go && (phase == PH_FILL)) begin
        phase <= PH_LIVE;
      end else if (voq_rsp_valid && !voq_discard && (phase == PH_QUERY)) begin
        phase <= (voq_rsp_head == voq_rsp_tail) ? PH_EMPTY : PH_FILL;
      end

      if (voq_rsp_valid) begin
        voq_pending <= 1'b0;
        voq_discard <= 1'b0;
        if (!voq_discard && !flush) begin
          ctx_head <= voq_rsp_head;
          ctx_tail <= voq_rsp_tail;
          ctx_carry <= voq_rsp_carry;
          ctx_seq <= voq_rsp_seq;
        end
      end
    end
  end

  // descriptor reads from the head up to the latched tail, within the queue
  // and the request credits; responses to a flushed burst are discarded
  assign reserved = {1'b0, queue_count} + QW'(outstanding);
  assign request = ((phase == PH_FILL) || (phase == PH_LIVE)) && !flush && !fetch_stop &&
                   (fetch_index != ctx_tail) &&
                   (reserved < (QW+1)'(PREFETCH_DEPTH)) &&
                   (outstanding < CW'(DESC_CREDITS));
  assign response_keep = desc_rsp_valid && (discard == '0) && !flush;
  assign outstanding_next = outstanding + CW'(request) - CW'(desc_rsp_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_req_valid <= 1'b0;
      desc_req_refill <= 1'b0;
      desc_req_dest <= '0;
      desc_req_index <= '0;
      fetch_index <= '0;
      outstanding <= '0;
      discard <= '0;
    end else begin
      desc_req_valid <= request;
      if (request) begin
        desc_req_refill <= (phase == PH_LIVE);
        desc_req_dest <= ctx_dest;
        desc_req_index <= fetch_index[5:0];
      end

      if (voq_rsp_valid && (phase == PH_QUERY) && !voq_discard) begin
        fetch_index <= voq_rsp_head;
      end else if (request) begin
        fetch_index <= fetch_index + 7'd1;
      end

      outstanding <= outstanding_next;
      if (flush) begin
        discard <= outstanding_next;
      end else if (desc_rsp_valid && (discard != '0)) begin
        discard <= discard - 1'b1;
      end
    end
  end

  bds_desc_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .push        (response_keep),
    .push_offset (bds_pkg::desc_offset(desc_rsp_data)),
    .push_bytes  (bds_pkg::desc_bytes(desc_rsp_data)),
    .pop         (desc_pop),
    .head_valid  (desc_valid),
    .head_offset (desc_head_offset),
    .head_bytes  (desc_head_bytes),
    .count       (queue_count)
  );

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
      assert (outstanding <= CW'(DESC_CREDITS)) else $error("descriptor credits exceeded");
      assert (!(desc_rsp_valid && (outstanding == '0))) else $error("descriptor response without a request");
      assert (!(voq_rsp_valid && !voq_pending)) else $error("vOQ response without a query");
      assert (!(ctx_go && (phase != PH_FILL))) else $error("slot start without a filled context");
    end
  end

endmodule
