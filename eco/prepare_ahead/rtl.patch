--- a/rtl/bds_drain.sv
+++ b/rtl/bds_drain.sv
@@ -94,17 +94,6 @@
     OUT_CLOSE
   } out_t;
 
-  typedef enum logic [2:0] {
-    P_IDLE,
-    P_LOAD,
-    P_REM,
-    P_FIT,
-    P_SUM,
-    P_LAST,
-    P_PUT,
-    P_DONE
-  } prep_t;
-
   logic     pre_phase;
   logic     has_command;
   logic     busy;
@@ -131,27 +120,42 @@
   logic        null_enable;
   logic [3:0]  null_dest;
 
-  // fit engine
-  prep_t       prep;
-  logic [10:0] capacity;
+  // packet preparation, one packet a cycle through the load, size, fit and put stages
+  logic        prep_started;
+  logic        prep_done;
   logic        first_packet;
   logic [6:0]  fetch_next;
+  logic        load_fire;
+  logic        load_valid;
+  logic        load_first;
   logic [7:0]  d_offset;
   logic [10:0] d_bytes;
-  logic [7:0]  d_words;
   logic        d_tail;
   logic [10:0] carry_in;
+  logic        size_fire;
+  logic        size_valid;
+  logic        size_first;
+  logic        size_tail;
   logic [10:0] remaining;
+  logic [7:0]  d_words;
+  logic [7:0]  start_addr;
+  logic        fit_fire;
+  logic        fit_valid;
+  logic        fit_first;
+  logic        fit_tail;
+  logic [7:0]  fit_words;
+  logic [7:0]  fit_addr;
+  logic [10:0] capacity;
   logic [11:0] difference;
   logic        fits;
   logic [10:0] send;
-  logic [10:0] end_byte;
-  logic        last_packet;
-  logic [7:0]  start_addr;
-  logic [7:0]  last_word;
-  logic [3:0]  last_bytes;
-  logic [7:0]  first_word;
-  logic [2:0]  first_byte;
+  logic        put_fire;
+  logic        put_last;
+  logic [10:0] put_carry;
+  logic [10:0] put_end;
+  logic        put_even;
+  logic [3:0]  put_last_bytes;
+  logic [7:0]  put_last_word;
   logic        header_ready;
   logic [10:0] header_rem;
   logic [6:0]  descs_freed;
@@ -330,18 +334,28 @@
   end
 
   // packet preparation
-  assign fetch_stop = (prep == P_DONE);
-  assign desc_pop = (prep == P_LOAD) && desc_valid;
+  // each stage takes the next packet in the cycle that its own leaves, so that a
+  // one-word remnant at the head of a burst is followed at once by the next packet.
+  // a fit stops after the last packet; descriptors popped behind it are flushed
+  // with the queue at the commit
+  assign fetch_stop = prep_done;
+  assign put_last = (capacity == '0) || fit_tail;
+  assign put_fire = fit_valid && (!nxt_valid || cur_load);
+  assign fit_fire = size_valid && !prep_done && (!fit_valid || (put_fire && !put_last));
+  assign size_fire = load_valid && !prep_done && (!size_valid || fit_fire);
+  assign load_fire = prep_started && !prep_done && desc_valid && (!load_valid || size_fire);
+  assign desc_pop = load_fire;
   assign difference = {1'b0, capacity} - {1'b0, remaining};
-  assign first_word = carry_in[10:3];
-  assign first_byte = carry_in[2:0];
 
   always_ff @(posedge clk) begin
     if (!rst_n || engine_reset) begin
-      prep <= P_IDLE;
+      prep_started <= 1'b0;
+      prep_done <= 1'b0;
       first_packet <= 1'b0;
       fetch_next <= '0;
-      last_packet <= 1'b0;
+      load_valid <= 1'b0;
+      size_valid <= 1'b0;
+      fit_valid <= 1'b0;
       fits <= 1'b0;
       header_ready <= 1'b0;
       header_rem <= '0;
@@ -349,64 +363,49 @@
       words_freed <= '0;
       new_carry <= '0;
     end else begin
-      case (prep)
-        P_IDLE: begin
-          if ((phase == PH_FILL) || (phase == PH_LIVE)) begin
-            capacity <= ctx_capacity;
-            first_packet <= 1'b1;
-            fetch_next <= ctx_head + 7'd1;
-            prep <= P_LOAD;
-          end
-        end
-
-        P_LOAD: begin
-          if (desc_valid) begin
-            fetch_next <= fetch_next + 7'd1;
-            prep <= P_REM;
-          end
-        end
-
-        P_REM: begin
-          if (first_packet) begin
-            header_rem <= (carry_in != '0) ? remaining_bytes(d_bytes, carry_in) : '0;
-            header_ready <= 1'b1;
-          end
-          prep <= P_FIT;
-        end
-
-        // carry-over fit in one cycle
-        P_FIT: begin
-          fits <= !difference[11];
-          capacity <= difference[11] ? '0 : difference[10:0];
-          prep <= P_SUM;
-        end
-
-        P_SUM: begin
-          last_packet <= (capacity == '0) || d_tail;
-          if (fits) begin
-            descs_freed <= descs_freed + 7'd1;
-            words_freed <= words_freed + 9'(d_words);
-          end
-          prep <= P_LAST;
-        end
-
-        P_LAST: begin
-          if (!fits) begin
-            new_carry <= end_byte;
-          end
-          prep <= P_PUT;
-        end
-
-        P_PUT: begin
-          if (!nxt_valid) begin
-            first_packet <= 1'b0;
-            prep <= last_packet ? P_DONE : P_LOAD;
-          end
+      if (!prep_started && ((phase == PH_FILL) || (phase == PH_LIVE))) begin
+        prep_started <= 1'b1;
+        first_packet <= 1'b1;
+        fetch_next <= ctx_head + 7'd1;
+      end
+
+      if (load_fire) begin
+        first_packet <= 1'b0;
+        fetch_next <= fetch_next + 7'd1;
+        load_valid <= 1'b1;
+      end else if (size_fire) begin
+        load_valid <= 1'b0;
+      end
+
+      if (size_fire) begin
+        size_valid <= 1'b1;
+        if (load_first) begin
+          header_rem <= (carry_in != '0) ? remaining_bytes(d_bytes, carry_in) : '0;
+          header_ready <= 1'b1;
+        end
+      end else if (fit_fire) begin
+        size_valid <= 1'b0;
+      end
+
+      // carry-over fit in one cycle
+      if (fit_fire) begin
+        fits <= !difference[11];
+        fit_valid <= 1'b1;
+      end else if (put_fire) begin
+        fit_valid <= 1'b0;
+      end
+
+      if (put_fire) begin
+        if (fits) begin
+          descs_freed <= descs_freed + 7'd1;
+          words_freed <= words_freed + 9'(fit_words);
+        end else begin
+          new_carry <= put_end;
         end
-
-        default: begin
+        if (put_last) begin
+          prep_done <= 1'b1;
         end
-      endcase
+      end
     end
   end
 
@@ -416,44 +415,50 @@
 
   // datapath registers of the preparation, no reset needed
   always_ff @(posedge clk) begin
-    case (prep)
-      P_LOAD: begin
-        d_offset <= desc_head_offset;
-        d_bytes <= desc_head_bytes;
-        d_tail <= (fetch_next == ctx_tail);
-        carry_in <= first_packet ? ctx_carry : '0;
-      end
-
-      P_REM: begin
-        remaining <= remaining_bytes(d_bytes, carry_in);
-        d_words <= 8'((12'(d_bytes) + 12'd7) >> 3);
-        start_addr <= d_offset + first_word;
-      end
-
-      P_FIT: begin
-        send <= difference[11] ? capacity : remaining;
-      end
+    if (!prep_started) begin
+      capacity <= ctx_capacity;
+    end else if (fit_fire) begin
+      capacity <= difference[11] ? '0 : difference[10:0];
+    end
 
-      P_SUM: begin
-        end_byte <= carry_in + send;
-      end
+    if (load_fire) begin
+      d_offset <= desc_head_offset;
+      d_bytes <= desc_head_bytes;
+      d_tail <= (fetch_next == ctx_tail);
+      carry_in <= first_packet ? ctx_carry : '0;
+      load_first <= first_packet;
+    end
 
-      P_LAST: begin
-        last_bytes <= (end_byte[2:0] == '0) ? 4'd8 : {1'b0, end_byte[2:0]};
-        last_word <= end_byte[10:3] - 8'((end_byte[2:0] == '0));
-      end
+    if (size_fire) begin
+      remaining <= remaining_bytes(d_bytes, carry_in);
+      d_words <= 8'((12'(d_bytes) + 12'd7) >> 3);
+      start_addr <= d_offset + carry_in[10:3];
+      size_first <= load_first;
+      size_tail <= d_tail;
+    end
 
-      default: begin
-      end
-    endcase
+    if (fit_fire) begin
+      send <= difference[11] ? capacity : remaining;
+      fit_words <= d_words;
+      fit_addr <= start_addr;
+      fit_first <= size_first;
+      fit_tail <= size_tail;
+    end
   end
 
+  // end of the fitted part, from the packet's carry-in: only the first packet has one
+  assign put_carry = fit_first ? ctx_carry : '0;
+  assign put_end = put_carry + send;
+  assign put_even = (put_end[2:0] == '0);
+  assign put_last_bytes = put_even ? 4'd8 : {1'b0, put_end[2:0]};
+  assign put_last_word = put_end[10:3] - 8'(put_even);
+
   // word reads, one a cycle, once the previous burst has left the buffer.
   // before slot start only PREFETCH_WORDS words' worth of bytes is read,
   // unless the last packet is already fitted: a short burst is then read
   // whole, so its trailer cannot fall behind the line after slot start
   assign issue = cur_valid && buffer_space && (pre_alloc || buffer_empty) &&
-                 (live || (pf_bytes < PF_BITS'(PF_BYTES)) || (prep == P_DONE)) && !abort_q &&
+                 (live || (pf_bytes < PF_BITS'(PF_BYTES)) || prep_done) && !abort_q &&
                  ((phase == PH_FILL) || (phase == PH_LIVE));
   assign cur_load = nxt_valid && (!cur_valid || (issue && cur_last_word && !cur_last_packet));
   assign alloc = issue;
@@ -470,7 +475,7 @@
       pf_bytes <= '0;
       pf_taken <= '0;
     end else begin
-      if ((prep == P_PUT) && !nxt_valid) begin
+      if (put_fire) begin
         nxt_valid <= 1'b1;
       end else if (cur_load) begin
         nxt_valid <= 1'b0;
@@ -499,14 +504,14 @@
   end
 
   always_ff @(posedge clk) begin
-    if ((prep == P_PUT) && !nxt_valid) begin
-      nxt_addr <= start_addr;
-      nxt_left <= last_word - first_word;
-      nxt_single <= (last_word == first_word);
-      nxt_n0 <= (last_word == first_word) ? (last_bytes - 4'(first_byte)) : (4'd8 - 4'(first_byte));
-      nxt_hi <= last_bytes;
-      nxt_shift <= 3'd0 - first_byte;
-      nxt_last_packet <= last_packet;
+    if (put_fire) begin
+      nxt_addr <= fit_addr;
+      nxt_left <= put_last_word - put_carry[10:3];
+      nxt_single <= (put_last_word == put_carry[10:3]);
+      nxt_n0 <= (put_last_word == put_carry[10:3]) ? (put_last_bytes - 4'(put_carry[2:0])) : (4'd8 - 4'(put_carry[2:0]));
+      nxt_hi <= put_last_bytes;
+      nxt_shift <= 3'd0 - put_carry[2:0];
+      nxt_last_packet <= put_last;
     end
 
     if (cur_load) begin
