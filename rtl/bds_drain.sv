module bds_drain
  import bds_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  port_id,
  input  logic        port_enable,
  input  logic        port_up,
  input  logic        slot_go,
  input  logic        next_valid,

  // command and context from the prefetcher
  input  logic        cmd_valid,
  input  logic        cmd_enable,
  input  logic [3:0]  cmd_dest,
  input  logic        cmd_short,
  output logic        cmd_consume,
  output logic        cmd_restart,
  input  logic [2:0]  phase,
  input  logic [3:0]  ctx_dest,
  input  logic [6:0]  ctx_head,
  input  logic [6:0]  ctx_tail,
  input  logic [10:0] ctx_carry,
  input  logic [15:0] ctx_seq,
  input  logic [10:0] ctx_capacity,
  output logic        ctx_go,
  output logic        ctx_abort,
  output logic        ctx_commit,
  output logic        fetch_stop,
  input  logic        desc_valid,
  input  logic [7:0]  desc_head_offset,
  input  logic [10:0] desc_head_bytes,
  output logic        desc_pop,

  // payload word reads
  output logic        word_req_valid,
  output logic [3:0]  word_req_dest,
  output logic [7:0]  word_req_offset,
  output logic        alloc,
  output logic [3:0]  alloc_bytes,
  output logic [2:0]  alloc_shift,
  output logic        alloc_end,
  input  logic        buffer_space,
  input  logic        buffer_empty,
  input  logic        buffer_pop,
  output logic        buffer_drop,

  // packer and fifo
  output logic        header_valid,
  output logic [63:0] header_word,
  input  logic        header_take,
  input  logic        header_pending,
  input  logic        packer_done,
  output logic        packer_abort,
  output logic        fifo_publish,
  output logic        fifo_rewind,
  input  logic        fifo_settled,
  input  logic        fifo_drained,
  input  logic        fifo_hold,

  output logic        commit_valid,
  output logic        commit_enable,
  output logic        commit_null,
  output logic [3:0]  commit_dest,
  output logic [6:0]  commit_head,
  output logic [10:0] commit_carry,
  output logic [8:0]  commit_words,
  output logic [6:0]  commit_descs,
  output logic        event_burst,
  output logic        event_skip,
  output logic        event_short
);

  localparam int PF_BYTES = PREFETCH_WORDS * 8;
  localparam int PF_BITS = $clog2(PF_BYTES + 8);
  localparam logic [2:0] PH_QUERY = 3'd1;
  localparam logic [2:0] PH_FILL = 3'd2;
  localparam logic [2:0] PH_EMPTY = 3'd3;
  localparam logic [2:0] PH_LIVE = 3'd4;

  typedef enum logic [2:0] {
    V_NONE,
    V_QUIET,
    V_SKIP,
    V_SHORT,
    V_EMPTY,
    V_BURST
  } verdict_t;

  typedef enum logic [1:0] {
    OUT_IDLE,
    OUT_PRE,
    OUT_LIVE,
    OUT_CLOSE
  } out_t;

  typedef enum logic [2:0] {
    P_IDLE,
    P_LOAD,
    P_REM,
    P_FIT,
    P_SUM,
    P_LAST,
    P_PUT,
    P_DONE
  } prep_t;

  logic     pre_phase;
  logic     has_command;
  logic     busy;
  logic     lost;
  verdict_t verdict;
  verdict_t verdict_q;
  logic     go_now;
  logic     burst_now;
  logic     null_now;
  logic     start_burst;
  logic     replace;
  logic     restart;
  logic     pre_ready;
  logic     abort_now;
  logic     abort_q;
  logic     commit_now;
  logic     engine_reset;
  logic     live;
  out_t     out_state;
  logic     pre_done;
  logic     header_sent;

  logic        null_pending;
  logic        null_enable;
  logic [3:0]  null_dest;

  // fit engine
  prep_t       prep;
  logic [10:0] capacity;
  logic        first_packet;
  logic [6:0]  fetch_next;
  logic [7:0]  d_offset;
  logic [10:0] d_bytes;
  logic [7:0]  d_words;
  logic        d_tail;
  logic [10:0] carry_in;
  logic [10:0] remaining;
  logic [11:0] difference;
  logic        fits;
  logic [10:0] send;
  logic [10:0] end_byte;
  logic        last_packet;
  logic [7:0]  start_addr;
  logic [7:0]  last_word;
  logic [3:0]  last_bytes;
  logic [7:0]  first_word;
  logic [2:0]  first_byte;
  logic        header_ready;
  logic [10:0] header_rem;
  logic [6:0]  descs_freed;
  logic [8:0]  words_freed;
  logic [10:0] new_carry;

  // prepared packet and the packet being read
  logic        nxt_valid;
  logic [7:0]  nxt_addr;
  logic [7:0]  nxt_left;
  logic        nxt_single;
  logic [3:0]  nxt_n0;
  logic [3:0]  nxt_hi;
  logic [2:0]  nxt_shift;
  logic        nxt_last_packet;
  logic        cur_valid;
  logic [7:0]  cur_addr;
  logic [7:0]  cur_left;
  logic        cur_last_word;
  logic [3:0]  cur_n;
  logic [3:0]  cur_hi;
  logic [2:0]  cur_shift;
  logic        cur_last_packet;
  logic        issued_all;
  logic        pre_alloc;
  logic [PF_BITS-1:0] pf_bytes;
  logic [4:0]  pf_taken;
  logic        issue;
  logic        cur_load;

  // slot decision
  // the terms are registered a cycle ahead so that slot_go only selects,
  // which lets the header be published at the next edge
  assign pre_phase = (phase == PH_QUERY) || (phase == PH_FILL) || (phase == PH_EMPTY);
  assign has_command = cmd_valid || pre_phase;
  assign busy = (phase == PH_LIVE) || (out_state == OUT_LIVE) || (out_state == OUT_CLOSE) || !fifo_drained;
  assign lost = (out_state == OUT_PRE) && fifo_hold && !header_pending;

  // a slot whose VOQ answer is still missing is skipped. Waiting for the answer
  // would hang, because this slot start has already raised the port's own busy count
  always_comb begin
    if (!has_command) begin
      verdict = V_NONE;
    end else if ((cmd_valid && !cmd_enable) || !port_enable) begin
      verdict = V_QUIET;
    end else if (!port_up || lost || busy) begin
      verdict = V_SKIP;
    end else if (cmd_valid && cmd_short) begin
      verdict = V_SHORT;
    end else if (cmd_valid) begin
      verdict = V_SKIP;
    end else if (phase == PH_EMPTY) begin
      verdict = V_EMPTY;
    end else if (!pre_ready) begin
      verdict = V_SKIP;
    end else begin
      verdict = V_BURST;
    end
  end

  assign go_now = slot_go && (verdict_q != V_NONE);
  assign burst_now = slot_go && (verdict_q == V_BURST);
  assign null_now = go_now && !burst_now;
  assign start_burst = burst_now;
  assign replace = next_valid && pre_phase && !slot_go;
  assign abort_now = (null_now && pre_phase && !cmd_valid) || replace || restart;
  assign cmd_consume = go_now && cmd_valid;

  // a port reset that flushed the prepared header is over before slot start,
  // so the prefetch starts again for the same command
  assign restart = lost && port_up && !abort_q && !slot_go;
  assign cmd_restart = restart;

  // a burst starts only on a complete read-ahead, because one that starts on
  // fewer words can run dry on the line. This holds after a late VOQ answer
  // as much as after a port reset
  assign pre_ready = (phase == PH_FILL) && (out_state == OUT_PRE) && !abort_q &&
                     ((pf_taken == 5'(PREFETCH_WORDS)) || (issued_all && buffer_empty));
  assign ctx_go = start_burst;
  assign ctx_abort = abort_q;
  assign commit_now = (phase == PH_LIVE) && issued_all && !abort_q;
  assign ctx_commit = commit_now;
  assign engine_reset = abort_q || commit_now;
  assign live = (phase == PH_LIVE) || start_burst;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_q <= V_NONE;
      abort_q <= 1'b0;
      null_pending <= 1'b0;
      null_enable <= 1'b0;
      null_dest <= '0;
      event_burst <= 1'b0;
      event_skip <= 1'b0;
      event_short <= 1'b0;
    end else begin
      verdict_q <= verdict;
      abort_q <= abort_now;
      event_burst <= start_burst;
      event_skip <= null_now && (verdict_q == V_SKIP);
      event_short <= null_now && (verdict_q == V_SHORT);

      if (null_now) begin
        null_pending <= 1'b1;
        null_enable <= cmd_valid ? cmd_enable : 1'b1;
        null_dest <= cmd_valid ? cmd_dest : ctx_dest;
      end else if (!commit_now) begin
        null_pending <= 1'b0;
      end
    end
  end

  // header handoff and publishing
  assign header_word = {HEADER_SYNC, port_id, ctx_dest, ctx_seq, ctx_carry, header_rem, 12'd0};
  assign fifo_publish = (out_state == OUT_LIVE) || (out_state == OUT_CLOSE) ||
                        ((out_state == OUT_PRE) && start_burst);
  assign packer_abort = abort_q && (out_state == OUT_PRE);
  assign fifo_rewind = packer_abort;
  assign buffer_drop = abort_q && pre_alloc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_state <= OUT_IDLE;
      pre_done <= 1'b0;
      header_sent <= 1'b0;
      header_valid <= 1'b0;
    end else begin
      // a prepared header waits while the port is in reset, so that the read-ahead
      // collects in the word buffer instead of being flushed with the fifo
      header_valid <= header_ready && !header_sent && !header_take && (out_state == OUT_IDLE) &&
                      (((phase == PH_FILL) && port_up) || (phase == PH_LIVE)) && !abort_now && !engine_reset;

      if (engine_reset) begin
        header_sent <= 1'b0;
      end else if (header_take) begin
        header_sent <= 1'b1;
      end

      case (out_state)
        OUT_IDLE: begin
          if (header_take) begin
            out_state <= live ? OUT_LIVE : OUT_PRE;
          end
          pre_done <= 1'b0;
        end

        OUT_PRE: begin
          if (abort_q) begin
            out_state <= OUT_IDLE;
            pre_done <= 1'b0;
          end else if (start_burst) begin
            out_state <= (pre_done || packer_done) ? OUT_CLOSE : OUT_LIVE;
            pre_done <= 1'b0;
          end else if (packer_done) begin
            pre_done <= 1'b1;
          end
        end

        OUT_LIVE: begin
          if (packer_done) begin
            out_state <= OUT_CLOSE;
          end
        end

        OUT_CLOSE: begin
          if (fifo_settled) begin
            out_state <= OUT_IDLE;
          end
        end

        default: begin
          out_state <= OUT_IDLE;
        end
      endcase
    end
  end

  // packet preparation
  assign fetch_stop = (prep == P_DONE);
  assign desc_pop = (prep == P_LOAD) && desc_valid;
  assign difference = {1'b0, capacity} - {1'b0, remaining};
  assign first_word = carry_in[10:3];
  assign first_byte = carry_in[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n || engine_reset) begin
      prep <= P_IDLE;
      first_packet <= 1'b0;
      fetch_next <= '0;
      last_packet <= 1'b0;
      fits <= 1'b0;
      header_ready <= 1'b0;
      header_rem <= '0;
      descs_freed <= '0;
      words_freed <= '0;
      new_carry <= '0;
    end else begin
      case (prep)
        P_IDLE: begin
          if ((phase == PH_FILL) || (phase == PH_LIVE)) begin
            capacity <= ctx_capacity;
            first_packet <= 1'b1;
            fetch_next <= ctx_head + 7'd1;
            prep <= P_LOAD;
          end
        end

        P_LOAD: begin
          if (desc_valid) begin
            fetch_next <= fetch_next + 7'd1;
            prep <= P_REM;
          end
        end

        P_REM: begin
          if (first_packet) begin
            header_rem <= (carry_in != '0) ? remaining_bytes(d_bytes, carry_in) : '0;
            header_ready <= 1'b1;
          end
          prep <= P_FIT;
        end

        // carry-over fit in one cycle
        P_FIT: begin
          fits <= !difference[11];
          capacity <= difference[11] ? '0 : difference[10:0];
          prep <= P_SUM;
        end

        P_SUM: begin
          last_packet <= (capacity == '0) || d_tail;
          if (fits) begin
            descs_freed <= descs_freed + 7'd1;
            words_freed <= words_freed + 9'(d_words);
          end
          prep <= P_LAST;
        end

        P_LAST: begin
          if (!fits) begin
            new_carry <= end_byte;
          end
          prep <= P_PUT;
        end

        P_PUT: begin
          if (!nxt_valid) begin
            first_packet <= 1'b0;
            prep <= last_packet ? P_DONE : P_LOAD;
          end
        end

        default: begin
        end
      endcase
    end
  end

  function automatic logic [10:0] remaining_bytes(input logic [10:0] length, input logic [10:0] sent);
    return length - sent;
  endfunction

  // datapath registers of the preparation, no reset needed
  always_ff @(posedge clk) begin
    case (prep)
      P_LOAD: begin
        d_offset <= desc_head_offset;
        d_bytes <= desc_head_bytes;
        d_tail <= (fetch_next == ctx_tail);
        carry_in <= first_packet ? ctx_carry : '0;
      end

      P_REM: begin
        remaining <= remaining_bytes(d_bytes, carry_in);
        d_words <= 8'((12'(d_bytes) + 12'd7) >> 3);
        start_addr <= d_offset + first_word;
      end

      P_FIT: begin
        send <= difference[11] ? capacity : remaining;
      end

      P_SUM: begin
        end_byte <= carry_in + send;
      end

      P_LAST: begin
        last_bytes <= (end_byte[2:0] == '0) ? 4'd8 : {1'b0, end_byte[2:0]};
        last_word <= end_byte[10:3] - 8'((end_byte[2:0] == '0));
      end

      default: begin
      end
    endcase
  end

  // word reads, one a cycle, once the previous burst has left the buffer.
  // before slot start only PREFETCH_WORDS words' worth of bytes is read,
  // unless the last packet is already fitted: a short burst is then read
  // whole, so its trailer cannot fall behind the line after slot start
  assign issue = cur_valid && buffer_space && (pre_alloc || buffer_empty) &&
                 (live || (pf_bytes < PF_BITS'(PF_BYTES)) || (prep == P_DONE)) && !abort_q &&
                 ((phase == PH_FILL) || (phase == PH_LIVE));
  assign cur_load = nxt_valid && (!cur_valid || (issue && cur_last_word && !cur_last_packet));
  assign alloc = issue;
  assign alloc_bytes = cur_n;
  assign alloc_shift = cur_shift;
  assign alloc_end = cur_last_word && cur_last_packet;

  always_ff @(posedge clk) begin
    if (!rst_n || engine_reset) begin
      nxt_valid <= 1'b0;
      cur_valid <= 1'b0;
      issued_all <= 1'b0;
      pre_alloc <= 1'b0;
      pf_bytes <= '0;
      pf_taken <= '0;
    end else begin
      if ((prep == P_PUT) && !nxt_valid) begin
        nxt_valid <= 1'b1;
      end else if (cur_load) begin
        nxt_valid <= 1'b0;
      end

      if (issue) begin
        pre_alloc <= 1'b1;
        if (!live && (pf_bytes < PF_BITS'(PF_BYTES))) begin
          pf_bytes <= pf_bytes + PF_BITS'(cur_n);
        end
      end

      if (buffer_pop && (out_state == OUT_PRE) && (pf_taken != 5'(PREFETCH_WORDS))) begin
        pf_taken <= pf_taken + 5'd1;
      end

      if (cur_load) begin
        cur_valid <= 1'b1;
      end else if (issue && cur_last_word) begin
        cur_valid <= 1'b0;
        if (cur_last_packet) begin
          issued_all <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((prep == P_PUT) && !nxt_valid) begin
      nxt_addr <= start_addr;
      nxt_left <= last_word - first_word;
      nxt_single <= (last_word == first_word);
      nxt_n0 <= (last_word == first_word) ? (last_bytes - 4'(first_byte)) : (4'd8 - 4'(first_byte));
      nxt_hi <= last_bytes;
      nxt_shift <= 3'd0 - first_byte;
      nxt_last_packet <= last_packet;
    end

    if (cur_load) begin
      cur_addr <= nxt_addr;
      cur_left <= nxt_left;
      cur_last_word <= nxt_single;
      cur_n <= nxt_n0;
      cur_hi <= nxt_hi;
      cur_shift <= nxt_shift;
      cur_last_packet <= nxt_last_packet;
    end else if (issue) begin
      cur_addr <= cur_addr + 8'd1;
      cur_left <= cur_left - 8'd1;
      cur_last_word <= (cur_left == 8'd1);
      cur_n <= (cur_left == 8'd1) ? cur_hi : 4'd8;
      cur_shift <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_req_valid <= 1'b0;
      word_req_dest <= '0;
      word_req_offset <= '0;
    end else begin
      word_req_valid <= issue;
      if (issue) begin
        word_req_dest <= ctx_dest;
        word_req_offset <= cur_addr;
      end
    end
  end

  // commit, real or null
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
      commit_enable <= 1'b0;
      commit_null <= 1'b0;
      commit_dest <= '0;
      commit_head <= '0;
      commit_carry <= '0;
      commit_words <= '0;
      commit_descs <= '0;
    end else begin
      commit_valid <= commit_now || null_pending;
      if (commit_now) begin
        commit_enable <= 1'b1;
        commit_null <= 1'b0;
        commit_dest <= ctx_dest;
        commit_head <= ctx_head + descs_freed;
        commit_carry <= new_carry;
        commit_words <= words_freed;
        commit_descs <= descs_freed;
      end else if (null_pending) begin
        commit_enable <= null_enable;
        commit_null <= 1'b1;
        commit_dest <= null_dest;
        commit_head <= '0;
        commit_carry <= '0;
        commit_words <= '0;
        commit_descs <= '0;
      end
    end
  end

  // invariants
  logic [2:0] open_commands;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_commands <= '0;
    end else begin
      open_commands <= open_commands + 3'(go_now) - 3'(commit_valid);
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
    if (rst_n && checks_on) begin
      assert (!(commit_valid && (open_commands == '0) && !go_now)) else $error("commit without a slot command");
      assert (open_commands <= 3'd2) else $error("slot command without a commit");
      assert (!(commit_now && !header_sent)) else $error("commit before the header");
      assert (!(issue && !buffer_space)) else $error("word read without a credit");
      assert (!(start_burst && (out_state == OUT_LIVE))) else $error("burst start over an open burst");
    end
  end

endmodule
