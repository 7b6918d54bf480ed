# the project's own checks on the top of release 1.3 (the 1.2 top with the partition laid out anew), its
# lanes against 1.2's, the new partition's reset through the clear arc, and the patched sources
.PHONY: ahead-checks ahead-signoff-scripts ahead-lanes ahead-flat-timing ahead-clear-arc ahead-clear-arc-fault
.PHONY: ahead-shift ahead-shift-port ahead-sources-checks

AHEAD_TOP_SIGNOFF = $(SIGNOFF_DIR)/kamakura_bds_prepare_ahead
AHEAD_PORT_SIGNOFF = $(SIGNOFF_DIR)/bds_port_prepare_ahead
AHEAD_REPORTS = $(SIGNOFF_REPORTS)/prepare_ahead
ahead_layout_vars = TOP_NETLIST=$(AHEAD_TOP_SIGNOFF)/layout/final.v TOP_SPEF_SS=$(AHEAD_TOP_SIGNOFF)/parasitics/SS.spef \
  TOP_SPEF_FF=$(AHEAD_TOP_SIGNOFF)/parasitics/FF.spef PORT_NETLIST=$(AHEAD_PORT_SIGNOFF)/layout/final.v \
  PORT_SPEF_SS=$(AHEAD_PORT_SIGNOFF)/parasitics/SS.spef PORT_SPEF_FF=$(AHEAD_PORT_SIGNOFF)/parasitics/FF.spef \
  PORT_VIEWS=$(AHEAD_RESULTS) SIGNOFF_REPORTS=$(AHEAD_REPORTS)

# every check runs before the target fails
AHEAD_CHECKS = ahead-signoff-scripts ahead-lanes ahead-flat-timing ahead-clear-arc ahead-clear-arc-fault ahead-shift \
  ahead-shift-port ahead-sources-checks
ahead-checks:
	@status=0; for check in $(AHEAD_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

ahead-signoff-scripts:
	@mkdir -p $(AHEAD_REPORTS)
	@status=0; for check in lane-table clock-figures cell-mix; do \
	  $(MAKE) --no-print-directory $$check $(ahead_layout_vars) || status=1; done; exit $$status

# the lane stage is the top's, so no lane cell or wire may change and every lane stays within 0.5 ps of
# the 1.2 lane table at SS and FF, with the new partition under the top
ahead-lanes:
	python3 scripts/lane_compare.py $(IDLE_TOP_RESULTS)/6_final.def $(AHEAD_TOP_RESULTS)/6_final.def \
	  $(IDLE_REPORTS)/lane_table.txt $(AHEAD_REPORTS)/lane_table.txt

# flat timing with the new partition's netlist and parasitics under its four instances
ahead-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_OUT=$(CURDIR)/$(AHEAD_TOP_SIGNOFF) \
	  FLAT_PORT_OUT=$(CURDIR)/$(AHEAD_PORT_SIGNOFF) FLAT_BUILD=$(CURDIR)/build/flat_timing_prepare_ahead

# the read side's synchronized reset through the clear arc of its synchronizer, on the new partition;
# with the clear arcs left out no path may be found
AHEAD_CLEAR_ARC_OUT = build/clear_arc_prepare_ahead
ahead-clear-arc:
	$(MAKE) --no-print-directory idle-clear-arc CLEAR_ARC_SIGNOFF=$(AHEAD_PORT_SIGNOFF) CLEAR_ARC_OUT=$(AHEAD_CLEAR_ARC_OUT)
ahead-clear-arc-fault: SIGNOFF_FAULTS = $(AHEAD_CLEAR_ARC_OUT)/faults
ahead-clear-arc-fault: CLEAR_ARC_SIGNOFF = $(AHEAD_PORT_SIGNOFF)
ahead-clear-arc-fault: $(CLEAR_ARC_INPUTS)
	@mkdir -p $(SIGNOFF_FAULTS)
	$(call expect_miss,clear-arc-untraced,$(call clear_arc_env,$(SIGNOFF_FAULTS)/untraced,SS) CLEAR_ARC_TRACED=0 \
	  $(CLEAR_ARC_RUN),^clear arc: SS: core_rst_n reaches 0 of [0-9]+ lane word registers)

# the partition's chains are stitched anew, so the top's chain lengths come from its own report, in a
# shift build folder of its own
AHEAD_CHAINS = $(FLOW_BUILD)/bds_port/reports/asap7/bds_port/prepare_ahead/scan_chains.rpt
AHEAD_SHIFT = SHIFT_BUILD=$(FLOW_BUILD)/shift_prepare_ahead SHIFT_NETLIST=$(AHEAD_RESULTS)/6_final.v SHIFT_CHAINS=$(AHEAD_CHAINS)
ahead-shift: kamakura_bds-prepare_ahead_top
	$(MAKE) --no-print-directory shift-top SHIFT_TOP_NETLIST=$(AHEAD_TOP_RESULTS)/6_final.v $(AHEAD_SHIFT)
ahead-shift-port: bds_port-prepare_ahead_final
	$(MAKE) --no-print-directory shift-bds_port $(AHEAD_SHIFT)

# the four-state check, the slot latency and the assertion faults on the patched sources
ahead-sources-checks: bds_port-prepare_ahead_sources
	$(MAKE) --no-print-directory -C $(AHEAD_SRC) xcheck xcheck-fault slot-latency slot-latency-fault assertion-faults
