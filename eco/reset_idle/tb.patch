--- a/design.json
+++ b/design.json
@@ -91,11 +91,11 @@
       "+test=credits",
       "+test=sizes",
       "+test=samegroup",
-      "+test=portreset,seqstop",
-      "+test=resets +verilator+rand+reset+2",
+      "+test=portreset,seqstop,seqcases",
+      "+test=resets,coreidle,corecut +verilator+rand+reset+2",
       "+test=guard",
       "+test=conflict",
-      "+test=latetail",
+      "+test=seqscan,latetail +verilator+rand+reset+2",
       "+test=counters",
       "+test=registers,seqstate",
       "+test=random +seed=1"
--- a/tb/kamakura_bds_tb.sv
+++ b/tb/kamakura_bds_tb.sv
@@ -60,6 +60,8 @@
   int core_high_ps;
   int core_low_ps;
   realtime port_phase_ns [4];
+  realtime port_half_ns = PORT_PERIOD_NS / 2.0;
+  bit port_clock_held [4] = '{default: 1'b0};
 
   // pins
   logic core_clk;
@@ -266,6 +268,26 @@
   realtime lane_change_ns [4][4];
   realtime cfg_edge_ns;
 
+  // lane words after a core reset alone, from the assertion until the first burst after it
+  bit cut_open [4];
+  realtime cut_from_ns [4];
+  int cut_edges [4];
+  bit cut_seen [4];
+  bit cut_loose [4];
+  bit cut_header_first [4];
+  bit cut_header_second [4];
+  int cut_slot_dest [4];
+  bds_packet cut_packets [16][$];
+  int cut_carry [16];
+  int cut_seq [16];
+  bit cut_lossy [16];
+  int cut_windows;
+  int cut_bursts;
+  int cut_extra_words;
+  int cut_lost;
+  int cut_quiet [4];
+  int cut_closed [4];
+
   // credits
   int empty_credits;
   bit core_up_before;
@@ -477,6 +499,7 @@
       core_reset_from.push_back($realtime);
       core_reset_to.push_back(NEVER_NS);
       core_reset_hit = 1;
+      cut_begin();
       on_core_reset();
     end else begin
       core_rst_n = 1'b1;
@@ -493,6 +516,7 @@
   task automatic drive_port_reset(int p, bit level);
     if (!level) begin
       port_rst_n[p] = 1'b0;
+      cut_open[p] = 0;
       port_reset_from[p].push_back($realtime);
       port_reset_to[p].push_back(NEVER_NS);
     end else begin
@@ -881,7 +905,7 @@
       fail($sformatf("port %0d lane markers disagree (%b)", p, marker));
     end
     if (marker == 4'h0) begin
-      if (word != 64'd0) begin
+      if (word != 64'd0 && !cut_loose[p]) begin
         fail($sformatf("port %0d drives data 0x%016h with the marker low", p, word));
       end
       if (lane_active[p]) begin
@@ -938,9 +962,266 @@
     lane_words[p].push_back(word);
   endfunction
 
+  // after a core reset alone the lane stage sends the word it holds and may send one more word of the
+  // burst with some of its bits cleared. From the third port_clk edge after the assertion the lanes stay
+  // idle until the header of a burst that starts after the reset.
+  function automatic realtime port_edge_at(int p, realtime t);
+    realtime rise;
+    rise = lane_clk_rise_ns[p][0];
+    return rise + $ceil((t - rise) / PORT_PERIOD_NS - 0.0001) * PORT_PERIOD_NS;
+  endfunction
+
+  function automatic void cut_begin();
+    int k;
+    realtime first_ns;
+
+    // streams as the scoreboard holds them before it is reset
+    for (int d = 0; d < 16; d++) begin
+      cut_packets[d] = model.queue[d];
+      cut_carry[d] = model.carry[d];
+      cut_seq[d] = model.seq_number[d];
+      cut_lossy[d] = model.lossy[d];
+    end
+    k = slots.size() - 1;
+    for (int p = 0; p < 4; p++) begin
+      cut_open[p] = monitor_on && port_rst_n[p] === 1'b1;
+      if (!cut_open[p]) begin
+        continue;
+      end
+      cut_windows++;
+      cut_from_ns[p] = $realtime;
+      cut_edges[p] = 0;
+      cut_seen[p] = 0;
+      cut_loose[p] = 0;
+      cut_header_first[p] = 0;
+      cut_header_second[p] = 0;
+      cut_slot_dest[p] = -1;
+
+      // a header can be read only after its published pointer has passed both synchronizer edges, the
+      // first of them at or after E5
+      if (k >= 0 && (slots[k].run == 1 || slots[k].run == 2) && slots[k].enable[p] && !slots[k].burst_seen[p]) begin
+        first_ns = port_edge_at(p, slots[k].start_ns + 4.0 * core_period_ns);
+        cut_header_first[p] = first_ns + 2.0 * PORT_PERIOD_NS <= $realtime + 0.001;
+        cut_header_second[p] = first_ns + PORT_PERIOD_NS <= $realtime + 0.001;
+        cut_slot_dest[p] = slots[k].dest[p];
+      end
+    end
+  endfunction
+
+  function automatic logic [7:0] cut_byte(int d, int index, int offset, int k);
+    int position;
+    position = offset + k;
+    while (index < cut_packets[d].size() && position >= cut_packets[d][index].length) begin
+      position -= cut_packets[d][index].length;
+      index++;
+    end
+    if (index >= cut_packets[d].size()) begin
+      return 8'h00;
+    end
+    return cut_packets[d][index].data[position];
+  endfunction
+
+  function automatic logic [63:0] cut_payload(int d, int index, int offset, int j);
+    logic [63:0] word;
+    for (int b = 0; b < 8; b++) begin
+      word[8 * b +: 8] = cut_byte(d, index, offset, 8 * j + b);
+    end
+    return word;
+  endfunction
+
+  // a payload word as expected or with some bits cleared, where a whole word may end in padding
+  function automatic bit cut_matches(logic [63:0] word, logic [63:0] expected, bit whole);
+    if (!whole) begin
+      return (word & ~expected) == 0;
+    end
+    for (int bytes = 8; bytes >= 1; bytes--) begin
+      if (word == (expected & ((bytes == 8) ? 64'hFFFF_FFFF_FFFF_FFFF : (64'd1 << (8 * bytes)) - 64'd1))) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  // the next word of the burst on the lanes, its payload word or its trailer, from every start in the
+  // stream that agrees with the header and the words so far
+  function automatic bit cut_follows(int p, logic [64:0] word, bit whole);
+    logic [63:0] header;
+    logic [63:0] expected;
+    logic [31:0] crc;
+    int d;
+    int n;
+    int carry_in;
+    int to_come;
+    bit match;
+
+    if (whole && !word[64]) begin
+      return 0;
+    end
+    header = lane_words[p][0];
+    d = header[53:50];
+    carry_in = header[33:23];
+    to_come = header[22:12];
+    n = lane_words[p].size();
+    for (int i = 0; i < cut_packets[d].size(); i++) begin
+      if (!cut_lossy[d] && (i > 0 || carry_in != cut_carry[d] || header[49:34] != cut_seq[d][15:0])) begin
+        continue;
+      end
+      if (cut_packets[d][i].length <= carry_in || (carry_in != 0 && cut_packets[d][i].length != carry_in + to_come)) begin
+        continue;
+      end
+      match = 1;
+      for (int j = 0; j < n - 1 && match; j++) begin
+        match = cut_matches(lane_words[p][1 + j], cut_payload(d, i, carry_in, j), 1);
+      end
+      if (!match) begin
+        continue;
+      end
+      if (cut_matches(word[63:0], cut_payload(d, i, carry_in, n - 1), whole)) begin
+        return 1;
+      end
+      if (n >= 2) begin
+        crc = 32'hFFFF_FFFF;
+        for (int k = 0; k < 8 * (n - 2); k++) begin
+          crc = crc32_step(crc, cut_byte(d, i, carry_in, k));
+        end
+        for (int count = 8 * (n - 2) + 1; count <= 8 * (n - 1); count++) begin
+          crc = crc32_step(crc, cut_byte(d, i, carry_in, count - 1));
+          expected = {TRAILER_SYNC, 8'h00, 16'(count), ~crc};
+          if (whole ? word[63:0] == expected : (word[63:0] & ~expected) == 0) begin
+            return 1;
+          end
+        end
+      end
+    end
+    return 0;
+  endfunction
+
+  // header of the port's last slot command as the scoreboard predicts it
+  function automatic logic [64:0] cut_header_bits(int p);
+    logic [64:0] bits;
+    int d;
+    bits = '0;
+    d = cut_slot_dest[p];
+    if (d < 0) begin
+      return bits;
+    end
+    bits[64] = 1'b1;
+    bits[63:56] = HEADER_SYNC;
+    bits[55:54] = p[1:0];
+    bits[53:50] = d[3:0];
+    if (cut_lossy[d]) begin
+      bits[49:12] = '1;
+    end else begin
+      bits[49:34] = cut_seq[d][15:0];
+      bits[33:23] = cut_carry[d][10:0];
+      if (cut_carry[d] != 0 && cut_packets[d].size() > 0) begin
+        bits[22:12] = 11'(cut_packets[d][0].length - cut_carry[d]);
+      end
+    end
+    return bits;
+  endfunction
+
+  function automatic void cut_fail(int p, logic [64:0] word, int e, string why);
+    fail($sformatf("port %0d lane word 0x%017h at port_clk edge %0d after the core reset at %0.3f ns: %s", p, word, e,
+                   cut_from_ns[p], why));
+    cut_open[p] = 0;
+  endfunction
+
+  function automatic void cut_sample(int p);
+    logic [64:0] word;
+    bds_burst burst;
+    int e;
+    int k;
+
+    cut_loose[p] = 0;
+    if (!cut_open[p] || cut_edges[p] == 0) begin
+      return;
+    end
+    e = cut_edges[p];
+    for (int l = 0; l < 4; l++) begin
+      word[16 * l +: 16] = lane_data[p][l];
+    end
+    word[64] = lane_marker[p][0];
+    if ($isunknown(word)) begin
+      return;
+    end
+
+    // a burst that ends here without its trailer must be lost to the scoreboard
+    if (lane_active[p] && !word[64] && model.parse(p, lane_words[p], burst) != "") begin
+      cut_lost++;
+    end
+    if (word == '0) begin
+      return;
+    end
+
+    // from the third edge only the header of a burst after the reset
+    if (e >= 3) begin
+      if (core_up() && word[64] && !lane_active[p] && word[63:56] == HEADER_SYNC) begin
+        k = slot_of(lane_rise_ns[p]);
+        if (k >= 0 && slots[k].start_ns > core_reset_to[core_reset_to.size() - 1]) begin
+          cut_open[p] = 0;
+          cut_closed[p]++;
+          if (!cut_seen[p]) begin
+            cut_quiet[p]++;
+          end
+          return;
+        end
+      end
+      cut_fail(p, word, e, "the lanes must stay idle until the header of a burst that starts after the reset");
+      return;
+    end
+
+    // first and second edge, the burst on the lanes or a header that had passed the synchronizer
+    cut_seen[p] = 1;
+    if (lane_active[p]) begin
+      if (model.parse(p, lane_words[p], burst) == "") begin
+        cut_fail(p, word, e, "the burst had already ended with its trailer");
+        return;
+      end
+      if (!cut_follows(p, word, e == 1)) begin
+        cut_fail(p, word, e, $sformatf("not word %0d of the burst on the lanes%s", lane_words[p].size(),
+                                       (e == 1) ? "" : ", with or without bits cleared"));
+        return;
+      end
+    end else if (!(e == 1 ? cut_header_first[p] : cut_header_second[p])) begin
+      cut_fail(p, word, e, "no burst was on the lanes and no header had passed the FIFO's synchronizer");
+      return;
+    end else if ((e == 1 && !cut_lossy[cut_slot_dest[p]]) ? word != cut_header_bits(p)
+                                                           : (word & ~cut_header_bits(p)) != 0) begin
+      cut_fail(p, word, e, $sformatf("not the header of the slot command, 0x%017h", cut_header_bits(p)));
+      return;
+    end
+    if (e == 1) begin
+      cut_bursts++;
+    end else begin
+      cut_extra_words++;
+    end
+    cut_loose[p] = !word[64];
+  endfunction
+
+  function automatic void cut_statistics_clear();
+    cut_windows = 0;
+    cut_bursts = 0;
+    cut_extra_words = 0;
+    cut_lost = 0;
+    for (int p = 0; p < 4; p++) begin
+      cut_quiet[p] = 0;
+      cut_closed[p] = 0;
+    end
+  endfunction
+
+  function automatic void cut_summary(string what);
+    $display("%s: %0d lane windows after core resets alone, %0d with a burst at the first edge, %0d words at the second, %0d cut bursts, quiet until the next burst on ports 0 to 3: %0d %0d %0d %0d",
+             what, cut_windows, cut_bursts, cut_extra_words, cut_lost, cut_quiet[0], cut_quiet[1], cut_quiet[2],
+             cut_quiet[3]);
+  endfunction
+
   for (genvar gp = 0; gp < 4; gp++) begin : g_lane_monitor
     always @(posedge lane_clk[gp][0]) begin
       lane_rise_ns[gp] = $realtime;
+      if (cut_open[gp] && $realtime > cut_from_ns[gp]) begin
+        cut_edges[gp]++;
+      end
     end
 
     // words sent with the marker high, counted through resets as well
@@ -952,6 +1233,7 @@
 
     always @(negedge lane_clk[gp][0]) begin
       if (monitor_on && !finished) begin
+        cut_sample(gp);
         lane_sample(gp);
       end
     end
@@ -3792,6 +4074,523 @@
     seq_close("seqstop");
   endtask
 
+  // core reset alone after the driver's stop, with each port's FIFO read pointer at every row
+  task automatic test_coreidle();
+    logic [27:0] entries [$];
+    int planned [4];
+    int base [4];
+    int markers_before [4];
+    bit rows [4][32];
+    int count;
+    int row;
+    int waited;
+    int covered;
+    bit all_seen;
+
+    power_up(1);
+    cut_statistics_clear();
+    base = marker_words;
+    for (int p = 0; p < 4; p++) begin
+      for (int r = 0; r < 32; r++) begin
+        rows[p][r] = 0;
+      end
+    end
+
+    // traffic first, so that every FIFO row holds a burst word
+    load_rotation(60, 8);
+    fill_all(64, 256);
+    wait_host_filled(2000);
+    start_run(4'hF);
+    wait_slots(4);
+    stop_fill();
+
+    // trial t sends one packet on each port, sized so that its burst of 10 to 41 words leaves the read
+    // pointer of port p at row (t + 8p) mod 32. The first stop follows the traffic.
+    for (int t = -1; t <= 32; t++) begin
+      if (t >= 0) begin
+        while (host_busy()) begin
+          @(posedge core_clk);
+        end
+        core_cycles(INCLUDE_MARGIN_CYCLES);
+        start_run(4'hF);
+        waited = 0;
+        all_seen = 0;
+        while (!all_seen && waited < 400) begin
+          @(posedge core_clk);
+          waited++;
+          all_seen = bursts_seen[0] > 0 && bursts_seen[1] > 0 && bursts_seen[2] > 0 && bursts_seen[3] > 0;
+        end
+        if (!all_seen) begin
+          fail($sformatf("row trial %0d: bursts seen on ports 0 to 3: %0d %0d %0d %0d", t, bursts_seen[0],
+                         bursts_seen[1], bursts_seen[2], bursts_seen[3]));
+        end
+      end
+      seq_stop($sformatf("row trial %0d", t), 0);
+
+      // read pointer from the words sent since the last reset
+      for (int p = 0; p < 4; p++) begin
+        count = marker_words[p] - base[p];
+        if (t >= 0 && count != planned[p]) begin
+          fail($sformatf("row trial %0d: port %0d sent %0d words, %0d planned", t, p, count, planned[p]));
+        end
+        rows[p][count % 32] = 1;
+      end
+      if (t == 32) begin
+        break;
+      end
+
+      // core reset alone, with the next trial's packets waiting in the host for the first cycle after it
+      markers_before = marker_words;
+      @(negedge core_clk);
+      #(random_range(0, 400) / 1000.0);
+      drive_core_reset(0);
+      for (int d = 0; d < 16; d++) begin
+        tx_queue[d].delete();
+      end
+      for (int p = 0; p < 4; p++) begin
+        row = (t + 1 + 8 * p) % 32;
+        planned[p] = (row < 10) ? row + 32 : row;
+        queue_packet(p, 8 * (planned[p] - 2), -1);
+      end
+      host_on = 1;
+      repeat (CORE_RESET_MIN_CYCLES) @(posedge core_clk);
+      release_core(0, 1, $sformatf("row trial %0d", t));
+      core_cycles(40);
+      for (int p = 0; p < 4; p++) begin
+        if (marker_words[p] != markers_before[p]) begin
+          fail($sformatf("row trial %0d: port %0d sent %0d words with the marker high after its stop", t, p,
+                         marker_words[p] - markers_before[p]));
+        end
+      end
+      base = marker_words;
+      if (t == -1) begin
+        check_core_reset_values("after a core reset alone");
+        entries.push_back(make_entry(52, 0, 1, 2, 3));
+        load_schedule(entries, 8);
+      end
+    end
+
+    // rows reached, and a header after every reset with quiet lanes before it
+    for (int p = 0; p < 4; p++) begin
+      covered = 0;
+      for (int r = 0; r < 32; r++) begin
+        covered += rows[p][r];
+      end
+      $display("coreidle: port %0d stopped with its FIFO read pointer at %0d of 32 rows", p, covered);
+      if (covered != 32) begin
+        fail($sformatf("port %0d reached %0d of 32 FIFO rows before a core reset", p, covered));
+      end
+      if (cut_closed[p] != 33 || cut_quiet[p] != 33) begin
+        fail($sformatf("port %0d: %0d of 33 core resets after a stop were followed by a burst, %0d with quiet lanes",
+                       p, cut_closed[p], cut_quiet[p]));
+      end
+    end
+    cut_summary("coreidle");
+    pause_and_close();
+    check_counters("after the row trials");
+  endtask
+
+  // core reset alone in traffic at minimum length, with the assertion stepped by core cycles and quarter
+  // port cycles across the transfer of a header and of payload words into the port clock domains
+  task automatic test_corecut();
+    realtime offset;
+    int lost_before;
+    int cut_lost_before;
+    int resumed;
+
+    power_up(1);
+    cut_statistics_clear();
+    load_rotation(60, 8);
+    fill_all(64, 256);
+    wait_host_filled(2000);
+    start_run(4'hF);
+    wait_slots(3);
+    resumed = 0;
+    for (int i = 0; i < 40; i++) begin
+      // from E4 past the header's read at P3, then the same steps in the middle of the burst
+      if (i < 24) begin
+        offset = (3 + i / 4) * core_period_ns + (i % 4) * PORT_PERIOD_NS / 4.0 + 0.01;
+      end else begin
+        offset = 25.0 + ((i - 24) / 4) * core_period_ns + (i % 4) * PORT_PERIOD_NS / 4.0 + 0.01;
+      end
+      wait_slots(1);
+      if (slots[slots.size() - 1].start_ns + offset > $realtime) begin
+        #(slots[slots.size() - 1].start_ns + offset - $realtime);
+      end
+      if (i > 0 && bursts_seen[0] + bursts_seen[1] + bursts_seen[2] + bursts_seen[3] > 0) begin
+        resumed++;
+      end
+      lost_before = lost_bursts;
+      cut_lost_before = cut_lost;
+      drive_core_reset(0);
+      repeat (CORE_RESET_MIN_CYCLES) @(posedge core_clk);
+      release_core(1, 1, $sformatf("core reset %0d in traffic", i));
+      if (lost_bursts - lost_before != cut_lost - cut_lost_before) begin
+        fail($sformatf("core reset %0d in traffic: %0d bursts lost to the scoreboard, %0d cut without a trailer", i,
+                       lost_bursts - lost_before, cut_lost - cut_lost_before));
+      end
+      // the first slot after the restart finds the rings empty, and the host refills them
+      wait_slots(3 + i % 2);
+    end
+    if (resumed < 39 || cut_bursts < 40) begin
+      fail($sformatf("core resets in traffic: %0d of 39 found bursts sent since the previous reset, %0d bursts on the lanes at the first edge",
+                     resumed, cut_bursts));
+    end
+    cut_summary("corecut");
+    wait_slots(4);
+    drain(24, "core resets in traffic");
+    pause_and_close();
+    check_counters("after core resets in traffic");
+  endtask
+
+  // seq_state: stopped port clock, lost read, scan shift
+
+  localparam realtime SEQ_POLL_LIMIT_NS = 1000.0;
+  // payload words that a port can have read beyond its lane pins: fifo, packer, word buffer and the
+  // two lane registers
+  localparam int READ_BEYOND_PINS_WORDS = 56;
+  // the longest chain holds 2,780 flops
+  localparam int SCAN_SHIFTS = 2800;
+  localparam realtime SCAN_HALF_PERIOD_NS = 5.0;
+
+  // a read dropped by a register reset must never get its response
+  bit lost_read_watch = 0;
+
+  always @(negedge core_clk) begin
+    if (lost_read_watch && s_axil_rvalid !== 1'b0) begin
+      lost_read_watch = 0;
+      fail("s_axil_rvalid rose for a read whose transaction the register reset dropped");
+    end
+  end
+
+  function automatic bit lanes_idle(int p);
+    for (int l = 0; l < 4; l++) begin
+      if (lane_data[p][l] !== 16'd0 || lane_marker[p][l] !== 1'b0) begin
+        return 0;
+      end
+    end
+    return 1;
+  endfunction
+
+  // port clock stopped in a burst during the poll, then the driver's port reset and a restart
+  task automatic seq_stopped_clock(int p);
+    bds_seq_read r;
+    bds_seq_read last;
+    int k;
+    int d;
+    int sent;
+    int reads_left;
+    int markers;
+    int lost_before;
+    int bursts_before;
+    int edges_before [4];
+    int waited;
+    logic [3:0] stuck;
+    realtime poll_ns;
+    realtime reset_ns;
+    realtime credit_ns;
+
+    // rings filled before the run, so the burst fills its budget
+    load_rotation(200, 8);
+    fill_all(64, 64);
+    wait_host_filled(3000);
+    stop_fill();
+    start_run(4'hF);
+    wait_slots(2);
+    k = slots.size() - 1;
+    d = slots[k].dest[p];
+    if (model.pending_bytes(d) < slots[k].capacity_low(p)) begin
+      fail($sformatf("stopped port_clk%0d: destination %0d holds %0d bytes, a full burst of %0d needed", p, d,
+                     model.pending_bytes(d), slots[k].capacity_low(p)));
+    end
+    waited = 0;
+    while (!(lane_active[p] && lane_slot[p] == k) && waited < 100) begin
+      @(posedge core_clk);
+      waited++;
+    end
+
+    // run cleared, clock held after the first read
+    lost_before = lost_bursts;
+    seq_clear_run();
+    poll_ns = $realtime;
+    last = null;
+    sent = 0;
+    markers = 0;
+    while ($realtime < poll_ns + SEQ_POLL_LIMIT_NS && !finished) begin
+      seq_read($sformatf("poll with port_clk%0d stopped", p), r);
+      if (r == null) begin
+        fail("poll with a stopped port clock: read not answered");
+        return;
+      end
+      if (last == null) begin
+        if (!lane_active[p]) begin
+          fail($sformatf("stopped port_clk%0d: no burst on the lanes when the clock stops", p));
+        end
+        port_clock_held[p] = 1;
+        #(2.0 * PORT_PERIOD_NS);
+        sent = lane_words[p].size();
+        markers = marker_words[p];
+        for (int q = 0; q < 4; q++) begin
+          edges_before[q] = lane_edges[q][0];
+        end
+      end
+      if (r.value[4 + p] !== 1'b1) begin
+        fail($sformatf("poll with port_clk%0d stopped: SEQ_STATE 0x%08h sampled at %0.3f ns, pending[%0d] 1 expected",
+                       p, r.value, r.sample_ns, p));
+      end
+      last = r;
+    end
+    if (last == null) begin
+      return;
+    end
+    if (last.value !== (SEQ_QUIET | (32'h10 << p))) begin
+      fail($sformatf("stopped port_clk%0d: SEQ_STATE 0x%08h after %0.0f ns, 0x%08h expected", p, last.value,
+                     SEQ_POLL_LIMIT_NS, SEQ_QUIET | (32'h10 << p)));
+    end
+    for (int q = 0; q < 4; q++) begin
+      if (q == p && lane_edges[q][0] != edges_before[q]) begin
+        fail($sformatf("port_clk%0d made %0d edges while held", q, lane_edges[q][0] - edges_before[q]));
+      end else if (q != p && lane_edges[q][0] - edges_before[q] < int'(0.9 * SEQ_POLL_LIMIT_NS / PORT_PERIOD_NS)) begin
+        fail($sformatf("lane clock of port %0d made %0d edges while port_clk%0d was held", q,
+                       lane_edges[q][0] - edges_before[q], p));
+      end
+    end
+
+    // port reset of every bit still 1, poll again
+    stuck = last.value[7:4];
+    for (int q = 0; q < 4; q++) begin
+      if (stuck[q]) begin
+        drive_port_reset(q, 0);
+      end
+    end
+    reset_ns = $realtime;
+    seq_poll($sformatf("poll after the reset of port %0d with its clock stopped", p), $realtime + SEQ_POLL_LIMIT_NS);
+    if (!seq_quiet_found) begin
+      return;
+    end
+
+    // the bit falls with the commit, which needs every read still due at the reset, one per cycle
+    reads_left = slots[k].capacity_low(p) / 8 - (sent - 1) - READ_BEYOND_PINS_WORDS;
+    if (seq_zero_ns[p] < reset_ns + reads_left * core_period_ns) begin
+      fail($sformatf("stopped port_clk%0d: pending[%0d] read 0 at %0.3f ns, %0.1f ns after the port reset, but %0d payload reads were still due",
+                     p, p, seq_zero_ns[p], seq_zero_ns[p] - reset_ns, reads_left));
+    end
+
+    // other ports finished whole, and the commit's credit came back
+    if ($realtime < seq_quiet_read.done_ns + SEQ_WAIT_NS) begin
+      #(seq_quiet_read.done_ns + SEQ_WAIT_NS - $realtime);
+    end
+    credit_ns = NEVER_NS;
+    foreach (credit_pulse_ns[d][i]) begin
+      if (credit_pulse_ns[d][i] > reset_ns && credit_ns == NEVER_NS) begin
+        credit_ns = credit_pulse_ns[d][i];
+      end
+    end
+    if (credit_ns == NEVER_NS) begin
+      fail($sformatf("stopped port_clk%0d: no credit for destination %0d after the port reset", p, d));
+    end
+    $display("stopped port_clk%0d: %0d words on the lanes, pending[%0d] 1 for %0.0f ns, 0 from %0.1f ns after the port reset (%0d reads due), credit %0.1f ns after it",
+             p, sent, p, reset_ns - poll_ns, seq_zero_ns[p] - reset_ns, reads_left, credit_ns - reset_ns);
+    for (int q = 0; q < 4; q++) begin
+      if (q != p && lane_active[q]) begin
+        fail($sformatf("port %0d still sends %0.1f ns after the quiet read", q, SEQ_WAIT_NS));
+      end
+    end
+    if (lost_bursts != lost_before) begin
+      fail($sformatf("stopped port_clk%0d: %0d bursts of other ports cut", p, lost_bursts - lost_before));
+    end
+
+    // clock back under reset, then the release
+    port_clock_held[p] = 0;
+    #(16 * PORT_PERIOD_NS);
+    for (int q = 0; q < 4; q++) begin
+      if (stuck[q]) begin
+        drive_port_reset(q, 1);
+      end
+    end
+    #(8 * PORT_PERIOD_NS);
+    if (lane_active[p] || !lanes_idle(p)) begin
+      fail($sformatf("port %0d lanes not idle after its clock restarted under reset", p));
+    end
+    if (marker_words[p] != markers) begin
+      fail($sformatf("port %0d sent %0d words with the marker high after its clock was held", p,
+                     marker_words[p] - markers));
+    end
+    if (lost_bursts != lost_before + 1) begin
+      fail($sformatf("stopped port_clk%0d: %0d bursts cut, only the held one expected", p, lost_bursts - lost_before));
+    end
+
+    // the port sends again, the last burst still open
+    bursts_before = bursts_seen[p];
+    fill_all(64, 64);
+    start_run(4'hF);
+    wait_slots(12);
+    if (bursts_seen[p] < bursts_before + 10) begin
+      fail($sformatf("port %0d sent %0d bursts in 12 slots after its clock restarted", p, bursts_seen[p] - bursts_before));
+    end
+    stop_fill();
+    seq_stop($sformatf("stop after port_clk%0d restarted", p), 0);
+    seq_close($sformatf("stopped port_clk%0d", p));
+  endtask
+
+  // a read lost to a register reset during the poll: SEQ_STATE with the reset just after the address
+  // handshake, at the falling edge after it and just before rvalid would rise, then a schedule read
+  // waiting for the sequencer
+  task automatic seq_lost_read(int kind);
+    logic [11:0] addr;
+    string what;
+
+    addr = (kind == 3) ? REG_SCHEDULE + 4 * 5 : REG_SEQ_STATE;
+    what = $sformatf("read of 0x%03h lost to a register reset (case %0d)", addr, kind);
+    load_rotation(200, 8);
+    fill_all(64, 64);
+    start_run(4'hB);
+    wait_slots(2);
+    wait_slot_offset(200);
+    seq_clear_run();
+
+    @(negedge cfg_clk_out);
+    axil_start(0, addr, '0);
+    do begin
+      @(posedge cfg_clk_out);
+    end while (!(s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1));
+    lost_read_watch = 1;
+    case (kind)
+      0: #0.1;
+      1: @(negedge cfg_clk_out);
+      2: begin
+        @(negedge cfg_clk_out);
+        #(core_period_ns - 0.1);
+      end
+      default: begin
+        @(posedge cfg_clk_out);
+        #0.1;
+      end
+    endcase
+    drive_cfg_reset(0);
+    wait (!axil_busy);
+    if (axil_read_done) begin
+      fail($sformatf("%s: answered", what));
+    end
+    repeat (CFG_RESET_MIN_CYCLES) @(posedge cfg_clk_out);
+    @(negedge cfg_clk_out);
+    drive_cfg_reset(1);
+    repeat (16) @(posedge cfg_clk_out);
+    @(negedge core_clk);
+    lost_read_watch = 0;
+
+    // poll again, port enables back at 0xF
+    seq_poll({what, ", poll again"}, $realtime + SEQ_POLL_LIMIT_NS);
+    seq_after_quiet(what, 0);
+    check_reset_values(what);
+    if (kind == 3) begin
+      reg_expect(addr, {4'd0, schedule_model[5]}, {what, ", schedule entry 5 kept"});
+    end
+    seq_check_log();
+  endtask
+
+  // stopped port clock and lost read during the driver's poll
+  task automatic test_seqcases();
+    power_up(0);
+    seq_stopped_clock(random_range(0, 3));
+    for (int kind = 0; kind < 4; kind++) begin
+      seq_lost_read(kind);
+    end
+    stop_fill();
+    seq_close("seqcases");
+  endtask
+
+  // state after scan shift. The RTL has no chains (scan_in is left open and scan_out tied low until the
+  // flow stitches them), so shift mode runs from the power-up state with every reset released. A core and
+  // a register reset alone must then give the reset values and a clean run.
+  task automatic test_seqscan();
+    int func_high_ps;
+    int func_low_ps;
+    int shift_markers;
+    int markers [4];
+    bds_seq_read r;
+
+    if ($realtime > 0.0) begin
+      fail("seqscan starts from the power-up state, so it must come first in its run");
+      return;
+    end
+
+    // shift mode, every clock at 100 MHz
+    func_high_ps = core_high_ps;
+    func_low_ps = core_low_ps;
+    core_high_ps = int'(SCAN_HALF_PERIOD_NS * 1000.0);
+    core_low_ps = int'(SCAN_HALF_PERIOD_NS * 1000.0);
+    port_half_ns = SCAN_HALF_PERIOD_NS;
+    scan_mode = 1'b1;
+    scan_en = 1'b1;
+    core_rst_n = 1'b1;
+    cfg_rst_n = 1'b1;
+    port_rst_n = 4'hF;
+    shift_markers = marker_words[0] + marker_words[1] + marker_words[2] + marker_words[3];
+    repeat (SCAN_SHIFTS) begin
+      @(negedge core_clk);
+      scan_in = 20'(random_word());
+    end
+    shift_markers = marker_words[0] + marker_words[1] + marker_words[2] + marker_words[3] - shift_markers;
+    @(negedge core_clk);
+    scan_en = 1'b0;
+    scan_in = '0;
+    @(negedge core_clk);
+    scan_mode = 1'b0;
+
+    // function mode, core and register resets
+    core_high_ps = func_high_ps;
+    core_low_ps = func_low_ps;
+    port_half_ns = PORT_PERIOD_NS / 2.0;
+    core_cycles(8);
+    @(negedge core_clk);
+    drive_core_reset(0);
+    drive_cfg_reset(0);
+    core_cycles(CORE_RESET_MIN_CYCLES);
+    markers = marker_words;
+    for (int p = 0; p < 4; p++) begin
+      if (!lanes_idle(p)) begin
+        fail($sformatf("after scan shift: port %0d lanes not idle during the core reset", p));
+      end
+    end
+    @(negedge core_clk);
+    drive_core_reset(1);
+    core_cycles(20);
+    @(negedge cfg_clk_out);
+    drive_cfg_reset(1);
+    core_cycles(4);
+    monitor_on = 1;
+    $display("seqscan: %0d shifts at %0.0f ns, %0d lane words with the marker high during shift", SCAN_SHIFTS,
+             2.0 * SCAN_HALF_PERIOD_NS, shift_markers);
+
+    check_reset_values("after scan shift");
+    check_core_reset_values("after scan shift");
+    seq_read("SEQ_STATE after scan shift", r);
+    seq_expect(r, SEQ_QUIET);
+
+    // a normal run
+    load_rotation(100, 8);
+    fill_all(64, 256);
+    wait_host_filled(2000);
+    for (int p = 0; p < 4; p++) begin
+      if (marker_words[p] != markers[p]) begin
+        fail($sformatf("after scan shift: port %0d sent %0d words with the marker high before run", p,
+                       marker_words[p] - markers[p]));
+      end
+    end
+    start_run(4'hF);
+    wait_slots(8);
+    for (int p = 0; p < 4; p++) begin
+      if (bursts_seen[p] == 0) begin
+        fail($sformatf("after scan shift: no burst on port %0d", p));
+      end
+    end
+    stop_fill();
+    drain(drain_slots_needed("after scan shift"), "after scan shift");
+    seq_stop("stop after scan shift", 0);
+    seq_close("seqscan");
+  endtask
+
   // runs in their own processes, one after the other
   function automatic int test_number(string name);
     if (name == "workload") return 0;
@@ -3808,6 +4607,10 @@
     if (name == "random") return 11;
     if (name == "seqstate") return 12;
     if (name == "seqstop") return 13;
+    if (name == "coreidle") return 14;
+    if (name == "corecut") return 15;
+    if (name == "seqcases") return 16;
+    if (name == "seqscan") return 17;
     return -1;
   endfunction
 
@@ -3923,6 +4726,38 @@
     end
   end
 
+  initial begin : run_coreidle
+    forever begin
+      wait (test_index == 14);
+      test_coreidle();
+      test_index = -1;
+    end
+  end
+
+  initial begin : run_corecut
+    forever begin
+      wait (test_index == 15);
+      test_corecut();
+      test_index = -1;
+    end
+  end
+
+  initial begin : run_seqcases
+    forever begin
+      wait (test_index == 16);
+      test_seqcases();
+      test_index = -1;
+    end
+  end
+
+  initial begin : run_seqscan
+    forever begin
+      wait (test_index == 17);
+      test_seqscan();
+      test_index = -1;
+    end
+  end
+
   // clocks and watchdog
   initial begin : core_clock
     core_clk = 1'b0;
@@ -3933,13 +4768,17 @@
     end
   end
 
+  // a held port clock stops low
   for (genvar gp = 0; gp < 4; gp++) begin : g_port_clock
     initial begin
       port_clk[gp] = 1'b0;
       wait (clocks_ready);
       #(port_phase_ns[gp]);
       forever begin
-        #(PORT_PERIOD_NS / 2.0) port_clk[gp] = ~port_clk[gp];
+        #(port_half_ns);
+        if (port_clk[gp] || !port_clock_held[gp]) begin
+          port_clk[gp] = ~port_clk[gp];
+        end
       end
     end
   end
@@ -4074,6 +4913,12 @@
     seq_stops = 0;
     seq_worst_drain_ns = -1.0e6;
     seq_worst_fall_drain_ns = -1.0e6;
+    cut_statistics_clear();
+    for (int p = 0; p < 4; p++) begin
+      cut_open[p] = 0;
+      cut_edges[p] = 0;
+      cut_loose[p] = 0;
+    end
 
     // inputs
     core_rst_n = 1'b0;
