diff -ruN a/tb/bds_ref_pkg.sv b/tb/bds_ref_pkg.sv
--- a/tb/bds_ref_pkg.sv
+++ b/tb/bds_ref_pkg.sv
@@ -394,6 +394,8 @@
     realtime burst_end_ns[PORTS];
     int burst_words[PORTS];
     int burst_freed[PORTS];
+    realtime gap_needed_ns;
+    bit on_time;
 
     function new(int number, realtime start_ns);
       this.number = number;
@@ -404,6 +406,8 @@
       entry = '0;
       conflict = 0;
       closed = 0;
+      gap_needed_ns = NEVER_NS;
+      on_time = 0;
       for (int p = 0; p < PORTS; p++) begin
         budget[p] = 0;
         budget_other[p] = 0;
diff -ruN a/tb/kamakura_bds_tb.sv b/tb/kamakura_bds_tb.sv
--- a/tb/kamakura_bds_tb.sv
+++ b/tb/kamakura_bds_tb.sv
@@ -52,6 +52,17 @@
   localparam int NULL_COMMIT_CYCLES = 24;
   // words a port can read before its slot start: word buffer and fifo
   localparam int READ_AHEAD_LIMIT = 48;
+  // a slot start on time, S words of the entry current before it and GUARD at least 8, comes at least
+  // max(64 cycles, S line words, S - GUARD + 45 cycles) after the previous one and finds its read-ahead
+  // complete
+  localparam int ON_TIME_MIN_CYCLES = 64;
+  localparam int ON_TIME_EXTRA_CYCLES = 45;
+  localparam int ON_TIME_MIN_GUARD = 8;
+  // the commit of a burst precedes its last word at the pins, so a burst that left this long before a
+  // slot start has let the next prefetch of its port or destination begin in time
+  localparam int SETTLE_CYCLES = 48;
+  localparam int SPACING_DRAIN_SLOTS = 48;
+  localparam int FIXED_LENGTH_SLOTS = 24;
 
   // run settings
   string test_name;
@@ -225,6 +236,12 @@
   // counts since the last core reset
   int bursts_seen [4];
   int marker_words [4];
+  int on_time_ports;
+  int on_time_excuses;
+  int remnant_heads [4][8];
+  int remnant_long [4];
+  int remnant_short [4];
+  int carry_chains [4];
   int skip_sure [4];
   int skip_maybe [4];
   int short_sure;
@@ -253,6 +270,8 @@
 
   // slot pulses
   bit slot_pulses_on = 0;
+  bit on_time_pulses;
+  int watchdog_phase = 0;
   int slot_gap_fixed;
   int cycles_to_slot;
 
@@ -373,6 +392,8 @@
       end
       $display("FIGURE slot_latency_cycles %0d", worst_latency_cycles);
     end
+    $display("test %s seed %0d: %0d port slots on time, %0d of them excused without a burst", test_name, seed,
+             on_time_ports, on_time_excuses);
     $display("test %s seed %0d: %0d bursts checked, %0d lost to resets, %0d empty credit pulses, %0d errors", test_name,
              seed, model.bursts_checked, lost_bursts, empty_credits, errors);
     if (errors == 0 && reason == "") begin
@@ -563,6 +584,53 @@
     return s.issue_ns;
   endfunction
 
+  // end of the latest burst of port q in a slot before k, for destination d or any (d < 0)
+  function automatic realtime last_burst_end(int q, int d, int k, output int slot);
+    slot = -1;
+    for (int m = k - 1; m >= 0 && m >= k - 16; m--) begin
+      if (slots[m].burst_seen[q] && (d < 0 || slots[m].dest[q] == d)) begin
+        slot = m;
+        return slots[m].burst_end_ns[q];
+      end
+    end
+    return -1.0e6;
+  endfunction
+
+  // skips that an on-time slot may still take: a burst of an earlier early slot still holding the port,
+  // the destination held by another port, or the port's previous command waiting for a destination
+  // that another port held
+  function automatic bit on_time_excused(int p, bds_slot s);
+    bds_slot previous;
+    realtime settle_ns;
+    realtime end_ns;
+    int k;
+    int m;
+
+    k = s.number;
+    settle_ns = s.start_ns - SETTLE_CYCLES * core_period_ns;
+    end_ns = last_burst_end(p, -1, k, m);
+    if (m >= 0 && m < k - 1 && end_ns > settle_ns) begin
+      return 1;
+    end
+    previous = slots[k - 1];
+    for (int q = 0; q < 4; q++) begin
+      if (q == p) begin
+        continue;
+      end
+      end_ns = last_burst_end(q, s.dest[p], k, m);
+      if (m >= 0 && end_ns > settle_ns) begin
+        return 1;
+      end
+      if (previous.enable[p] && !previous.burst_seen[p]) begin
+        end_ns = last_burst_end(q, previous.dest[p], k - 1, m);
+        if (m >= 0 && end_ns > settle_ns) begin
+          return 1;
+        end
+      end
+    end
+    return 0;
+  endfunction
+
   function automatic void close_slot(bds_slot s, realtime next_ns);
     int d;
     realtime previous_end;
@@ -609,6 +677,7 @@
         skip_maybe[p]++;
         continue;
       end
+      on_time_ports += s.on_time;
       if (s.burst_seen[p]) begin
         continue;
       end
@@ -627,6 +696,17 @@
         skip_sure[p]++;
         continue;
       end
+      if (s.on_time) begin
+        if (on_time_excused(p, s)) begin
+          skip_maybe[p]++;
+          on_time_excuses++;
+        end else if (!model.lossy[d] && model.oldest_ns(d) < answer_floor_ns(d, s) - INCLUDE_MARGIN_CYCLES * period_ns) begin
+          fail($sformatf("slot %0d (entry %0d) came on time, %0.3f ns after the previous one: no burst on port %0d although destination %0d had %0d bytes queued since %0.3f ns",
+                         s.number, s.index, s.start_ns - slots[s.number - 1].start_ns, p, d, model.pending_bytes(d),
+                         model.oldest_ns(d)));
+        end
+        continue;
+      end
       if (previous_end > s.start_ns - 8.0 || dest_draining(d, s.start_ns)) begin
         skip_maybe[p]++;
         continue;
@@ -706,6 +786,18 @@
         s.budget_other[p] = high;
       end
       s.slot_words = (words[0] > words[1]) ? words[0] : words[1];
+      if (guards[0] >= ON_TIME_MIN_GUARD && guards[1] >= ON_TIME_MIN_GUARD) begin
+        s.gap_needed_ns = ON_TIME_MIN_CYCLES * core_period_ns;
+        if (s.slot_words * PORT_PERIOD_NS > s.gap_needed_ns) begin
+          s.gap_needed_ns = s.slot_words * PORT_PERIOD_NS;
+        end
+        if ((high + ON_TIME_EXTRA_CYCLES) * core_period_ns > s.gap_needed_ns) begin
+          s.gap_needed_ns = (high + ON_TIME_EXTRA_CYCLES) * core_period_ns;
+        end
+      end
+      if (slots.size() > 0 && slots[slots.size() - 1].run == 1) begin
+        s.on_time = t - slots[slots.size() - 1].start_ns >= slots[slots.size() - 1].gap_needed_ns - 0.01;
+      end
       next_index = (index >= window_size() - 1) ? 0 : index + 1;
       next_issue_ns = t;
     end else if (s.run == 2 && sequencer_ok) begin
@@ -737,7 +829,10 @@
       words = entry_before[next_index][27:20];
     end
     gap = int'($ceil(words * PORT_PERIOD_NS / period_ns - 0.001));
-    return (gap < 64) ? 64 : gap;
+    if (on_time_pulses && words - guard_model + ON_TIME_EXTRA_CYCLES > gap) begin
+      gap = words - guard_model + ON_TIME_EXTRA_CYCLES;
+    end
+    return (gap < ON_TIME_MIN_CYCLES) ? ON_TIME_MIN_CYCLES : gap;
   endfunction
 
   initial begin : slot_generator
@@ -775,6 +870,9 @@
     bit disturbed;
     realtime from_ns;
     int header_dest;
+    int remnant;
+    int follower;
+    bit chained;
 
     s = null;
     from_ns = header_ns;
@@ -847,6 +945,17 @@
                        p, s.number, end_ns, end_ns - s.next_ns));
       end
     end
+    remnant = 0;
+    follower = 0;
+    if (burst.carry_in != 0 && burst.to_come <= 8 && model.queue[burst.dest].size() > 0) begin
+      if (burst.count > burst.to_come && model.queue[burst.dest].size() > 1) begin
+        remnant = burst.to_come;
+        follower = model.queue[burst.dest][1].length;
+      end else if (s.run == 1 && burst.count == s.capacity_low(p)) begin
+        remnant = burst.to_come;
+      end
+    end
+    chained = burst.carry_in != 0 && burst.to_come > burst.count;
     message = model.check_burst(burst);
     if (message != "") begin
       fail($sformatf("port %0d burst at %0.3f ns, slot %0d: %s", p, header_ns, s.number, message));
@@ -855,6 +964,12 @@
     end
     expect_credit(burst.dest, model.last_words_freed, end_ns);
     s.burst_freed[p] = model.last_words_freed;
+    if (remnant > 0 && !model.last_resynced) begin
+      remnant_heads[p][remnant - 1]++;
+      remnant_long[p] += (follower == MAX_PACKET_BYTES);
+      remnant_short[p] += (follower == MIN_PACKET_BYTES);
+    end
+    carry_chains[p] += chained;
     if (model.last_newest_ns > s.start_ns) begin
       fail($sformatf("port %0d burst at %0.3f ns holds a packet accepted at %0.3f ns, after its slot_start at %0.3f ns",
                      p, header_ns, model.last_newest_ns, s.start_ns));
@@ -911,7 +1026,9 @@
       if (lane_active[p]) begin
         lane_active[p] = 0;
         lane_end_ns[p] = lane_rise_ns[p];
-        if (core_reset_from.size() == 0 || lane_header_ns[p] > core_reset_from[core_reset_from.size() - 1]) begin
+        // a header published before a core reset can still leave as a cut burst after the assertion, and
+        // the reset has cleared its count, so only a header after the release counts
+        if (core_reset_to.size() == 0 || lane_header_ns[p] > core_reset_to[core_reset_to.size() - 1]) begin
           bursts_seen[p]++;
         end
         if (verbose) begin
@@ -2015,6 +2132,10 @@
 
   // power-up: every reset together
   task automatic power_up(bit random_start);
+    // a test that follows another in the same run asserts the resets away from the core_clk edge
+    if (core_rst_n === 1'b1) begin
+      @(negedge core_clk);
+    end
     core_rst_n = 1'b0;
     cfg_rst_n = 1'b0;
     port_rst_n = 4'h0;
@@ -4591,6 +4712,389 @@
     seq_close("seqscan");
   endtask
 
+  // remnants at the head of bursts, slot starts on time
+
+  // shortest packet of at least 64 bytes whose length is r modulo the capacity
+  function automatic int length_for(int r, int capacity);
+    return MIN_PACKET_BYTES + ((r - MIN_PACKET_BYTES) % capacity + capacity) % capacity;
+  endfunction
+
+  // packets that keep the stream's offset to the burst boundaries: one packet, 64-byte packets and a
+  // filler, or one packet over two bursts and more
+  function automatic void remnant_group(int kind, int capacity, ref int lengths [$]);
+    int length;
+    lengths.delete();
+    case (kind % 3)
+      0: begin
+        lengths.push_back(length_for(0, capacity));
+      end
+      1: begin
+        repeat (3) begin
+          lengths.push_back(MIN_PACKET_BYTES);
+        end
+        if ((3 * MIN_PACKET_BYTES) % capacity != 0) begin
+          lengths.push_back(length_for(-3 * MIN_PACKET_BYTES, capacity));
+        end
+      end
+      default: begin
+        length = 2 * capacity;
+        while (length < MIN_PACKET_BYTES) begin
+          length += capacity;
+        end
+        lengths.push_back(length);
+      end
+    endcase
+  endfunction
+
+  function automatic int stream_words(int lengths [$]);
+    int words;
+    words = 0;
+    foreach (lengths[i]) begin
+      words += words_of(lengths[i]);
+    end
+    return words;
+  endfunction
+
+  // stream of one destination whose bursts begin with remnants of first and then second bytes, or of
+  // first bytes alone below 64 bytes of capacity. It stays within the ring, so that no burst stops early
+  // at its latched tail.
+  function automatic void remnant_stream(int first, int second, int kind, int capacity, bit longest, ref int lengths [$]);
+    int group [$];
+    int tail [$];
+
+    lengths.delete();
+    lengths.push_back(length_for(first, capacity));
+    if (longest) begin
+      lengths.push_back(MAX_PACKET_BYTES);
+      if (stream_words(lengths) + words_of(MIN_PACKET_BYTES) <= RING_WORDS) begin
+        lengths.push_back(MIN_PACKET_BYTES);
+      end
+      return;
+    end
+    if (capacity >= MIN_PACKET_BYTES) begin
+      remnant_group(kind, capacity, group);
+      tail = {length_for(second - first, capacity), MIN_PACKET_BYTES};
+      if (stream_words({lengths, group, tail}) <= RING_WORDS) begin
+        lengths = {lengths, group};
+      end
+      lengths.push_back(length_for(second - first, capacity));
+      remnant_group(kind + 1, capacity, group);
+      if (stream_words({lengths, group, tail}) <= RING_WORDS) begin
+        lengths = {lengths, group};
+      end
+    end
+    lengths.push_back(MIN_PACKET_BYTES);
+  endfunction
+
+  // a remnant of n bytes, then bursts of 65- to 72-byte packets that each end n bytes past the burst's
+  // end, so every burst begins with a remnant of n bytes. The stream is longer than the ring, so the
+  // host writes the same bank group while the ports read it.
+  function automatic bit remnant_runs(int n, int capacity, int bursts, ref int lengths [$]);
+    int count;
+    int base;
+    int move;
+    int from;
+    int to;
+    int group [$];
+
+    lengths.delete();
+    count = (capacity + 71) / 72;
+    if (count == 0 || capacity < 65 * count) begin
+      return 0;
+    end
+    lengths.push_back(capacity + n);
+    repeat (bursts) begin
+      base = capacity / count;
+      group.delete();
+      for (int i = 0; i < count; i++) begin
+        group.push_back(base + ((i < capacity % count) ? 1 : 0));
+      end
+      repeat (count) begin
+        from = random_range(0, count - 1);
+        to = random_range(0, count - 1);
+        move = random_range(0, 3);
+        if (group[from] - move >= 65 && group[to] + move <= 72) begin
+          group[from] -= move;
+          group[to] += move;
+        end
+      end
+      lengths = {lengths, group};
+    end
+    lengths.push_back(MIN_PACKET_BYTES);
+    return 1;
+  endfunction
+
+  task automatic remnant_phase(int words, bit group_layout, int mode);
+    logic [27:0] entries [$];
+    int lengths [$];
+    int capacity;
+    int port;
+    int index;
+    int total;
+    int passes;
+    int heads [4][8];
+    int long_before [4];
+    int short_before;
+    int chains_before;
+    int waited;
+    bit longest;
+    bit runs;
+    bit held;
+    string layout_text;
+    string packet_text;
+    bit narrow;
+    int first_remnant;
+    int last_remnant;
+
+    capacity = (words - guard_model - 2) * 8;
+    longest = mode == 1;
+    runs = mode >= 2;
+    layout_text = group_layout ? ", one bank group" : "";
+    // one-word bursts take a slot for every 8 bytes, so each layout takes half of the remnant lengths
+    narrow = capacity < MIN_PACKET_BYTES;
+    first_remnant = (runs && mode == 3) || (narrow && group_layout) ? 4 : 0;
+    last_remnant = (runs || narrow) ? first_remnant + 3 : 7;
+    for (int e = 0; e < 4; e++) begin
+      if (group_layout) begin
+        entries.push_back(make_entry(words, e, e + 4, e + 8, e + 12));
+      end else begin
+        entries.push_back(make_entry(words, 4 * e, 4 * e + 1, 4 * e + 2, 4 * e + 3));
+      end
+    end
+    load_schedule(entries, guard_model);
+    passes = 0;
+    for (int d = 0; d < 16; d++) begin
+      port = group_layout ? d / 4 : d % 4;
+      index = group_layout ? d % 4 : d / 4;
+      if (runs) begin
+        if (!remnant_runs(1 + index + ((mode == 3) ? 4 : 0), capacity, 5, lengths)) begin
+          fail($sformatf("remnants: no run of 65- to 72-byte packets fills %0d bytes", capacity));
+        end
+      end else begin
+        remnant_stream(longest ? 1 + (d + index) % 8 : 1 + index + ((narrow && group_layout) ? 4 : 0), 5 + index,
+                       d + group_layout, capacity, longest, lengths);
+      end
+      total = 0;
+      foreach (lengths[i]) begin
+        queue_packet(d, lengths[i], -1);
+        total += lengths[i];
+      end
+      passes = (total / capacity + 3 > passes) ? total / capacity + 3 : passes;
+    end
+    host_on = 1;
+    waited = 0;
+    held = 1;
+    while (held && waited < 4000) begin
+      core_cycles(1);
+      waited++;
+      held = tx_active;
+      for (int d = 0; d < 16; d++) begin
+        held = held || (tx_queue[d].size() > 0 && model.has_credit(tx_queue[d][0]));
+      end
+    end
+    core_cycles(INCLUDE_MARGIN_CYCLES);
+    heads = remnant_heads;
+    long_before = remnant_long;
+    short_before = remnant_short.sum();
+    chains_before = carry_chains.sum();
+    start_run(4'hF);
+    drain(4 * passes, $sformatf("remnants, %0d-word slots", words));
+    pause_and_close();
+    check_counters($sformatf("remnants, %0d-word slots", words));
+    for (int p = 0; p < 4; p++) begin
+      reg_expect(REG_SKIP_COUNT + 4 * p, 0, $sformatf("remnants, %0d-word slots, SKIP_COUNT%0d", words, p));
+      for (int n = first_remnant; n <= last_remnant && !longest; n++) begin
+        if (remnant_heads[p][n] == heads[p][n]) begin
+          fail($sformatf("remnants, %0d-word slots%s: no burst on port %0d began with a remnant of %0d bytes",
+                         words, layout_text, p, n + 1));
+        end
+      end
+      if (longest && remnant_long[p] == long_before[p]) begin
+        fail($sformatf("remnants, %0d-word slots: no remnant on port %0d was followed by a 1536-byte packet", words, p));
+      end
+    end
+    if (mode == 0 && stream_words({length_for(1, capacity), 2 * capacity, length_for(4, capacity), MIN_PACKET_BYTES}) <= RING_WORDS
+        && carry_chains.sum() == chains_before) begin
+      fail($sformatf("remnants, %0d-word slots: no burst lay inside one packet", words));
+    end
+    if (mode == 0 && remnant_short.sum() == short_before) begin
+      fail($sformatf("remnants, %0d-word slots: no remnant was followed by a 64-byte packet", words));
+    end
+    packet_text = longest ? ", 1536-byte packets" : runs ? ", 65- to 72-byte packets" : "";
+    $display("remnants: %0d-word slots%s%s done at slot %0d, %0d cycles apart", words, layout_text, packet_text,
+             slots.size(), slot_gap_cycles());
+    reg_write(REG_CONTROL, {24'd0, port_enable_model, 4'd0});
+    core_cycles(32);
+  endtask
+
+  task automatic test_remnantsizes();
+    int sizes [$];
+    power_up(0);
+    on_time_pulses = 1;
+    sizes = '{11, 26, 40, 60};
+    foreach (sizes[i]) begin
+      remnant_phase(sizes[i], 0, 0);
+      remnant_phase(sizes[i], 1, 0);
+    end
+    on_time_pulses = 0;
+  endtask
+
+  task automatic test_remnants();
+    power_up(0);
+    on_time_pulses = 1;
+    remnant_phase(40, 1, 1);
+    remnant_phase(72, 0, 1);
+    remnant_phase(60, 1, 2);
+    remnant_phase(60, 1, 3);
+    remnant_phase(68, 1, 2);
+    remnant_phase(68, 0, 3);
+    on_time_pulses = 0;
+  endtask
+
+  // random schedules with every slot start on time
+  task automatic test_spacing();
+    logic [27:0] entries [$];
+    int capacity [16];
+    int owned [16];
+    int dest [4];
+    int guard;
+    int window;
+    int words;
+    int low;
+    int high;
+    int passes;
+    int quota;
+    int length;
+    int swap;
+    int k;
+    int shared;
+    bit mixed;
+    int fixed_words [$];
+    int fixed_bytes [$];
+
+    power_up(0);
+    guard = (random_range(0, 3) == 0) ? random_range(9, 40) : 8;
+    window = random_range(3, 8);
+
+    // each destination stays on one port. Port p owns 4p to 4p + 3, one of each bank group, or a
+    // random four.
+    for (int d = 0; d < 16; d++) begin
+      owned[d] = d;
+    end
+    mixed = random_range(0, 1) == 1;
+    for (int d = 15; d > 0 && mixed; d--) begin
+      k = random_range(0, d);
+      swap = owned[d];
+      owned[d] = owned[k];
+      owned[k] = swap;
+    end
+    for (int s = 0; s < window; s++) begin
+      case (random_range(0, 4))
+        0: words = guard + 3 + random_range(0, 2);
+        1, 2: words = guard + random_range(25, 64);
+        default: words = random_range(guard + 3, 255);
+      endcase
+      shared = random_range(0, 3);
+      for (int p = 0; p < 4; p++) begin
+        dest[p] = owned[4 * p + (random_range(0, 1) ? shared : random_range(0, 3))];
+        if (random_range(0, 7) == 0) begin
+          dest[p] = -1;
+        end
+      end
+      entries.push_back(make_entry(words, dest[0], dest[1], dest[2], dest[3]));
+    end
+    load_schedule(entries, guard);
+    case (random_range(0, 7))
+      0: begin low = 64; high = 64; end
+      1: begin low = 64; high = 72; end
+      2, 3, 4: begin low = 65; high = 72; end
+      5: begin low = 64; high = 96; end
+      6: begin low = 64; high = 200; end
+      default: begin low = 64; high = 1536; end
+    endcase
+    if (mixed) begin
+      $display("spacing: window %0d, guard %0d, packets %0d to %0d bytes, destinations mixed", window, guard, low, high);
+    end else begin
+      $display("spacing: window %0d, guard %0d, packets %0d to %0d bytes, destinations by bank group", window, guard, low,
+               high);
+    end
+
+    pass_capacity(capacity);
+    passes = SPACING_DRAIN_SLOTS / window;
+    for (int d = 0; d < 16; d++) begin
+      if (capacity[d] == 0) begin
+        continue;
+      end
+      if (drain_passes(8 * RING_WORDS, high, 1, capacity[d]) <= passes) begin
+        fill_dests(d, d, low, high);
+        continue;
+      end
+      quota = capacity[d] * (passes - 2);
+      quota = (quota > 8 * RING_WORDS) ? 8 * RING_WORDS : quota;
+      while (quota >= low) begin
+        length = random_range(low, (quota > high) ? high : quota);
+        queue_packet(d, length, -1);
+        quota -= 8 * words_of(length);
+      end
+    end
+    host_on = 1;
+    wait_host_filled(3000);
+    on_time_pulses = 1;
+    start_run(4'hF);
+    wait_slots(random_range(4, 6) * window);
+    stop_fill();
+    drain(drain_slots_needed("spacing"), "spacing");
+    pause_and_close();
+    on_time_pulses = 0;
+    check_counters("spacing");
+    for (int p = 0; p < 4; p++) begin
+      reg_expect(REG_SKIP_COUNT + 4 * p, 0, $sformatf("spacing, SKIP_COUNT%0d", p));
+    end
+
+    // one packet length of 73 to 82 bytes, four ports on one bank group. These pairs skipped slots at a
+    // spacing of S - GUARD + 40 cycles, and one more pair is drawn from the seed.
+    fixed_words = '{60, 65, 66, 67, 68, 70, 71, 72};
+    fixed_bytes = '{81, 73, 82, 81, 73, 73, 73, 81};
+    fixed_words.push_back(random_range(60, 84));
+    fixed_bytes.push_back(random_range(73, 82));
+    on_time_pulses = 1;
+    foreach (fixed_words[i]) begin
+      fixed_length_phase(fixed_words[i], fixed_bytes[i], i == fixed_words.size() - 1);
+    end
+    on_time_pulses = 0;
+  endtask
+
+  // four ports on one bank group, every VOQ kept full of packets of one length. The host keeps filling
+  // between phases, so only the last one drains and checks the counters.
+  task automatic fixed_length_phase(int words, int length, bit last);
+    logic [27:0] entries [$];
+    string what;
+
+    what = $sformatf("spacing, %0d-word slots, %0d-byte packets", words, length);
+    watchdog_phase++;
+    entries.push_back(make_entry(words, 0, 4, 8, 12));
+    load_schedule(entries, ON_TIME_MIN_GUARD);
+    for (int d = 0; d < 16; d += 4) begin
+      fill_dests(d, d, length, length);
+    end
+    wait_host_filled(3000);
+    start_run(4'hF);
+    wait_slots(FIXED_LENGTH_SLOTS);
+    if (last) begin
+      drain(drain_slots_needed(what), what);
+    end
+    pause_and_close();
+    if (last) begin
+      check_counters(what);
+      for (int p = 0; p < 4; p++) begin
+        reg_expect(REG_SKIP_COUNT + 4 * p, 0, $sformatf("%s, SKIP_COUNT%0d", what, p));
+      end
+    end
+    $display("%s done at slot %0d, %0d cycles apart", what, slots.size(), slot_gap_cycles());
+    reg_write(REG_CONTROL, {24'd0, port_enable_model, 4'd0});
+    core_cycles(32);
+  endtask
+
   // runs in their own processes, one after the other
   function automatic int test_number(string name);
     if (name == "workload") return 0;
@@ -4611,6 +5115,9 @@
     if (name == "corecut") return 15;
     if (name == "seqcases") return 16;
     if (name == "seqscan") return 17;
+    if (name == "remnants") return 18;
+    if (name == "spacing") return 19;
+    if (name == "remnantsizes") return 20;
     return -1;
   endfunction
 
@@ -4758,6 +5265,30 @@
     end
   end
 
+  initial begin : run_remnants
+    forever begin
+      wait (test_index == 18);
+      test_remnants();
+      test_index = -1;
+    end
+  end
+
+  initial begin : run_spacing
+    forever begin
+      wait (test_index == 19);
+      test_spacing();
+      test_index = -1;
+    end
+  end
+
+  initial begin : run_remnantsizes
+    forever begin
+      wait (test_index == 20);
+      test_remnantsizes();
+      test_index = -1;
+    end
+  end
+
   // clocks and watchdog
   initial begin : core_clock
     core_clk = 1'b0;
@@ -4783,11 +5314,26 @@
     end
   end
 
+  // each test of a run and each fixed-length phase gets its own 60 us
   initial begin : watchdog
+    int current;
+    int phase;
+    realtime started;
     wait (clocks_ready);
-    #(60000.0);
-    fail($sformatf("watchdog: test %s still running after 60 us", test_name));
-    finish_run("watchdog");
+    current = test_index;
+    phase = watchdog_phase;
+    started = $realtime;
+    forever begin
+      #(100.0);
+      if (test_index != current || watchdog_phase != phase) begin
+        current = test_index;
+        phase = watchdog_phase;
+        started = $realtime;
+      end else if ($realtime - started > 60000.0) begin
+        fail($sformatf("watchdog: test %s still running after 60 us", test_name));
+        finish_run("watchdog");
+      end
+    end
   end
 
   // run
@@ -4846,6 +5392,9 @@
     expect_full_from = 0;
     slot_pulses_on = 0;
     slot_gap_fixed = 0;
+    on_time_pulses = 0;
+    on_time_ports = 0;
+    on_time_excuses = 0;
     cycles_to_slot = 0;
     window_model = 64;
     guard_model = 8;
@@ -4895,6 +5444,12 @@
       marker_words[p] = 0;
       skip_sure[p] = 0;
       skip_maybe[p] = 0;
+      remnant_long[p] = 0;
+      remnant_short[p] = 0;
+      carry_chains[p] = 0;
+      for (int n = 0; n < 8; n++) begin
+        remnant_heads[p][n] = 0;
+      end
       for (int l = 0; l < 4; l++) begin
         lane_edges[p][l] = 0;
         lane_clk_rise_ns[p][l] = -1.0e6;
