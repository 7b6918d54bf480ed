`timescale 1ns/1ps

module kamakura_bds_tb;

  import bds_ref_pkg::*;

  localparam realtime PORT_PERIOD_NS = 1.28;
  localparam realtime PORT_PIPELINE_NS = 3.84;
  localparam realtime PORT_RESET_MIN_NS = 10.25;
  localparam realtime LANE_SKEW_NS = 0.12;
  localparam int CORE_RESET_MIN_CYCLES = 16;
  localparam int CFG_RESET_MIN_CYCLES = 8;
  localparam int HEADER_CYCLES = 10;
  // a packet accepted this long before a VOQ answer is below its latched tail. Its last beat can wait
  // behind two beats of its group, each written within 9 cycles of entering the staging (30 cycles),
  // and its descriptor write behind up to 24 prefetch reads and a few refills of its macro.
  localparam int INCLUDE_MARGIN_CYCLES = 64;
  // a burst flushed by a port reset is prepared again from a new VOQ query, and its slot is skipped
  // until the read-ahead is complete. Query, descriptors and 16 words need about 50 cycles after the
  // release, and twice that is allowed.
  localparam int REBUILD_MARGIN_CYCLES = 96;
  localparam int RANDOM_DRAIN_SLOTS = 120;
  localparam int STALL_LIMIT_CYCLES = 32;
  localparam int AXIL_TIMEOUT_CYCLES = 4000;
  localparam int ERROR_LIMIT = 20;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_GUARD = 12'h008;
  localparam logic [11:0] REG_WINDOW = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_SLOT_INDEX = 12'h014;
  localparam logic [11:0] REG_DROP_COUNT = 12'h020;
  localparam logic [11:0] REG_CONFLICT_COUNT = 12'h024;
  localparam logic [11:0] REG_SHORT_COUNT = 12'h028;
  localparam logic [11:0] REG_SKIP_COUNT = 12'h030;
  localparam logic [11:0] REG_BURST_COUNT = 12'h040;
  localparam logic [11:0] REG_SCHEDULE = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4B42_4453;
  localparam int STATUS_CONFLICT = 0;
  localparam int STATUS_SHORT = 1;
  localparam int STATUS_SKIP = 2;
  localparam int STATUS_DROP = 3;

  // run settings
  string test_name;
  int seed;
  real period_ns;
  int core_high_ps;
  int core_low_ps;
  realtime port_phase_ns [4];

  // pins
  logic core_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  wire cfg_clk_out;
  logic port_clk [4];
  logic [3:0] port_rst_n;
  logic [255:0] s_axis_tdata;
  logic [31:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic [3:0] s_axis_tdest;
  logic s_axis_tvalid;
  wire s_axis_tready;
  wire s_axis_credit_valid;
  wire [3:0] s_axis_credit_dest;
  wire [8:0] s_axis_credit_words;
  wire [6:0] s_axis_credit_descs;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready;
  logic slot_start;
  wire [15:0] lane_data [4][4];
  wire lane_marker [4][4];
  wire lane_clk [4][4];
  logic scan_en;
  logic scan_mode;
  logic [19:0] scan_in;
  wire [19:0] scan_out;

  kamakura_bds dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .cfg_rst_n           (cfg_rst_n),
    .cfg_clk_out         (cfg_clk_out),
    .port_clk0           (port_clk[0]),
    .port_clk1           (port_clk[1]),
    .port_clk2           (port_clk[2]),
    .port_clk3           (port_clk[3]),
    .port_rst_n          (port_rst_n),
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
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .slot_start          (slot_start),
    .port0_lane0_data   (lane_data[0][0]),
    .port0_lane0_marker (lane_marker[0][0]),
    .port0_lane0_clk    (lane_clk[0][0]),
    .port0_lane1_data   (lane_data[0][1]),
    .port0_lane1_marker (lane_marker[0][1]),
    .port0_lane1_clk    (lane_clk[0][1]),
    .port0_lane2_data   (lane_data[0][2]),
    .port0_lane2_marker (lane_marker[0][2]),
    .port0_lane2_clk    (lane_clk[0][2]),
    .port0_lane3_data   (lane_data[0][3]),
    .port0_lane3_marker (lane_marker[0][3]),
    .port0_lane3_clk    (lane_clk[0][3]),
    .port1_lane0_data   (lane_data[1][0]),
    .port1_lane0_marker (lane_marker[1][0]),
    .port1_lane0_clk    (lane_clk[1][0]),
    .port1_lane1_data   (lane_data[1][1]),
    .port1_lane1_marker (lane_marker[1][1]),
    .port1_lane1_clk    (lane_clk[1][1]),
    .port1_lane2_data   (lane_data[1][2]),
    .port1_lane2_marker (lane_marker[1][2]),
    .port1_lane2_clk    (lane_clk[1][2]),
    .port1_lane3_data   (lane_data[1][3]),
    .port1_lane3_marker (lane_marker[1][3]),
    .port1_lane3_clk    (lane_clk[1][3]),
    .port2_lane0_data   (lane_data[2][0]),
    .port2_lane0_marker (lane_marker[2][0]),
    .port2_lane0_clk    (lane_clk[2][0]),
    .port2_lane1_data   (lane_data[2][1]),
    .port2_lane1_marker (lane_marker[2][1]),
    .port2_lane1_clk    (lane_clk[2][1]),
    .port2_lane2_data   (lane_data[2][2]),
    .port2_lane2_marker (lane_marker[2][2]),
    .port2_lane2_clk    (lane_clk[2][2]),
    .port2_lane3_data   (lane_data[2][3]),
    .port2_lane3_marker (lane_marker[2][3]),
    .port2_lane3_clk    (lane_clk[2][3]),
    .port3_lane0_data   (lane_data[3][0]),
    .port3_lane0_marker (lane_marker[3][0]),
    .port3_lane0_clk    (lane_clk[3][0]),
    .port3_lane1_data   (lane_data[3][1]),
    .port3_lane1_marker (lane_marker[3][1]),
    .port3_lane1_clk    (lane_clk[3][1]),
    .port3_lane2_data   (lane_data[3][2]),
    .port3_lane2_marker (lane_marker[3][2]),
    .port3_lane2_clk    (lane_clk[3][2]),
    .port3_lane3_data   (lane_data[3][3]),
    .port3_lane3_marker (lane_marker[3][3]),
    .port3_lane3_clk    (lane_clk[3][3]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // run settings and results
  bit verbose;
  int errors;
  bit finished = 0;
  int measure_first_slot;
  int measure_last_slot;
  longint measured_bytes;
  int worst_latency_cycles;
  bit print_figures;

  int unsigned random_state;

  // reference model and slots
  bds_ref_model model;
  bds_slot slots[$];

  // reset history
  realtime core_reset_from[$];
  realtime core_reset_to[$];
  realtime port_reset_from[4][$];
  realtime port_reset_to[4][$];
  bit core_reset_hit = 0;
  bit monitor_on = 0;

  // counts since the last core reset
  int bursts_seen [4];
  int skip_sure [4];
  int skip_maybe [4];
  int short_sure;
  int short_maybe;
  int lost_bursts;
  bit expect_full;
  int expect_full_from;

  // schedule and registers as written
  logic [27:0] schedule_model [64];
  logic [27:0] entry_before [64];
  realtime entry_change_ns [64];
  int window_model;
  int guard_model;
  int guard_before;
  realtime guard_change_ns;
  logic [3:0] port_enable_model;
  bit control_run;
  bit sequencer_ok;
  int next_index;
  realtime next_issue_ns;
  realtime run_change_ns;
  realtime dest_end_ns [16];
  realtime commit_floor_ns [16];
  int commit_floor_slot [16];

  // slot pulses
  bit slot_pulses_on = 0;
  int slot_gap_fixed;
  int cycles_to_slot;

  // lane monitors
  logic [63:0] lane_words [4][$];
  bit lane_active [4];
  realtime lane_header_ns [4];
  realtime lane_rise_ns [4];
  realtime lane_end_ns [4];
  int lane_slot [4];
  int lane_edges [4][4];
  realtime lane_clk_rise_ns [4][4];
  realtime lane_change_ns [4][4];
  realtime cfg_edge_ns;

  // credits
  int empty_credits;
  bit core_up_before;
  longint credit_returned [16];
  longint credit_needed [16];
  realtime credit_deadline [16][$];
  longint credit_deadline_words [16][$];
  bit cfg_up_before;
  int cfg_edges;
  int axil_sample_edge;
  bit axil_open;
  bit axil_accept_next;
  bit axil_respond_next;
  bit axil_ready_before;

  // host stream
  bds_packet tx_queue [16][$];
  bit autofill [16];
  int fill_low [16];
  int fill_high [16];
  bit hold_dest [16];
  bit host_on = 0;
  int gap_percent;
  bds_packet tx_packet;
  bit tx_active;
  int tx_beat;
  bit beat_taken;
  int packet_numbers [16];
  int stall_cycles;
  int dest_pointer;
  int drops_accepted;

  // axi4-lite agent
  bit axil_busy = 0;
  bit axil_write_request;
  bit axil_read_request;
  bit axil_at_once;
  int axil_ready_delay;
  logic [11:0] axil_write_addr;
  logic [31:0] axil_write_data;
  logic [3:0] axil_write_strb;
  logic [11:0] axil_read_addr;
  logic [31:0] axil_read_data;
  bit axil_write_done;
  bit axil_read_done;
  int axil_response_cycles;

  // run control
  bit test_started = 0;
  bit test_done = 0;
  bit clocks_ready = 0;

  // end of a run
  function automatic void finish_run(string reason);
    realtime span_ns;
    if (finished) begin
      return;
    end
    finished = 1;
    if (print_figures) begin
      if (slots.size() > measure_last_slot) begin
        span_ns = slots[measure_last_slot].start_ns - slots[measure_first_slot].start_ns;
        $display("FIGURE line_gbps %0.1f", 8.0 * measured_bytes / span_ns);
      end
      $display("FIGURE slot_latency_cycles %0d", worst_latency_cycles);
    end
    $display("test %s seed %0d: %0d bursts checked, %0d lost to resets, %0d empty credit pulses, %0d errors", test_name,
             seed, model.bursts_checked, lost_bursts, empty_credits, errors);
    if (errors == 0 && reason == "") begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", reason, errors);
    end
    $finish(0);
  endfunction

  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      finish_run("error limit reached");
    end
  endfunction

  // random numbers, seeded by +seed so both simulators draw alike
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // reset history
  function automatic bit reset_near(int p, realtime from, realtime to);
    for (int i = 0; i < core_reset_from.size(); i++) begin
      if (core_reset_from[i] <= to && core_reset_to[i] >= from) begin
        return 1;
      end
    end
    for (int i = 0; i < port_reset_from[p].size(); i++) begin
      if (port_reset_from[p][i] <= to && port_reset_to[p][i] >= from) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit reset_held(int p, realtime from, realtime to);
    for (int i = 0; i < core_reset_from.size(); i++) begin
      if (core_reset_from[i] <= from && core_reset_to[i] >= to) begin
        return 1;
      end
    end
    for (int i = 0; i < port_reset_from[p].size(); i++) begin
      if (port_reset_from[p][i] <= from && port_reset_to[p][i] >= to) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // in reset for at least span, or out of it for less than span: the lane stage needs two port_clk edges
  // to go idle, and the next header comes only after the core side has seen the release and a slot start
  function automatic bit reset_shadow(int p, realtime t, realtime span);
    for (int i = 0; i < core_reset_from.size(); i++) begin
      if (core_reset_from[i] + span <= t && core_reset_to[i] + span >= t) begin
        return 1;
      end
    end
    for (int i = 0; i < port_reset_from[p].size(); i++) begin
      if (port_reset_from[p][i] + span <= t && port_reset_to[p][i] + span >= t) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // schedule as the bench wrote it
  function automatic int window_size();
    return (window_model == 0 || window_model > 64) ? 64 : window_model;
  endfunction

  function automatic logic [27:0] make_entry(int words, int d0, int d1, int d2, int d3);
    logic [27:0] entry;
    int dest [4];
    dest[0] = d0;
    dest[1] = d1;
    dest[2] = d2;
    dest[3] = d3;
    entry = '0;
    entry[27:20] = words[7:0];
    for (int p = 0; p < 4; p++) begin
      if (dest[p] >= 0) begin
        entry[5 * p +: 5] = {1'b1, dest[p][3:0]};
      end
    end
    return entry;
  endfunction

  function automatic void on_core_reset();
    model.reset();
    clear_credits();
    for (int d = 0; d < 16; d++) begin
      commit_floor_ns[d] = -1.0e6;
      commit_floor_slot[d] = -1;
    end
    sequencer_ok = 0;
    if (slots.size() > 0) begin
      slots[slots.size() - 1].run = -1;
    end
    for (int p = 0; p < 4; p++) begin
      bursts_seen[p] = 0;
      skip_sure[p] = 0;
      skip_maybe[p] = 0;
    end
    short_sure = 0;
    short_maybe = 0;
  endfunction

  task automatic drive_core_reset(bit level);
    if (!level) begin
      core_rst_n = 1'b0;
      core_reset_from.push_back($realtime);
      core_reset_to.push_back(NEVER_NS);
      core_reset_hit = 1;
      on_core_reset();
    end else begin
      core_rst_n = 1'b1;
      core_reset_to[core_reset_to.size() - 1] = $realtime;
      if (control_run) begin
        sequencer_ok = 1;
        next_index = 0;
        next_issue_ns = $realtime;
        run_change_ns = $realtime;
      end
    end
  endtask

  task automatic drive_port_reset(int p, bit level);
    if (!level) begin
      port_rst_n[p] = 1'b0;
      port_reset_from[p].push_back($realtime);
      port_reset_to[p].push_back(NEVER_NS);
    end else begin
      port_rst_n[p] = 1'b1;
      port_reset_to[p][port_reset_to[p].size() - 1] = $realtime;
    end
  endtask

  task automatic drive_cfg_reset(bit level);
    cfg_rst_n = level;
    if (!level) begin
      control_run = 0;
      port_enable_model = 4'hF;
      guard_before = guard_model;
      guard_model = 8;
      guard_change_ns = $realtime;
      window_model = 64;
      run_change_ns = $realtime;
    end
  endtask

  function automatic bit core_up();
    return core_rst_n === 1'b1;
  endfunction

  // slot records
  function automatic bit dest_draining(int d, realtime t);
    for (int q = 0; q < 4; q++) begin
      if (lane_active[q] && lane_words[q].size() > 0) begin
        if (lane_words[q][0][53:50] == d && lane_header_ns[q] < t) begin
          return 1;
        end
      end
    end
    return dest_end_ns[d] > t - 8.0;
  endfunction

  // the answer comes after the command is issued and, for a busy destination, after the owner's
  // commit, which the destination's previous burst bounds from below
  function automatic realtime answer_floor_ns(int d, bds_slot s);
    if (commit_floor_slot[d] < s.number && commit_floor_ns[d] > s.issue_ns) begin
      return commit_floor_ns[d];
    end
    return s.issue_ns;
  endfunction

  function automatic void close_slot(bds_slot s, realtime next_ns);
    int d;
    realtime previous_end;
    bit near;
    bit short_slot;
    bit short_unsure;

    s.next_ns = next_ns;
    s.closed = 1;
    if (s.run != 1 || !monitor_on) begin
      return;
    end
    short_slot = 0;
    short_unsure = 0;
    for (int p = 0; p < 4; p++) begin
      d = s.dest[p];
      if (!s.enable[p]) begin
        continue;
      end
      if (reset_held(p, s.start_ns - 12.0, s.start_ns + 1.0)) begin
        skip_sure[p]++;
        continue;
      end
      near = reset_near(p, s.start_ns - 30.0, next_ns);
      if (near && !s.burst_seen[p]) begin
        model.lossy[d] = 1;
      end
      if (!s.port_enable[p]) begin
        if (near) begin
          skip_maybe[p]++;
        end
        continue;
      end
      if (!s.budget_sure(p) || (near && s.budget[p] < MIN_BUDGET_WORDS)) begin
        short_unsure = 1;
        skip_maybe[p]++;
        continue;
      end
      if (s.budget[p] < MIN_BUDGET_WORDS) begin
        short_slot = 1;
        continue;
      end
      if (near) begin
        skip_maybe[p]++;
        continue;
      end
      if (s.burst_seen[p]) begin
        continue;
      end
      if (reset_near(p, s.start_ns - REBUILD_MARGIN_CYCLES * period_ns, s.start_ns)) begin
        skip_maybe[p]++;
        continue;
      end

      // no burst: a skip while the port's previous burst or the destination's owner is still sending
      if (lane_active[p] && lane_header_ns[p] < s.start_ns) begin
        previous_end = NEVER_NS;
      end else begin
        previous_end = lane_end_ns[p];
      end
      if (previous_end > s.start_ns + 8.0) begin
        skip_sure[p]++;
        continue;
      end
      if (previous_end > s.start_ns - 8.0 || dest_draining(d, s.start_ns)) begin
        skip_maybe[p]++;
        continue;
      end
      if (!model.lossy[d] && model.oldest_ns(d) < answer_floor_ns(d, s) - INCLUDE_MARGIN_CYCLES * period_ns) begin
        fail($sformatf("slot %0d (entry %0d): no burst on port %0d although destination %0d had %0d bytes queued since %0.3f ns",
                       s.number, s.index, p, d, model.pending_bytes(d), model.oldest_ns(d)));
        if (verbose) begin
          for (int i = 0; i < port_reset_from[p].size(); i++) begin
            $display("  port %0d reset %0.3f to %0.3f", p, port_reset_from[p][i], port_reset_to[p][i]);
          end
        end
      end
    end
    if (short_slot) begin
      short_sure++;
    end else if (short_unsure) begin
      short_maybe++;
    end
  endfunction

  // a register value and its previous one, as the command issued at a given time may see them
  function automatic int value_seen(realtime issue_ns, realtime change_ns, int value, int previous, bit other);
    if (change_ns < issue_ns - 0.5) begin
      return value;
    end
    if (change_ns > issue_ns + 26.0 * period_ns) begin
      return previous;
    end
    return other ? previous : value;
  endfunction

  function automatic void record_slot(realtime t);
    bds_slot s;
    int words [2];
    int guards [2];
    int low;
    int high;
    int index;

    s = new(slots.size(), t);
    if (slots.size() > 0 && !slots[slots.size() - 1].closed) begin
      close_slot(slots[slots.size() - 1], t);
    end
    if (!core_up()) begin
      s.run = -1;
    end else if (t - run_change_ns < 24.0 * period_ns) begin
      s.run = 2;
    end else if (!control_run) begin
      s.run = 0;
    end else if (!sequencer_ok) begin
      s.run = 2;
    end else begin
      s.run = 1;
    end
    s.issue_ns = t;
    if (s.run == 1) begin
      index = next_index;
      s.index = index;
      s.issue_ns = next_issue_ns;
      for (int i = 0; i < 2; i++) begin
        words[i] = value_seen(s.issue_ns, entry_change_ns[index], schedule_model[index][27:20],
                              entry_before[index][27:20], i);
        guards[i] = value_seen(s.issue_ns, guard_change_ns, guard_model, guard_before, i);
      end
      s.decode(schedule_model[index], guards[0], guards[0], port_enable_model);
      low = 1024;
      high = -1024;
      for (int i = 0; i < 2; i++) begin
        for (int j = 0; j < 2; j++) begin
          low = (words[i] - guards[j] < low) ? words[i] - guards[j] : low;
          high = (words[i] - guards[j] > high) ? words[i] - guards[j] : high;
        end
      end
      for (int p = 0; p < 4; p++) begin
        s.budget[p] = low;
        s.budget_other[p] = high;
      end
      s.slot_words = (words[0] > words[1]) ? words[0] : words[1];
      next_index = (index >= window_size() - 1) ? 0 : index + 1;
      next_issue_ns = t;
    end
    slots.push_back(s);
  endfunction

  function automatic int slot_of(realtime t);
    for (int k = slots.size() - 1; k >= 0; k--) begin
      if (slots[k].start_ns < t) begin
        return k;
      end
    end
    return -1;
  endfunction

  // slot pulses
  function automatic int slot_gap_cycles();
    int words;
    int gap;
    if (slot_gap_fixed > 0) begin
      return slot_gap_fixed;
    end
    words = (control_run && sequencer_ok) ? int'(schedule_model[next_index][27:20]) : 200;
    if (control_run && sequencer_ok && $realtime - entry_change_ns[next_index] < 600.0
        && int'(entry_before[next_index][27:20]) > words) begin
      words = entry_before[next_index][27:20];
    end
    gap = int'($ceil(words * PORT_PERIOD_NS / period_ns - 0.001));
    return (gap < 64) ? 64 : gap;
  endfunction

  initial begin : slot_generator
    slot_start = 1'b0;
    forever begin
      @(negedge core_clk);
      slot_start = 1'b0;
      if (slot_pulses_on) begin
        if (cycles_to_slot > 0) begin
          cycles_to_slot--;
        end
        if (cycles_to_slot == 0) begin
          slot_start = 1'b1;
          cycles_to_slot = slot_gap_cycles();
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (slot_start === 1'b1) begin
      record_slot($realtime);
      if (verbose) begin
        $display("%0.3f ns: slot %0d run %0d entry %0d", $realtime, slots.size() - 1, slots[slots.size() - 1].run,
                 slots[slots.size() - 1].index);
      end
    end
  end

  // lane monitors
  function automatic void check_lane_burst(int p, realtime header_ns, realtime end_ns, int k);
    bds_slot s;
    bds_burst burst;
    string message;
    bit disturbed;
    realtime from_ns;
    int header_dest;

    s = null;
    from_ns = header_ns;
    if (k >= 0) begin
      s = slots[k];
      from_ns = s.start_ns;
    end
    disturbed = reset_near(p, from_ns - 30.0, end_ns + 2.0);
    message = model.parse(p, lane_words[p], burst);
    if (message != "") begin
      header_dest = (lane_words[p].size() > 0) ? int'(lane_words[p][0][53:50]) : -1;
      if (header_dest >= 0 && lane_words[p][0][63:56] == HEADER_SYNC) begin
        model.lossy[header_dest] = 1;
      end
      if (k >= 0) begin
        if (s.run == 1) begin
          model.lossy[s.dest[p]] = 1;
        end
      end
      if (disturbed) begin
        lost_bursts++;
      end else begin
        fail($sformatf("port %0d burst from %0.3f to %0.3f ns: %s", p, header_ns, end_ns, message));
      end
      return;
    end
    if (k < 0) begin
      if (!disturbed) begin
        fail($sformatf("port %0d burst at %0.3f ns belongs to no slot command", p, header_ns));
      end
      return;
    end
    if (s.run < 0) begin
      if (!disturbed) begin
        fail($sformatf("port %0d burst at %0.3f ns belongs to no slot command", p, header_ns));
      end
      return;
    end
    if (burst.source != p) begin
      fail($sformatf("port %0d burst at %0.3f ns carries source port %0d", p, header_ns, burst.source));
    end
    if (s.run == 0) begin
      fail($sformatf("port %0d burst at %0.3f ns in slot %0d while CONTROL.run is 0", p, header_ns, s.number));
      return;
    end
    if (s.run == 1) begin
      if (!s.enable[p]) begin
        fail($sformatf("port %0d burst at %0.3f ns in slot %0d (entry %0d) whose command is disabled%s",
                       p, header_ns, s.number, s.index, s.loser[p] ? " (conflict loser)" : ""));
        return;
      end
      if (!s.port_enable[p]) begin
        fail($sformatf("port %0d burst at %0.3f ns in slot %0d while CONTROL.port_enable[%0d] is 0",
                       p, header_ns, s.number, p));
      end
      if (burst.dest != s.dest[p]) begin
        fail($sformatf("port %0d burst at %0.3f ns for destination %0d, slot %0d (entry %0d) gives destination %0d",
                       p, header_ns, burst.dest, s.number, s.index, s.dest[p]));
        return;
      end
      if (s.budget_sure(p) && s.budget[p] < MIN_BUDGET_WORDS) begin
        fail($sformatf("port %0d burst at %0.3f ns with a budget of %0d words", p, header_ns, s.budget[p]));
      end
      if (burst.count > s.capacity_high(p)) begin
        fail($sformatf("port %0d burst at %0.3f ns: %0d payload bytes above the capacity of %0d",
                       p, header_ns, burst.count, s.capacity_high(p)));
      end
      if (!disturbed && end_ns > s.next_ns && s.slot_words * PORT_PERIOD_NS <= s.next_ns - s.start_ns + 0.001) begin
        fail($sformatf("port %0d burst of slot %0d: last word left the pins at %0.3f ns, %0.3f ns after the next slot_start",
                       p, s.number, end_ns, end_ns - s.next_ns));
      end
    end
    message = model.check_burst(burst);
    if (message != "") begin
      fail($sformatf("port %0d burst at %0.3f ns, slot %0d: %s", p, header_ns, s.number, message));
      model.lossy[burst.dest] = 1;
      return;
    end
    expect_credit(burst.dest, model.last_words_freed, end_ns);
    if (model.last_newest_ns > s.start_ns) begin
      fail($sformatf("port %0d burst at %0.3f ns holds a packet accepted at %0.3f ns, after its slot_start at %0.3f ns",
                     p, header_ns, model.last_newest_ns, s.start_ns));
    end
    if (s.run == 1) begin
      if (burst.count < s.capacity_low(p) && !model.last_resynced) begin
        if (!model.last_at_boundary) begin
          fail($sformatf("port %0d burst at %0.3f ns split a packet at %0d bytes, below its capacity of %0d",
                         p, header_ns, burst.count, s.capacity_low(p)));
        end else if (model.last_next_ns < answer_floor_ns(burst.dest, s) - INCLUDE_MARGIN_CYCLES * period_ns) begin
          fail($sformatf("port %0d burst at %0.3f ns stopped at %0d of %0d bytes, but destination %0d had a packet from %0.3f ns, before its VOQ answer at %0.3f ns at the earliest",
                         p, header_ns, burst.count, s.capacity_low(p), burst.dest, model.last_next_ns,
                         answer_floor_ns(burst.dest, s)));
        end
      end
      if (expect_full && s.number >= expect_full_from && burst.count != s.capacity_low(p)) begin
        fail($sformatf("port %0d burst at %0.3f ns holds %0d bytes, the budget gives %0d",
                       p, header_ns, burst.count, s.capacity_low(p)));
      end
      s.burst_bytes[p] = burst.count;
      if (s.number >= measure_first_slot && s.number < measure_last_slot) begin
        measured_bytes += burst.count;
      end
    end

    // the owner commits after its last payload read, one ring word per cycle at most beyond the 10
    // ring words that the 8 prefetched payload words can span
    commit_floor_ns[burst.dest] = s.start_ns + (words_of(burst.count) - 10) * period_ns;
    commit_floor_slot[burst.dest] = s.number;
  endfunction

  function automatic void lane_sample(int p);
    logic [63:0] word;
    logic [3:0] marker;
    int k;
    realtime latency_ns;
    int cycles;

    for (int l = 0; l < 4; l++) begin
      word[16 * l +: 16] = lane_data[p][l];
      marker[l] = lane_marker[p][l];
    end
    if ($isunknown({word, marker})) begin
      fail($sformatf("port %0d lanes carry unknown bits", p));
      return;
    end
    if (marker != 4'h0 && marker != 4'hF) begin
      fail($sformatf("port %0d lane markers disagree (%b)", p, marker));
    end
    if (marker == 4'h0) begin
      if (word != 64'd0) begin
        fail($sformatf("port %0d drives data 0x%016h with the marker low", p, word));
      end
      if (lane_active[p]) begin
        lane_active[p] = 0;
        lane_end_ns[p] = lane_rise_ns[p];
        if (core_reset_from.size() == 0 || lane_header_ns[p] > core_reset_from[core_reset_from.size() - 1]) begin
          bursts_seen[p]++;
        end
        if (verbose) begin
          $display("%0.3f ns: port %0d burst of %0d words from %0.3f ns, header 0x%016h", $realtime, p,
                   lane_words[p].size(), lane_header_ns[p], lane_words[p][0]);
        end
        if (lane_words[p].size() > 0) begin
          dest_end_ns[lane_words[p][0][53:50]] = lane_end_ns[p];
        end
        check_lane_burst(p, lane_header_ns[p], lane_end_ns[p], lane_slot[p]);
      end
      return;
    end
    if (reset_shadow(p, $realtime, 4.0 * PORT_PERIOD_NS)) begin
      fail($sformatf("port %0d marker high while the port is in reset or within 4 cycles after it", p));
    end
    if (!lane_active[p]) begin
      lane_active[p] = 1;
      lane_header_ns[p] = lane_rise_ns[p];
      lane_words[p].delete();
      k = slot_of(lane_header_ns[p]);
      lane_slot[p] = k;
      if (k >= 0) begin
        if (slots[k].burst_seen[p]) begin
          fail($sformatf("port %0d: second burst in slot %0d", p, k));
        end
        slots[k].burst_seen[p] = 1;
        latency_ns = lane_header_ns[p] - slots[k].start_ns;
        if (slots[k].run == 1 && !reset_near(p, slots[k].start_ns - 30.0, lane_header_ns[p])) begin
          cycles = int'($ceil((latency_ns - PORT_PIPELINE_NS) / period_ns - 0.001));
          if (cycles > worst_latency_cycles) begin
            worst_latency_cycles = cycles;
          end
          if (latency_ns > HEADER_CYCLES * period_ns + PORT_PIPELINE_NS + PORT_PERIOD_NS + 0.01) begin
            fail($sformatf("port %0d header at the pins %0.3f ns after slot_start", p, latency_ns));
          end
        end
      end
    end
    lane_words[p].push_back(word);
  endfunction

  for (genvar gp = 0; gp < 4; gp++) begin : g_lane_monitor
    always @(posedge lane_clk[gp][0]) begin
      lane_rise_ns[gp] = $realtime;
    end

    always @(negedge lane_clk[gp][0]) begin
      if (monitor_on && !finished) begin
        lane_sample(gp);
      end
    end

    for (genvar gl = 0; gl < 4; gl++) begin : g_lane_clock
      always @(posedge lane_clk[gp][gl]) begin
        lane_edges[gp][gl]++;
        lane_clk_rise_ns[gp][gl] = $realtime;
      end

      // data and marker are edge-aligned, so they change only with a rising edge of their own lane clock
      always @(lane_data[gp][gl] or lane_marker[gp][gl]) begin
        lane_change_ns[gp][gl] = $realtime;
        #0.001;
        if (monitor_on && !finished && lane_clk_rise_ns[gp][gl] != lane_change_ns[gp][gl]) begin
          fail($sformatf("port %0d lane %0d data or marker changed at %0.3f ns, its clock rose last at %0.3f ns",
                         gp, gl, lane_change_ns[gp][gl], lane_clk_rise_ns[gp][gl]));
        end
      end

      // lane clocks of one port within 120 ps of each other
      if (gl > 0) begin : g_skew
        always @(posedge lane_clk[gp][gl]) begin
          #(LANE_SKEW_NS + 0.001);
          if (monitor_on && !finished && (lane_clk_rise_ns[gp][gl] - lane_clk_rise_ns[gp][0] > LANE_SKEW_NS
                                         || lane_clk_rise_ns[gp][0] - lane_clk_rise_ns[gp][gl] > LANE_SKEW_NS)) begin
            fail($sformatf("port %0d lane %0d clock rose at %0.3f ns, lane 0 at %0.3f ns", gp, gl,
                           lane_clk_rise_ns[gp][gl], lane_clk_rise_ns[gp][0]));
          end
        end
      end
    end
  end

  // cfg_clk_out must never make a runt pulse

  always @(cfg_clk_out) begin
    if (monitor_on && cfg_edge_ns > 0.0 && $realtime - cfg_edge_ns < 0.95 * period_ns) begin
      fail($sformatf("cfg_clk_out pulse of %0.3f ns", $realtime - cfg_edge_ns));
    end
    cfg_edge_ns = $realtime;
  end

  // credit returns and stream ready
  function automatic void expect_credit(int d, int words, realtime after_ns);
    if (words == 0) begin
      return;
    end
    credit_needed[d] += words;
    credit_deadline[d].push_back(after_ns + 16.0 * period_ns + 0.5);
    credit_deadline_words[d].push_back(credit_needed[d]);
  endfunction

  function automatic void clear_credits();
    for (int d = 0; d < 16; d++) begin
      credit_returned[d] = 0;
      credit_needed[d] = 0;
      credit_deadline[d].delete();
      credit_deadline_words[d].delete();
    end
  endfunction

  function automatic void check_credit_deadlines();
    for (int d = 0; d < 16; d++) begin
      while (credit_deadline[d].size() > 0 && credit_deadline[d][0] < $realtime) begin
        if (credit_returned[d] < credit_deadline_words[d][0]) begin
          fail($sformatf("destination %0d: %0d credit words returned by %0.3f ns, %0d due",
                         d, credit_returned[d], credit_deadline[d][0], credit_deadline_words[d][0]));
          credit_returned[d] = credit_deadline_words[d][0];
        end
        void'(credit_deadline[d].pop_front());
        void'(credit_deadline_words[d].pop_front());
      end
    end
  endfunction

  always @(posedge core_clk) begin
    string message;
    if (monitor_on && !finished) begin
      if (core_up_before && core_up()) begin
        if ($isunknown({s_axis_credit_valid, s_axis_tready})) begin
          fail("unknown s_axis_tready or s_axis_credit_valid");
        end else if (s_axis_credit_valid) begin
          credit_returned[s_axis_credit_dest] += s_axis_credit_words;
          if (s_axis_credit_words == 0 && s_axis_credit_descs == 0) begin
            empty_credits++;
            if (empty_credits == 1) begin
              fail($sformatf("credit pulse for destination %0d returns nothing (later ones are counted only)",
                             s_axis_credit_dest));
            end
          end
          message = model.give_credit(s_axis_credit_dest, s_axis_credit_words, s_axis_credit_descs);
          if (message != "") begin
            fail(message);
          end
        end
        check_credit_deadlines();
      end
      if (!core_up_before && !core_up() && s_axis_tready !== 1'b0) begin
        fail("s_axis_tready is not low during the core reset");
      end
    end
    core_up_before = core_up();
  end

  // axi4-lite ready during the register reset
  always @(posedge cfg_clk_out) begin
    if (monitor_on && !cfg_up_before && cfg_rst_n !== 1'b1) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0) begin
        fail("AXI4-Lite ready is not low during the register reset");
      end
    end
    cfg_up_before = cfg_rst_n === 1'b1;
  end

  // axi4-lite handshakes, sampled in the low phase of cfg_clk_out where every signal is settled for the
  // next rising edge. A ready comes only with its request, for one cycle, and never while a transaction
  // waits for its response. cfg_clk_out stops during a core reset, so a cycle is counted by its edges.
  always @(posedge cfg_clk_out) begin
    cfg_edges++;
  end

  function automatic void check_axil_handshake();
    bit read_ready;
    bit write_ready;

    read_ready = s_axil_arready === 1'b1;
    write_ready = s_axil_awready === 1'b1 || s_axil_wready === 1'b1;
    if (s_axil_awready !== s_axil_wready) begin
      fail($sformatf("s_axil_awready %b and s_axil_wready %b differ", s_axil_awready, s_axil_wready));
    end
    if (read_ready && s_axil_arvalid !== 1'b1) begin
      fail("s_axil_arready high without a read request");
    end
    if (write_ready && (s_axil_awvalid !== 1'b1 || s_axil_wvalid !== 1'b1)) begin
      fail("s_axil_awready high without a write request");
    end
    if (read_ready && write_ready) begin
      fail("a read and a write accepted together");
    end
    if (cfg_edges == axil_sample_edge) begin
      return;
    end
    axil_sample_edge = cfg_edges;
    if (cfg_rst_n !== 1'b1) begin
      axil_open = 0;
      axil_accept_next = 0;
      axil_respond_next = 0;
      axil_ready_before = 0;
      return;
    end

    // handshakes of the edge just passed
    if (axil_accept_next) begin
      axil_open = 1;
    end
    if (axil_respond_next) begin
      axil_open = 0;
    end
    if ((read_ready || write_ready) && axil_ready_before) begin
      fail("AXI4-Lite ready high for more than one cycle");
    end else if ((read_ready || write_ready) && axil_open) begin
      fail("AXI4-Lite ready high while a transaction waits for its response");
    end
    axil_ready_before = read_ready || write_ready;
    axil_accept_next = (read_ready && s_axil_arvalid === 1'b1)
                       || (write_ready && s_axil_awvalid === 1'b1 && s_axil_wvalid === 1'b1);
    axil_respond_next = (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1)
                        || (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1);
  endfunction

  always @(negedge core_clk) begin
    if (monitor_on && !finished && cfg_clk_out === 1'b0) begin
      check_axil_handshake();
    end
  end

  // host stream
  function automatic bds_packet make_packet(int dest, int length, int prefix);
    bds_packet packet;
    packet = new(dest, length, packet_numbers[dest]);
    packet_numbers[dest]++;
    if (prefix < 0) begin
      prefix = length;
    end
    for (int k = 0; k < length; k++) begin
      packet.data[k] = random_word() & 8'hFF;
    end
    packet.data[0] = prefix[7:0];
    if (length > 1) begin
      packet.data[1] = prefix[15:8];
    end
    packet.bad = !length_ok(length) || prefix != length;
    return packet;
  endfunction

  function automatic void queue_packet(int dest, int length, int prefix);
    tx_queue[dest].push_back(make_packet(dest, length, prefix));
  endfunction

  function automatic bds_packet pick_packet();
    int d;
    bds_packet packet;
    for (int i = 0; i < 16; i++) begin
      d = (dest_pointer + i) % 16;
      if (hold_dest[d]) begin
        continue;
      end
      if (tx_queue[d].size() == 0 && autofill[d]) begin
        queue_packet(d, random_range(fill_low[d], fill_high[d]), -1);
      end
      if (tx_queue[d].size() == 0) begin
        continue;
      end
      if (!model.has_credit(tx_queue[d][0])) begin
        continue;
      end
      packet = tx_queue[d].pop_front();
      model.take_credit(packet);
      dest_pointer = (d + 1) % 16;
      return packet;
    end
    return null;
  endfunction

  function automatic void host_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tkeep = '0;
    s_axis_tdata = '0;
    s_axis_tdest = '0;
  endfunction

  initial begin : host_stream
    int base;
    forever begin
      @(posedge core_clk);

      // beat taken at this edge
      beat_taken = 0;
      if (s_axis_tvalid !== 1'b1 || core_reset_hit || !core_up()) begin
        stall_cycles = 0;
      end else if (s_axis_tready !== 1'b1) begin
        stall_cycles++;
        if (monitor_on && stall_cycles == STALL_LIMIT_CYCLES + 1) begin
          fail($sformatf("s_axis_tready low for more than %0d cycles with a beat for destination %0d",
                         STALL_LIMIT_CYCLES, s_axis_tdest));
        end
      end else begin
        stall_cycles = 0;
        beat_taken = 1;
        if (s_axis_tlast) begin
          tx_packet.last_ns = $realtime;
          if (tx_packet.bad) begin
            drops_accepted++;
            expect_credit(tx_packet.dest, drop_words_of(tx_packet.length), $realtime);
          end else begin
            model.append(tx_packet);
          end
          tx_active = 0;
        end else begin
          tx_beat++;
        end
      end

      @(negedge core_clk);

      // next beat
      if (core_reset_hit) begin
        tx_active = 0;
        core_reset_hit = 0;
        beat_taken = 1;
      end
      if (!core_up()) begin
        host_idle();
      end else if (!s_axis_tvalid || beat_taken) begin
        if (!tx_active && host_on) begin
          tx_packet = pick_packet();
          tx_active = tx_packet != null;
          tx_beat = 0;
          if (verbose && tx_active) begin
            $display("%0.3f ns: packet %0d of %0d bytes to destination %0d", $realtime, tx_packet.number,
                     tx_packet.length, tx_packet.dest);
          end
        end
        if (!tx_active || (gap_percent > 0 && random_range(0, 99) < gap_percent)) begin
          host_idle();
        end else begin
          base = 32 * tx_beat;
          for (int k = 0; k < 32; k++) begin
            if (base + k < tx_packet.length) begin
              s_axis_tdata[8 * k +: 8] = tx_packet.data[base + k];
              s_axis_tkeep[k] = 1'b1;
            end else begin
              s_axis_tdata[8 * k +: 8] = 8'h00;
              s_axis_tkeep[k] = 1'b0;
            end
          end
          s_axis_tlast = (base + 32 >= tx_packet.length);
          s_axis_tdest = tx_packet.dest[3:0];
          s_axis_tvalid = 1'b1;
        end
      end
    end
  end

  function automatic bit host_busy();
    if (tx_active) begin
      return 1;
    end
    for (int d = 0; d < 16; d++) begin
      if (tx_queue[d].size() > 0 || autofill[d]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // axi4-lite master on cfg_clk_out, one agent shared by every caller
  function automatic void axil_idle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endfunction

  initial begin : axil_agent
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit write_open;
    bit read_open;
    bit write_response_seen;
    bit read_response_seen;
    logic [31:0] response_data;
    int cycles;
    int accepted;

    axil_busy = 0;
    forever begin
      wait (axil_busy);
      if (!axil_at_once) begin
        @(negedge cfg_clk_out);
      end
      write_open = axil_write_request;
      read_open = axil_read_request;
      axil_write_done = 0;
      axil_read_done = 0;
      axil_read_data = '0;
      aw_done = 0;
      w_done = 0;
      ar_done = 0;
      if (write_open) begin
        s_axil_awaddr = axil_write_addr;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = axil_write_data;
        s_axil_wstrb = axil_write_strb;
        s_axil_wvalid = 1'b1;
        s_axil_bready = axil_ready_delay == 0;
      end
      if (read_open) begin
        s_axil_araddr = axil_read_addr;
        s_axil_arvalid = 1'b1;
        s_axil_rready = axil_ready_delay == 0;
      end
      cycles = 0;
      accepted = 0;
      write_response_seen = 0;
      read_response_seen = 0;
      response_data = '0;
      axil_response_cycles = 0;
      while (write_open || read_open) begin
        @(posedge cfg_clk_out);
        if (cfg_rst_n !== 1'b1) begin
          break;
        end
        // a response stays valid and unchanged until its ready
        if (write_response_seen && write_open && s_axil_bvalid !== 1'b1) begin
          fail($sformatf("write response to 0x%03h dropped before s_axil_bready", axil_write_addr));
        end
        if (read_response_seen && read_open && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== response_data)) begin
          fail($sformatf("read response to 0x%03h changed before s_axil_rready", axil_read_addr));
        end
        write_response_seen = write_open && s_axil_bvalid === 1'b1;
        read_response_seen = read_open && s_axil_rvalid === 1'b1;
        response_data = s_axil_rdata;
        if (write_open && aw_done && w_done && s_axil_bvalid === 1'b1 && s_axil_bready) begin
          write_open = 0;
          axil_write_done = 1;
          if (s_axil_bresp !== 2'b00) begin
            fail($sformatf("write to 0x%03h answered with response %0d", axil_write_addr, s_axil_bresp));
          end
          axil_response_cycles = cycles - accepted;
        end
        if (read_open && ar_done && s_axil_rvalid === 1'b1 && s_axil_rready) begin
          read_open = 0;
          axil_read_done = 1;
          axil_read_data = s_axil_rdata;
          if (s_axil_rresp !== 2'b00 || $isunknown(s_axil_rdata)) begin
            fail($sformatf("read of 0x%03h answered 0x%08h with response %0d", axil_read_addr, s_axil_rdata,
                           s_axil_rresp));
          end
          axil_response_cycles = cycles - accepted;
        end
        if (s_axil_awvalid && s_axil_awready === 1'b1) begin
          aw_done = 1;
          accepted = cycles;
        end
        if (s_axil_wvalid && s_axil_wready === 1'b1) begin
          w_done = 1;
        end
        if (s_axil_arvalid && s_axil_arready === 1'b1) begin
          ar_done = 1;
          accepted = cycles;
        end
        @(negedge cfg_clk_out);
        if (aw_done) begin
          s_axil_awvalid = 1'b0;
        end
        if (w_done) begin
          s_axil_wvalid = 1'b0;
        end
        if (ar_done) begin
          s_axil_arvalid = 1'b0;
        end
        cycles++;
        s_axil_bready = write_open && cycles >= axil_ready_delay;
        s_axil_rready = read_open && cycles >= axil_ready_delay;
        if (cycles > AXIL_TIMEOUT_CYCLES) begin
          fail($sformatf("AXI4-Lite access not answered (write 0x%03h %0b, read 0x%03h %0b)", axil_write_addr,
                         write_open, axil_read_addr, read_open));
          break;
        end
      end
      axil_idle();
      axil_busy = 0;
    end
  end

  task automatic axil_access(input bit write, input logic [11:0] write_addr, input logic [31:0] data,
                             input logic [3:0] strb, input bit read, input logic [11:0] read_addr,
                             input bit at_once);
    wait (!axil_busy);
    axil_write_request = write;
    axil_write_addr = write_addr;
    axil_write_data = data;
    axil_write_strb = strb;
    axil_read_request = read;
    axil_read_addr = read_addr;
    axil_at_once = at_once;
    axil_busy = 1;
    wait (!axil_busy);
  endtask

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input bit at_once, output bit done);
    axil_access(1, addr, data, strb, 0, '0, at_once);
    done = axil_write_done;
  endtask

  task automatic axil_read(input logic [11:0] addr, input bit at_once, output logic [31:0] data, output bit done);
    axil_access(0, '0, '0, '0, 1, addr, at_once);
    data = axil_read_data;
    done = axil_read_done;
  endtask

  function automatic void note_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    if (addr == REG_CONTROL && strb[0]) begin
      if (data[0] && !control_run) begin
        sequencer_ok = 1;
        next_index = 0;
        next_issue_ns = $realtime;
      end
      if (data[0] != control_run) begin
        run_change_ns = $realtime;
      end
      control_run = data[0];
      port_enable_model = data[7:4];
    end else if (addr == REG_GUARD && strb[0]) begin
      guard_before = guard_model;
      guard_model = data[7:0];
      guard_change_ns = $realtime;
    end else if (addr == REG_WINDOW && strb[0]) begin
      window_model = data[6:0];
    end else if (addr >= REG_SCHEDULE && addr < REG_SCHEDULE + 256 && strb == 4'hF) begin
      entry_before[(addr - REG_SCHEDULE) / 4] = schedule_model[(addr - REG_SCHEDULE) / 4];
      entry_change_ns[(addr - REG_SCHEDULE) / 4] = $realtime;
      schedule_model[(addr - REG_SCHEDULE) / 4] = data[27:0];
    end
  endfunction

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    bit done;
    axil_write(addr, data, 4'hF, 0, done);
    if (!done) begin
      fail($sformatf("write to 0x%03h aborted", addr));
    end else if (axil_response_cycles > 8) begin
      fail($sformatf("write to 0x%03h answered %0d cfg_clk cycles after its acceptance", addr, axil_response_cycles));
    end
    note_write(addr, data, 4'hF);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit done;
    axil_read(addr, 0, data, done);
    if (!done) begin
      fail($sformatf("read of 0x%03h aborted", addr));
    end else if (axil_response_cycles > 8) begin
      fail($sformatf("read of 0x%03h answered %0d cfg_clk cycles after its acceptance", addr, axil_response_cycles));
    end
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, value));
    end
  endtask

  task automatic reg_expect_range(input logic [11:0] addr, input int low, input int high, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (int'(data) < low || int'(data) > high) begin
      fail($sformatf("%s: register 0x%03h reads %0d, expected %0d to %0d", what, addr, data, low, high));
    end
  endtask

  // common steps
  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_slots(int n);
    int target;
    int guard_cycles;
    target = slots.size() + n;
    guard_cycles = 0;
    while (slots.size() < target) begin
      @(posedge core_clk);
      guard_cycles++;
      if (guard_cycles > 400 * (n + 1)) begin
        fail("slot pulses stopped");
        return;
      end
    end
  endtask

  task automatic wait_slot_offset(int cycles_before);
    while (cycles_to_slot != cycles_before) begin
      @(posedge core_clk);
    end
  endtask

  task automatic start_run(logic [3:0] port_enable);
    slot_pulses_on = 0;
    core_cycles(2);
    if (control_run) begin
      reg_write(REG_CONTROL, {24'd0, port_enable, 4'd0});
      core_cycles(32);
    end
    reg_write(REG_CONTROL, {24'd0, port_enable, 4'd1});
    core_cycles(64);
    cycles_to_slot = 1;
    slot_pulses_on = 1;
    @(posedge core_clk);
  endtask

  task automatic stop_run();
    slot_pulses_on = 0;
    core_cycles(300);
    reg_write(REG_CONTROL, {24'd0, port_enable_model, 4'd0});
    core_cycles(32);
  endtask

  task automatic load_schedule(logic [27:0] entries [$], int guard);
    foreach (entries[s]) begin
      if (verbose) begin
        $display("entry %0d: %0d words, ports %0b:%0d %0b:%0d %0b:%0d %0b:%0d", s, entries[s][27:20], entries[s][4],
                 entries[s][3:0], entries[s][9], entries[s][8:5], entries[s][14], entries[s][13:10], entries[s][19],
                 entries[s][18:15]);
      end
      reg_write(REG_SCHEDULE + 4 * s, {4'd0, entries[s]});
    end
    reg_write(REG_WINDOW, entries.size());
    reg_write(REG_GUARD, guard);
  endtask

  task automatic fill_all(int low, int high);
    for (int d = 0; d < 16; d++) begin
      autofill[d] = 1;
      fill_low[d] = low;
      fill_high[d] = high;
    end
    host_on = 1;
  endtask

  task automatic stop_fill();
    for (int d = 0; d < 16; d++) begin
      autofill[d] = 0;
    end
  endtask

  task automatic wait_host_filled(int max_cycles);
    bit more;
    for (int i = 0; i < max_cycles; i++) begin
      @(posedge core_clk);
      more = 0;
      for (int d = 0; d < 16; d++) begin
        if (autofill[d] && !hold_dest[d] && model.word_credits[d] >= fill_high[d] / 8 + 1 && model.desc_credits[d] > 0) begin
          more = 1;
        end
      end
      if (!more) begin
        return;
      end
    end
  endtask

  // every accepted byte must leave and every credit come back
  function automatic bit drained();
    if (host_busy()) begin
      return 0;
    end
    for (int p = 0; p < 4; p++) begin
      if (lane_active[p]) begin
        return 0;
      end
    end
    for (int d = 0; d < 16; d++) begin
      if (!model.credits_full(d) || (model.queue[d].size() > 0 && !model.lossy[d])) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic drain(int max_slots, string what);
    bit done;
    int waited;
    int lost;

    stop_fill();
    waited = 0;
    done = 0;
    while (!done) begin
      wait_slots(1);
      waited++;
      done = drained();
      if (!done && waited > max_slots) begin
        // the last trailer left before this slot start, and its credit can take 16 more cycles
        core_cycles(17);
        if (drained()) begin
          break;
        end
        for (int d = 0; d < 16; d++) begin
          if (!model.credits_full(d) || model.queue[d].size() > 0) begin
            fail($sformatf("%s: destination %0d still holds %0d bytes after %0d slots (%0d word and %0d descriptor credits at the host)",
                           what, d, model.pending_bytes(d), max_slots, model.word_credits[d], model.desc_credits[d]));
          end
        end
        return;
      end
    end
    for (int d = 0; d < 16; d++) begin
      if (model.queue[d].size() > 0) begin
        lost = model.give_up_lost(d);
      end
    end
  endtask

  // payload bytes per pass over the window, summed over the visits that each destination wins
  function automatic void pass_capacity(output int capacity [16]);
    int budget;
    int d;
    bit taken [16];

    for (d = 0; d < 16; d++) begin
      capacity[d] = 0;
    end
    for (int s = 0; s < window_size(); s++) begin
      budget = int'(schedule_model[s][27:20]) - guard_model;
      for (d = 0; d < 16; d++) begin
        taken[d] = 0;
      end
      for (int p = 0; p < 4; p++) begin
        d = schedule_model[s][5 * p +: 4];
        if (!schedule_model[s][5 * p + 4] || taken[d]) begin
          continue;
        end
        taken[d] = 1;
        if (port_enable_model[p] && budget >= MIN_BUDGET_WORDS) begin
          capacity[d] += (budget - 2) * 8;
        end
      end
    end
  endfunction

  // once the host stops, a destination needs its bytes at full visits, one more visit for an answer
  // given before the last append, and two for each packet waiting for credit, because the visit that
  // frees its room and the next one can both be answered before it is appended
  function automatic int drain_passes(int ring_bytes, int waiting_bytes, int waiting, int capacity);
    return (ring_bytes + waiting_bytes + capacity - 1) / capacity + 1 + 2 * waiting;
  endfunction

  function automatic int drain_slots_needed(string what);
    int capacity [16];
    int waiting_bytes;
    int passes;
    int most;

    pass_capacity(capacity);
    most = 0;
    for (int d = 0; d < 16; d++) begin
      waiting_bytes = 0;
      for (int i = 0; i < tx_queue[d].size(); i++) begin
        waiting_bytes += tx_queue[d][i].length;
      end
      if (model.credits_full(d) && waiting_bytes == 0) begin
        continue;
      end
      if (capacity[d] == 0) begin
        fail($sformatf("%s: destination %0d holds bytes that no slot of the schedule can send", what, d));
        continue;
      end
      passes = drain_passes(8 * (RING_WORDS - model.word_credits[d]), waiting_bytes, tx_queue[d].size(), capacity[d]);
      most = (passes > most) ? passes : most;
    end
    return most * window_size();
  endfunction

  task automatic check_lane_clocks();
    for (int p = 0; p < 4; p++) begin
      for (int l = 1; l < 4; l++) begin
        if (lane_edges[p][l] < lane_edges[p][0] - 1 || lane_edges[p][l] > lane_edges[p][0] + 1) begin
          fail($sformatf("port %0d lane %0d clock made %0d edges, lane 0 made %0d", p, l, lane_edges[p][l], lane_edges[p][0]));
        end
      end
      if (lane_edges[p][0] < 100) begin
        fail($sformatf("port %0d lane clock does not run", p));
      end
    end
  endtask

  task automatic check_counters(string what);
    for (int p = 0; p < 4; p++) begin
      reg_expect(REG_BURST_COUNT + 4 * p, bursts_seen[p], $sformatf("%s, BURST_COUNT%0d", what, p));
      reg_expect_range(REG_SKIP_COUNT + 4 * p, skip_sure[p], skip_sure[p] + skip_maybe[p],
                       $sformatf("%s, SKIP_COUNT%0d", what, p));
    end
  endtask

  // power-up: every reset together
  task automatic power_up(bit random_start);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    port_rst_n = 4'h0;
    if (random_start) begin
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      port_rst_n = 4'hF;
      core_cycles(random_range(4, 40));
    end
    @(negedge core_clk);
    drive_core_reset(0);
    drive_cfg_reset(0);
    for (int p = 0; p < 4; p++) begin
      drive_port_reset(p, 0);
    end
    core_cycles(random_start ? CORE_RESET_MIN_CYCLES : 24);
    @(negedge core_clk);
    drive_core_reset(1);
    for (int p = 0; p < 4; p++) begin
      drive_port_reset(p, 1);
    end
    core_cycles(20);
    @(negedge cfg_clk_out);
    drive_cfg_reset(1);
    core_cycles(4);
    monitor_on = 1;
  endtask

  task automatic check_reset_values(string what);
    reg_expect(REG_ID, ID_VALUE, what);
    reg_expect(REG_CONTROL, 32'h0000_00F0, what);
    reg_expect(REG_GUARD, 32'h0000_0008, what);
    reg_expect(REG_WINDOW, 32'h0000_0040, what);
  endtask

  task automatic check_core_reset_values(string what);
    reg_expect(REG_STATUS, 32'd0, what);
    reg_expect(REG_SLOT_INDEX, 32'd0, what);
    reg_expect(REG_DROP_COUNT, 32'd0, what);
    reg_expect(REG_CONFLICT_COUNT, 32'd0, what);
    reg_expect(REG_SHORT_COUNT, 32'd0, what);
    for (int p = 0; p < 4; p++) begin
      reg_expect(REG_SKIP_COUNT + 4 * p, 32'd0, what);
      reg_expect(REG_BURST_COUNT + 4 * p, 32'd0, what);
    end
  endtask

  function automatic logic [27:0] rotation_entry(int s, int words);
    return make_entry(words, (4 * s + s / 4) % 16, (4 * s + s / 4 + 1) % 16, (4 * s + s / 4 + 2) % 16,
                      (4 * s + s / 4 + 3) % 16);
  endfunction

  task automatic load_rotation(int words, int guard);
    logic [27:0] entries [$];
    for (int s = 0; s < 16; s++) begin
      entries.push_back(rotation_entry(s, words));
    end
    load_schedule(entries, guard);
  endtask

  // closes the current slot once pulses have stopped and its bursts have left
  task automatic close_open_slot();
    if (slots.size() > 0 && !slots[slots.size() - 1].closed) begin
      close_slot(slots[slots.size() - 1], $realtime);
      slots[slots.size() - 1].next_ns = NEVER_NS;
    end
  endtask

  function automatic int conflicts_since(int first);
    int n;
    n = 0;
    for (int k = first; k < slots.size(); k++) begin
      if (slots[k].run == 1 && slots[k].conflict) begin
        n++;
      end
    end
    return n;
  endfunction

  task automatic expect_status_bit(int bit_index, bit value, string what);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (data[bit_index] !== value) begin
      fail($sformatf("%s: STATUS bit %0d is %b (STATUS 0x%08h)", what, bit_index, data[bit_index], data));
    end
  endtask

  task automatic axil_start(input bit write, input logic [11:0] addr, input logic [31:0] data);
    wait (!axil_busy);
    axil_write_request = write;
    axil_write_addr = addr;
    axil_write_data = data;
    axil_write_strb = 4'hF;
    axil_read_request = !write;
    axil_read_addr = addr;
    axil_at_once = 1;
    axil_busy = 1;
  endtask

  // release of the core reset with a stream beat and a register read in the first cycle after
  task automatic release_core(bit keep_pulses, bit access, string what);
    bit ready_seen;
    @(posedge core_clk);
    #0.1;
    if (!keep_pulses) begin
      slot_pulses_on = 0;
    end else if (cycles_to_slot < 72) begin
      cycles_to_slot = 72;
    end
    drive_core_reset(1);
    if (access) begin
      axil_start(0, REG_ID, '0);
    end
    ready_seen = 0;
    repeat (6) begin
      @(posedge core_clk);
      ready_seen = ready_seen || s_axis_tready === 1'b1;
    end
    if (!ready_seen) begin
      fail($sformatf("%s: s_axis_tready still low 6 cycles after the core reset", what));
    end
    wait (!axil_busy);
    if (access && (!axil_read_done || axil_read_data !== ID_VALUE)) begin
      fail($sformatf("%s: first register read after the core reset returned 0x%08h", what, axil_read_data));
    end
  endtask

  // release of the register reset with a register read in the first cycle after
  task automatic release_cfg(string what);
    @(negedge cfg_clk_out);
    drive_cfg_reset(1);
    axil_start(0, REG_ID, '0);
    wait (!axil_busy);
    if (!axil_read_done || axil_read_data !== ID_VALUE) begin
      fail($sformatf("%s: first register read after the register reset returned 0x%08h", what, axil_read_data));
    end else if (axil_response_cycles > 8) begin
      fail($sformatf("%s: first read answered %0d cycles after its acceptance", what, axil_response_cycles));
    end
  endtask

  task automatic port_reset_pulse(int p, realtime length_ns, bit access);
    drive_port_reset(p, 0);
    #(length_ns);
    drive_port_reset(p, 1);
    if (access) begin
      axil_start(0, REG_BURST_COUNT + 4 * p, '0);
      wait (!axil_busy);
      if (!axil_read_done) begin
        fail($sformatf("register read after the reset of port %0d not answered", p));
      end
    end
  endtask

  task automatic fill_dests(int first, int last, int low, int high);
    for (int d = first; d <= last; d++) begin
      autofill[d] = 1;
      fill_low[d] = low;
      fill_high[d] = high;
    end
    host_on = 1;
  endtask

  task automatic pause_and_close();
    slot_pulses_on = 0;
    core_cycles(320);
    close_open_slot();
  endtask

  // sustained workload
  task automatic test_workload();
    print_figures = 1;
    power_up(0);
    load_rotation(200, 8);
    fill_all(64, 64);
    wait_host_filled(3000);
    measure_first_slot = slots.size() + 4;
    measure_last_slot = measure_first_slot + 8;
    expect_full = 1;
    expect_full_from = slots.size();
    start_run(4'hF);
    wait_slots(measure_last_slot - slots.size() + 1);
    expect_full = 0;
    for (int p = 0; p < 4; p++) begin
      if (skip_sure[p] + skip_maybe[p] > 0) begin
        fail($sformatf("workload: port %0d skipped %0d slots", p, skip_sure[p] + skip_maybe[p]));
      end
    end
    drain(24, "workload");
    pause_and_close();
    check_counters("workload");
  endtask

  // ring credits and long packets
  task automatic test_credits();
    logic [27:0] entries [$];
    longint others;
    int k;

    power_up(0);
    host_on = 1;

    // a ring filled by 64-byte packets gives a full burst
    for (int i = 0; i < 32; i++) begin
      queue_packet(1, 64, -1);
    end
    core_cycles(200);
    if (model.word_credits[1] != 0 || model.desc_credits[1] != 32 || model.packets_appended[1] != 32) begin
      fail($sformatf("ring of destination 1 not filled: %0d packets, %0d word credits left",
                     model.packets_appended[1], model.word_credits[1]));
    end
    entries.push_back(make_entry(200, 1, -1, -1, -1));
    load_schedule(entries, 8);
    k = slots.size();
    start_run(4'hF);
    wait_slots(2);
    if (slots[k].burst_bytes[0] != slots[k].capacity_low(0)) begin
      fail($sformatf("a ring full of 64-byte packets gave a burst of %0d bytes, capacity %0d",
                     slots[k].burst_bytes[0], slots[k].capacity_low(0)));
    end
    stop_run();

    // ten 1500-byte packets, first with their destination off the schedule
    entries.delete();
    entries.push_back(make_entry(200, 0, 1, 2, 3));
    entries.push_back(make_entry(200, 4, 6, 7, 8));
    entries.push_back(make_entry(200, 9, 10, 11, 12));
    entries.push_back(make_entry(200, 13, 14, 15, 0));
    load_schedule(entries, 8);
    fill_all(64, 512);
    autofill[5] = 0;
    for (int i = 0; i < 10; i++) begin
      queue_packet(5, 1500, -1);
    end
    start_run(4'hF);
    wait_slots(5);
    others = 0;
    for (int d = 0; d < 16; d++) begin
      others += (d == 5) ? 0 : model.bytes_sent[d];
    end
    if (model.packets_appended[5] != 1 || tx_queue[5].size() != 9 || others < 4 * 1520) begin
      fail($sformatf("destination 5 off the schedule: %0d packets accepted, %0d waiting, %0d bytes sent to others",
                     model.packets_appended[5], tx_queue[5].size(), others));
    end
    stop_run();
    entries.delete();
    entries.push_back(make_entry(200, 5, 0, 1, 2));
    entries.push_back(make_entry(200, 5, 3, 4, 6));
    entries.push_back(make_entry(200, 5, 7, 8, 9));
    entries.push_back(make_entry(200, 5, 10, 11, 12));
    entries.push_back(make_entry(200, 5, 13, 14, 15));
    load_schedule(entries, 8);
    start_run(4'hF);
    for (int i = 0; i < 30 && model.packets_sent[5] < 10; i++) begin
      wait_slots(1);
    end
    if (model.packets_sent[5] != 10) begin
      fail($sformatf("only %0d of ten 1500-byte packets left on the lanes", model.packets_sent[5]));
    end
    drain(12, "long packets");
    pause_and_close();
    check_counters("credits");
  endtask

  // packet sizes, drops and packet delimiting
  task automatic test_sizes();
    logic [27:0] entries [$];
    int k;

    power_up(0);
    host_on = 1;
    for (int i = 0; i < 24; i++) begin
      queue_packet(2, (i % 2 == 1) ? 65 : 64, -1);
    end
    queue_packet(3, 63, -1);
    queue_packet(3, 1537, -1);
    queue_packet(3, 120, 100);
    queue_packet(3, 200, -1);
    queue_packet(3, 64, 1536);
    core_cycles(400);
    if (model.word_credits[3] != 256 - 25 || model.desc_credits[3] != 63) begin
      fail($sformatf("drop credits not returned: destination 3 holds %0d words and %0d descriptors",
                     model.word_credits[3], model.desc_credits[3]));
    end
    if (drops_accepted != 4) begin
      fail($sformatf("%0d bad packets were sent, 4 expected", drops_accepted));
    end
    reg_expect(REG_DROP_COUNT, 4, "drop counter");
    expect_status_bit(STATUS_DROP, 1, "drop status");
    reg_write(REG_STATUS, 32'h0000_0008);
    expect_status_bit(STATUS_DROP, 0, "drop status after clearing");

    // 64- and 65-byte packets fill a burst
    entries.push_back(make_entry(200, 2, 3, -1, -1));
    load_schedule(entries, 8);
    k = slots.size();
    start_run(4'hF);
    wait_slots(2);
    if (slots[k].burst_bytes[0] != slots[k].capacity_low(0)) begin
      fail($sformatf("64- and 65-byte packets gave a burst of %0d bytes, capacity %0d",
                     slots[k].burst_bytes[0], slots[k].capacity_low(0)));
    end
    stop_run();

    // long packets split over short bursts, with one wrong prefix among them
    entries.delete();
    entries.push_back(make_entry(40, 6, 7, 8, 9));
    entries.push_back(make_entry(40, 7, 8, 9, 6));
    entries.push_back(make_entry(40, 8, 9, 6, 7));
    entries.push_back(make_entry(40, 9, 6, 7, 8));
    load_schedule(entries, 8);
    for (int i = 0; i < 4; i++) begin
      for (int d = 6; d < 10; d++) begin
        queue_packet(d, random_range(64, 1536), -1);
      end
      if (i == 1) begin
        queue_packet(7, 300, 296);
      end
    end
    queue_packet(8, 1536, -1);
    queue_packet(9, 64, -1);
    start_run(4'hF);
    drain(120, "packet delimiting");
    pause_and_close();
    reg_expect(REG_DROP_COUNT, 5, "drop counter");
    check_counters("sizes");
  endtask

  // one interleave group read by all four ports, group 0 and then group 1
  task automatic test_samegroup();
    logic [27:0] entries [$];
    int k;

    power_up(0);
    for (int g = 0; g < 2; g++) begin
      entries.delete();
      entries.push_back(make_entry(200, g, g + 4, g + 8, g + 12));
      entries.push_back(make_entry(200, g + 4, g + 8, g + 12, g));
      load_schedule(entries, 8);
      for (int d = g; d < 16; d += 4) begin
        fill_dests(d, d, 64, 64);
      end
      wait_host_filled(2000);
      k = slots.size();
      start_run(4'hF);
      wait_slots(5);
      for (int p = 0; p < 4; p++) begin
        if (slots[k].burst_bytes[p] != slots[k].capacity_low(p)) begin
          fail($sformatf("full rings of 64-byte packets in group %0d gave port %0d a burst of %0d bytes, capacity %0d",
                         g, p, slots[k].burst_bytes[p], slots[k].capacity_low(p)));
        end
      end

      // appends of mixed lengths to the same group during the drains
      for (int d = g; d < 16; d += 4) begin
        fill_high[d] = 300;
      end
      wait_slots(5);
      drain(16, $sformatf("same group %0d", g));
      pause_and_close();
      check_counters($sformatf("same group %0d", g));
      reg_write(REG_CONTROL, {24'd0, port_enable_model, 4'd0});
      core_cycles(32);
    end
  endtask

  // port resets
  task automatic test_portreset();
    logic [27:0] entries [$];
    int k;

    power_up(0);

    // destination 7 leaves on port 0 after port 2 sat out its slot in reset
    entries.push_back(make_entry(100, 1, 2, 3, 4));
    entries.push_back(make_entry(100, 5, 6, 7, 8));
    entries.push_back(make_entry(100, 7, 9, 10, 11));
    load_schedule(entries, 8);
    fill_all(64, 256);
    wait_host_filled(2000);
    start_run(4'hF);
    wait_slots(2);
    while (slots[slots.size() - 1].index != 0) begin
      wait_slots(1);
    end
    wait_slot_offset(20);
    drive_port_reset(2, 0);
    wait_slots(2);
    k = slots.size() - 1;
    core_cycles(30);
    drive_port_reset(2, 1);
    wait_slots(2);
    if (slots[k].index != 2 || !slots[k].burst_seen[0] || slots[k].burst_bytes[0] == 0) begin
      fail($sformatf("destination 7 did not leave on port 0 in slot %0d after port 2 sat out its slot", k));
    end

    // each port alone: released one cycle before slot_start, and at minimum length during a burst
    for (int p = 0; p < 4; p++) begin
      wait_slots(1);
      core_cycles(40);
      #0.1;
      drive_port_reset(p, 0);
      wait_slot_offset(1);
      #0.1;
      drive_port_reset(p, 1);
      wait_slots(1);
      core_cycles(random_range(10, 60));
      #0.1;
      port_reset_pulse(p, PORT_RESET_MIN_NS, 1);
    end
    stop_run();

    // minimum-length resets swept across the transfers of bursts into the port clock domains
    load_rotation(60, 8);
    start_run(4'hF);
    wait_slots(2);
    for (int i = 0; i < 24; i++) begin
      wait_slots(1);
      #(2.0 + i * 0.61);
      port_reset_pulse(i % 4, PORT_RESET_MIN_NS, 0);
    end
    for (int i = 0; i < 8; i++) begin
      wait_slots(1);
      #(60.0 + i * 0.83);
      port_reset_pulse(i % 4, PORT_RESET_MIN_NS, 0);
    end
    wait_slots(2);
    drain(drain_slots_needed("port resets"), "port resets");
    pause_and_close();
    for (int p = 0; p < 4; p++) begin
      reg_expect_range(REG_SKIP_COUNT + 4 * p, skip_sure[p], skip_sure[p] + skip_maybe[p],
                       $sformatf("SKIP_COUNT%0d after port resets", p));
    end
  endtask

  // every reset alone and together at minimum length
  task automatic test_resets();
    logic [31:0] data;
    bit done;
    int value;

    // all together from a random start state
    power_up(1);
    check_reset_values("after the first reset");
    check_core_reset_values("after the first reset");
    load_rotation(60, 8);
    fill_all(64, 256);
    wait_host_filled(2000);
    start_run(4'hF);
    wait_slots(3);

    // core alone in traffic, the sequencer restarting on its own
    core_cycles(random_range(5, 60));
    #(random_range(0, 888) / 1000.0);
    drive_core_reset(0);
    repeat (CORE_RESET_MIN_CYCLES) @(posedge core_clk);
    release_core(1, 1, "minimum core reset");
    check_core_reset_values("after the minimum core reset");
    reg_expect(REG_CONTROL, 32'h0000_00F1, "CONTROL kept through a core reset");
    wait_slots(4);

    // register domain alone in traffic
    wait_slot_offset(50);
    @(negedge cfg_clk_out);
    drive_cfg_reset(0);
    repeat (CFG_RESET_MIN_CYCLES) @(posedge cfg_clk_out);
    release_cfg("minimum register reset");
    check_reset_values("after the minimum register reset");
    wait_slots(2);
    check_counters("after the minimum register reset");
    for (int s = 0; s < 16; s++) begin
      reg_expect(REG_SCHEDULE + 4 * s, {4'd0, schedule_model[s]}, "schedule kept through the register reset");
    end
    load_rotation(60, 8);
    start_run(4'hF);
    wait_slots(2);

    // each port alone
    for (int p = 0; p < 4; p++) begin
      wait_slots(1);
      core_cycles(random_range(2, 60));
      #(random_range(0, 888) / 1000.0);
      port_reset_pulse(p, PORT_RESET_MIN_NS, 1);
    end
    wait_slots(2);

    // all together in traffic
    core_cycles(random_range(5, 60));
    #0.1;
    drive_core_reset(0);
    drive_cfg_reset(0);
    for (int p = 0; p < 4; p++) begin
      drive_port_reset(p, 0);
    end
    repeat (CORE_RESET_MIN_CYCLES) @(posedge core_clk);
    for (int p = 0; p < 4; p++) begin
      drive_port_reset(p, 1);
    end
    release_core(0, 0, "all resets together");
    core_cycles(20);
    release_cfg("all resets together");
    check_reset_values("after all resets together");
    check_core_reset_values("after all resets together");

    // a core reset in each phase of cfg_clk during a register write
    stop_fill();
    for (int i = 0; i < 16; i++) begin
      value = 9 + i;
      axil_start(1, REG_GUARD, value);
      @(negedge cfg_clk_out);
      #(0.05 + i * 0.111);
      drive_core_reset(0);
      repeat (CORE_RESET_MIN_CYCLES) @(posedge core_clk);
      release_core(0, 1, $sformatf("core reset in cfg_clk phase %0d", i));
      note_write(REG_GUARD, value, 4'hF);
      reg_expect(REG_GUARD, value, $sformatf("GUARD written across a core reset (phase %0d)", i));
    end

    // register resets swept across register transfers into the core domain
    reg_write(REG_SCHEDULE + 4 * 63, 32'h0000_0FFF);
    for (int i = 0; i < 12; i++) begin
      if (i % 2 == 0) begin
        axil_start(1, REG_SCHEDULE + 4 * 63, 32'h0000_1000 + i);
      end else begin
        axil_start(0, REG_BURST_COUNT, '0);
      end
      @(negedge cfg_clk_out);
      #(0.05 + i * 0.3);
      drive_cfg_reset(0);
      repeat (CFG_RESET_MIN_CYCLES) @(posedge cfg_clk_out);
      wait (!axil_busy);
      release_cfg($sformatf("register reset sweep %0d", i));
      reg_read(REG_SCHEDULE + 4 * 63, data);
      if (data !== {4'd0, schedule_model[63]} && (i % 2 == 1 || data !== 32'h0000_1000 + i)) begin
        fail($sformatf("schedule entry 63 reads 0x%08h after an interrupted write", data));
      end
      schedule_model[63] = data[27:0];
    end

    // core resets swept across transfers into the port clock domains
    load_rotation(60, 8);
    fill_all(64, 256);
    start_run(4'hF);
    wait_slots(2);
    for (int i = 0; i < 16; i++) begin
      wait_slots(1);
      #(2.0 + i * 0.83);
      drive_core_reset(0);
      repeat (CORE_RESET_MIN_CYCLES) @(posedge core_clk);
      release_core(1, 1, $sformatf("core reset sweep %0d", i));
      wait_slots(2);
    end
    drain(24, "resets");
    pause_and_close();
  endtask

  // guard and schedule writes during traffic
  task automatic test_guard();
    logic [27:0] entries [$];
    logic [27:0] entry;
    int k;
    int index;

    power_up(0);

    // guard above an entry's slot length
    entries.push_back(make_entry(30, 10, 11, -1, -1));
    entries.push_back(make_entry(20, -1, -1, 12, -1));
    load_schedule(entries, 8);
    fill_dests(10, 12, 64, 128);
    wait_host_filled(1000);
    start_run(4'hF);
    wait_slots(4);
    wait_slot_offset(40);
    reg_write(REG_GUARD, 24);
    wait_slots(6);
    wait_slot_offset(40);
    reg_write(REG_GUARD, 8);
    wait_slots(4);
    k = slots.size() - 2;
    if (slots[k].index != 1) begin
      k--;
    end
    if (!slots[k].burst_seen[2]) begin
      fail("entry 1 sent no burst after the guard came back to 8");
    end
    pause_and_close();
    reg_expect_range(REG_SHORT_COUNT, short_sure, short_sure + short_maybe, "short budget counter");
    if (short_sure < 2) begin
      fail($sformatf("only %0d slots had a short budget", short_sure));
    end
    expect_status_bit(STATUS_SHORT, 1, "short budget status");
    reg_write(REG_CONTROL, 32'h0000_00F0);
    stop_fill();
    start_run(4'hF);
    drain(80, "short budget");
    stop_run();

    // GUARD and slot length writes landing around slot starts
    entries.delete();
    for (int s = 0; s < 4; s++) begin
      entries.push_back(make_entry(100, 4 * s, 4 * s + 1, 4 * s + 2, 4 * s + 3));
    end
    load_schedule(entries, 8);
    fill_all(64, 256);
    start_run(4'hF);
    wait_slots(2);
    for (int i = 0; i < 12; i++) begin
      wait_slot_offset(16 - i);
      if (i % 2 == 0) begin
        reg_write(REG_GUARD, (guard_model == 8) ? 12 : 8);
      end else begin
        index = (next_index >= window_size() - 1) ? 0 : next_index + 1;
        entry = schedule_model[index];
        entry[27:20] = (entry[27:20] == 100) ? 104 : 100;
        reg_write(REG_SCHEDULE + 4 * index, {4'd0, entry});
      end
      wait_slots(1);
    end

    // window shortened and restored mid-slot
    wait_slot_offset(70);
    reg_write(REG_WINDOW, 2);
    wait_slots(4);
    wait_slot_offset(70);
    reg_write(REG_WINDOW, 4);
    wait_slots(2);
    reg_write(REG_GUARD, 8);
    drain(16, "guard");
    pause_and_close();
    check_counters("guard");
  endtask

  // conflicts
  task automatic test_conflict();
    logic [27:0] entries [$];
    int first;
    int count;

    power_up(0);
    entries.push_back(make_entry(100, 5, 5, 6, -1));
    entries.push_back(make_entry(100, -1, -1, 5, 7));
    entries.push_back(make_entry(100, 8, 8, 8, 9));
    entries.push_back(make_entry(100, 9, 8, -1, 8));
    load_schedule(entries, 8);
    fill_dests(5, 9, 64, 128);
    wait_host_filled(2000);
    first = slots.size();
    start_run(4'hF);
    wait_slots(13);
    for (int i = first; i < first + 12; i++) begin
      if (slots[i].index == 1 && (!slots[i].burst_seen[2] || slots[i].burst_bytes[2] == 0)) begin
        fail($sformatf("slot %0d: port 2 sent no burst for destination 5 after a conflict loser", i));
      end
      if (slots[i].index == 3 && (!slots[i].burst_seen[0] || !slots[i].burst_seen[1])) begin
        fail($sformatf("slot %0d: destinations 9 and 8 were not sent after their owners' slot", i));
      end
    end
    pause_and_close();
    count = conflicts_since(first);
    reg_expect(REG_CONFLICT_COUNT, count, "conflict counter");
    expect_status_bit(STATUS_CONFLICT, 1, "conflict status");
    reg_write(REG_STATUS, 32'h0000_0001);
    expect_status_bit(STATUS_CONFLICT, 0, "conflict status after clearing");
    reg_write(REG_CONTROL, 32'h0000_00F0);
    stop_fill();
    start_run(4'hF);
    drain(16, "conflict");
    pause_and_close();
    check_counters("conflict");

    // early slot starts on a destination shared by ports 0 and 1
    test_early_answer();
  endtask

  // port 1's VOQ answer for destination 5 follows port 0's commit, and port 1's slot starts 70 to 130
  // cycles after port 0's, so that the answer comes after it, a few cycles before it and early enough
  // for the read-ahead. A burst started on an incomplete read-ahead runs dry on the line, which the
  // lane monitor reports as a burst without its trailer and a second burst in the slot.
  task automatic test_early_answer();
    logic [27:0] entries [$];
    int sent;
    int skipped;
    int k;

    entries.push_back(make_entry(100, 5, -1, -1, -1));
    entries.push_back(make_entry(100, -1, 5, -1, -1));
    load_schedule(entries, 8);
    fill_dests(5, 5, 64, 64);
    wait_host_filled(1000);
    start_run(4'hF);
    wait_slots(2);
    while (slots[slots.size() - 1].index != 0) begin
      wait_slots(1);
    end
    sent = 0;
    skipped = 0;
    for (int gap = 70; gap <= 130; gap += 2) begin
      cycles_to_slot = gap;
      wait_slots(1);
      k = slots.size() - 1;
      wait_slots(1);
      if (verbose) begin
        $display("early slot %0d after %0d cycles: port 1 %s", k, gap, slots[k].burst_seen[1] ? "burst" : "skip");
      end
      if (slots[k].burst_seen[1]) begin
        sent++;
      end else begin
        skipped++;
      end
    end
    if (sent == 0 || skipped == 0) begin
      fail($sformatf("early slot starts: port 1 sent %0d bursts and skipped %0d slots, the sweep must give both",
                     sent, skipped));
    end
    $display("early slot starts: port 1 sent %0d bursts and skipped %0d slots", sent, skipped);
    stop_fill();
    drain(16, "early slot starts");
    pause_and_close();
    check_counters("early slot starts");
  endtask

  // packets completed around the VOQ answer and the slot start
  task automatic test_latetail();
    logic [27:0] entries [$];

    power_up(0);
    host_on = 1;
    entries.push_back(make_entry(40, -1, -1, -1, 9));
    load_schedule(entries, 8);
    slot_gap_fixed = 80;
    hold_dest[9] = 1;
    start_run(4'hF);
    wait_slots(1);
    for (int offset = 16; offset >= -1; offset--) begin
      queue_packet(9, 64, -1);
      wait_slot_offset(offset + 2);
      hold_dest[9] = 0;
      @(posedge core_clk);
      hold_dest[9] = 1;
      wait_slots(1);
    end
    hold_dest[9] = 0;
    drain(8, "packets before slot_start");
    stop_run();
    slot_gap_fixed = 0;

    // one port drains a destination in every slot, so each answer waits for its own commit
    entries.delete();
    entries.push_back(make_entry(60, 3, -1, -1, 9));
    load_schedule(entries, 8);
    fill_dests(9, 9, 64, 96);
    fill_dests(3, 3, 64, 1536);
    gap_percent = 20;
    start_run(4'hF);
    wait_slots(16);
    gap_percent = 0;
    drain(24, "packets around the answer");
    pause_and_close();
    check_counters("late tail");
  endtask

  // event counters against the scoreboard
  task automatic test_counters();
    logic [27:0] entries [$];
    logic [31:0] data;
    logic [31:0] previous;

    power_up(0);

    // skips in both cfg_clk phases, read while they count
    entries.push_back(make_entry(200, 0, 1, 2, 3));
    load_schedule(entries, 8);
    fill_dests(0, 3, 64, 256);
    wait_host_filled(1000);
    slot_gap_fixed = 101;
    start_run(4'hF);
    previous = 0;
    for (int i = 0; i < 12; i++) begin
      wait_slots(1);
      core_cycles(i % 4);
      reg_read(REG_SKIP_COUNT, data);
      if (data < previous) begin
        fail($sformatf("SKIP_COUNT0 went down from %0d to %0d", previous, data));
      end
      previous = data;
      if (i == 6) begin
        reg_write(REG_STATUS, 32'h0000_0004);
      end
    end
    pause_and_close();
    for (int p = 0; p < 4; p++) begin
      if (skip_sure[p] < 3) begin
        fail($sformatf("port %0d: %0d slots skipped, at least 3 expected", p, skip_sure[p]));
      end
    end
    check_counters("skipped slots");
    expect_status_bit(STATUS_SKIP, 1, "skip status after a clear and later skips");
    reg_write(REG_STATUS, 32'h0000_000F);
    reg_expect(REG_STATUS, 32'd0, "STATUS cleared");
    slot_gap_fixed = 0;

    // drops in both cfg_clk phases
    stop_fill();
    hold_dest[4] = 1;
    host_on = 1;
    for (int i = 0; i < 8; i++) begin
      queue_packet(4, 63, -1);
      core_cycles(9 + i % 2);
      hold_dest[4] = 0;
      @(posedge core_clk);
      hold_dest[4] = 1;
    end
    core_cycles(40);
    reg_expect(REG_DROP_COUNT, 8, "drop counter");
    expect_status_bit(STATUS_DROP, 1, "drop status");
    if (!model.credits_full(4)) begin
      fail("drop credits of destination 4 not returned");
    end
    hold_dest[4] = 0;
    reg_write(REG_CONTROL, 32'h0000_00F0);
    start_run(4'hF);
    drain(16, "counters");
    pause_and_close();
    check_counters("counters");

    // slots skipped while port 0 still drains, the skip's null commit swept across the burst's commit
    stop_run();
    entries.delete();
    entries.push_back(make_entry(120, 0, -1, -1, -1));
    load_schedule(entries, 8);
    fill_dests(0, 0, 64, 64);
    wait_host_filled(1000);
    start_run(4'hF);
    wait_slots(1);
    for (int pass = 0; pass < 2; pass++) begin
      for (int gap = 80; gap <= 100; gap++) begin
        cycles_to_slot = gap;
        wait_slots(2);
      end
    end
    stop_fill();
    drain(16, "skips across a commit");
    pause_and_close();
    check_counters("skips across a commit");
  endtask

  // register access rules and run control
  task automatic test_registers();
    logic [27:0] entries [$];
    logic [31:0] data;
    logic [31:0] values [64];
    bit done;

    power_up(0);
    check_reset_values("reset values");
    check_core_reset_values("reset values");

    // read-only and unmapped addresses
    axil_write(REG_ID, 32'h1234_5678, 4'hF, 0, done);
    axil_write(REG_DROP_COUNT, 32'h0000_0005, 4'hF, 0, done);
    axil_write(REG_SLOT_INDEX, 32'h0000_0005, 4'hF, 0, done);
    axil_write(REG_BURST_COUNT + 4, 32'h0000_0005, 4'hF, 0, done);
    axil_write(12'h018, 32'hFFFF_FFFF, 4'hF, 0, done);
    axil_write(12'h0F0, 32'hFFFF_FFFF, 4'hF, 0, done);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_DROP_COUNT, 0, "DROP_COUNT after a write");
    reg_expect(REG_SLOT_INDEX, 0, "SLOT_INDEX after a write");
    reg_expect(REG_BURST_COUNT + 4, 0, "BURST_COUNT1 after a write");
    reg_expect(12'h018, 0, "unmapped 0x018");
    reg_expect(12'h050, 0, "unmapped 0x050");
    reg_expect(12'h0F0, 0, "unmapped 0x0F0");
    reg_expect(12'h200, 0, "unmapped 0x200");
    reg_expect(12'hFFC, 0, "unmapped 0xFFC");
    reg_expect(12'h002, ID_VALUE, "ID at byte address 0x002");

    // byte strobes and unused bits
    axil_write(REG_GUARD, 32'h0000_1F0C, 4'b0010, 0, done);
    reg_expect(REG_GUARD, 8, "GUARD after a write without byte 0");
    axil_write(REG_GUARD, 32'hFFFF_FF0C, 4'b0001, 0, done);
    reg_expect(REG_GUARD, 32'h0C, "GUARD after a byte 0 write");
    axil_write(REG_WINDOW, 32'h0000_0003, 4'b0000, 0, done);
    reg_expect(REG_WINDOW, 32'h40, "WINDOW after a write without strobes");
    axil_write(REG_WINDOW, 32'h0000_0000, 4'hF, 0, done);
    reg_expect(REG_WINDOW, 0, "WINDOW written as 0");
    axil_write(REG_WINDOW, 32'h0000_0064, 4'hF, 0, done);
    reg_expect(REG_WINDOW, 32'h64, "WINDOW written as 100");
    axil_write(REG_CONTROL, 32'hFFFF_FF00, 4'b1110, 0, done);
    reg_expect(REG_CONTROL, 32'hF0, "CONTROL after a write without byte 0");
    axil_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, 0, done);
    reg_expect(REG_STATUS, 0, "STATUS after clearing nothing");

    // every schedule entry, and partial writes ignored
    for (int s = 0; s < 64; s++) begin
      values[s] = random_word() & 32'h0FFF_FFFF;
      reg_write(REG_SCHEDULE + 4 * s, values[s] | 32'hF000_0000);
    end
    axil_write(REG_SCHEDULE + 4 * 5, 32'h0ABC_DEF0, 4'b0111, 0, done);
    for (int s = 0; s < 64; s++) begin
      reg_expect(REG_SCHEDULE + 4 * s, values[s], $sformatf("schedule entry %0d", s));
    end

    // a read and a write pending together: the read goes first
    axil_access(1, REG_GUARD, 32'h0000_0010, 4'hF, 1, REG_GUARD, 0);
    if (axil_read_data !== 32'h0C || !axil_write_done) begin
      fail($sformatf("GUARD read together with a write returned 0x%08h, 0x0000000C expected", axil_read_data));
    end
    reg_expect(REG_GUARD, 32'h10, "GUARD after the write");
    note_write(REG_GUARD, 32'h10, 4'hF);

    // responses waiting for a late ready
    axil_ready_delay = 4;
    axil_write(REG_GUARD, 32'h0000_0014, 4'hF, 0, done);
    if (!done) begin
      fail("GUARD write with a late s_axil_bready not answered");
    end
    note_write(REG_GUARD, 32'h14, 4'hF);
    axil_read(REG_GUARD, 0, data, done);
    if (!done || data !== 32'h14) begin
      fail($sformatf("GUARD read with a late s_axil_rready returned 0x%08h", data));
    end
    axil_read(REG_SCHEDULE + 4 * 9, 0, data, done);
    if (!done || data !== values[9]) begin
      fail($sformatf("schedule entry 9 read with a late s_axil_rready returned 0x%08h", data));
    end
    axil_ready_delay = 0;

    // slot index, port enable, run cleared during traffic and restarted
    entries.push_back(make_entry(60, 0, 1, 2, 3));
    entries.push_back(make_entry(60, 4, 5, 6, 7));
    entries.push_back(make_entry(60, 8, 9, 10, 11));
    load_schedule(entries, 8);
    fill_dests(0, 11, 64, 200);
    start_run(4'hF);
    wait_slots(4);
    wait_slot_offset(40);
    reg_expect(REG_SLOT_INDEX, slots[slots.size() - 1].index, "slot index");
    reg_write(REG_CONTROL, 32'h0000_00D1);
    wait_slots(4);
    wait_slot_offset(40);
    reg_write(REG_CONTROL, 32'h0000_00F1);
    wait_slots(3);
    wait_slot_offset(60);
    reg_write(REG_CONTROL, 32'h0000_00F0);
    wait_slots(4);
    start_run(4'hF);
    wait_slots(4);
    stop_fill();
    drain(drain_slots_needed("registers"), "registers");
    pause_and_close();
    check_counters("registers");
  endtask

  // random schedule, traffic and port resets
  task automatic test_random();
    logic [27:0] entries [$];
    int capacity [16];
    int window;
    int words;
    int dest [4];
    int first;
    int count;
    int passes;
    int quota;
    int length;
    int port;

    power_up(0);
    window = random_range(4, 12);
    for (int s = 0; s < window; s++) begin
      words = (random_range(0, 9) == 0) ? random_range(6, 10) : random_range(12, 200);
      for (int p = 0; p < 4; p++) begin
        dest[p] = (random_range(0, 3) == 0) ? -1 : random_range(0, 15);
      end
      entries.push_back(make_entry(words, dest[0], dest[1], dest[2], dest[3]));
    end
    load_schedule(entries, 8);

    // a destination with little capacity gets only the bytes it can send within the drain allowance
    pass_capacity(capacity);
    passes = RANDOM_DRAIN_SLOTS / window;
    for (int d = 0; d < 16; d++) begin
      if (capacity[d] == 0) begin
        continue;
      end
      if (drain_passes(8 * RING_WORDS, MAX_PACKET_BYTES, 1, capacity[d]) <= passes) begin
        fill_dests(d, d, 64, 1536);
        continue;
      end
      quota = capacity[d] * (passes - 1);
      quota = (quota > 8 * RING_WORDS) ? 8 * RING_WORDS : quota;
      while (quota >= 64) begin
        length = random_range(64, (quota > 1536) ? 1536 : quota);
        queue_packet(d, length, -1);
        quota -= 8 * words_of(length);
      end
    end
    gap_percent = 10;
    host_on = 1;
    first = slots.size();
    start_run(4'hF);
    for (int i = 0; i < 6; i++) begin
      wait_slots(random_range(1, 5));
      core_cycles(random_range(0, 100));
      // argument order is not fixed, so both draws are made first
      port = random_range(0, 3);
      length = random_range(0, 40);
      port_reset_pulse(port, PORT_RESET_MIN_NS + length, 0);
    end
    wait_slots(2);
    stop_fill();
    drain(drain_slots_needed("random traffic"), "random traffic");
    pause_and_close();
    count = conflicts_since(first);
    reg_expect(REG_CONFLICT_COUNT, count, "conflict counter");
    reg_expect_range(REG_SHORT_COUNT, short_sure, short_sure + short_maybe, "short budget counter");
    for (int p = 0; p < 4; p++) begin
      reg_expect_range(REG_SKIP_COUNT + 4 * p, skip_sure[p], skip_sure[p] + skip_maybe[p],
                       $sformatf("SKIP_COUNT%0d", p));
    end
  endtask


  initial begin : run_workload
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin : run_credits
    wait (test_started);
    if (test_name == "credits") begin
      test_credits();
      test_done = 1;
    end
  end

  initial begin : run_sizes
    wait (test_started);
    if (test_name == "sizes") begin
      test_sizes();
      test_done = 1;
    end
  end

  initial begin : run_samegroup
    wait (test_started);
    if (test_name == "samegroup") begin
      test_samegroup();
      test_done = 1;
    end
  end

  initial begin : run_portreset
    wait (test_started);
    if (test_name == "portreset") begin
      test_portreset();
      test_done = 1;
    end
  end

  initial begin : run_resets
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1;
    end
  end

  initial begin : run_guard
    wait (test_started);
    if (test_name == "guard") begin
      test_guard();
      test_done = 1;
    end
  end

  initial begin : run_conflict
    wait (test_started);
    if (test_name == "conflict") begin
      test_conflict();
      test_done = 1;
    end
  end

  initial begin : run_latetail
    wait (test_started);
    if (test_name == "latetail") begin
      test_latetail();
      test_done = 1;
    end
  end

  initial begin : run_counters
    wait (test_started);
    if (test_name == "counters") begin
      test_counters();
      test_done = 1;
    end
  end

  initial begin : run_registers
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      test_done = 1;
    end
  end

  initial begin : run_random
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_done = 1;
    end
  end

  // clocks and watchdog
  initial begin : core_clock
    core_clk = 1'b0;
    wait (clocks_ready);
    forever begin
      #(core_low_ps / 1000.0) core_clk = 1'b1;
      #(core_high_ps / 1000.0) core_clk = 1'b0;
    end
  end

  for (genvar gp = 0; gp < 4; gp++) begin : g_port_clock
    initial begin
      port_clk[gp] = 1'b0;
      wait (clocks_ready);
      #(port_phase_ns[gp]);
      forever begin
        #(PORT_PERIOD_NS / 2.0) port_clk[gp] = ~port_clk[gp];
      end
    end
  end

  initial begin : watchdog
    wait (clocks_ready);
    #(60000.0);
    fail($sformatf("watchdog: test %s still running after 60 us", test_name));
    finish_run("watchdog");
  end

  // run
  initial begin : main

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);
    if (random_state == 0) begin
      random_state = 1;
    end
    void'(random_word());
    core_high_ps = int'(period_ns * 1000.0 + 0.5) / 2;
    core_low_ps = int'(period_ns * 1000.0 + 0.5) - core_high_ps;
    for (int p = 0; p < 4; p++) begin
      port_phase_ns[p] = random_range(1, 1279) / 1000.0;
    end
    $display("test %s seed %0d: core_clk %0.4f ns, port_clk phases %0.3f %0.3f %0.3f %0.3f ns", test_name, seed,
             period_ns, port_phase_ns[0], port_phase_ns[1], port_phase_ns[2], port_phase_ns[3]);

    // bench state
    model = new();
    test_started = 0;
    test_done = 0;
    errors = 0;
    finished = 0;
    monitor_on = 0;
    core_reset_hit = 0;
    core_up_before = 0;
    cfg_up_before = 0;
    cfg_edges = 0;
    axil_sample_edge = -1;
    axil_open = 0;
    axil_accept_next = 0;
    axil_respond_next = 0;
    axil_ready_before = 0;
    cfg_edge_ns = 0.0;
    axil_ready_delay = 0;
    empty_credits = 0;
    measure_first_slot = 0;
    measure_last_slot = 0;
    measured_bytes = 0;
    worst_latency_cycles = 0;
    print_figures = 0;
    lost_bursts = 0;
    expect_full = 0;
    expect_full_from = 0;
    slot_pulses_on = 0;
    slot_gap_fixed = 0;
    cycles_to_slot = 0;
    window_model = 64;
    guard_model = 8;
    guard_before = 8;
    guard_change_ns = -1.0e6;
    port_enable_model = 4'hF;
    control_run = 0;
    sequencer_ok = 0;
    next_index = 0;
    next_issue_ns = 0.0;
    run_change_ns = -1.0e6;
    for (int s = 0; s < 64; s++) begin
      schedule_model[s] = '0;
      entry_before[s] = '0;
      entry_change_ns[s] = -1.0e6;
    end
    for (int d = 0; d < 16; d++) begin
      dest_end_ns[d] = -1.0e6;
      commit_floor_ns[d] = -1.0e6;
      commit_floor_slot[d] = -1;
      credit_returned[d] = 0;
      credit_needed[d] = 0;
    end
    host_on = 0;
    gap_percent = 0;
    tx_packet = null;
    tx_active = 0;
    tx_beat = 0;
    beat_taken = 0;
    stall_cycles = 0;
    dest_pointer = 0;
    drops_accepted = 0;
    for (int d = 0; d < 16; d++) begin
      autofill[d] = 0;
      fill_low[d] = 64;
      fill_high[d] = 64;
      hold_dest[d] = 0;
      packet_numbers[d] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      lane_active[p] = 0;
      lane_header_ns[p] = 0.0;
      lane_rise_ns[p] = 0.0;
      lane_end_ns[p] = 0.0;
      lane_slot[p] = -1;
      bursts_seen[p] = 0;
      skip_sure[p] = 0;
      skip_maybe[p] = 0;
      for (int l = 0; l < 4; l++) begin
        lane_edges[p][l] = 0;
        lane_clk_rise_ns[p][l] = -1.0e6;
        lane_change_ns[p][l] = -1.0e6;
      end
    end
    short_sure = 0;
    short_maybe = 0;

    // inputs
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    port_rst_n = 4'h0;
    host_idle();
    s_axil_awaddr = '0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_araddr = '0;
    axil_idle();
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    clocks_ready = 1;

    case (test_name)
      "workload", "credits", "sizes", "samegroup", "portreset", "resets", "guard", "conflict", "latetail",
      "counters", "registers", "random": begin
        test_started = 1;
        wait (test_done);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_lane_clocks();
    if (model.bursts_checked == 0) begin
      fail("no burst was checked");
    end
    finish_run("");
  end

endmodule
