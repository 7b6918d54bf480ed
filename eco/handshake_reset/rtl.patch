diff -ruN a/rtl/bds_regs.sv b/rtl/bds_regs.sv
--- a/rtl/bds_regs.sv
+++ b/rtl/bds_regs.sv
@@ -149,7 +149,9 @@
     endcase
   end
 
-  // handshake outputs come straight from flops
+  // handshake outputs come from flops, and the top holds them low in either reset. The divider makes
+  // one more cfg_clk edge after a core reset asserts, where the master sees no handshake, so the
+  // sequence keeps its state at that edge and goes on after the reset
   always_ff @(posedge cfg_clk) begin
     if (!cfg_rst_n) begin
       state <= IDLE;
@@ -159,7 +161,7 @@
       s_axil_rvalid <= 1'b0;
       s_axil_bvalid <= 1'b0;
       sched_req <= 1'b0;
-    end else begin
+    end else if (rst_n) begin
       state <= state_next;
       s_axil_arready <= state_next == READ_ACCEPT;
       s_axil_awready <= state_next == WRITE_ACCEPT;
diff -ruN a/rtl/bds_voq_table.sv b/rtl/bds_voq_table.sv
--- a/rtl/bds_voq_table.sv
+++ b/rtl/bds_voq_table.sv
@@ -3,6 +3,7 @@
 (
   input  logic                   clk,
   input  logic                   rst_n,
+  input  logic [PORTS-1:0]       port_clk,
 
   // slot start from the sequencer, winners only
   input  logic                   slot_valid,
@@ -339,8 +340,28 @@
   // overruns its slot may commit after the next slot start
   logic [PORTS-1:0][2:0]  commands_open;
   logic [PORTS-1:0][11:0] open_age;
+  logic [PORTS-1:0]       port_toggle;
+  logic [PORTS-1:0]       port_toggle_seen;
+
+  // a port whose clock has stopped cannot finish its burst, however long the clock stays stopped, so
+  // an open command ages only in core cycles that see an edge of its port's clock
+  for (genvar p = 0; p < PORTS; p++) begin : g_port_toggle
+    logic toggle;
+
+    // a known start, as an unknown toggle would never show an edge in four-state simulation
+    initial begin
+      toggle = 1'b0;
+    end
+
+    always @(posedge port_clk[p]) begin
+      toggle <= !toggle;
+    end
+
+    assign port_toggle[p] = toggle;
+  end
 
   always_ff @(posedge clk) begin
+    port_toggle_seen <= port_toggle;
     if (!rst_n) begin
       commands_open <= '0;
       open_age <= '0;
@@ -349,7 +370,7 @@
         commands_open[p] <= commands_open[p] + 3'(slot_valid) - 3'(commit_valid[p]);
         if (commands_open[p] == 3'd0) begin
           open_age[p] <= '0;
-        end else if (open_age[p] != '1) begin
+        end else if (open_age[p] != '1 && port_toggle[p] != port_toggle_seen[p]) begin
           open_age[p] <= open_age[p] + 12'd1;
         end
       end
@@ -391,7 +412,7 @@
     command_commit_in_time: assert property (
       @(posedge clk) disable iff (!rst_n || !checks_on)
       open_age[p] != '1
-    ) else $error("port %0d has had a slot command without a commit for 4095 cycles", p);
+    ) else $error("port %0d has had a slot command without a commit for 4095 cycles of its clock", p);
 
     commit_not_overrun: assert property (
       @(posedge clk) disable iff (!rst_n || !checks_on)
diff -ruN a/rtl/kamakura_bds.sv b/rtl/kamakura_bds.sv
--- a/rtl/kamakura_bds.sv
+++ b/rtl/kamakura_bds.sv
@@ -98,6 +98,13 @@
   logic                                 core_ready;
   logic                                 core_rst_sync_n;
   logic                                 cfg_rst_sync_n;
+  logic                                 handshake_up;
+  logic                                 stream_tready;
+  logic                                 regs_awready;
+  logic                                 regs_wready;
+  logic                                 regs_bvalid;
+  logic                                 regs_arready;
+  logic                                 regs_rvalid;
   logic [PORTS-1:0]                     port_clk;
   logic [PORTS-1:0]                     lane_rst_n;
 
@@ -250,6 +257,16 @@
     .sync_rst_n (lane_rst_n[3])
   );
 
+  // handshake outputs low from the assertion of the reset behind them, before the edge that clears
+  // their flops
+  assign handshake_up = cfg_rst_sync_n && core_rst_sync_n;
+  assign s_axil_awready = regs_awready && handshake_up;
+  assign s_axil_wready = regs_wready && handshake_up;
+  assign s_axil_bvalid = regs_bvalid && handshake_up;
+  assign s_axil_arready = regs_arready && handshake_up;
+  assign s_axil_rvalid = regs_rvalid && handshake_up;
+  assign s_axis_tready = stream_tready && core_rst_sync_n;
+
   // registers
   bds_regs u_regs (
     .cfg_clk         (cfg_clk),
@@ -261,20 +278,20 @@
     .core_ready      (core_ready),
     .s_axil_awaddr   (s_axil_awaddr),
     .s_axil_awvalid  (s_axil_awvalid),
-    .s_axil_awready  (s_axil_awready),
+    .s_axil_awready  (regs_awready),
     .s_axil_wdata    (s_axil_wdata),
     .s_axil_wstrb    (s_axil_wstrb),
     .s_axil_wvalid   (s_axil_wvalid),
-    .s_axil_wready   (s_axil_wready),
+    .s_axil_wready   (regs_wready),
     .s_axil_bresp    (s_axil_bresp),
-    .s_axil_bvalid   (s_axil_bvalid),
+    .s_axil_bvalid   (regs_bvalid),
     .s_axil_bready   (s_axil_bready),
     .s_axil_araddr   (s_axil_araddr),
     .s_axil_arvalid  (s_axil_arvalid),
-    .s_axil_arready  (s_axil_arready),
+    .s_axil_arready  (regs_arready),
     .s_axil_rdata    (s_axil_rdata),
     .s_axil_rresp    (s_axil_rresp),
-    .s_axil_rvalid   (s_axil_rvalid),
+    .s_axil_rvalid   (regs_rvalid),
     .s_axil_rready   (s_axil_rready),
     .cfg_run         (cfg_run),
     .cfg_port_enable (cfg_port_enable),
@@ -330,6 +347,7 @@
   bds_voq_table u_voq_table (
     .clk             (core_clk),
     .rst_n           (core_rst_sync_n),
+    .port_clk        (port_clk),
     .slot_valid      (slot_valid),
     .slot_enable     (slot_enable),
     .slot_dest       (slot_dest),
@@ -367,7 +385,7 @@
     .s_axis_tlast        (s_axis_tlast),
     .s_axis_tdest        (s_axis_tdest),
     .s_axis_tvalid       (s_axis_tvalid),
-    .s_axis_tready       (s_axis_tready),
+    .s_axis_tready       (stream_tready),
     .s_axis_credit_valid (s_axis_credit_valid),
     .s_axis_credit_dest  (s_axis_credit_dest),
     .s_axis_credit_words (s_axis_credit_words),
@@ -794,6 +812,12 @@
       else $error("port %0d sent a request or commit during a core reset", p);
   end
 
+  // the core reset's release reaches the AXI4-Lite handshake outputs while cfg_clk is stopped, and
+  // cfg_clk rises again no sooner than two core cycles later, which the release's timing exception uses
+  core_release_before_cfg_clk : assert property (@(posedge core_clk) disable iff (!checks_on || scan_mode)
+    core_rst_sync_n && !$past(core_rst_sync_n, 2) |-> !cfg_clk)
+    else $error("cfg_clk rose within two core cycles of the core reset's release");
+
   // SEQ_STATE: a busy count rises only at the edge after a slot start that the sequencer reported
   // as running, so a read that returned stopped can never be followed by a new open command
   pending_opens_while_running : assert property (@(posedge core_clk) disable iff (!checks_on)
