module kamakura_bds
  import bds_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  output logic         cfg_clk_out,
  input  logic         port_clk0,
  input  logic         port_clk1,
  input  logic         port_clk2,
  input  logic         port_clk3,
  input  logic [3:0]   port_rst_n,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [3:0]   s_axis_tdest,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic         s_axis_credit_valid,
  output logic [3:0]   s_axis_credit_dest,
  output logic [8:0]   s_axis_credit_words,
  output logic [6:0]   s_axis_credit_descs,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  input  logic         slot_start,
  output logic [15:0]  port0_lane0_data,
  output logic         port0_lane0_marker,
  output logic         port0_lane0_clk,
  output logic [15:0]  port0_lane1_data,
  output logic         port0_lane1_marker,
  output logic         port0_lane1_clk,
  output logic [15:0]  port0_lane2_data,
  output logic         port0_lane2_marker,
  output logic         port0_lane2_clk,
  output logic [15:0]  port0_lane3_data,
  output logic         port0_lane3_marker,
  output logic         port0_lane3_clk,
  output logic [15:0]  port1_lane0_data,
  output logic         port1_lane0_marker,
  output logic         port1_lane0_clk,
  output logic [15:0]  port1_lane1_data,
  output logic         port1_lane1_marker,
  output logic         port1_lane1_clk,
  output logic [15:0]  port1_lane2_data,
  output logic         port1_lane2_marker,
  output logic         port1_lane2_clk,
  output logic [15:0]  port1_lane3_data,
  output logic         port1_lane3_marker,
  output logic         port1_lane3_clk,
  output logic [15:0]  port2_lane0_data,
  output logic         port2_lane0_marker,
  output logic         port2_lane0_clk,
  output logic [15:0]  port2_lane1_data,
  output logic         port2_lane1_marker,
  output logic         port2_lane1_clk,
  output logic [15:0]  port2_lane2_data,
  output logic         port2_lane2_marker,
  output logic         port2_lane2_clk,
  output logic [15:0]  port2_lane3_data,
  output logic         port2_lane3_marker,
  output logic         port2_lane3_clk,
  output logic [15:0]  port3_lane0_data,
  output logic         port3_lane0_marker,
  output logic         port3_lane0_clk,
  output logic [15:0]  port3_lane1_data,
  output logic         port3_lane1_marker,
  output logic         port3_lane1_clk,
  output logic [15:0]  port3_lane2_data,
  output logic         port3_lane2_marker,
  output logic         port3_lane2_clk,
  output logic [15:0]  port3_lane3_data,
  output logic         port3_lane3_marker,
  output logic         port3_lane3_clk,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic                                 cfg_clk;
  logic                                 divider_rst_n;
  logic                                 cfg_phase;
  logic                                 core_ready;
  logic                                 core_rst_sync_n;
  logic                                 cfg_rst_sync_n;
  logic [PORTS-1:0]                     port_clk;
  logic [PORTS-1:0]                     lane_rst_n;

  // slot commands
  logic [PORTS-1:0]                     port_enable;
  logic [PORTS-1:0]                     slot_go;
  logic [PORTS-1:0]                     next_valid;
  logic [PORTS-1:0]                     next_enable;
  logic [PORTS-1:0][3:0]                next_dest;
  logic [PORTS-1:0][9:0]                next_budget;
  logic                                 slot_valid;
  logic [PORTS-1:0]                     slot_enable;
  logic [PORTS-1:0][3:0]                slot_dest;
  logic [5:0]                           slot_index;

  // voq queries and commits
  logic [PORTS-1:0]                     voq_req_valid;
  logic [PORTS-1:0][3:0]                voq_req_dest;
  logic [PORTS-1:0]                     voq_rsp_valid;
  logic [PORTS-1:0][6:0]                voq_rsp_head;
  logic [PORTS-1:0][6:0]                voq_rsp_tail;
  logic [PORTS-1:0][10:0]               voq_rsp_carry;
  logic [PORTS-1:0][15:0]               voq_rsp_seq;
  logic [PORTS-1:0]                     commit_valid;
  logic [PORTS-1:0]                     commit_enable;
  logic [PORTS-1:0]                     commit_null;
  logic [PORTS-1:0][3:0]                commit_dest;
  logic [PORTS-1:0][6:0]                commit_head;
  logic [PORTS-1:0][10:0]               commit_carry;
  logic [PORTS-1:0][8:0]                commit_words;
  logic [PORTS-1:0][6:0]                commit_descs;
  logic [PORTS-1:0]                     word_fence_done;
  logic                                 append_valid;
  logic [3:0]                           append_dest;
  logic                                 release_valid;
  logic [3:0]                           release_dest;
  logic [8:0]                           release_words;
  logic [6:0]                           release_descs;

  // descriptor and word reads
  logic [PORTS-1:0]                     desc_req_valid;
  logic [PORTS-1:0]                     desc_req_refill;
  logic [PORTS-1:0][3:0]                desc_req_dest;
  logic [PORTS-1:0][5:0]                desc_req_index;
  logic [PORTS-1:0]                     desc_rsp_valid;
  logic [PORTS-1:0][31:0]               desc_rsp_data;
  logic [PORTS-1:0]                     word_req_valid;
  logic [PORTS-1:0][3:0]                word_req_dest;
  logic [PORTS-1:0][7:0]                word_req_offset;
  logic [PORTS-1:0]                     word_rsp_valid;
  logic [PORTS-1:0][63:0]               word_rsp_data;

  // stream writes and bank reads
  logic [3:0]                           stage_valid;
  logic [255:0]                         stage_data;
  logic [7:0]                           stage_base;
  logic [2:0]                           stage_words;
  logic [1:0]                           stage_row_high;
  logic                                 stage_last;
  logic [3:0]                           stage_done;
  logic [3:0]                           stage_done_last;
  logic                                 desc_write_valid;
  logic [3:0]                           desc_write_dest;
  logic [5:0]                           desc_write_index;
  logic [31:0]                          desc_write_data;
  logic                                 desc_write_done;
  logic [3:0][PORTS-1:0]                bank_read_valid;
  logic [PORTS-1:0][1:0]                bank_read_way;
  logic [PORTS-1:0][7:0]                bank_read_row;
  logic [3:0][PORTS-1:0]                bank_read_grant;
  logic [3:0][PORTS-1:0]                bank_rsp_valid;
  logic [3:0][PORTS-1:0][63:0]          bank_rsp_data;

  // configuration, events and lanes
  logic                                 cfg_run;
  logic [PORTS-1:0]                     cfg_port_enable;
  logic [7:0]                           cfg_guard;
  logic [6:0]                           cfg_window;
  logic                                 sched_req;
  logic                                 sched_write;
  logic [5:0]                           sched_addr;
  logic [27:0]                          sched_wdata;
  logic                                 sched_ack;
  logic [27:0]                          sched_rdata;
  logic                                 event_conflict;
  logic                                 event_drop;
  logic [PORTS-1:0]                     event_burst;
  logic [PORTS-1:0]                     event_skip;
  logic [PORTS-1:0]                     event_short;
  logic [PORTS-1:0][LANE_WORD_BITS-1:0] lane_word;

  assign port_clk = {port_clk3, port_clk2, port_clk1, port_clk0};

  // chains are stitched in layout
  assign scan_out = '0;

  // clocks and resets
  bds_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_rst_sync_n)
  );

  bds_clk_div u_clk_div (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_mode     (scan_mode),
    .cfg_clk       (cfg_clk),
    .cfg_clk_out   (cfg_clk_out),
    .divider_rst_n (divider_rst_n),
    .cfg_phase     (cfg_phase),
    .core_ready    (core_ready)
  );

  bds_reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (cfg_rst_sync_n)
  );

  bds_reset_sync u_lane_reset0 (
    .clk        (port_clk[0]),
    .rst_n      (port_rst_n[0]),
    .scan_mode  (scan_mode),
    .sync_rst_n (lane_rst_n[0])
  );

  bds_reset_sync u_lane_reset1 (
    .clk        (port_clk[1]),
    .rst_n      (port_rst_n[1]),
    .scan_mode  (scan_mode),
    .sync_rst_n (lane_rst_n[1])
  );

  bds_reset_sync u_lane_reset2 (
    .clk        (port_clk[2]),
    .rst_n      (port_rst_n[2]),
    .scan_mode  (scan_mode),
    .sync_rst_n (lane_rst_n[2])
  );

  bds_reset_sync u_lane_reset3 (
    .clk        (port_clk[3]),
    .rst_n      (port_rst_n[3]),
    .scan_mode  (scan_mode),
    .sync_rst_n (lane_rst_n[3])
  );

  // registers
  bds_regs u_regs (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_sync_n),
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .divider_rst_n   (divider_rst_n),
    .cfg_phase       (cfg_phase),
    .core_ready      (core_ready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .cfg_run         (cfg_run),
    .cfg_port_enable (cfg_port_enable),
    .cfg_guard       (cfg_guard),
    .cfg_window      (cfg_window),
    .sched_req       (sched_req),
    .sched_write     (sched_write),
    .sched_addr      (sched_addr),
    .sched_wdata     (sched_wdata),
    .sched_ack       (sched_ack),
    .sched_rdata     (sched_rdata),
    .event_conflict  (event_conflict),
    .event_drop      (event_drop),
    .event_short     (event_short),
    .event_skip      (event_skip),
    .event_burst     (event_burst),
    .slot_index      (slot_index)
  );

  // slot sequencer and voq state
  bds_slot_seq u_slot_seq (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .divider_rst_n   (divider_rst_n),
    .cfg_phase       (cfg_phase),
    .slot_start      (slot_start),
    .cfg_run         (cfg_run),
    .cfg_port_enable (cfg_port_enable),
    .cfg_guard       (cfg_guard),
    .cfg_window      (cfg_window),
    .sched_req       (sched_req),
    .sched_write     (sched_write),
    .sched_addr      (sched_addr),
    .sched_wdata     (sched_wdata),
    .sched_ack       (sched_ack),
    .sched_rdata     (sched_rdata),
    .port_enable     (port_enable),
    .slot_go         (slot_go),
    .next_valid      (next_valid),
    .next_enable     (next_enable),
    .next_dest       (next_dest),
    .next_budget     (next_budget),
    .slot_valid      (slot_valid),
    .slot_enable     (slot_enable),
    .slot_dest       (slot_dest),
    .slot_index      (slot_index),
    .event_conflict  (event_conflict)
  );

  bds_voq_table u_voq_table (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .slot_valid      (slot_valid),
    .slot_enable     (slot_enable),
    .slot_dest       (slot_dest),
    .voq_req_valid   (voq_req_valid),
    .voq_req_dest    (voq_req_dest),
    .voq_rsp_valid   (voq_rsp_valid),
    .voq_rsp_head    (voq_rsp_head),
    .voq_rsp_tail    (voq_rsp_tail),
    .voq_rsp_carry   (voq_rsp_carry),
    .voq_rsp_seq     (voq_rsp_seq),
    .commit_valid    (commit_valid),
    .commit_enable   (commit_enable),
    .commit_null     (commit_null),
    .commit_dest     (commit_dest),
    .commit_head     (commit_head),
    .commit_carry    (commit_carry),
    .commit_words    (commit_words),
    .commit_descs    (commit_descs),
    .word_fence_done (word_fence_done),
    .append_valid    (append_valid),
    .append_dest     (append_dest),
    .release_valid   (release_valid),
    .release_dest    (release_dest),
    .release_words   (release_words),
    .release_descs   (release_descs)
  );

  // stream, packet buffer and descriptors
  bds_stream_in u_stream_in (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tkeep        (s_axis_tkeep),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tdest        (s_axis_tdest),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .s_axis_credit_valid (s_axis_credit_valid),
    .s_axis_credit_dest  (s_axis_credit_dest),
    .s_axis_credit_words (s_axis_credit_words),
    .s_axis_credit_descs (s_axis_credit_descs),
    .stage_valid         (stage_valid),
    .stage_data          (stage_data),
    .stage_base          (stage_base),
    .stage_words         (stage_words),
    .stage_row_high      (stage_row_high),
    .stage_last          (stage_last),
    .stage_done          (stage_done),
    .stage_done_last     (stage_done_last),
    .desc_write_valid    (desc_write_valid),
    .desc_write_dest     (desc_write_dest),
    .desc_write_index    (desc_write_index),
    .desc_write_data     (desc_write_data),
    .desc_write_done     (desc_write_done),
    .append_valid        (append_valid),
    .append_dest         (append_dest),
    .release_valid       (release_valid),
    .release_dest        (release_dest),
    .release_words       (release_words),
    .release_descs       (release_descs),
    .event_drop          (event_drop)
  );

  bds_bank_group u_bank_group0 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .stage_valid     (stage_valid[0]),
    .stage_data      (stage_data),
    .stage_base      (stage_base),
    .stage_words     (stage_words),
    .stage_row_high  (stage_row_high),
    .stage_last      (stage_last),
    .stage_done      (stage_done[0]),
    .stage_done_last (stage_done_last[0]),
    .read_valid      (bank_read_valid[0]),
    .read_way        (bank_read_way),
    .read_row        (bank_read_row),
    .read_grant      (bank_read_grant[0]),
    .read_rsp_valid  (bank_rsp_valid[0]),
    .read_rsp_data   (bank_rsp_data[0])
  );

  bds_bank_group u_bank_group1 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .stage_valid     (stage_valid[1]),
    .stage_data      (stage_data),
    .stage_base      (stage_base),
    .stage_words     (stage_words),
    .stage_row_high  (stage_row_high),
    .stage_last      (stage_last),
    .stage_done      (stage_done[1]),
    .stage_done_last (stage_done_last[1]),
    .read_valid      (bank_read_valid[1]),
    .read_way        (bank_read_way),
    .read_row        (bank_read_row),
    .read_grant      (bank_read_grant[1]),
    .read_rsp_valid  (bank_rsp_valid[1]),
    .read_rsp_data   (bank_rsp_data[1])
  );

  bds_bank_group u_bank_group2 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .stage_valid     (stage_valid[2]),
    .stage_data      (stage_data),
    .stage_base      (stage_base),
    .stage_words     (stage_words),
    .stage_row_high  (stage_row_high),
    .stage_last      (stage_last),
    .stage_done      (stage_done[2]),
    .stage_done_last (stage_done_last[2]),
    .read_valid      (bank_read_valid[2]),
    .read_way        (bank_read_way),
    .read_row        (bank_read_row),
    .read_grant      (bank_read_grant[2]),
    .read_rsp_valid  (bank_rsp_valid[2]),
    .read_rsp_data   (bank_rsp_data[2])
  );

  bds_bank_group u_bank_group3 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .stage_valid     (stage_valid[3]),
    .stage_data      (stage_data),
    .stage_base      (stage_base),
    .stage_words     (stage_words),
    .stage_row_high  (stage_row_high),
    .stage_last      (stage_last),
    .stage_done      (stage_done[3]),
    .stage_done_last (stage_done_last[3]),
    .read_valid      (bank_read_valid[3]),
    .read_way        (bank_read_way),
    .read_row        (bank_read_row),
    .read_grant      (bank_read_grant[3]),
    .read_rsp_valid  (bank_rsp_valid[3]),
    .read_rsp_data   (bank_rsp_data[3])
  );

  bds_read_xbar u_read_xbar (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .word_req_valid     (word_req_valid),
    .word_req_dest      (word_req_dest),
    .word_req_offset    (word_req_offset),
    .word_rsp_valid     (word_rsp_valid),
    .word_rsp_data      (word_rsp_data),
    .word_fence         (commit_valid),
    .word_fence_done    (word_fence_done),
    .bank_read_valid    (bank_read_valid),
    .bank_read_way      (bank_read_way),
    .bank_read_row      (bank_read_row),
    .bank_read_grant    (bank_read_grant),
    .bank_rsp_valid     (bank_rsp_valid),
    .bank_rsp_data      (bank_rsp_data)
  );

  bds_desc_store u_desc_store (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .desc_req_valid   (desc_req_valid),
    .desc_req_refill  (desc_req_refill),
    .desc_req_dest    (desc_req_dest),
    .desc_req_index   (desc_req_index),
    .desc_rsp_valid   (desc_rsp_valid),
    .desc_rsp_data    (desc_rsp_data),
    .desc_write_valid (desc_write_valid),
    .desc_write_dest  (desc_write_dest),
    .desc_write_index (desc_write_index),
    .desc_write_data  (desc_write_data),
    .desc_write_done  (desc_write_done)
  );

  // port partitions
  bds_port u_port0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .port_clk        (port_clk0),
    .port_rst_n      (port_rst_n[0]),
    .port_id         (2'd0),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (),
    .cfg_port_enable (port_enable[0]),
    .slot_go         (slot_go[0]),
    .next_valid      (next_valid[0]),
    .next_enable     (next_enable[0]),
    .next_dest       (next_dest[0]),
    .next_budget     (next_budget[0]),
    .voq_req_valid   (voq_req_valid[0]),
    .voq_req_dest    (voq_req_dest[0]),
    .voq_rsp_valid   (voq_rsp_valid[0]),
    .voq_rsp_head    (voq_rsp_head[0]),
    .voq_rsp_tail    (voq_rsp_tail[0]),
    .voq_rsp_carry   (voq_rsp_carry[0]),
    .voq_rsp_seq     (voq_rsp_seq[0]),
    .desc_req_valid  (desc_req_valid[0]),
    .desc_req_refill (desc_req_refill[0]),
    .desc_req_dest   (desc_req_dest[0]),
    .desc_req_index  (desc_req_index[0]),
    .desc_rsp_valid  (desc_rsp_valid[0]),
    .desc_rsp_data   (desc_rsp_data[0]),
    .word_req_valid  (word_req_valid[0]),
    .word_req_dest   (word_req_dest[0]),
    .word_req_offset (word_req_offset[0]),
    .word_rsp_valid  (word_rsp_valid[0]),
    .word_rsp_data   (word_rsp_data[0]),
    .commit_valid    (commit_valid[0]),
    .commit_enable   (commit_enable[0]),
    .commit_null     (commit_null[0]),
    .commit_dest     (commit_dest[0]),
    .commit_head     (commit_head[0]),
    .commit_carry    (commit_carry[0]),
    .commit_words    (commit_words[0]),
    .commit_descs    (commit_descs[0]),
    .event_burst     (event_burst[0]),
    .event_skip      (event_skip[0]),
    .event_short     (event_short[0]),
    .lane_word       (lane_word[0])
  );
  bds_port u_port1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .port_clk        (port_clk1),
    .port_rst_n      (port_rst_n[1]),
    .port_id         (2'd1),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (),
    .cfg_port_enable (port_enable[1]),
    .slot_go         (slot_go[1]),
    .next_valid      (next_valid[1]),
    .next_enable     (next_enable[1]),
    .next_dest       (next_dest[1]),
    .next_budget     (next_budget[1]),
    .voq_req_valid   (voq_req_valid[1]),
    .voq_req_dest    (voq_req_dest[1]),
    .voq_rsp_valid   (voq_rsp_valid[1]),
    .voq_rsp_head    (voq_rsp_head[1]),
    .voq_rsp_tail    (voq_rsp_tail[1]),
    .voq_rsp_carry   (voq_rsp_carry[1]),
    .voq_rsp_seq     (voq_rsp_seq[1]),
    .desc_req_valid  (desc_req_valid[1]),
    .desc_req_refill (desc_req_refill[1]),
    .desc_req_dest   (desc_req_dest[1]),
    .desc_req_index  (desc_req_index[1]),
    .desc_rsp_valid  (desc_rsp_valid[1]),
    .desc_rsp_data   (desc_rsp_data[1]),
    .word_req_valid  (word_req_valid[1]),
    .word_req_dest   (word_req_dest[1]),
    .word_req_offset (word_req_offset[1]),
    .word_rsp_valid  (word_rsp_valid[1]),
    .word_rsp_data   (word_rsp_data[1]),
    .commit_valid    (commit_valid[1]),
    .commit_enable   (commit_enable[1]),
    .commit_null     (commit_null[1]),
    .commit_dest     (commit_dest[1]),
    .commit_head     (commit_head[1]),
    .commit_carry    (commit_carry[1]),
    .commit_words    (commit_words[1]),
    .commit_descs    (commit_descs[1]),
    .event_burst     (event_burst[1]),
    .event_skip      (event_skip[1]),
    .event_short     (event_short[1]),
    .lane_word       (lane_word[1])
  );
  bds_port u_port2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .port_clk        (port_clk2),
    .port_rst_n      (port_rst_n[2]),
    .port_id         (2'd2),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (),
    .cfg_port_enable (port_enable[2]),
    .slot_go         (slot_go[2]),
    .next_valid      (next_valid[2]),
    .next_enable     (next_enable[2]),
    .next_dest       (next_dest[2]),
    .next_budget     (next_budget[2]),
    .voq_req_valid   (voq_req_valid[2]),
    .voq_req_dest    (voq_req_dest[2]),
    .voq_rsp_valid   (voq_rsp_valid[2]),
    .voq_rsp_head    (voq_rsp_head[2]),
    .voq_rsp_tail    (voq_rsp_tail[2]),
    .voq_rsp_carry   (voq_rsp_carry[2]),
    .voq_rsp_seq     (voq_rsp_seq[2]),
    .desc_req_valid  (desc_req_valid[2]),
    .desc_req_refill (desc_req_refill[2]),
    .desc_req_dest   (desc_req_dest[2]),
    .desc_req_index  (desc_req_index[2]),
    .desc_rsp_valid  (desc_rsp_valid[2]),
    .desc_rsp_data   (desc_rsp_data[2]),
    .word_req_valid  (word_req_valid[2]),
    .word_req_dest   (word_req_dest[2]),
    .word_req_offset (word_req_offset[2]),
    .word_rsp_valid  (word_rsp_valid[2]),
    .word_rsp_data   (word_rsp_data[2]),
    .commit_valid    (commit_valid[2]),
    .commit_enable   (commit_enable[2]),
    .commit_null     (commit_null[2]),
    .commit_dest     (commit_dest[2]),
    .commit_head     (commit_head[2]),
    .commit_carry    (commit_carry[2]),
    .commit_words    (commit_words[2]),
    .commit_descs    (commit_descs[2]),
    .event_burst     (event_burst[2]),
    .event_skip      (event_skip[2]),
    .event_short     (event_short[2]),
    .lane_word       (lane_word[2])
  );
  bds_port u_port3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .port_clk        (port_clk3),
    .port_rst_n      (port_rst_n[3]),
    .port_id         (2'd3),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (),
    .cfg_port_enable (port_enable[3]),
    .slot_go         (slot_go[3]),
    .next_valid      (next_valid[3]),
    .next_enable     (next_enable[3]),
    .next_dest       (next_dest[3]),
    .next_budget     (next_budget[3]),
    .voq_req_valid   (voq_req_valid[3]),
    .voq_req_dest    (voq_req_dest[3]),
    .voq_rsp_valid   (voq_rsp_valid[3]),
    .voq_rsp_head    (voq_rsp_head[3]),
    .voq_rsp_tail    (voq_rsp_tail[3]),
    .voq_rsp_carry   (voq_rsp_carry[3]),
    .voq_rsp_seq     (voq_rsp_seq[3]),
    .desc_req_valid  (desc_req_valid[3]),
    .desc_req_refill (desc_req_refill[3]),
    .desc_req_dest   (desc_req_dest[3]),
    .desc_req_index  (desc_req_index[3]),
    .desc_rsp_valid  (desc_rsp_valid[3]),
    .desc_rsp_data   (desc_rsp_data[3]),
    .word_req_valid  (word_req_valid[3]),
    .word_req_dest   (word_req_dest[3]),
    .word_req_offset (word_req_offset[3]),
    .word_rsp_valid  (word_rsp_valid[3]),
    .word_rsp_data   (word_rsp_data[3]),
    .commit_valid    (commit_valid[3]),
    .commit_enable   (commit_enable[3]),
    .commit_null     (commit_null[3]),
    .commit_dest     (commit_dest[3]),
    .commit_head     (commit_head[3]),
    .commit_carry    (commit_carry[3]),
    .commit_words    (commit_words[3]),
    .commit_descs    (commit_descs[3]),
    .event_burst     (event_burst[3]),
    .event_skip      (event_skip[3]),
    .event_short     (event_short[3]),
    .lane_word       (lane_word[3])
  );

  // lane stages
  bds_lane_out u_lane_out0 (
    .clk          (port_clk[0]),
    .rst_n        (lane_rst_n[0]),
    .lane_word    (lane_word[0]),
    .lane0_data   (port0_lane0_data),
    .lane0_marker (port0_lane0_marker),
    .lane0_clk    (port0_lane0_clk),
    .lane1_data   (port0_lane1_data),
    .lane1_marker (port0_lane1_marker),
    .lane1_clk    (port0_lane1_clk),
    .lane2_data   (port0_lane2_data),
    .lane2_marker (port0_lane2_marker),
    .lane2_clk    (port0_lane2_clk),
    .lane3_data   (port0_lane3_data),
    .lane3_marker (port0_lane3_marker),
    .lane3_clk    (port0_lane3_clk)
  );
  bds_lane_out u_lane_out1 (
    .clk          (port_clk[1]),
    .rst_n        (lane_rst_n[1]),
    .lane_word    (lane_word[1]),
    .lane0_data   (port1_lane0_data),
    .lane0_marker (port1_lane0_marker),
    .lane0_clk    (port1_lane0_clk),
    .lane1_data   (port1_lane1_data),
    .lane1_marker (port1_lane1_marker),
    .lane1_clk    (port1_lane1_clk),
    .lane2_data   (port1_lane2_data),
    .lane2_marker (port1_lane2_marker),
    .lane2_clk    (port1_lane2_clk),
    .lane3_data   (port1_lane3_data),
    .lane3_marker (port1_lane3_marker),
    .lane3_clk    (port1_lane3_clk)
  );
  bds_lane_out u_lane_out2 (
    .clk          (port_clk[2]),
    .rst_n        (lane_rst_n[2]),
    .lane_word    (lane_word[2]),
    .lane0_data   (port2_lane0_data),
    .lane0_marker (port2_lane0_marker),
    .lane0_clk    (port2_lane0_clk),
    .lane1_data   (port2_lane1_data),
    .lane1_marker (port2_lane1_marker),
    .lane1_clk    (port2_lane1_clk),
    .lane2_data   (port2_lane2_data),
    .lane2_marker (port2_lane2_marker),
    .lane2_clk    (port2_lane2_clk),
    .lane3_data   (port2_lane3_data),
    .lane3_marker (port2_lane3_marker),
    .lane3_clk    (port2_lane3_clk)
  );
  bds_lane_out u_lane_out3 (
    .clk          (port_clk[3]),
    .rst_n        (lane_rst_n[3]),
    .lane_word    (lane_word[3]),
    .lane0_data   (port3_lane0_data),
    .lane0_marker (port3_lane0_marker),
    .lane0_clk    (port3_lane0_clk),
    .lane1_data   (port3_lane1_data),
    .lane1_marker (port3_lane1_marker),
    .lane1_clk    (port3_lane1_clk),
    .lane2_data   (port3_lane2_data),
    .lane2_marker (port3_lane2_marker),
    .lane2_clk    (port3_lane2_clk),
    .lane3_data   (port3_lane3_data),
    .lane3_marker (port3_lane3_marker),
    .lane3_clk    (port3_lane3_clk)
  );

  // checks start once a reset has been held for four cycles, as a random
  // power-up state can look like a reset of up to two
  logic [2:0] reset_cycles;
  logic       checks_on;

  initial begin
    reset_cycles = '0;
    checks_on = 1'b0;
  end

  always @(posedge core_clk) begin
    if (core_rst_sync_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd4) begin
      checks_on <= 1'b1;
    end
  end

  // a partition clears its outputs at the first edge of a core reset, so from the second edge on
  // none of them may carry a request or a commit
  for (genvar p = 0; p < PORTS; p++) begin : g_port_checks
    port_quiet_in_reset : assert property (@(posedge core_clk) disable iff (!checks_on)
      (!core_rst_sync_n && !$past(core_rst_sync_n))
        |-> !(voq_req_valid[p] || desc_req_valid[p] || word_req_valid[p] || commit_valid[p]))
      else $error("port %0d sent a request or commit during a core reset", p);
  end
endmodule
