diff -ruN a/tools/assertion_faults.mk b/tools/assertion_faults.mk
--- a/tools/assertion_faults.mk
+++ b/tools/assertion_faults.mk
@@ -24,8 +24,10 @@
 	  echo "$(1): reported as expected by test=$(4)"
 endef
 
-# the round robin pointer of way 0 never advances; a core reset lets one descriptor request out
+# the round robin pointer of way 0 never advances; a core reset lets one descriptor request out; the
+# divider's toggle takes the synchronized reset without the extra flop, so cfg_clk starts one cycle early
 .PHONY: assertion-faults
 assertion-faults: $(ASSERT_FAULT_BUILD)/files.f
 	$(call assertion_fault,pointer_stuck,bds_bank_group,s/round_robin\[v\] <= winner\[v\] + 2'd1;/round_robin[v] <= (v == 0) ? round_robin[v] : winner[v] + 2'd1;/,samegroup,out of round robin order)
 	$(call assertion_fault,request_in_reset,bds_prefetch,s/desc_req_valid <= 1'b0;/desc_req_valid <= request;/,resets,request or commit during a core reset)
+	$(call assertion_fault,divider_starts_early,bds_clk_div,/if (!divider_rst_n) begin/{s//if (!rst_n) begin/;:a;n;ba},resets,cfg_clk rose within two core cycles)
diff -ruN a/tools/xcheck.mk b/tools/xcheck.mk
--- a/tools/xcheck.mk
+++ b/tools/xcheck.mk
@@ -3,7 +3,9 @@
 XCHECK_BUILD ?= build/xcheck
 XCHECK_THREADS ?= 4
 XCHECK_SEED ?= 1
-XCHECK_FAULTS ?= cfg_reset_early scan_mode_x
+# from release 1.4 a register reset released with the core reset is no fault: the synchronized resets
+# hold the handshake outputs low until the register domain is cleared, so the check sees nothing
+XCHECK_FAULTS ?= scan_mode_x
 XCHECK_RUN = $(XCHECK_EXE) sim -f $(XCHECK_BUILD)/files.f --top kamakura_bds_xcheck_tb --seed $(XCHECK_SEED) \
   --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS)
 
