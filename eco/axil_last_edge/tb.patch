diff -ruN a/tb/kamakura_bds_tb.sv b/tb/kamakura_bds_tb.sv
--- a/tb/kamakura_bds_tb.sv
+++ b/tb/kamakura_bds_tb.sv
@@ -9,6 +9,7 @@
   localparam realtime PORT_RESET_MIN_NS = 10.25;
   localparam realtime LANE_SKEW_NS = 0.12;
   localparam int CORE_RESET_MIN_CYCLES = 16;
+  localparam int CFG_AFTER_CORE_CYCLES = 21;
   localparam int CFG_RESET_MIN_CYCLES = 8;
   localparam int HEADER_CYCLES = 10;
   // a packet accepted this long before a VOQ answer is below its latched tail. Its last beat can wait
@@ -354,6 +355,29 @@
   bit axil_write_done;
   bit axil_read_done;
   int axil_response_cycles;
+  bit axil_ready_on_sight;
+  bit axil_scramble;
+
+  // slave outputs as the master takes them. The interface allows 890 ps of I/O delay, so a master may
+  // take the pins up to that long before its cfg_clk_out edge.
+  localparam realtime AXIL_IO_DELAY_NS = 0.89;
+  localparam realtime AXIL_EARLY_NS = 0.889;
+
+  typedef struct packed {
+    logic awready;
+    logic wready;
+    logic arready;
+    logic bvalid;
+    logic rvalid;
+    logic [1:0] bresp;
+    logic [1:0] rresp;
+    logic [31:0] rdata;
+  } axil_outputs;
+
+  realtime axil_lookback_ns;
+  realtime axil_change_ns [$];
+  axil_outputs axil_change_value [$];
+  string axil_case;
 
   // seq_state reads and stops
   realtime core_period_ns;
@@ -1468,6 +1492,186 @@
     cfg_up_before = cfg_rst_n === 1'b1;
   end
 
+  // history of the slave outputs, so that the master and the checks can take them as they stood before
+  // an instant. A value that changes at a cfg_clk_out edge belongs to the time after that edge.
+  function automatic axil_outputs axil_pins();
+    return {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, s_axil_bresp, s_axil_rresp,
+            s_axil_rdata};
+  endfunction
+
+  // changes within one time step are merged, so a glitch that settles back leaves no record
+  function automatic void axil_record(axil_outputs value);
+    int last;
+    last = axil_change_ns.size() - 1;
+    if (last >= 0 && axil_change_ns[last] == $realtime) begin
+      if (last >= 1 && axil_change_value[last - 1] === value) begin
+        void'(axil_change_ns.pop_back());
+        void'(axil_change_value.pop_back());
+      end else begin
+        axil_change_value[last] = value;
+      end
+    end else if (last < 0 || axil_change_value[last] !== value) begin
+      axil_change_ns.push_back($realtime);
+      axil_change_value.push_back(value);
+    end
+    while (axil_change_ns.size() > 1 && axil_change_ns[1] < $realtime - 20.0) begin
+      void'(axil_change_ns.pop_front());
+      void'(axil_change_value.pop_front());
+    end
+  endfunction
+
+  always @(s_axil_awready or s_axil_wready or s_axil_arready or s_axil_bvalid or s_axil_rvalid or s_axil_bresp
+           or s_axil_rresp or s_axil_rdata) begin
+    axil_record(axil_pins());
+  end
+
+  function automatic axil_outputs axil_outputs_before(realtime t);
+    axil_outputs unknown;
+    if (axil_change_ns.size() == 0) begin
+      return axil_pins();
+    end
+    for (int k = axil_change_ns.size() - 1; k >= 0; k--) begin
+      if (axil_change_ns[k] < t - 0.0005) begin
+        return axil_change_value[k];
+      end
+    end
+    unknown = 'x;
+    return unknown;
+  endfunction
+
+  // what the master takes at the cfg_clk_out edge of this instant
+  function automatic axil_outputs axil_master_view();
+    return axil_outputs_before($realtime - axil_lookback_ns);
+  endfunction
+
+  function automatic bit axil_read_accepted();
+    axil_outputs seen;
+    seen = axil_master_view();
+    return s_axil_arvalid === 1'b1 && seen.arready === 1'b1;
+  endfunction
+
+  function automatic bit axil_response_shown(axil_outputs seen, bit write);
+    return write ? seen.bvalid === 1'b1 : seen.rvalid === 1'b1;
+  endfunction
+
+  function automatic logic [4:0] axil_handshake_bits(axil_outputs value);
+    return {value.awready, value.wready, value.arready, value.bvalid, value.rvalid};
+  endfunction
+
+  function automatic string axil_output_name(int index);
+    case (index)
+      4: return "s_axil_awready";
+      3: return "s_axil_wready";
+      2: return "s_axil_arready";
+      1: return "s_axil_bvalid";
+      default: return "s_axil_rvalid";
+    endcase
+  endfunction
+
+  function automatic string axil_where();
+    return (axil_case == "") ? "" : {axil_case, ": "};
+  endfunction
+
+  // first ready or valid output that changed in the window, or an empty name
+  function automatic string axil_unsettled(realtime from_ns, realtime to_ns, output realtime change_ns);
+    logic [4:0] earlier;
+    logic [4:0] later;
+    for (int k = 1; k < axil_change_ns.size(); k++) begin
+      if (axil_change_ns[k] >= from_ns - 0.0005 && axil_change_ns[k] < to_ns - 0.0005) begin
+        earlier = axil_handshake_bits(axil_change_value[k - 1]);
+        later = axil_handshake_bits(axil_change_value[k]);
+        for (int b = 4; b >= 0; b--) begin
+          if (earlier[b] !== later[b]) begin
+            change_ns = axil_change_ns[k];
+            return axil_output_name(b);
+          end
+        end
+      end
+    end
+    change_ns = 0.0;
+    return "";
+  endfunction
+
+  // ready and valid outputs settled for the master's I/O delay before every cfg_clk_out rising edge, and
+  // a response shown at one edge still shown at the next unless taken there. A register reset resets
+  // the master with the slave, so neither holds across one.
+  realtime cfg_reset_change_ns = -1.0e6;
+  axil_outputs axil_held;
+  logic axil_held_bready;
+  logic axil_held_rready;
+  realtime axil_held_ns;
+  bit axil_held_on = 0;
+
+  always @(cfg_rst_n) begin
+    cfg_reset_change_ns = $realtime;
+  end
+
+  always @(posedge cfg_clk_out) begin
+    axil_outputs now;
+    string name;
+    realtime change_ns;
+
+    if (monitor_on && !finished && scan_mode === 1'b0) begin
+      now = axil_outputs_before($realtime);
+      if (cfg_rst_n === 1'b1 && cfg_reset_change_ns < $realtime - AXIL_IO_DELAY_NS - 0.0005) begin
+        name = axil_unsettled($realtime - AXIL_IO_DELAY_NS, $realtime, change_ns);
+        if (name != "") begin
+          fail($sformatf("%s%s changed %0.3f ns before the cfg_clk_out edge, inside the master's %0.3f ns of I/O delay",
+                         axil_where(), name, $realtime - change_ns, AXIL_IO_DELAY_NS));
+        end
+      end
+      if (axil_held_on && cfg_rst_n === 1'b1 && cfg_reset_change_ns < axil_held_ns) begin
+        if (axil_held.bvalid === 1'b1 && axil_held_bready !== 1'b1 && now.bvalid !== 1'b1) begin
+          fail($sformatf("%ss_axil_bvalid withdrawn before its handshake: high at the cfg_clk_out edge at %0.3f ns, %b at this one",
+                         axil_where(), axil_held_ns, now.bvalid));
+        end
+        if (axil_held.rvalid === 1'b1 && axil_held_rready !== 1'b1
+            && (now.rvalid !== 1'b1 || now.rdata !== axil_held.rdata)) begin
+          fail($sformatf("%ss_axil_rvalid withdrawn or s_axil_rdata changed before the handshake: rvalid high with 0x%08h at the cfg_clk_out edge at %0.3f ns, %b with 0x%08h at this one",
+                         axil_where(), axil_held.rdata, axil_held_ns, now.rvalid, now.rdata));
+        end
+      end
+      axil_held = now;
+      axil_held_bready = s_axil_bready;
+      axil_held_rready = s_axil_rready;
+      axil_held_ns = $realtime;
+      axil_held_on = 1;
+    end else begin
+      axil_held_on = 0;
+    end
+  end
+
+  // from one core cycle after the divider's last cfg_clk edge, which comes at the first core_clk rising
+  // edge of a core reset, until the reset ends the AXI4-Lite outputs are low. They fall at a core edge
+  // at which cfg_clk does not rise, so a master never sees them change at its own edge. An edge in the
+  // time step of the assertion is not counted.
+  int axil_core_reset_edges = 0;
+  bit axil_core_reset_reported = 0;
+  realtime core_reset_change_ns = -1.0e6;
+
+  always @(core_rst_n) begin
+    core_reset_change_ns = $realtime;
+  end
+
+  always @(posedge core_clk or negedge core_clk) begin
+    logic [4:0] outputs;
+    if (core_rst_n === 1'b1) begin
+      axil_core_reset_edges = 0;
+      axil_core_reset_reported = 0;
+    end else if (core_clk === 1'b1 && $realtime > core_reset_change_ns + 0.0005) begin
+      axil_core_reset_edges++;
+    end
+    if (monitor_on && !finished && scan_mode === 1'b0 && !axil_core_reset_reported
+        && axil_core_reset_edges >= ((core_clk === 1'b1) ? 3 : 2)) begin
+      outputs = axil_handshake_bits(axil_outputs_before($realtime));
+      if (outputs !== 5'b00000) begin
+        axil_core_reset_reported = 1;
+        fail($sformatf("%sAXI4-Lite outputs {awready, wready, arready, bvalid, rvalid} %b at a core_clk edge of the core reset a core cycle after the divider's last cfg_clk edge",
+                       axil_where(), outputs));
+      end
+    end
+  end
+
   // axi4-lite handshakes, sampled in the low phase of cfg_clk_out where every signal is settled for the
   // next rising edge. A ready comes only with its request, for one cycle, and never while a transaction
   // waits for its response. cfg_clk_out stops during a core reset, so a cycle is counted by its edges.
@@ -1482,16 +1686,16 @@
     read_ready = s_axil_arready === 1'b1;
     write_ready = s_axil_awready === 1'b1 || s_axil_wready === 1'b1;
     if (s_axil_awready !== s_axil_wready) begin
-      fail($sformatf("s_axil_awready %b and s_axil_wready %b differ", s_axil_awready, s_axil_wready));
+      fail($sformatf("%ss_axil_awready %b and s_axil_wready %b differ", axil_where(), s_axil_awready, s_axil_wready));
     end
     if (read_ready && s_axil_arvalid !== 1'b1) begin
-      fail("s_axil_arready high without a read request");
+      fail({axil_where(), "s_axil_arready high without a read request"});
     end
     if (write_ready && (s_axil_awvalid !== 1'b1 || s_axil_wvalid !== 1'b1)) begin
-      fail("s_axil_awready high without a write request");
+      fail({axil_where(), "s_axil_awready high without a write request"});
     end
     if (read_ready && write_ready) begin
-      fail("a read and a write accepted together");
+      fail({axil_where(), "a read and a write accepted together"});
     end
     if (cfg_rst_n !== 1'b1) begin
       axil_sample_edge = cfg_edges;
@@ -1518,9 +1722,9 @@
     // what the next edge takes, sampled again at each core_clk edge of the low phase before it updates
     // anything, since a reset changes the outputs there and cfg_clk_out stops during a core reset
     if ((read_ready || write_ready) && axil_ready_before) begin
-      fail("AXI4-Lite ready high for more than one cycle");
+      fail({axil_where(), "AXI4-Lite ready high for more than one cycle"});
     end else if ((read_ready || write_ready) && axil_open) begin
-      fail("AXI4-Lite ready high while a transaction waits for its response");
+      fail({axil_where(), "AXI4-Lite ready high while a transaction waits for its response"});
     end
     axil_ready_next = read_ready || write_ready;
     axil_accept_next = (read_ready && s_axil_arvalid === 1'b1)
@@ -1537,12 +1741,14 @@
 
   // read sample edge: the cfg_clk falling edges between the address handshake and the rise of rvalid
   always @(posedge cfg_clk_out) begin
-    if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) begin
+    axil_outputs seen;
+    seen = axil_master_view();
+    if (s_axil_arvalid === 1'b1 && seen.arready === 1'b1) begin
       read_open = 1;
       read_accept_ns = $realtime;
       read_falls.delete();
     end
-    if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
+    if (s_axil_awvalid === 1'b1 && seen.awready === 1'b1) begin
       write_accept_ns = $realtime;
     end
   end
@@ -1698,7 +1904,10 @@
     return 0;
   endfunction
 
-  // axi4-lite master on cfg_clk_out, one agent shared by every caller
+  // axi4-lite master on cfg_clk_out, one agent shared by every caller. It takes the slave's outputs
+  // axil_lookback_ns before each edge. With axil_scramble it drives other address and data values once
+  // their handshake is done, as a master may, and with axil_ready_on_sight it raises a response's ready
+  // after the edge at which it first sees the response.
   function automatic void axil_idle();
     s_axil_awvalid = 1'b0;
     s_axil_wvalid = 1'b0;
@@ -1718,6 +1927,7 @@
     logic [31:0] response_data;
     int cycles;
     int accepted;
+    axil_outputs seen;
 
     axil_busy = 0;
     forever begin
@@ -1757,58 +1967,72 @@
         if (cfg_rst_n !== 1'b1) begin
           break;
         end
+        seen = axil_master_view();
+
         // a response stays valid and unchanged until its ready
-        if (write_response_seen && write_open && s_axil_bvalid !== 1'b1) begin
-          fail($sformatf("write response to 0x%03h dropped before s_axil_bready", axil_write_addr));
+        if (write_response_seen && write_open && seen.bvalid !== 1'b1) begin
+          fail($sformatf("%swrite response to 0x%03h dropped before s_axil_bready", axil_where(), axil_write_addr));
         end
-        if (read_response_seen && read_open && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== response_data)) begin
-          fail($sformatf("read response to 0x%03h changed before s_axil_rready", axil_read_addr));
+        if (read_response_seen && read_open && (seen.rvalid !== 1'b1 || seen.rdata !== response_data)) begin
+          fail($sformatf("%sread response to 0x%03h changed before s_axil_rready", axil_where(), axil_read_addr));
         end
-        write_response_seen = write_open && s_axil_bvalid === 1'b1;
-        read_response_seen = read_open && s_axil_rvalid === 1'b1;
-        response_data = s_axil_rdata;
-        if (write_open && aw_done && w_done && s_axil_bvalid === 1'b1 && s_axil_bready) begin
+        write_response_seen = write_open && seen.bvalid === 1'b1;
+        read_response_seen = read_open && seen.rvalid === 1'b1;
+        response_data = seen.rdata;
+        if (write_open && aw_done && w_done && seen.bvalid === 1'b1 && s_axil_bready) begin
           write_open = 0;
           axil_write_done = 1;
-          if (s_axil_bresp !== 2'b00) begin
-            fail($sformatf("write to 0x%03h answered with response %0d", axil_write_addr, s_axil_bresp));
+          if (seen.bresp !== 2'b00) begin
+            fail($sformatf("%swrite to 0x%03h answered with response %0d", axil_where(), axil_write_addr, seen.bresp));
           end
           axil_response_cycles = cycles - accepted;
         end
-        if (read_open && ar_done && s_axil_rvalid === 1'b1 && s_axil_rready) begin
+        if (read_open && ar_done && seen.rvalid === 1'b1 && s_axil_rready) begin
           read_open = 0;
           axil_read_done = 1;
-          axil_read_data = s_axil_rdata;
-          if (s_axil_rresp !== 2'b00 || $isunknown(s_axil_rdata)) begin
-            fail($sformatf("read of 0x%03h answered 0x%08h with response %0d", axil_read_addr, s_axil_rdata,
-                           s_axil_rresp));
+          axil_read_data = seen.rdata;
+          if (seen.rresp !== 2'b00 || $isunknown(seen.rdata)) begin
+            fail($sformatf("%sread of 0x%03h answered 0x%08h with response %0d", axil_where(), axil_read_addr,
+                           seen.rdata, seen.rresp));
           end
           axil_response_cycles = cycles - accepted;
         end
-        if (s_axil_awvalid && s_axil_awready === 1'b1) begin
+        if (s_axil_awvalid && seen.awready === 1'b1) begin
           aw_done = 1;
           accepted = cycles;
         end
-        if (s_axil_wvalid && s_axil_wready === 1'b1) begin
+        if (s_axil_wvalid && seen.wready === 1'b1) begin
           w_done = 1;
         end
-        if (s_axil_arvalid && s_axil_arready === 1'b1) begin
+        if (s_axil_arvalid && seen.arready === 1'b1) begin
           ar_done = 1;
           accepted = cycles;
         end
+
+        // a scrambled address points at another register (GUARD at WINDOW), so that a second capture from
+        // the lines shows in the register values
         @(negedge cfg_clk_out);
-        if (aw_done) begin
+        if (aw_done && s_axil_awvalid) begin
           s_axil_awvalid = 1'b0;
+          if (axil_scramble) begin
+            s_axil_awaddr = s_axil_awaddr ^ 12'h004;
+          end
         end
-        if (w_done) begin
+        if (w_done && s_axil_wvalid) begin
           s_axil_wvalid = 1'b0;
+          if (axil_scramble) begin
+            s_axil_wdata = ~s_axil_wdata;
+          end
         end
-        if (ar_done) begin
+        if (ar_done && s_axil_arvalid) begin
           s_axil_arvalid = 1'b0;
+          if (axil_scramble) begin
+            s_axil_araddr = s_axil_araddr ^ 12'h004;
+          end
         end
         cycles++;
-        s_axil_bready = write_open && cycles >= axil_ready_delay;
-        s_axil_rready = read_open && cycles >= axil_ready_delay;
+        s_axil_bready = write_open && (cycles >= axil_ready_delay || (axil_ready_on_sight && write_response_seen));
+        s_axil_rready = read_open && (cycles >= axil_ready_delay || (axil_ready_on_sight && read_response_seen));
         if (cycles > AXIL_TIMEOUT_CYCLES) begin
           fail($sformatf("AXI4-Lite access not answered (write 0x%03h %0b, read 0x%03h %0b)", axil_write_addr,
                          write_open, axil_read_addr, read_open));
@@ -2163,7 +2387,7 @@
     for (int p = 0; p < 4; p++) begin
       drive_port_reset(p, 1);
     end
-    core_cycles(20);
+    core_cycles(CFG_AFTER_CORE_CYCLES);
     @(negedge cfg_clk_out);
     drive_cfg_reset(1);
     core_cycles(4);
@@ -2643,7 +2867,7 @@
       drive_port_reset(p, 1);
     end
     release_core(0, 0, "all resets together");
-    core_cycles(20);
+    core_cycles(CFG_AFTER_CORE_CYCLES);
     release_cfg("all resets together");
     check_reset_values("after all resets together");
     check_core_reset_values("after all resets together");
@@ -4145,7 +4369,7 @@
         repeat (2) begin
           do begin
             @(posedge cfg_clk_out);
-          end while (!(s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1));
+          end while (!axil_read_accepted());
         end
         @(negedge cfg_clk_out);
         drive_cfg_reset(0);
@@ -4580,7 +4804,7 @@
     axil_start(0, addr, '0);
     do begin
       @(posedge cfg_clk_out);
-    end while (!(s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1));
+    end while (!axil_read_accepted());
     lost_read_watch = 1;
     case (kind)
       0: #0.1;
@@ -4682,7 +4906,7 @@
     end
     @(negedge core_clk);
     drive_core_reset(1);
-    core_cycles(20);
+    core_cycles(CFG_AFTER_CORE_CYCLES);
     @(negedge cfg_clk_out);
     drive_cfg_reset(1);
     core_cycles(4);
@@ -5119,9 +5343,13 @@
     reset_watch_reported = '0;
   endfunction
 
-  // each kind of miss is reported once per case, at the start, at core_clk and at cfg_clk_out (where 0 to 2)
+  // each kind of miss is reported once per case, at the start, at core_clk and at cfg_clk_out (where 0 to 2).
+  // In a core reset alone the readies hold until the divider's last cfg_clk edge, which the slave and the
+  // master both take, and they are low from the core_clk edge after it.
   function automatic void axil_reset_check(string place, int where);
-    if ((cfg_rst_n !== 1'b1 || core_rst_n !== 1'b1) && {s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b000
+    bit cleared;
+    cleared = cfg_rst_n !== 1'b1 || (where == 1 && core_rst_n !== 1'b1 && core_reset_edges >= 2);
+    if (cleared && {s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b000
         && !reset_watch_reported[3 * where + 1]) begin
       reset_watch_reported[3 * where + 1] = 1;
       fail($sformatf("%s: s_axil_awready %b, s_axil_wready %b, s_axil_arready %b at %s of the %s reset",
@@ -5166,27 +5394,35 @@
   int axil_data_count;
   int axil_response_count;
   int axil_unasked_count;
+  realtime axil_address_ns;
+  realtime axil_response_ns;
 
   function automatic void axil_count_clear();
     axil_address_count = 0;
     axil_data_count = 0;
     axil_response_count = 0;
     axil_unasked_count = 0;
+    axil_address_ns = -1.0e6;
+    axil_response_ns = -1.0e6;
   endfunction
 
   always @(posedge cfg_clk_out) begin
+    axil_outputs seen;
     if (axil_count_on && cfg_rst_n === 1'b1) begin
-      if ((s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1) && axil_address_count <= axil_response_count) begin
+      seen = axil_master_view();
+      if ((seen.bvalid === 1'b1 || seen.rvalid === 1'b1) && axil_address_count <= axil_response_count) begin
         axil_unasked_count++;
       end
-      if ((s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) || (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1)) begin
+      if ((s_axil_arvalid === 1'b1 && seen.arready === 1'b1) || (s_axil_awvalid === 1'b1 && seen.awready === 1'b1)) begin
         axil_address_count++;
+        axil_address_ns = $realtime;
       end
-      if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) begin
+      if (s_axil_wvalid === 1'b1 && seen.wready === 1'b1) begin
         axil_data_count++;
       end
-      if ((s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1) || (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1)) begin
+      if ((seen.bvalid === 1'b1 && s_axil_bready === 1'b1) || (seen.rvalid === 1'b1 && s_axil_rready === 1'b1)) begin
         axil_response_count++;
+        axil_response_ns = $realtime;
       end
     end
   end
@@ -5301,8 +5537,8 @@
   endtask
 
   // a core reset between the edge that raises the ready and the edge of the handshake. The divider makes
-  // one more cfg_clk edge after the assertion, at which no handshake may complete; the access completes
-  // after the reset instead.
+  // one more cfg_clk edge 789 ps after the assertion, where the readies still show what the edge before
+  // raised. Master and slave both take the handshake there, and the access completes after the reset.
   task automatic handshake_core_reset_access(bit write);
     string what;
     logic [31:0] value;
@@ -5312,6 +5548,7 @@
 
     what = write ? "core reset after s_axil_awready and s_axil_wready rise" : "core reset after s_axil_arready rises";
     reset_watch_start(what);
+    axil_case = what;
     value = write ? 32'd29 : 32'd21;
     if (!write) begin
       reg_write(REG_GUARD, value);
@@ -5353,6 +5590,13 @@
       fail($sformatf("%s: GUARD read 0x%08h after the reset, 0x%08h expected", what, axil_read_data, value));
     end
     axil_count_expect(what, 1, write ? 1 : 0, 1);
+    axil_case = "";
+    if (axil_address_ns > core_reset_from[core_reset_from.size() - 1] + 2.0 * core_period_ns) begin
+      fail($sformatf("%s: the address handshake came at %0.3f ns, not at the divider's last cfg_clk edge", what,
+                     axil_address_ns));
+    end else if (axil_response_ns < core_reset_to[core_reset_to.size() - 1]) begin
+      fail($sformatf("%s: the response was taken at %0.3f ns, before the core reset ended", what, axil_response_ns));
+    end
     wait (!axil_busy);
     if (write) begin
       note_write(REG_GUARD, value, 4'hF);
@@ -5388,8 +5632,278 @@
     check_counters("handshakes");
   endtask
 
+  // the access in progress must end within 64 cfg_clk_out edges of the core reset's release. One that
+  // never ends, or a response left with no access, is cleared by a register reset, which resets the
+  // master with the slave.
+  task automatic axil_finish(string what);
+    int waited;
+    waited = 0;
+    while (axil_busy && waited < 64) begin
+      @(posedge cfg_clk_out);
+      waited++;
+    end
+    if (axil_busy) begin
+      fail($sformatf("%s: the access was not answered within 64 cfg_clk cycles of the core reset's release", what));
+    end
+  endtask
+
+  function automatic bit axil_slave_free();
+    return !axil_busy && s_axil_bvalid !== 1'b1 && s_axil_rvalid !== 1'b1;
+  endfunction
+
+  task automatic axil_recover(string what);
+    @(negedge cfg_clk_out);
+    drive_cfg_reset(0);
+    repeat (CFG_RESET_MIN_CYCLES) @(posedge cfg_clk_out);
+    wait (!axil_busy);
+    release_cfg({what, ", recovery"});
+  endtask
+
+  // a run must check at least one burst, so a test run alone ends with traffic of its own
+  task automatic traffic_after(string what);
+    if (model.bursts_checked > 0) begin
+      return;
+    end
+    load_rotation(60, 8);
+    fill_all(64, 256);
+    wait_host_filled(2000);
+    start_run(4'hF);
+    wait_slots(6);
+    drain(drain_slots_needed(what), what);
+    pause_and_close();
+    check_counters(what);
+  endtask
+
+  // a response waits for its ready when a core reset asserts 366 ps after the core_clk edge that follows
+  // the master's first sight of it, 523 ps before the divider's last cfg_clk edge. The response is still
+  // shown at that edge, and taken once, there or after the reset.
+  task automatic last_edge_response(bit write, bit take_there);
+    string what;
+    logic [31:0] value;
+    realtime last_ns;
+    realtime release_ns;
+    string direction;
+    string valid_name;
+    string taken;
+    int waited;
+    bit shown;
+    int errors_before;
+
+    direction = write ? "write" : "read";
+    valid_name = write ? "s_axil_bvalid" : "s_axil_rvalid";
+    taken = take_there ? "there" : "after the core reset";
+    what = $sformatf("%s response waiting at the divider's last cfg_clk edge, taken %s", direction, taken);
+    errors_before = errors;
+    value = random_range(9, 200);
+    if (!write) begin
+      reg_write(REG_GUARD, value);
+    end
+    axil_case = what;
+    axil_ready_delay = AXIL_TIMEOUT_CYCLES;
+    @(negedge cfg_clk_out);
+    axil_count_clear();
+    axil_count_on = 1;
+    axil_start(write, REG_GUARD, value);
+
+    // first edge at which the master sees the response
+    waited = 0;
+    shown = 0;
+    while (!shown && waited < 16) begin
+      @(posedge cfg_clk_out);
+      shown = axil_response_shown(axil_master_view(), write);
+      waited++;
+    end
+    if (!shown) begin
+      fail($sformatf("%s: no response within 16 cycles", what));
+    end
+    if (take_there) begin
+      axil_ready_delay = 0;
+    end
+    #0.05;
+    @(posedge core_clk);
+    #0.366;
+    drive_core_reset(0);
+
+    @(posedge cfg_clk_out);
+    last_ns = $realtime;
+    if (!axil_response_shown(axil_master_view(), write)) begin
+      fail($sformatf("%s: %s low at the divider's last cfg_clk edge, 523 ps after the core reset, so the response was withdrawn before its handshake",
+                     what, valid_name));
+    end
+    repeat (CORE_RESET_MIN_CYCLES) @(posedge core_clk);
+    #0.1;
+    drive_core_reset(1);
+    release_ns = $realtime;
+    if (!take_there) begin
+      repeat (3) @(posedge cfg_clk_out);
+      axil_ready_delay = 0;
+    end
+    axil_finish(what);
+    repeat (4) @(posedge cfg_clk_out);
+    axil_count_on = 0;
+    axil_count_expect(what, 1, write ? 1 : 0, 1);
+    if (write ? !axil_write_done : !axil_read_done) begin
+      fail($sformatf("%s: the access did not complete", what));
+    end else if (take_there && axil_response_ns != last_ns) begin
+      fail($sformatf("%s: response taken at %0.3f ns, not at the divider's last cfg_clk edge at %0.3f ns", what,
+                     axil_response_ns, last_ns));
+    end else if (!take_there && axil_response_ns < release_ns) begin
+      fail($sformatf("%s: response taken at %0.3f ns, before the core reset ended", what, axil_response_ns));
+    end else if (!write && axil_read_data !== value) begin
+      fail($sformatf("%s: GUARD read 0x%08h, 0x%08h expected", what, axil_read_data, value));
+    end
+    axil_ready_delay = 0;
+    if (axil_slave_free()) begin
+      if (write) begin
+        note_write(REG_GUARD, value, 4'hF);
+      end
+      reg_expect(REG_GUARD, value, {what, ", GUARD"});
+    end
+    axil_case = "";
+    if (errors != errors_before) begin
+      axil_recover(what);
+    end
+  endtask
+
+  task automatic test_lastedge();
+    power_up(0);
+    axil_lookback_ns = 0.0;
+    for (int i = 0; i < 4; i++) begin
+      last_edge_response(i % 2, i < 2);
+    end
+    reg_write(REG_GUARD, 8);
+    traffic_after("lastedge");
+  endtask
+
+  // a master that takes the pins 889 ps before its edge and drives other address and data values once a
+  // handshake is done, with a core reset asserted before_ns before the edge at which it would take the
+  // handshake. Inside the last core cycle that edge is the divider's last, and both sides take the
+  // handshake there. Earlier the last edge is a falling one, and the handshake comes after the reset.
+  // Kinds: 0 read address, 1 write address and data, 2 read response, 3 write response, where the
+  // master raises the ready after the edge at which it first sees the response.
+  task automatic early_master_case(int kind, realtime before_ns, ref int at_last, ref int after_reset);
+    string what;
+    string direction;
+    string transfer;
+    logic [31:0] value;
+    bit write;
+    bit response;
+    bit raised;
+    int waited;
+    int errors_before;
+    realtime raise_ns;
+    realtime handshake_ns;
+    realtime taken_ns;
+    realtime release_ns;
+
+    write = kind % 2 == 1;
+    response = kind >= 2;
+    direction = write ? "write" : "read";
+    transfer = response ? "response" : "address";
+    what = $sformatf("early master, %s %s, core reset %0.0f ps before the handshake edge", direction, transfer,
+                     before_ns * 1000.0);
+    errors_before = errors;
+    value = random_range(9, 200);
+    if (!write) begin
+      reg_write(REG_GUARD, value);
+    end
+    axil_case = what;
+    axil_ready_on_sight = response;
+    axil_ready_delay = response ? AXIL_TIMEOUT_CYCLES : 0;
+    @(negedge cfg_clk_out);
+    axil_count_clear();
+    axil_count_on = 1;
+    axil_start(write, REG_GUARD, value);
+
+    // edge that raises the ready or the response
+    waited = 0;
+    raised = 0;
+    while (!raised && waited < 16) begin
+      @(posedge cfg_clk_out);
+      raise_ns = $realtime;
+      #0.01;
+      case (kind)
+        0: raised = s_axil_arready === 1'b1;
+        1: raised = s_axil_awready === 1'b1 && s_axil_wready === 1'b1;
+        2: raised = s_axil_rvalid === 1'b1;
+        default: raised = s_axil_bvalid === 1'b1;
+      endcase
+      waited++;
+    end
+    if (!raised) begin
+      fail($sformatf("%s: not raised within 16 cycles", what));
+    end
+
+    // the master takes an address at the next edge, a response one edge after it first sees it
+    handshake_ns = raise_ns + (response ? 4.0 : 2.0) * core_period_ns;
+    #(handshake_ns - before_ns - $realtime);
+    drive_core_reset(0);
+    repeat (CORE_RESET_MIN_CYCLES) @(posedge core_clk);
+    #0.1;
+    drive_core_reset(1);
+    release_ns = $realtime;
+    axil_finish(what);
+    repeat (4) @(posedge cfg_clk_out);
+    axil_count_on = 0;
+    axil_count_expect(what, 1, write ? 1 : 0, 1);
+
+    taken_ns = response ? axil_response_ns : axil_address_ns;
+    if (before_ns < core_period_ns) begin
+      if (taken_ns < handshake_ns - 0.01 || taken_ns > handshake_ns + 0.01) begin
+        fail($sformatf("%s: handshake at %0.3f ns, expected at the divider's last cfg_clk edge at %0.3f ns", what,
+                       taken_ns, handshake_ns));
+      end else begin
+        at_last++;
+      end
+    end else if (taken_ns < release_ns) begin
+      fail($sformatf("%s: handshake at %0.3f ns, expected after the core reset", what, taken_ns));
+    end else begin
+      after_reset++;
+    end
+    if (!write && axil_read_done && axil_read_data !== value) begin
+      fail($sformatf("%s: GUARD read 0x%08h, 0x%08h expected", what, axil_read_data, value));
+    end
+    axil_ready_on_sight = 0;
+    axil_ready_delay = 0;
+
+    // a second capture from the scrambled lines reads or writes WINDOW
+    if (axil_slave_free()) begin
+      if (write) begin
+        note_write(REG_GUARD, value, 4'hF);
+      end
+      reg_expect(REG_GUARD, value, {what, ", GUARD"});
+      reg_expect(REG_WINDOW, 32'(window_model), {what, ", WINDOW"});
+    end
+    axil_case = "";
+    if (errors != errors_before) begin
+      axil_recover(what);
+    end
+  endtask
+
+  task automatic test_earlymaster();
+    int at_last;
+    int after_reset;
+
+    power_up(0);
+    axil_lookback_ns = AXIL_EARLY_NS;
+    axil_scramble = 1;
+    at_last = 0;
+    after_reset = 0;
+    for (int kind = 0; kind < 4; kind++) begin
+      for (int k = 0; k < 18; k++) begin
+        early_master_case(kind, 0.03 + 0.1 * k, at_last, after_reset);
+      end
+    end
+    $display("earlymaster: %0d handshakes at the divider's last cfg_clk edge, %0d after the core reset", at_last,
+             after_reset);
+    axil_lookback_ns = 0.0;
+    axil_scramble = 0;
+    reg_write(REG_GUARD, 8);
+    traffic_after("earlymaster");
+  endtask
+
   // power-up as the driver makes it: every reset asserted at once, the core reset released after 20 core
-  // cycles and the register reset 20 core cycles after that. cfg_clk stays stopped through the core
+  // cycles and the register reset 21 core cycles after that. cfg_clk stays stopped through the core
   // reset, so the slave's outputs hold their power-up state unless the reset clears them.
   task automatic test_powerup();
     reset_watch_start("power-up");
@@ -5422,7 +5936,7 @@
     for (int p = 0; p < 4; p++) begin
       drive_port_reset(p, 1);
     end
-    core_cycles(20);
+    core_cycles(CFG_AFTER_CORE_CYCLES);
     release_cfg("power-up");
     reset_watch = 0;
     reset_watch_core_edges = 0;
@@ -5597,6 +6111,8 @@
     if (name == "handshakes") return 21;
     if (name == "powerup") return 22;
     if (name == "portstop") return 23;
+    if (name == "lastedge") return 24;
+    if (name == "earlymaster") return 25;
     return -1;
   endfunction
 
@@ -5792,6 +6308,22 @@
     end
   end
 
+  initial begin : run_lastedge
+    forever begin
+      wait (test_index == 24);
+      test_lastedge();
+      test_index = -1;
+    end
+  end
+
+  initial begin : run_earlymaster
+    forever begin
+      wait (test_index == 25);
+      test_earlymaster();
+      test_index = -1;
+    end
+  end
+
   // clocks and watchdog
   initial begin : core_clock
     core_clk = 1'b0;
@@ -5885,6 +6417,10 @@
     axil_ready_next = 0;
     cfg_edge_ns = 0.0;
     axil_ready_delay = 0;
+    axil_ready_on_sight = 0;
+    axil_scramble = 0;
+    axil_lookback_ns = 0.0;
+    axil_case = "";
     empty_credits = 0;
     measure_first_slot = 0;
     measure_last_slot = 0;
