module bds_voq_table
  import bds_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // slot start from the sequencer, winners only
  input  logic                   slot_valid,
  input  logic [PORTS-1:0]       slot_enable,
  input  logic [PORTS-1:0][3:0]  slot_dest,

  // queries from the ports
  input  logic [PORTS-1:0]       voq_req_valid,
  input  logic [PORTS-1:0][3:0]  voq_req_dest,
  output logic [PORTS-1:0]       voq_rsp_valid,
  output logic [PORTS-1:0][6:0]  voq_rsp_head,
  output logic [PORTS-1:0][6:0]  voq_rsp_tail,
  output logic [PORTS-1:0][10:0] voq_rsp_carry,
  output logic [PORTS-1:0][15:0] voq_rsp_seq,

  // commits from the ports
  input  logic [PORTS-1:0]       commit_valid,
  input  logic [PORTS-1:0]       commit_enable,
  input  logic [PORTS-1:0]       commit_null,
  input  logic [PORTS-1:0][3:0]  commit_dest,
  input  logic [PORTS-1:0][6:0]  commit_head,
  input  logic [PORTS-1:0][10:0] commit_carry,
  input  logic [PORTS-1:0][8:0]  commit_words,
  input  logic [PORTS-1:0][6:0]  commit_descs,

  // word read fence of each commit
  input  logic [PORTS-1:0]       word_fence_done,

  // packet appended by the stream
  input  logic                   append_valid,
  input  logic [3:0]             append_dest,

  // space freed by a commit, to the stream
  output logic                   release_valid,
  output logic [3:0]             release_dest,
  output logic [8:0]             release_words,
  output logic [6:0]             release_descs
);

  logic [DESTS-1:0][6:0]            head;
  logic [DESTS-1:0][6:0]            tail;
  logic [DESTS-1:0][10:0]           carry;
  logic [DESTS-1:0][15:0]           seq_number;
  logic [DESTS-1:0][PORTS-1:0][1:0] owned;
  logic [DESTS-1:0][PORTS-1:0]      owned_set;
  logic [DESTS-1:0][PORTS-1:0]      owned_clear;
  logic [DESTS-1:0]                 busy;

  logic [PORTS-1:0]       query_pending;
  logic [PORTS-1:0][3:0]  query_dest;
  logic [PORTS-1:0]       query_answer;

  logic [PORTS-1:0][39:0] commit_word;
  logic [PORTS-1:0]       held_valid;
  logic [PORTS-1:0][39:0] held_word;
  logic [PORTS-1:0]       held_take;
  logic [PORTS-1:0]       held_load;
  logic [PORTS-1:0]       spare_valid;
  logic [PORTS-1:0][39:0] spare_word;
  logic [PORTS-1:0]       spare_load;
  logic [1:0]             last_taken;
  logic                   taking;
  logic [1:0]             take_port;

  logic                   apply_valid;
  logic [1:0]             apply_port;
  logic                   apply_enable;
  logic                   apply_null;
  logic [3:0]             apply_dest;
  logic [6:0]             apply_head;
  logic [10:0]            apply_carry;
  logic [8:0]             apply_words;
  logic [6:0]             apply_descs;

  logic                   apply_free;

  logic                   append_q;
  logic [3:0]             append_dest_q;

  logic [PORTS-1:0]       fence_open;
  logic [PORTS-1:0]       freed_valid;
  logic [PORTS-1:0][3:0]  freed_dest;
  logic [PORTS-1:0][8:0]  freed_words;
  logic [PORTS-1:0][6:0]  freed_descs;
  logic [PORTS-1:0]       freed_ready;
  logic                   freeing;
  logic [1:0]             free_port;

  // busy counts the open slot commands of each owning port. A port whose
  // burst overran its slot commits the skipped slots first, and the
  // destination must stay busy until the burst's own commit.
  always_comb begin
    for (int d = 0; d < DESTS; d++) begin
      busy[d] = |owned[d];
      for (int p = 0; p < PORTS; p++) begin
        owned_set[d][p] = slot_valid && slot_enable[p] && slot_dest[p] == 4'(d);
        owned_clear[d][p] = apply_valid && apply_enable && apply_dest == 4'(d) && apply_port == 2'(p) && owned[d][p] != 2'd0;
      end
    end
  end

  // queries wait while their destination is busy
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      query_answer[p] = query_pending[p] && !busy[query_dest[p]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_pending <= '0;
      query_dest <= '0;
      voq_rsp_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        voq_rsp_valid[p] <= query_answer[p];
        if (voq_req_valid[p]) begin
          query_pending[p] <= 1'b1;
          query_dest[p] <= voq_req_dest[p];
        end else if (query_answer[p]) begin
          query_pending[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      voq_rsp_head <= '0;
      voq_rsp_tail <= '0;
      voq_rsp_carry <= '0;
      voq_rsp_seq <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (query_answer[p]) begin
          voq_rsp_head[p] <= head[query_dest[p]];
          voq_rsp_tail[p] <= tail[query_dest[p]];
          voq_rsp_carry[p] <= carry[query_dest[p]];
          voq_rsp_seq[p] <= seq_number[query_dest[p]];
        end
      end
    end
  end

  // commit holding registers, taken round robin one a cycle
  always_comb begin
    taking = 1'b0;
    take_port = '0;
    for (int k = PORTS; k >= 1; k--) begin
      if (held_valid[2'(last_taken + 2'(k))]) begin
        taking = 1'b1;
        take_port = 2'(last_taken + 2'(k));
      end
    end
    held_take = '0;
    held_take[take_port] = taking;
  end

  // a port can commit twice within the four cycles of a round, a skipped slot
  // next to its burst, so each port has a spare register behind the held one
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      commit_word[p] = {commit_enable[p], commit_null[p], commit_dest[p], commit_head[p], commit_carry[p],
                        commit_words[p], commit_descs[p]};
      held_load[p] = held_take[p] ? (spare_valid[p] || commit_valid[p]) : (!held_valid[p] && commit_valid[p]);
      spare_load[p] = commit_valid[p] && (held_take[p] ? spare_valid[p] : held_valid[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      spare_valid <= '0;
      last_taken <= 2'(PORTS - 1);
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (held_load[p]) begin
          held_valid[p] <= 1'b1;
        end else if (held_take[p]) begin
          held_valid[p] <= 1'b0;
        end
        if (spare_load[p]) begin
          spare_valid[p] <= 1'b1;
        end else if (held_take[p]) begin
          spare_valid[p] <= 1'b0;
        end
      end
      if (taking) begin
        last_taken <= take_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (held_load[p]) begin
        held_word[p] <= (held_take[p] && spare_valid[p]) ? spare_word[p] : commit_word[p];
      end
      if (spare_load[p]) begin
        spare_word[p] <= commit_word[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= taking;
    end
  end

  always_ff @(posedge clk) begin
    if (taking) begin
      apply_port <= take_port;
      {apply_enable, apply_null, apply_dest, apply_head, apply_carry, apply_words, apply_descs} <= held_word[take_port];
    end
  end

  // appends, registered for distance from the stream unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_q <= 1'b0;
      append_dest_q <= '0;
    end else begin
      append_q <= append_valid;
      append_dest_q <= append_dest;
    end
  end

  // destination state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      carry <= '0;
      seq_number <= '0;
      owned <= '0;
    end else begin
      if (apply_valid && !apply_null) begin
        head[apply_dest] <= apply_head;
        carry[apply_dest] <= apply_carry;
        seq_number[apply_dest] <= seq_number[apply_dest] + 16'd1;
      end
      for (int d = 0; d < DESTS; d++) begin
        for (int p = 0; p < PORTS; p++) begin
          owned[d][p] <= owned[d][p] + 2'(owned_set[d][p]) - 2'(owned_clear[d][p]);
        end
      end
      if (append_q) begin
        tail[append_dest_q] <= tail[append_dest_q] + 7'd1;
      end
    end
  end

  // a burst that completed no packet frees nothing and sends no release
  assign apply_free = apply_valid && !apply_null && ((apply_words != '0) || (apply_descs != '0));

  // space freed by a burst goes back to the stream only after the port's
  // reads of it have been granted, so a new packet cannot overwrite a word
  // that a read still waits for
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_open <= '0;
      freed_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (commit_valid[p]) begin
          fence_open[p] <= 1'b1;
        end else if (word_fence_done[p]) begin
          fence_open[p] <= 1'b0;
        end
        if (apply_free && apply_port == 2'(p)) begin
          freed_valid[p] <= 1'b1;
        end else if (freeing && free_port == 2'(p)) begin
          freed_valid[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (apply_free) begin
      freed_dest[apply_port] <= apply_dest;
      freed_words[apply_port] <= apply_words;
      freed_descs[apply_port] <= apply_descs;
    end
  end

  assign freed_ready = freed_valid & ~fence_open;

  always_comb begin
    freeing = 1'b0;
    free_port = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (freed_ready[p]) begin
        freeing = 1'b1;
        free_port = 2'(p);
      end
    end
  end

  // release to the stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_dest <= '0;
      release_words <= '0;
      release_descs <= '0;
    end else begin
      release_valid <= freeing;
      if (freeing) begin
        release_dest <= freed_dest[free_port];
        release_words <= freed_words[free_port];
        release_descs <= freed_descs[free_port];
      end
    end
  end

  // protocol checks
  // every port owes one commit for each slot command, and a burst that
  // overruns its slot may commit after the next slot start
  logic [PORTS-1:0][2:0]  commands_open;
  logic [PORTS-1:0][11:0] open_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commands_open <= '0;
      open_age <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        commands_open[p] <= commands_open[p] + 3'(slot_valid) - 3'(commit_valid[p]);
        if (commands_open[p] == 3'd0) begin
          open_age[p] <= '0;
        end else if (open_age[p] != '1) begin
          open_age[p] <= open_age[p] + 12'd1;
        end
      end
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

  for (genvar p = 0; p < PORTS; p++) begin : g_port_check
    commit_follows_command: assert property (
      @(posedge clk) disable iff (!rst_n || !checks_on)
      commit_valid[p] |-> commands_open[p] != 3'd0
    ) else $error("port %0d committed more often than it had slot commands", p);

    command_gets_commit: assert property (
      @(posedge clk) disable iff (!rst_n || !checks_on)
      slot_valid |-> commands_open[p] <= 3'd2
    ) else $error("port %0d has no commit for a slot command two slots back", p);

    command_commit_in_time: assert property (
      @(posedge clk) disable iff (!rst_n || !checks_on)
      open_age[p] != '1
    ) else $error("port %0d has had a slot command without a commit for 4095 cycles", p);

    commit_not_overrun: assert property (
      @(posedge clk) disable iff (!rst_n || !checks_on)
      commit_valid[p] && spare_valid[p] |-> held_take[p]
    ) else $error("port %0d commit arrived over a held commit", p);

    for (genvar d = 0; d < DESTS; d++) begin : g_dest_check
      busy_cleared_by_owner: assert property (
        @(posedge clk) disable iff (!rst_n || !checks_on)
        owned[d][p] < $past(owned[d][p]) |-> $past(apply_valid && apply_enable && apply_dest == 4'(d) && apply_port == 2'(p))
      ) else $error("busy of destination %0d by port %0d cleared other than by that port's commit", d, p);

      owned_not_overrun: assert property (
        @(posedge clk) disable iff (!rst_n || !checks_on)
        owned_set[d][p] && !owned_clear[d][p] |-> owned[d][p] != 2'd3
      ) else $error("destination %0d owned by port %0d for more than three slot commands", d, p);
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_release_check
    release_not_overrun: assert property (
      @(posedge clk) disable iff (!rst_n || !checks_on)
      apply_free && apply_port == 2'(p) |-> !freed_valid[p] || (freeing && free_port == 2'(p))
    ) else $error("port %0d burst commit over a release still waiting for its reads", p);
  end

  burst_commit_from_owner: assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    apply_valid && !apply_null |-> apply_enable && owned[apply_dest][apply_port] != 2'd0
  ) else $error("burst commit for destination %0d from port %0d that does not own it", apply_dest, apply_port);

endmodule
