diff -ruN a/rtl/bds_async_fifo.sv b/rtl/bds_async_fifo.sv
--- a/rtl/bds_async_fifo.sv
+++ b/rtl/bds_async_fifo.sv
@@ -118,7 +118,9 @@
   );
 
   // read side
-  assign rd_empty = (rd_gray == pub_gray_sync);
+  // the read side reads empty from the moment its reset asserts, so a reset can
+  // stop a read but never start one
+  assign rd_empty = !rd_rst_n || (rd_gray == pub_gray_sync);
   assign rd_data = memory[rd_ptr[AW-1:0]];
   assign rd_ptr_next = rd_ptr + (AW+1)'(1);
 
@@ -132,11 +134,14 @@
     end
   end
 
+  // no reset: the copy follows the write side's pointer, which a reset clears,
+  // while the read side's reset holds the FIFO empty. Cleared at once, it could
+  // make a drained FIFO look full of old rows before that reset takes hold
   bds_sync #(
     .WIDTH (AW + 1)
   ) u_pub_sync (
     .clk   (rd_clk),
-    .rst_n (sync_rst_n),
+    .rst_n (1'b1),
     .d     (pub_gray),
     .q     (pub_gray_sync)
   );
