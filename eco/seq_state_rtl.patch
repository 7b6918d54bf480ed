diff -ruN a/rtl/bds_event_counters.sv b/rtl/bds_event_counters.sv
--- a/rtl/bds_event_counters.sv
+++ b/rtl/bds_event_counters.sv
@@ -13,6 +13,8 @@
   input  logic [PORTS-1:0] event_skip,
   input  logic [PORTS-1:0] event_burst,
   input  logic [5:0]       slot_index,
+  input  logic             seq_stopped,
+  input  logic [PORTS-1:0] port_pending,
 
   // register file side, cfg_clk registers
   input  logic [3:0]       status_clear,
@@ -112,6 +114,7 @@
         case (read_address)
           10'h004: read_data <= {28'd0, status};
           10'h005: read_data <= {26'd0, slot_index};
+          10'h006: read_data <= {24'd0, port_pending, 3'd0, seq_stopped};
           10'h008: read_data <= drop_count;
           10'h009: read_data <= conflict_count;
           10'h00A: read_data <= short_count;
diff -ruN a/rtl/bds_regs.sv b/rtl/bds_regs.sv
--- a/rtl/bds_regs.sv
+++ b/rtl/bds_regs.sv
@@ -48,7 +48,9 @@
   input  logic [PORTS-1:0] event_short,
   input  logic [PORTS-1:0] event_skip,
   input  logic [PORTS-1:0] event_burst,
-  input  logic [5:0]       slot_index
+  input  logic [5:0]       slot_index,
+  input  logic             seq_stopped,
+  input  logic [PORTS-1:0] port_pending
 );
 
   typedef enum logic [3:0] {
@@ -262,6 +264,8 @@
     .event_skip     (event_skip),
     .event_burst    (event_burst),
     .slot_index     (slot_index),
+    .seq_stopped    (seq_stopped),
+    .port_pending   (port_pending),
     .status_clear   (status_clear),
     .read_address   (address),
     .read_data      (core_read_data)
diff -ruN a/rtl/bds_slot_seq.sv b/rtl/bds_slot_seq.sv
--- a/rtl/bds_slot_seq.sv
+++ b/rtl/bds_slot_seq.sv
@@ -36,7 +36,8 @@
 
   // status
   output logic [5:0]            slot_index,
-  output logic                  event_conflict
+  output logic                  event_conflict,
+  output logic                  seq_stopped
 );
 
   logic                  slot_start_q;
@@ -113,6 +114,9 @@
   assign run_rise = run_q && !run_prev;
   assign slot_fire = slot_start_q && run_q && armed;
 
+  // a slot start already taken counts as running until its command is open
+  assign seq_stopped = !run_q && !slot_valid;
+
   // index after the issued entry, wrapping at the window
   always_comb begin
     if (window_q == '0 || window_q > 7'(SCHEDULE_ENTRIES)) begin
diff -ruN a/rtl/bds_voq_table.sv b/rtl/bds_voq_table.sv
--- a/rtl/bds_voq_table.sv
+++ b/rtl/bds_voq_table.sv
@@ -39,7 +39,10 @@
   output logic                   release_valid,
   output logic [3:0]             release_dest,
   output logic [8:0]             release_words,
-  output logic [6:0]             release_descs
+  output logic [6:0]             release_descs,
+
+  // ports with a slot command not yet committed
+  output logic [PORTS-1:0]       port_pending
 );
 
   logic [DESTS-1:0][6:0]            head;
@@ -103,6 +106,15 @@
       end
     end
   end
+
+  always_comb begin
+    port_pending = '0;
+    for (int d = 0; d < DESTS; d++) begin
+      for (int p = 0; p < PORTS; p++) begin
+        port_pending[p] = port_pending[p] || owned[d][p] != 2'd0;
+      end
+    end
+  end
 
   // queries wait while their destination is busy
   always_comb begin
diff -ruN a/rtl/kamakura_bds.sv b/rtl/kamakura_bds.sv
--- a/rtl/kamakura_bds.sv
+++ b/rtl/kamakura_bds.sv
@@ -112,6 +112,8 @@
   logic [PORTS-1:0]                     slot_enable;
   logic [PORTS-1:0][3:0]                slot_dest;
   logic [5:0]                           slot_index;
+  logic                                 seq_stopped;
+  logic [PORTS-1:0]                     port_pending;
 
   // voq queries and commits
   logic [PORTS-1:0]                     voq_req_valid;
@@ -289,7 +291,9 @@
     .event_short     (event_short),
     .event_skip      (event_skip),
     .event_burst     (event_burst),
-    .slot_index      (slot_index)
+    .slot_index      (slot_index),
+    .seq_stopped     (seq_stopped),
+    .port_pending    (port_pending)
   );
 
   // slot sequencer and voq state
@@ -319,7 +323,8 @@
     .slot_enable     (slot_enable),
     .slot_dest       (slot_dest),
     .slot_index      (slot_index),
-    .event_conflict  (event_conflict)
+    .event_conflict  (event_conflict),
+    .seq_stopped     (seq_stopped)
   );
 
   bds_voq_table u_voq_table (
@@ -349,7 +354,8 @@
     .release_valid   (release_valid),
     .release_dest    (release_dest),
     .release_words   (release_words),
-    .release_descs   (release_descs)
+    .release_descs   (release_descs),
+    .port_pending    (port_pending)
   );
 
   // stream, packet buffer and descriptors
@@ -787,4 +793,10 @@
         |-> !(voq_req_valid[p] || desc_req_valid[p] || word_req_valid[p] || commit_valid[p]))
       else $error("port %0d sent a request or commit during a core reset", p);
   end
+
+  // SEQ_STATE: a busy count rises only at the edge after a slot start that the sequencer reported
+  // as running, so a read that returned stopped can never be followed by a new open command
+  pending_opens_while_running : assert property (@(posedge core_clk) disable iff (!checks_on)
+    (core_rst_sync_n && (port_pending & ~$past(port_pending)) != '0) |-> !$past(seq_stopped))
+    else $error("a slot command opened in the cycle after SEQ_STATE read stopped");
 endmodule
