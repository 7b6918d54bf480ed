diff -ruN a/constraints/kamakura_bds_func.sdc b/constraints/kamakura_bds_func.sdc
--- a/constraints/kamakura_bds_func.sdc
+++ b/constraints/kamakura_bds_func.sdc
@@ -73,10 +73,10 @@
 
 source [file join [file dirname [info script]] kamakura_bds_drivers.sdc]
 
-# from release 1.4 the synchronized core reset gates the AXI4-Lite handshake outputs. Its synchronizer
-# changes at a clock edge only to release, and cfg_clk is stopped then: the divider starts one core
-# cycle later and raises cfg_clk two core cycles after the release (RTL assertion
-# core_release_before_cfg_clk), so the master samples the change one cfg_clk period after it
+# from release 1.5 the divider's reset or its restart flop gates the AXI4-Lite handshake outputs in a
+# core reset. That term changes only at core edges at which cfg_clk does not rise, a core cycle after
+# the divider's last cfg_clk edge and two core cycles before cfg_clk rises again (RTL assertion
+# axil_core_up_apart_from_cfg_clk), so the master samples either change two core cycles after it
 set handshake_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_arready s_axil_rvalid}]
 set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to $handshake_outputs
 set_multicycle_path 1 -hold -start -from [get_clocks core_clk] -to $handshake_outputs
