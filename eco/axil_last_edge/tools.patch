diff -ruN a/tools/assertion_faults.mk b/tools/assertion_faults.mk
--- a/tools/assertion_faults.mk
+++ b/tools/assertion_faults.mk
@@ -25,9 +25,10 @@
 endef
 
 # the round robin pointer of way 0 never advances; a core reset lets one descriptor request out; the
-# divider's toggle takes the synchronized reset without the extra flop, so cfg_clk starts one cycle early
+# divider restarts with its reset, without the extra cycle, so cfg_clk rises one core cycle after the
+# divider's reset releases
 .PHONY: assertion-faults
 assertion-faults: $(ASSERT_FAULT_BUILD)/files.f
 	$(call assertion_fault,pointer_stuck,bds_bank_group,s/round_robin\[v\] <= winner\[v\] + 2'd1;/round_robin[v] <= (v == 0) ? round_robin[v] : winner[v] + 2'd1;/,samegroup,out of round robin order)
 	$(call assertion_fault,request_in_reset,bds_prefetch,s/desc_req_valid <= 1'b0;/desc_req_valid <= request;/,resets,request or commit during a core reset)
-	$(call assertion_fault,divider_starts_early,bds_clk_div,/if (!divider_rst_n) begin/{s//if (!rst_n) begin/;:a;n;ba},resets,cfg_clk rose within two core cycles)
+	$(call assertion_fault,divider_starts_early,bds_clk_div,s/assign divider_run = divider_rst_n && restart;/assign divider_run = divider_rst_n;/,resets,cfg_clk rose within two core cycles)
