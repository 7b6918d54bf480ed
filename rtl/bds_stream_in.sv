module bds_stream_in
  import bds_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [255:0]          s_axis_tdata,
  input  logic [31:0]           s_axis_tkeep,
  input  logic                  s_axis_tlast,
  input  logic [3:0]            s_axis_tdest,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,
  output logic                  s_axis_credit_valid,
  output logic [3:0]            s_axis_credit_dest,
  output logic [8:0]            s_axis_credit_words,
  output logic [6:0]            s_axis_credit_descs,

  output logic [3:0]            stage_valid,
  output logic [255:0]          stage_data,
  output logic [7:0]            stage_base,
  output logic [2:0]            stage_words,
  output logic [1:0]            stage_row_high,
  output logic                  stage_last,
  input  logic [3:0]            stage_done,
  input  logic [3:0]            stage_done_last,

  output logic                  desc_write_valid,
  output logic [3:0]            desc_write_dest,
  output logic [5:0]            desc_write_index,
  output logic [31:0]           desc_write_data,
  input  logic                  desc_write_done,

  output logic                  append_valid,
  output logic [3:0]            append_dest,
  input  logic                  release_valid,
  input  logic [3:0]            release_dest,
  input  logic [8:0]            release_words,
  input  logic [6:0]            release_descs,

  output logic                  event_drop
);

  localparam int GROUPS = 4;
  localparam int STAGE_CREDITS = 2;
  localparam int RECORD_DEPTH = 2;
  localparam int MAX_PACKET_WORDS = MAX_PACKET_BYTES / 8;

  // skid buffer
  logic [1:0][255:0]    skid_data;
  logic [1:0][31:0]     skid_keep;
  logic [1:0]           skid_last;
  logic [1:0][3:0]      skid_dest;
  logic                 skid_write_slot;
  logic                 skid_read_slot;
  logic [1:0]           skid_count;
  logic [1:0]           skid_count_next;
  logic                 skid_push;
  logic                 skid_pop;

  assign skid_push = s_axis_tvalid && s_axis_tready;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_keep <= '0;
      skid_last <= '0;
      skid_dest <= '0;
      skid_write_slot <= 1'b0;
      skid_read_slot <= 1'b0;
      skid_count <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      if (s_axis_tready) begin
        skid_data[skid_write_slot] <= s_axis_tdata;
        skid_keep[skid_write_slot] <= s_axis_tkeep;
        skid_last[skid_write_slot] <= s_axis_tlast;
        skid_dest[skid_write_slot] <= s_axis_tdest;
      end
      skid_write_slot <= skid_write_slot ^ skid_push;
      skid_read_slot <= skid_read_slot ^ skid_pop;
      skid_count <= skid_count_next;
      s_axis_tready <= skid_count_next < 2'd2;
    end
  end

  // head beat
  logic                 head_valid;
  logic [255:0]         head_data;
  logic [31:0]          head_keep;
  logic                 head_last;
  logic [3:0]           head_dest;
  logic                 head_first;
  logic [5:0]           head_bytes;
  logic [2:0]           head_words;

  assign head_valid = skid_count != '0;
  assign head_data = skid_data[skid_read_slot];
  assign head_keep = skid_keep[skid_read_slot];
  assign head_last = skid_last[skid_read_slot];
  assign head_dest = skid_dest[skid_read_slot];

  always_comb begin
    head_bytes = '0;
    for (int k = 0; k < 32; k++) begin
      head_bytes = head_bytes + 6'(head_keep[k]);
    end
    head_words = 3'(head_keep[0]) + 3'(head_keep[8]) + 3'(head_keep[16]) + 3'(head_keep[24]);
  end

  // beat under check
  logic                 beat_valid;
  logic [255:0]         beat_data;
  logic                 beat_last;
  logic                 beat_first;
  logic [5:0]           beat_bytes;
  logic [2:0]           beat_words;
  logic                 beat_go;
  logic                 beat_load;

  assign beat_load = head_valid && (!beat_valid || beat_go);
  assign skid_pop = beat_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data <= '0;
      beat_last <= 1'b0;
      beat_first <= 1'b0;
      beat_bytes <= '0;
      beat_words <= '0;
      head_first <= 1'b1;
    end else if (beat_load) begin
      beat_valid <= 1'b1;
      beat_data <= head_data;
      beat_last <= head_last;
      beat_first <= head_first;
      beat_bytes <= head_bytes;
      beat_words <= head_words;
      head_first <= head_last;
    end else if (beat_go) begin
      beat_valid <= 1'b0;
    end
  end

  // destination state, with the packet's own destination held apart from the table
  logic                 own_valid;
  logic [3:0]           own_dest;
  logic [8:0]           own_write_pointer;
  logic [8:0]           own_room;
  logic [6:0]           own_desc_free;
  logic [12:0]          own_count;

  logic [DESTS-1:0][8:0]  dest_write_pointer;
  logic [DESTS-1:0][8:0]  dest_free_words;
  logic [DESTS-1:0][6:0]  dest_free_descs;
  logic [DESTS-1:0][12:0] dest_count;

  // packet in progress
  logic [7:0]           packet_words;
  logic [11:0]          packet_bytes;
  logic [15:0]          packet_prefix;

  logic [7:0]           word_cap;
  logic [2:0]           effective_words;
  logic [12:0]          byte_sum;
  logic [11:0]          bytes_total;
  logic [15:0]          prefix_now;
  logic                 length_good;
  logic [7:0]           words_total;
  logic                 end_good;
  logic                 end_bad;
  logic                 need_stage;
  logic [1:0]           group;

  assign word_cap = 8'(MAX_PACKET_WORDS) - packet_words;
  assign effective_words = {5'd0, beat_words} > word_cap ? word_cap[2:0] : beat_words;
  assign byte_sum = {1'b0, packet_bytes} + {7'd0, beat_bytes};
  assign bytes_total = byte_sum[12] ? 12'hfff : byte_sum[11:0];
  assign prefix_now = beat_first ? beat_data[15:0] : packet_prefix;
  assign length_good = bytes_total >= 12'(MIN_PACKET_BYTES)
    && bytes_total <= 12'(MAX_PACKET_BYTES)
    && prefix_now == {4'd0, bytes_total};
  assign words_total = packet_words + {5'd0, effective_words};
  assign end_good = beat_last && length_good;
  assign end_bad = beat_last && !length_good;
  assign need_stage = effective_words != '0 || end_good;
  assign group = own_dest[1:0];

  // stall conditions
  logic [GROUPS-1:0][1:0] stage_credits;
  logic [GROUPS-1:0][1:0] record_count;
  logic                 held_valid;
  logic                 credit_ok;
  logic                 room_ok;
  logic                 desc_ok;
  logic                 record_ok;
  logic                 drop_ok;

  assign credit_ok = !need_stage || stage_credits[group] != '0 || stage_done[group];
  assign room_ok = {6'd0, effective_words} <= own_room;
  assign desc_ok = !beat_first || own_desc_free != '0;
  assign record_ok = !end_good || record_count[group] != 2'(RECORD_DEPTH);
  assign drop_ok = !end_bad || !held_valid;
  assign beat_go = beat_valid && credit_ok && room_ok && desc_ok && record_ok && drop_ok;

  // beat to the group staging
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      stage_valid[g] = beat_go && need_stage && group == 2'(g);
    end
  end

  assign stage_data = beat_data;
  assign stage_base = own_write_pointer[7:0] + packet_words;
  assign stage_words = effective_words;
  assign stage_row_high = own_dest[3:2];
  assign stage_last = end_good;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_credits <= {GROUPS{2'(STAGE_CREDITS)}};
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        stage_credits[g] <= stage_credits[g] + 2'(stage_done[g]) - 2'(stage_valid[g]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_words <= '0;
      packet_bytes <= '0;
      packet_prefix <= '0;
    end else if (beat_go) begin
      packet_words <= beat_last ? 8'd0 : words_total;
      packet_bytes <= beat_last ? 12'd0 : bytes_total;
      packet_prefix <= prefix_now;
    end
  end

  // destination state updates
  logic                 release_own;
  logic [8:0]           own_write_pointer_next;
  logic [8:0]           own_room_next;
  logic [6:0]           own_desc_free_next;
  logic [12:0]          own_count_next;
  logic                 swap;

  assign release_own = release_valid && own_valid && release_dest == own_dest;

  always_comb begin
    own_write_pointer_next = own_write_pointer;
    own_room_next = own_room;
    own_desc_free_next = own_desc_free;
    own_count_next = own_count;
    if (release_own) begin
      own_room_next = own_room_next + release_words;
      own_desc_free_next = own_desc_free_next + release_descs;
    end
    if (beat_go) begin
      own_room_next = own_room_next - {6'd0, effective_words};
    end
    if (beat_go && end_bad) begin
      own_room_next = own_room_next + {1'b0, words_total};
    end
    if (beat_go && end_good) begin
      own_write_pointer_next = own_write_pointer + {1'b0, words_total};
      own_desc_free_next = own_desc_free_next - 7'd1;
      own_count_next = own_count + 13'd1;
    end
  end

  // a first beat for another destination returns the held state to the table and takes its own
  assign swap = beat_load && head_first && (!own_valid || head_dest != own_dest);

  logic [8:0]           table_write_pointer;
  logic [8:0]           table_free_words;
  logic [6:0]           table_free_descs;
  logic [12:0]          table_count;
  logic                 release_head;

  assign table_write_pointer = dest_write_pointer[head_dest];
  assign table_free_words = dest_free_words[head_dest];
  assign table_free_descs = dest_free_descs[head_dest];
  assign table_count = dest_count[head_dest];
  assign release_head = release_valid && release_dest == head_dest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
      own_dest <= '0;
      own_write_pointer <= '0;
      own_room <= '0;
      own_desc_free <= '0;
      own_count <= '0;
    end else if (swap) begin
      own_valid <= 1'b1;
      own_dest <= head_dest;
      own_write_pointer <= table_write_pointer;
      own_room <= table_free_words + (release_head ? release_words : 9'd0);
      own_desc_free <= table_free_descs + (release_head ? release_descs : 7'd0);
      own_count <= table_count;
    end else begin
      own_write_pointer <= own_write_pointer_next;
      own_room <= own_room_next;
      own_desc_free <= own_desc_free_next;
      own_count <= own_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dest_write_pointer <= '0;
      dest_free_words <= {DESTS{9'(RING_WORDS)}};
      dest_free_descs <= {DESTS{7'(DESC_ENTRIES)}};
      dest_count <= '0;
    end else begin
      for (int d = 0; d < DESTS; d++) begin
        if (swap && own_valid && own_dest == 4'(d)) begin
          dest_write_pointer[d] <= own_write_pointer_next;
          dest_free_words[d] <= own_room_next;
          dest_free_descs[d] <= own_desc_free_next;
          dest_count[d] <= own_count_next;
        end else if (release_valid && release_dest == 4'(d) && !release_own) begin
          dest_free_words[d] <= dest_free_words[d] + release_words;
          dest_free_descs[d] <= dest_free_descs[d] + release_descs;
        end
      end
    end
  end

  // completed packets, per group in staging order
  logic [GROUPS-1:0][RECORD_DEPTH-1:0][3:0]  record_dest;
  logic [GROUPS-1:0][RECORD_DEPTH-1:0][31:0] record_data;
  logic [GROUPS-1:0][1:0] record_resolved;
  logic [GROUPS-1:0]    record_push;
  logic [GROUPS-1:0]    record_pop;
  logic [31:0]          new_descriptor;

  assign new_descriptor = {own_count[12:0], bytes_total[10:0], own_write_pointer[7:0]};

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      record_push[g] = stage_valid[g] && stage_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_dest <= '0;
      record_data <= '0;
      record_count <= '0;
      record_resolved <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        logic [1:0] slot;
        slot = record_count[g] - 2'(record_pop[g]);
        if (record_pop[g]) begin
          record_dest[g][0] <= record_dest[g][1];
          record_data[g][0] <= record_data[g][1];
        end
        if (record_push[g]) begin
          record_dest[g][slot[0]] <= own_dest;
          record_data[g][slot[0]] <= new_descriptor;
        end
        record_count[g] <= slot + 2'(record_push[g]);
        record_resolved[g] <= record_resolved[g] + 2'(stage_done_last[g]) - 2'(record_pop[g]);
      end
    end
  end

  // descriptor write, then append
  logic [1:0]           write_turn;
  logic                 write_free;
  logic                 write_pick;
  logic [1:0]           write_group;

  assign write_free = !desc_write_valid || desc_write_done;

  always_comb begin
    write_pick = 1'b0;
    write_group = write_turn;
    for (int offset = 0; offset < GROUPS; offset++) begin
      logic [1:0] candidate;
      candidate = write_turn + 2'(offset);
      if (!write_pick && record_resolved[candidate] != '0) begin
        write_pick = 1'b1;
        write_group = candidate;
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      record_pop[g] = write_free && write_pick && write_group == 2'(g);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_write_valid <= 1'b0;
      desc_write_dest <= '0;
      desc_write_index <= '0;
      desc_write_data <= '0;
      write_turn <= '0;
    end else if (write_free) begin
      desc_write_valid <= write_pick;
      desc_write_dest <= record_dest[write_group][0];
      desc_write_index <= record_data[write_group][0][24:19];
      desc_write_data <= record_data[write_group][0];
      if (write_pick) begin
        write_turn <= write_group + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_valid <= 1'b0;
      append_dest <= '0;
    end else begin
      append_valid <= desc_write_valid && desc_write_done;
      append_dest <= desc_write_dest;
    end
  end

  // credit return, a release that meets a drop goes out one cycle later
  logic                 drop_now;
  logic [9:0]           drop_words_full;
  logic [8:0]           drop_words;
  logic [3:0]           held_dest;
  logic [8:0]           held_words;
  logic [6:0]           held_descs;

  assign drop_now = beat_go && end_bad;
  assign drop_words_full = 10'((13'(bytes_total) + 13'd7) >> 3);
  assign drop_words = drop_words_full > 10'(MAX_PACKET_WORDS) ? 9'(MAX_PACKET_WORDS) : drop_words_full[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_credit_valid <= 1'b0;
      s_axis_credit_dest <= '0;
      s_axis_credit_words <= '0;
      s_axis_credit_descs <= '0;
      held_valid <= 1'b0;
      held_dest <= '0;
      held_words <= '0;
      held_descs <= '0;
      event_drop <= 1'b0;
    end else begin
      event_drop <= drop_now;
      if (drop_now) begin
        s_axis_credit_valid <= 1'b1;
        s_axis_credit_dest <= own_dest;
        s_axis_credit_words <= drop_words;
        s_axis_credit_descs <= 7'd1;
        held_valid <= release_valid;
        held_dest <= release_dest;
        held_words <= release_words;
        held_descs <= release_descs;
      end else if (held_valid) begin
        s_axis_credit_valid <= 1'b1;
        s_axis_credit_dest <= held_dest;
        s_axis_credit_words <= held_words;
        s_axis_credit_descs <= held_descs;
        held_valid <= release_valid;
        held_dest <= release_dest;
        held_words <= release_words;
        held_descs <= release_descs;
      end else begin
        s_axis_credit_valid <= release_valid;
        s_axis_credit_dest <= release_dest;
        s_axis_credit_words <= release_words;
        s_axis_credit_descs <= release_descs;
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

  no_credit_overrun : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(drop_now && held_valid))
    else $error("release credit lost");

endmodule
