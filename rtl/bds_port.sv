module bds_port
  import bds_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      port_clk,
  input  logic                      port_rst_n,
  input  logic [1:0]                port_id,
  input  logic                      scan_en,
  input  logic                      scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                scan_out,

  input  logic                      cfg_port_enable,
  input  logic                      slot_go,
  input  logic                      next_valid,
  input  logic                      next_enable,
  input  logic [3:0]                next_dest,
  input  logic [9:0]                next_budget,

  output logic                      voq_req_valid,
  output logic [3:0]                voq_req_dest,
  input  logic                      voq_rsp_valid,
  input  logic [6:0]                voq_rsp_head,
  input  logic [6:0]                voq_rsp_tail,
  input  logic [10:0]               voq_rsp_carry,
  input  logic [15:0]               voq_rsp_seq,

  output logic                      desc_req_valid,
  output logic                      desc_req_refill,
  output logic [3:0]                desc_req_dest,
  output logic [5:0]                desc_req_index,
  input  logic                      desc_rsp_valid,
  input  logic [31:0]               desc_rsp_data,

  output logic                      word_req_valid,
  output logic [3:0]                word_req_dest,
  output logic [7:0]                word_req_offset,
  input  logic                      word_rsp_valid,
  input  logic [63:0]               word_rsp_data,

  output logic                      commit_valid,
  output logic                      commit_enable,
  output logic                      commit_null,
  output logic [3:0]                commit_dest,
  output logic [6:0]                commit_head,
  output logic [10:0]               commit_carry,
  output logic [8:0]                commit_words,
  output logic [6:0]                commit_descs,
  output logic                      event_burst,
  output logic                      event_skip,
  output logic                      event_short,

  output logic [LANE_WORD_BITS-1:0] lane_word
);

  // chains are stitched in layout
  assign scan_out = '0;

  // resets
  logic core_reset_n;
  logic port_reset_n;
  logic fifo_wr_reset_n;
  logic fifo_rd_reset_n;
  logic port_up;
  logic fifo_reset_in_n;

  assign fifo_reset_in_n = core_rst_n & port_rst_n;

  bds_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_reset_n)
  );

  bds_reset_sync u_fifo_wr_reset (
    .clk        (core_clk),
    .rst_n      (fifo_reset_in_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (fifo_wr_reset_n)
  );

  bds_reset_sync u_fifo_rd_reset (
    .clk        (port_clk),
    .rst_n      (fifo_reset_in_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (fifo_rd_reset_n)
  );

  bds_reset_sync u_port_reset (
    .clk        (port_clk),
    .rst_n      (port_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (port_reset_n)
  );

  // port reset state as seen by the core side
  bds_sync #(
    .WIDTH (1)
  ) u_port_up_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (port_reset_n),
    .q     (port_up)
  );

  // input registers
  logic [1:0]  port_id_q;
  logic        cfg_port_enable_q;
  logic        slot_go_q;
  logic        next_valid_q;
  logic        next_enable_q;
  logic [3:0]  next_dest_q;
  logic [9:0]  next_budget_q;
  logic        voq_rsp_valid_q;
  logic [6:0]  voq_rsp_head_q;
  logic [6:0]  voq_rsp_tail_q;
  logic [10:0] voq_rsp_carry_q;
  logic [15:0] voq_rsp_seq_q;
  logic        desc_rsp_valid_q;
  logic [31:0] desc_rsp_data_q;
  logic        word_rsp_valid_q;
  logic [63:0] word_rsp_data_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      port_id_q <= '0;
      cfg_port_enable_q <= 1'b0;
      slot_go_q <= 1'b0;
      next_valid_q <= 1'b0;
      next_enable_q <= 1'b0;
      next_dest_q <= '0;
      next_budget_q <= '0;
      voq_rsp_valid_q <= 1'b0;
      voq_rsp_head_q <= '0;
      voq_rsp_tail_q <= '0;
      voq_rsp_carry_q <= '0;
      voq_rsp_seq_q <= '0;
      desc_rsp_valid_q <= 1'b0;
      word_rsp_valid_q <= 1'b0;
    end else begin
      port_id_q <= port_id;
      cfg_port_enable_q <= cfg_port_enable;
      slot_go_q <= slot_go;
      next_valid_q <= next_valid;
      next_enable_q <= next_enable;
      next_dest_q <= next_dest;
      next_budget_q <= next_budget;
      voq_rsp_valid_q <= voq_rsp_valid;
      voq_rsp_head_q <= voq_rsp_head;
      voq_rsp_tail_q <= voq_rsp_tail;
      voq_rsp_carry_q <= voq_rsp_carry;
      voq_rsp_seq_q <= voq_rsp_seq;
      desc_rsp_valid_q <= desc_rsp_valid;
      word_rsp_valid_q <= word_rsp_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    desc_rsp_data_q <= desc_rsp_data;
    word_rsp_data_q <= word_rsp_data;
  end

  // prefetch
  logic        cmd_valid;
  logic        cmd_enable;
  logic [3:0]  cmd_dest;
  logic        cmd_short;
  logic        cmd_consume;
  logic        cmd_restart;
  logic [2:0]  phase;
  logic [3:0]  ctx_dest;
  logic [6:0]  ctx_head;
  logic [6:0]  ctx_tail;
  logic [10:0] ctx_carry;
  logic [15:0] ctx_seq;
  logic [10:0] ctx_capacity;
  logic        ctx_go;
  logic        ctx_abort;
  logic        ctx_commit;
  logic        fetch_stop;
  logic        desc_valid;
  logic [7:0]  desc_head_offset;
  logic [10:0] desc_head_bytes;
  logic        desc_pop;

  bds_prefetch u_prefetch (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .next_valid      (next_valid_q),
    .next_enable     (next_enable_q),
    .next_dest       (next_dest_q),
    .next_budget     (next_budget_q),
    .voq_req_valid   (voq_req_valid),
    .voq_req_dest    (voq_req_dest),
    .voq_rsp_valid   (voq_rsp_valid_q),
    .voq_rsp_head    (voq_rsp_head_q),
    .voq_rsp_tail    (voq_rsp_tail_q),
    .voq_rsp_carry   (voq_rsp_carry_q),
    .voq_rsp_seq     (voq_rsp_seq_q),
    .desc_req_valid  (desc_req_valid),
    .desc_req_refill (desc_req_refill),
    .desc_req_dest   (desc_req_dest),
    .desc_req_index  (desc_req_index),
    .desc_rsp_valid  (desc_rsp_valid_q),
    .desc_rsp_data   (desc_rsp_data_q),
    .cmd_valid       (cmd_valid),
    .cmd_enable      (cmd_enable),
    .cmd_dest        (cmd_dest),
    .cmd_short       (cmd_short),
    .cmd_consume     (cmd_consume),
    .cmd_restart     (cmd_restart),
    .phase           (phase),
    .ctx_dest        (ctx_dest),
    .ctx_head        (ctx_head),
    .ctx_tail        (ctx_tail),
    .ctx_carry       (ctx_carry),
    .ctx_seq         (ctx_seq),
    .ctx_capacity    (ctx_capacity),
    .ctx_go          (ctx_go),
    .ctx_abort       (ctx_abort),
    .ctx_commit      (ctx_commit),
    .fetch_stop      (fetch_stop),
    .desc_valid      (desc_valid),
    .desc_head_offset     (desc_head_offset),
    .desc_head_bytes      (desc_head_bytes),
    .desc_pop        (desc_pop)
  );

  // payload word buffer
  logic        alloc;
  logic [3:0]  alloc_bytes;
  logic [2:0]  alloc_shift;
  logic        alloc_end;
  logic        buffer_space;
  logic        buffer_empty;
  logic        buffer_drop;
  logic        head_valid;
  logic [63:0] head_data;
  logic [3:0]  head_bytes;
  logic [2:0]  head_shift;
  logic        head_end;
  logic        head_pop;

  bds_word_buffer u_words (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .alloc       (alloc),
    .alloc_bytes (alloc_bytes),
    .alloc_shift (alloc_shift),
    .alloc_end   (alloc_end),
    .fill        (word_rsp_valid_q),
    .fill_data   (word_rsp_data_q),
    .pop         (head_pop),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_bytes  (head_bytes),
    .head_shift  (head_shift),
    .head_end    (head_end),
    .drop        (buffer_drop),
    .space       (buffer_space),
    .empty       (buffer_empty)
  );

  // drain
  logic        header_valid;
  logic [63:0] header_word;
  logic        header_take;
  logic        packer_done;
  logic        packer_abort;
  logic        fifo_publish;
  logic        fifo_rewind;
  logic        fifo_settled;
  logic        fifo_drained;
  logic        fifo_hold;
  logic        fifo_write;
  logic        fifo_first;
  logic [LANE_WORD_BITS-1:0] fifo_data;
  logic        fifo_ready;

  bds_drain u_drain (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .port_id         (port_id_q),
    .port_enable     (cfg_port_enable_q),
    .port_up         (port_up),
    .slot_go         (slot_go_q),
    .next_valid      (next_valid_q),
    .cmd_valid       (cmd_valid),
    .cmd_enable      (cmd_enable),
    .cmd_dest        (cmd_dest),
    .cmd_short       (cmd_short),
    .cmd_consume     (cmd_consume),
    .cmd_restart     (cmd_restart),
    .phase           (phase),
    .ctx_dest        (ctx_dest),
    .ctx_head        (ctx_head),
    .ctx_tail        (ctx_tail),
    .ctx_carry       (ctx_carry),
    .ctx_seq         (ctx_seq),
    .ctx_capacity    (ctx_capacity),
    .ctx_go          (ctx_go),
    .ctx_abort       (ctx_abort),
    .ctx_commit      (ctx_commit),
    .fetch_stop      (fetch_stop),
    .desc_valid      (desc_valid),
    .desc_head_offset     (desc_head_offset),
    .desc_head_bytes      (desc_head_bytes),
    .desc_pop        (desc_pop),
    .word_req_valid  (word_req_valid),
    .word_req_dest   (word_req_dest),
    .word_req_offset (word_req_offset),
    .alloc           (alloc),
    .alloc_bytes     (alloc_bytes),
    .alloc_shift     (alloc_shift),
    .alloc_end       (alloc_end),
    .buffer_space    (buffer_space),
    .buffer_empty    (buffer_empty),
    .buffer_pop      (head_pop),
    .buffer_drop     (buffer_drop),
    .header_valid    (header_valid),
    .header_word     (header_word),
    .header_take     (header_take),
    .header_pending  (fifo_first),
    .packer_done     (packer_done),
    .packer_abort    (packer_abort),
    .fifo_publish    (fifo_publish),
    .fifo_rewind     (fifo_rewind),
    .fifo_settled    (fifo_settled),
    .fifo_drained    (fifo_drained),
    .fifo_hold       (fifo_hold),
    .commit_valid    (commit_valid),
    .commit_enable   (commit_enable),
    .commit_null     (commit_null),
    .commit_dest     (commit_dest),
    .commit_head     (commit_head),
    .commit_carry    (commit_carry),
    .commit_words    (commit_words),
    .commit_descs    (commit_descs),
    .event_burst     (event_burst),
    .event_skip      (event_skip),
    .event_short     (event_short)
  );

  // packer
  bds_packer u_packer (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .abort        (packer_abort),
    .header_valid (header_valid),
    .header_word  (header_word),
    .header_take  (header_take),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_bytes   (head_bytes),
    .head_shift   (head_shift),
    .head_end     (head_end),
    .head_pop     (head_pop),
    .fifo_write   (fifo_write),
    .fifo_first   (fifo_first),
    .fifo_data    (fifo_data),
    .fifo_ready   (fifo_ready),
    .done         (packer_done)
  );

  // clock crossing and lane stage
  logic                      lane_empty;
  logic                      lane_read;
  logic [LANE_WORD_BITS-1:0] lane_data;

  bds_async_fifo u_fifo (
    .sync_rst_n  (fifo_reset_in_n),
    .wr_clk      (core_clk),
    .wr_rst_n    (fifo_wr_reset_n),
    .test_enable (scan_en),
    .wr_en       (fifo_write),
    .wr_first    (fifo_first),
    .wr_data     (fifo_data),
    .wr_ready    (fifo_ready),
    .rewind      (fifo_rewind),
    .publish     (fifo_publish),
    .settled     (fifo_settled),
    .drained     (fifo_drained),
    .hold        (fifo_hold),
    .rd_clk      (port_clk),
    .rd_rst_n    (fifo_rd_reset_n),
    .rd_en       (lane_read),
    .rd_empty    (lane_empty),
    .rd_data     (lane_data)
  );

  bds_lane_tx u_lane (
    .clk        (port_clk),
    .rst_n      (port_reset_n),
    .fifo_empty (lane_empty),
    .fifo_data  (lane_data),
    .fifo_read  (lane_read),
    .lane_word  (lane_word)
  );

endmodule
