--- a/design.json
+++ b/design.json
@@ -98,7 +98,8 @@
       "+test=seqscan,latetail +verilator+rand+reset+2",
       "+test=counters",
       "+test=registers,seqstate",
-      "+test=random +seed=1"
+      "+test=random +seed=1",
+      "+test=powerup,handshakes,portstop +verilator+rand+reset+2"
     ]
   },
   "spec": null,
diff -ruN a/tb/kamakura_bds_tb.sv b/tb/kamakura_bds_tb.sv
--- a/tb/kamakura_bds_tb.sv
+++ b/tb/kamakura_bds_tb.sv
@@ -321,6 +321,7 @@
   bit axil_accept_next;
   bit axil_respond_next;
   bit axil_ready_before;
+  bit axil_ready_next;
 
   // host stream
   bds_packet tx_queue [16][$];
@@ -1492,38 +1493,43 @@
     if (read_ready && write_ready) begin
       fail("a read and a write accepted together");
     end
-    if (cfg_edges == axil_sample_edge) begin
-      return;
-    end
-    axil_sample_edge = cfg_edges;
     if (cfg_rst_n !== 1'b1) begin
+      axil_sample_edge = cfg_edges;
       axil_open = 0;
       axil_accept_next = 0;
       axil_respond_next = 0;
       axil_ready_before = 0;
+      axil_ready_next = 0;
       return;
     end
 
-    // handshakes of the edge just passed
-    if (axil_accept_next) begin
-      axil_open = 1;
-    end
-    if (axil_respond_next) begin
-      axil_open = 0;
+    // handshakes of the edge just passed, once per edge
+    if (cfg_edges != axil_sample_edge) begin
+      axil_sample_edge = cfg_edges;
+      if (axil_accept_next) begin
+        axil_open = 1;
+      end
+      if (axil_respond_next) begin
+        axil_open = 0;
+      end
+      axil_ready_before = axil_ready_next;
     end
+
+    // what the next edge takes, sampled again at each core_clk edge of the low phase before it updates
+    // anything, since a reset changes the outputs there and cfg_clk_out stops during a core reset
     if ((read_ready || write_ready) && axil_ready_before) begin
       fail("AXI4-Lite ready high for more than one cycle");
     end else if ((read_ready || write_ready) && axil_open) begin
       fail("AXI4-Lite ready high while a transaction waits for its response");
     end
-    axil_ready_before = read_ready || write_ready;
+    axil_ready_next = read_ready || write_ready;
     axil_accept_next = (read_ready && s_axil_arvalid === 1'b1)
                        || (write_ready && s_axil_awvalid === 1'b1 && s_axil_wvalid === 1'b1);
     axil_respond_next = (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1)
                         || (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1);
   endfunction
 
-  always @(negedge core_clk) begin
+  always @(negedge core_clk or posedge core_clk) begin
     if (monitor_on && !finished && cfg_clk_out === 1'b0) begin
       check_axil_handshake();
     end
@@ -5095,6 +5101,476 @@
     core_cycles(32);
   endtask
 
+  // handshake outputs from the assertion of every reset: s_axis_tready at every core_clk edge of a core
+  // reset, the AXI4-Lite readies at every cfg_clk_out edge of either reset, bvalid and rvalid at every
+  // edge of the register reset. During a power-up cfg_clk_out is stopped, so the AXI4-Lite outputs are
+  // checked at the core_clk edges as well.
+  bit reset_watch = 0;
+  bit reset_watch_core_edges = 0;
+  string reset_watch_what;
+  bit [8:0] reset_watch_reported;
+  int core_reset_edges = 0;
+  int cfg_reset_core_edges = 0;
+  int cfg_reset_edges = 0;
+  int core_reset_cfg_edges = 0;
+
+  function automatic void reset_watch_start(string what);
+    reset_watch_what = what;
+    reset_watch_reported = '0;
+  endfunction
+
+  // each kind of miss is reported once per case, at the start, at core_clk and at cfg_clk_out (where 0 to 2)
+  function automatic void axil_reset_check(string place, int where);
+    if ((cfg_rst_n !== 1'b1 || core_rst_n !== 1'b1) && {s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b000
+        && !reset_watch_reported[3 * where + 1]) begin
+      reset_watch_reported[3 * where + 1] = 1;
+      fail($sformatf("%s: s_axil_awready %b, s_axil_wready %b, s_axil_arready %b at %s of the %s reset",
+                     reset_watch_what, s_axil_awready, s_axil_wready, s_axil_arready, place,
+                     (cfg_rst_n !== 1'b1) ? "register" : "core"));
+    end
+    if (cfg_rst_n !== 1'b1 && {s_axil_bvalid, s_axil_rvalid} !== 2'b00 && !reset_watch_reported[3 * where + 2]) begin
+      reset_watch_reported[3 * where + 2] = 1;
+      fail($sformatf("%s: s_axil_bvalid %b, s_axil_rvalid %b at %s of the register reset",
+                     reset_watch_what, s_axil_bvalid, s_axil_rvalid, place));
+    end
+  endfunction
+
+  always @(posedge core_clk) begin
+    core_reset_edges = (core_rst_n === 1'b1) ? 0 : core_reset_edges + 1;
+    cfg_reset_core_edges = (cfg_rst_n === 1'b1) ? 0 : cfg_reset_core_edges + 1;
+    if (reset_watch && !finished) begin
+      if (core_rst_n !== 1'b1 && s_axis_tready !== 1'b0 && !reset_watch_reported[0]) begin
+        reset_watch_reported[0] = 1;
+        fail($sformatf("%s: s_axis_tready %b at core_clk edge %0d of the core reset%s", reset_watch_what,
+                       s_axis_tready, core_reset_edges,
+                       (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) ? ", so the beat offered there was taken" : ""));
+      end
+      if (reset_watch_core_edges) begin
+        axil_reset_check($sformatf("core_clk edge %0d", (cfg_rst_n !== 1'b1) ? cfg_reset_core_edges : core_reset_edges), 1);
+      end
+    end
+  end
+
+  always @(posedge cfg_clk_out) begin
+    cfg_reset_edges = (cfg_rst_n === 1'b1) ? 0 : cfg_reset_edges + 1;
+    core_reset_cfg_edges = (core_rst_n === 1'b1) ? 0 : core_reset_cfg_edges + 1;
+    if (reset_watch && !finished) begin
+      axil_reset_check($sformatf("cfg_clk_out edge %0d", (cfg_rst_n !== 1'b1) ? cfg_reset_edges : core_reset_cfg_edges), 2);
+    end
+  end
+
+  // handshakes seen by the master while the register domain is out of reset, and a response with no
+  // access handed over for it
+  bit axil_count_on = 0;
+  int axil_address_count;
+  int axil_data_count;
+  int axil_response_count;
+  int axil_unasked_count;
+
+  function automatic void axil_count_clear();
+    axil_address_count = 0;
+    axil_data_count = 0;
+    axil_response_count = 0;
+    axil_unasked_count = 0;
+  endfunction
+
+  always @(posedge cfg_clk_out) begin
+    if (axil_count_on && cfg_rst_n === 1'b1) begin
+      if ((s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1) && axil_address_count <= axil_response_count) begin
+        axil_unasked_count++;
+      end
+      if ((s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) || (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1)) begin
+        axil_address_count++;
+      end
+      if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) begin
+        axil_data_count++;
+      end
+      if ((s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1) || (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1)) begin
+        axil_response_count++;
+      end
+    end
+  end
+
+  task automatic axil_count_expect(string what, int addresses, int data, int responses);
+    if (axil_address_count != addresses || axil_data_count != data || axil_response_count != responses
+        || axil_unasked_count != 0) begin
+      fail($sformatf("%s: the master saw %0d address, %0d data and %0d response handshakes and %0d edges with a response to no access, %0d, %0d, %0d and 0 expected",
+                     what, axil_address_count, axil_data_count, axil_response_count, axil_unasked_count, addresses,
+                     data, responses));
+    end
+  endtask
+
+  // the packet queued during the reset is offered from the first cycle after the release
+  task automatic stream_after_reset(string what);
+    int waited;
+    waited = 0;
+    while ((tx_queue[1].size() > 0 || tx_active) && waited < 12) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (tx_queue[1].size() > 0 || tx_active) begin
+      fail($sformatf("%s: first packet after the core reset not taken within 12 cycles", what));
+    end
+  endtask
+
+  // core reset with the stream idle and a beat offered at the first edge of the reset
+  task automatic handshake_stream_reset(realtime before_ns);
+    string what;
+    realtime edge_ns;
+
+    what = $sformatf("core reset %0.3f ns before a core_clk edge with the stream idle", before_ns);
+    reset_watch_start(what);
+    core_cycles(8);
+    @(posedge core_clk);
+    if (s_axis_tready !== 1'b1 || s_axis_tvalid !== 1'b0) begin
+      fail($sformatf("%s: s_axis_tready %b with the stream idle, 1 expected", what, s_axis_tready));
+    end
+    edge_ns = $realtime + core_period_ns;
+
+    // the host idles the stream at the falling edge while the core is in reset, so the beat is offered after it
+    if (before_ns > core_low_ps / 1000.0) begin
+      #(edge_ns - before_ns - $realtime);
+      drive_core_reset(0);
+      @(negedge core_clk);
+      #0.01;
+    end else begin
+      @(negedge core_clk);
+      #(edge_ns - before_ns - $realtime);
+      drive_core_reset(0);
+    end
+    for (int k = 0; k < 32; k++) begin
+      s_axis_tdata[8 * k +: 8] = random_word() & 8'hFF;
+    end
+    s_axis_tdata[15:0] = 16'd64;
+    s_axis_tkeep = '1;
+    s_axis_tlast = 1'b0;
+    s_axis_tdest = 4'd3;
+    s_axis_tvalid = 1'b1;
+
+    repeat (CORE_RESET_MIN_CYCLES) @(posedge core_clk);
+    queue_packet(1, 64, -1);
+    host_on = 1;
+    release_core(0, 1, what);
+    stream_after_reset(what);
+    host_on = 0;
+  endtask
+
+  // a response pending when the register reset is asserted 400 ps after the edge that raised it
+  task automatic handshake_pending_response(bit write);
+    string what;
+    realtime edge_ns;
+    int waited;
+    bit valid;
+
+    what = write ? "register reset 400 ps after the edge that raises s_axil_bvalid"
+                 : "register reset 400 ps after the edge that raises s_axil_rvalid";
+    reset_watch_start(what);
+    reg_write(REG_GUARD, 23);
+    axil_ready_delay = 6;
+    @(negedge cfg_clk_out);
+    axil_start(write, REG_GUARD, 32'd17);
+    waited = 0;
+    valid = 0;
+    while (!valid && waited < 16) begin
+      @(posedge cfg_clk_out);
+      edge_ns = $realtime;
+      #0.05;
+      valid = write ? s_axil_bvalid === 1'b1 : s_axil_rvalid === 1'b1;
+      waited++;
+    end
+    if (!valid || (write ? s_axil_bready : s_axil_rready) !== 1'b0) begin
+      fail($sformatf("%s: no response waiting for its ready within 16 cycles", what));
+    end
+    #(edge_ns + 0.4 - $realtime);
+    drive_cfg_reset(0);
+    wait (!axil_busy);
+    axil_ready_delay = 0;
+    if (write ? axil_write_done : axil_read_done) begin
+      fail($sformatf("%s: the access completed across the reset", what));
+    end
+    repeat (CFG_RESET_MIN_CYCLES) @(posedge cfg_clk_out);
+
+    // the lost access gets no response, and the first read after the release its own
+    axil_count_clear();
+    axil_count_on = 1;
+    release_cfg(what);
+    repeat (16) @(posedge cfg_clk_out);
+    axil_count_on = 0;
+    axil_count_expect(what, 1, 0, 1);
+    check_reset_values(what);
+  endtask
+
+  // a core reset between the edge that raises the ready and the edge of the handshake. The divider makes
+  // one more cfg_clk edge after the assertion, at which no handshake may complete; the access completes
+  // after the reset instead.
+  task automatic handshake_core_reset_access(bit write);
+    string what;
+    logic [31:0] value;
+    int waited;
+    bit ready;
+    int edges;
+
+    what = write ? "core reset after s_axil_awready and s_axil_wready rise" : "core reset after s_axil_arready rises";
+    reset_watch_start(what);
+    value = write ? 32'd29 : 32'd21;
+    if (!write) begin
+      reg_write(REG_GUARD, value);
+    end
+    @(negedge cfg_clk_out);
+    axil_count_clear();
+    axil_count_on = 1;
+    axil_start(write, REG_GUARD, value);
+    waited = 0;
+    ready = 0;
+    while (!ready && waited < 16) begin
+      @(posedge cfg_clk_out);
+      #0.05;
+      ready = write ? s_axil_awready === 1'b1 && s_axil_wready === 1'b1 : s_axil_arready === 1'b1;
+      waited++;
+    end
+    if (!ready) begin
+      fail($sformatf("%s: ready not raised within 16 cycles", what));
+    end
+    @(posedge core_clk);
+    #0.1;
+    drive_core_reset(0);
+    repeat (CORE_RESET_MIN_CYCLES) @(posedge core_clk);
+    edges = core_reset_cfg_edges;
+    if (edges == 0) begin
+      fail($sformatf("%s: no cfg_clk_out edge after the assertion", what));
+    end
+    release_core(0, 0, what);
+    waited = 0;
+    while (axil_busy && waited < 64) begin
+      @(posedge cfg_clk_out);
+      waited++;
+    end
+    repeat (4) @(posedge cfg_clk_out);
+    axil_count_on = 0;
+    if (write ? !axil_write_done : !axil_read_done) begin
+      fail($sformatf("%s: the access did not complete after the reset", what));
+    end else if (!write && axil_read_data !== value) begin
+      fail($sformatf("%s: GUARD read 0x%08h after the reset, 0x%08h expected", what, axil_read_data, value));
+    end
+    axil_count_expect(what, 1, write ? 1 : 0, 1);
+    wait (!axil_busy);
+    if (write) begin
+      note_write(REG_GUARD, value, 4'hF);
+    end
+    reg_expect(REG_GUARD, value, {what, ", GUARD"});
+    reg_write(REG_GUARD, 8);
+  endtask
+
+  // ready and valid outputs low from the assertion of each reset, with an access after each
+  task automatic test_handshakes();
+    realtime offsets [$];
+
+    power_up(0);
+    reset_watch = 1;
+    offsets = '{0.727, 0.05, 0.2, 0.4, 0.44, 0.5, 0.6, 0.85};
+    foreach (offsets[i]) begin
+      handshake_stream_reset(offsets[i]);
+    end
+    handshake_pending_response(1);
+    handshake_pending_response(0);
+    handshake_core_reset_access(0);
+    handshake_core_reset_access(1);
+    reset_watch = 0;
+
+    // traffic after the resets
+    load_rotation(60, 8);
+    fill_all(64, 256);
+    wait_host_filled(2000);
+    start_run(4'hF);
+    wait_slots(6);
+    drain(drain_slots_needed("handshakes"), "handshakes");
+    pause_and_close();
+    check_counters("handshakes");
+  endtask
+
+  // power-up as the driver makes it: every reset asserted at once, the core reset released after 20 core
+  // cycles and the register reset 20 core cycles after that. cfg_clk stays stopped through the core
+  // reset, so the slave's outputs hold their power-up state unless the reset clears them.
+  task automatic test_powerup();
+    reset_watch_start("power-up");
+    reset_watch_core_edges = 1;
+    reset_watch = 1;
+
+    // the resets are released at time zero and asserted before the first clock edge. A simulator sees
+    // an asynchronous reset only at its falling edge, and a reset held low from time zero gives none.
+    if ($realtime > 0.0) begin
+      @(negedge core_clk);
+    end else begin
+      core_rst_n = 1'b1;
+      cfg_rst_n = 1'b1;
+      port_rst_n = 4'hF;
+      #0.2;
+    end
+    drive_core_reset(0);
+    drive_cfg_reset(0);
+    for (int p = 0; p < 4; p++) begin
+      drive_port_reset(p, 0);
+    end
+    #0.001;
+    axil_reset_check("the start", 0);
+    if (s_axis_tready !== 1'b0) begin
+      fail($sformatf("power-up: s_axis_tready %b at the start of the core reset", s_axis_tready));
+    end
+    core_cycles(20);
+    @(negedge core_clk);
+    drive_core_reset(1);
+    for (int p = 0; p < 4; p++) begin
+      drive_port_reset(p, 1);
+    end
+    core_cycles(20);
+    release_cfg("power-up");
+    reset_watch = 0;
+    reset_watch_core_edges = 0;
+    core_cycles(4);
+    monitor_on = 1;
+    check_reset_values("after power-up");
+    check_core_reset_values("after power-up");
+
+    load_rotation(60, 8);
+    fill_all(64, 256);
+    wait_host_filled(2000);
+    start_run(4'hF);
+    wait_slots(6);
+    drain(drain_slots_needed("power-up"), "power-up");
+    pause_and_close();
+    check_counters("power-up");
+  endtask
+
+  // a port clock stopped in a burst with run at 1 for far longer than a slot, then the driver's stop,
+  // the port reset and the restart
+  task automatic test_portstop();
+    logic [27:0] entries [$];
+    logic [31:0] data;
+    int p;
+    int k;
+    int d;
+    int sent;
+    int held_cycles;
+    int waited;
+    int bursts_before [4];
+    int edges_before [4];
+    realtime poll_ns;
+    realtime reset_ns;
+    string what;
+
+    power_up(0);
+    p = random_range(0, 3);
+    what = $sformatf("port_clk%0d stopped in a burst", p);
+
+    // port q drains destinations 4q to 4q + 3, so the held burst holds no other port's destination
+    for (int s = 0; s < 4; s++) begin
+      entries.push_back(make_entry(random_range(200, 255), s, 4 + s, 8 + s, 12 + s));
+    end
+    load_schedule(entries, 8);
+    fill_all(64, 64);
+    wait_host_filled(3000);
+    start_run(4'hF);
+    wait_slots(2);
+    k = slots.size() - 1;
+    d = slots[k].dest[p];
+    if (model.pending_bytes(d) < slots[k].capacity_low(p)) begin
+      fail($sformatf("%s: destination %0d holds %0d bytes, a full burst of %0d needed", what, d,
+                     model.pending_bytes(d), slots[k].capacity_low(p)));
+    end
+    waited = 0;
+    while (!(lane_active[p] && lane_words[p].size() >= 8) && waited < 100) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (!lane_active[p] || lane_slot[p] != k) begin
+      fail($sformatf("%s: no burst of slot %0d on the lanes", what, k));
+    end
+
+    // clock held with run at 1
+    port_clock_held[p] = 1;
+    #(2.0 * PORT_PERIOD_NS);
+    sent = lane_words[p].size();
+    for (int q = 0; q < 4; q++) begin
+      bursts_before[q] = bursts_seen[q];
+      edges_before[q] = lane_edges[q][0];
+    end
+    held_cycles = 6000;
+    core_cycles(held_cycles);
+    for (int q = 0; q < 4; q++) begin
+      if (q == p && (lane_edges[q][0] != edges_before[q] || bursts_seen[q] != bursts_before[q])) begin
+        fail($sformatf("%s: %0d lane clock edges and %0d bursts while held", what, lane_edges[q][0] - edges_before[q],
+                       bursts_seen[q] - bursts_before[q]));
+      end else if (q != p && bursts_seen[q] - bursts_before[q] < 12) begin
+        fail($sformatf("%s: port %0d sent %0d bursts while the clock was held %0d core cycles", what, q,
+                       bursts_seen[q] - bursts_before[q], held_cycles));
+      end
+    end
+    $display("%s: %0d words on the lanes, held %0d core cycles after slot %0d started at %0.3f ns, other ports sent %0d %0d %0d %0d bursts",
+             what, sent, held_cycles, k, slots[k].start_ns, bursts_seen[0] - bursts_before[0],
+             bursts_seen[1] - bursts_before[1], bursts_seen[2] - bursts_before[2], bursts_seen[3] - bursts_before[3]);
+
+    // the driver's stop: run at 0, the poll bounded at 1 us, the port reset and the poll again
+    seq_clear_run();
+    poll_ns = $realtime;
+    data = '0;
+    while ($realtime < poll_ns + SEQ_POLL_LIMIT_NS && !finished) begin
+      reg_read(REG_SEQ_STATE, data);
+      if (data[4 + p] !== 1'b1) begin
+        fail($sformatf("%s: SEQ_STATE 0x%08h during the poll, pending[%0d] 1 expected", what, data, p));
+        break;
+      end
+    end
+    if (data !== (SEQ_QUIET | (32'h10 << p))) begin
+      fail($sformatf("%s: SEQ_STATE 0x%08h after %0.0f ns of the poll, 0x%08h expected", what, data,
+                     SEQ_POLL_LIMIT_NS, SEQ_QUIET | (32'h10 << p)));
+    end
+    drive_port_reset(p, 0);
+    reset_ns = $realtime;
+    do begin
+      reg_read(REG_SEQ_STATE, data);
+    end while (data !== SEQ_QUIET && $realtime < reset_ns + SEQ_POLL_LIMIT_NS && !finished);
+    if (data !== SEQ_QUIET) begin
+      fail($sformatf("%s: SEQ_STATE 0x%08h %0.0f ns after the port reset, 0x%08h expected", what, data,
+                     SEQ_POLL_LIMIT_NS, SEQ_QUIET));
+    end
+    $display("%s: run cleared at %0.3f ns, port reset at %0.3f ns, quiet read at %0.3f ns", what, poll_ns, reset_ns,
+             $realtime);
+    seq_quiet_armed = 1;
+    seq_quiet_ns = $realtime;
+    #(SEQ_WAIT_NS);
+    for (int q = 0; q < 4; q++) begin
+      if (q != p && lane_active[q]) begin
+        fail($sformatf("%s: port %0d still sends %0.1f ns after the quiet read", what, q, SEQ_WAIT_NS));
+      end
+    end
+
+    // clock back under reset, then the release
+    port_clock_held[p] = 0;
+    #(16 * PORT_PERIOD_NS);
+    drive_port_reset(p, 1);
+    #(8 * PORT_PERIOD_NS);
+    if (lane_active[p] || !lanes_idle(p)) begin
+      fail($sformatf("%s: port %0d lanes not idle after its clock restarted under reset", what, p));
+    end
+
+    // every port sends again
+    for (int q = 0; q < 4; q++) begin
+      bursts_before[q] = bursts_seen[q];
+    end
+    fill_all(64, 64);
+    start_run(4'hF);
+    wait_slots(12);
+    for (int q = 0; q < 4; q++) begin
+      if (bursts_seen[q] < bursts_before[q] + 10) begin
+        fail($sformatf("%s: port %0d sent %0d bursts in 12 slots after the restart", what, q,
+                       bursts_seen[q] - bursts_before[q]));
+      end
+    end
+    stop_fill();
+    seq_stop({what, ", stop after the restart"}, 0);
+    seq_close(what);
+  endtask
+
   // runs in their own processes, one after the other
   function automatic int test_number(string name);
     if (name == "workload") return 0;
@@ -5118,6 +5594,9 @@
     if (name == "remnants") return 18;
     if (name == "spacing") return 19;
     if (name == "remnantsizes") return 20;
+    if (name == "handshakes") return 21;
+    if (name == "powerup") return 22;
+    if (name == "portstop") return 23;
     return -1;
   endfunction
 
@@ -5289,6 +5768,30 @@
     end
   end
 
+  initial begin : run_handshakes
+    forever begin
+      wait (test_index == 21);
+      test_handshakes();
+      test_index = -1;
+    end
+  end
+
+  initial begin : run_powerup
+    forever begin
+      wait (test_index == 22);
+      test_powerup();
+      test_index = -1;
+    end
+  end
+
+  initial begin : run_portstop
+    forever begin
+      wait (test_index == 23);
+      test_portstop();
+      test_index = -1;
+    end
+  end
+
   // clocks and watchdog
   initial begin : core_clock
     core_clk = 1'b0;
@@ -5379,6 +5882,7 @@
     axil_accept_next = 0;
     axil_respond_next = 0;
     axil_ready_before = 0;
+    axil_ready_next = 0;
     cfg_edge_ns = 0.0;
     axil_ready_delay = 0;
     empty_credits = 0;
