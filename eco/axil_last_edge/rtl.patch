diff -ruN a/rtl/bds_clk_div.sv b/rtl/bds_clk_div.sv
--- a/rtl/bds_clk_div.sv
+++ b/rtl/bds_clk_div.sv
@@ -5,12 +5,14 @@
   output logic cfg_clk,
   output logic cfg_clk_out,
   output logic divider_rst_n,
+  output logic restart,
   output logic cfg_phase,
   output logic core_ready
 );
 
   logic divided;
   logic phase;
+  logic divider_run;
 
   // the reset sync output asserts asynchronously, so one more flop keeps a
   // mid-phase reset from cutting a cfg_clk pulse short
@@ -18,8 +20,16 @@
     divider_rst_n <= rst_n;
   end
 
+  // the divider starts one core cycle after its reset releases, so that divider_rst_n rises two core
+  // cycles before cfg_clk does
   always_ff @(posedge core_clk) begin
-    if (!divider_rst_n) begin
+    restart <= divider_rst_n;
+  end
+
+  assign divider_run = divider_rst_n && restart;
+
+  always_ff @(posedge core_clk) begin
+    if (!divider_run) begin
       divided <= 1'b0;
     end else begin
       divided <= !divided;
@@ -44,7 +54,7 @@
   // after the core flops of the same edge have updated. A copy of the divider
   // flop drives it to keep data loads off the clock net.
   always_ff @(posedge core_clk) begin
-    if (!divider_rst_n) begin
+    if (!divider_run) begin
       phase <= 1'b0;
     end else begin
       phase <= !phase;
diff -ruN a/rtl/bds_regs.sv b/rtl/bds_regs.sv
--- a/rtl/bds_regs.sv
+++ b/rtl/bds_regs.sv
@@ -149,9 +149,9 @@
     endcase
   end
 
-  // handshake outputs come from flops, and the top holds them low in either reset. The divider makes
-  // one more cfg_clk edge after a core reset asserts, where the master sees no handshake, so the
-  // sequence keeps its state at that edge and goes on after the reset
+  // handshake outputs come from flops. The sequence runs at the divider's last cfg_clk edge after a
+  // core reset asserts, since the master may take a handshake there, and the top gates the outputs
+  // only after that edge
   always_ff @(posedge cfg_clk) begin
     if (!cfg_rst_n) begin
       state <= IDLE;
@@ -161,7 +161,7 @@
       s_axil_rvalid <= 1'b0;
       s_axil_bvalid <= 1'b0;
       sched_req <= 1'b0;
-    end else if (rst_n) begin
+    end else begin
       state <= state_next;
       s_axil_arready <= state_next == READ_ACCEPT;
       s_axil_awready <= state_next == WRITE_ACCEPT;
diff -ruN a/rtl/kamakura_bds.sv b/rtl/kamakura_bds.sv
--- a/rtl/kamakura_bds.sv
+++ b/rtl/kamakura_bds.sv
@@ -98,6 +98,8 @@
   logic                                 core_ready;
   logic                                 core_rst_sync_n;
   logic                                 cfg_rst_sync_n;
+  logic                                 divider_restart;
+  logic                                 axil_core_up;
   logic                                 handshake_up;
   logic                                 stream_tready;
   logic                                 regs_awready;
@@ -218,6 +220,7 @@
     .cfg_clk       (cfg_clk),
     .cfg_clk_out   (cfg_clk_out),
     .divider_rst_n (divider_rst_n),
+    .restart       (divider_restart),
     .cfg_phase     (cfg_phase),
     .core_ready    (core_ready)
   );
@@ -257,9 +260,13 @@
     .sync_rst_n (lane_rst_n[3])
   );
 
-  // handshake outputs low from the assertion of the reset behind them, before the edge that clears
-  // their flops
-  assign handshake_up = cfg_rst_sync_n && core_rst_sync_n;
+  // handshake outputs low in the reset behind them. The AXI4-Lite master may take the pins up to
+  // 890 ps before its edge, and the divider's last cfg_clk edge comes less than a core cycle after a
+  // core reset asserts, so the core reset's term comes from the divider's reset and its restart flop.
+  // It changes only at core edges at which cfg_clk does not rise: it falls a core cycle after that last
+  // edge and rises two core cycles before cfg_clk rises again
+  assign axil_core_up = divider_rst_n || divider_restart;
+  assign handshake_up = cfg_rst_sync_n && axil_core_up;
   assign s_axil_awready = regs_awready && handshake_up;
   assign s_axil_wready = regs_wready && handshake_up;
   assign s_axil_bvalid = regs_bvalid && handshake_up;
@@ -812,11 +819,15 @@
       else $error("port %0d sent a request or commit during a core reset", p);
   end
 
-  // the core reset's release reaches the AXI4-Lite handshake outputs while cfg_clk is stopped, and
-  // cfg_clk rises again no sooner than two core cycles later, which the release's timing exception uses
-  core_release_before_cfg_clk : assert property (@(posedge core_clk) disable iff (!checks_on || scan_mode)
-    core_rst_sync_n && !$past(core_rst_sync_n, 2) |-> !cfg_clk)
-    else $error("cfg_clk rose within two core cycles of the core reset's release");
+  // the core reset's term of the AXI4-Lite handshake outputs changes neither at a cfg_clk rising edge
+  // nor in the core cycle before one, which the timing exception of those outputs uses
+  axil_core_up_apart_from_cfg_clk : assert property (@(posedge core_clk) disable iff (!checks_on || scan_mode)
+    $changed(axil_core_up) |-> !$rose(cfg_clk))
+    else $error("cfg_clk rose within two core cycles of a change of the core reset's term of the AXI4-Lite outputs");
+
+  axil_core_up_before_cfg_clk : assert property (@(posedge core_clk) disable iff (!checks_on || scan_mode)
+    $changed(axil_core_up) |=> !$rose(cfg_clk))
+    else $error("cfg_clk rose within two core cycles of a change of the core reset's term of the AXI4-Lite outputs");
 
   // SEQ_STATE: a busy count rises only at the edge after a slot start that the sequencer reported
   // as running, so a read that returned stopped can never be followed by a new open command
