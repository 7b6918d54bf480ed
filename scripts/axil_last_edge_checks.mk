# the project's own checks on the top of release 1.5 (the last-edge ECO on the 1.4 top with the 1.3
# partition), its lanes against 1.4's, the resets' way to the handshake outputs through the clear arcs,
# the patched sources, and the hand-off views written and read back
.PHONY: last-edge-checks last-edge-signoff-scripts last-edge-lanes last-edge-flat-timing last-edge-clear-arc
.PHONY: last-edge-clear-arc-fault last-edge-shift last-edge-sources-checks last-edge-handoff

LAST_EDGE_TOP_SIGNOFF = $(SIGNOFF_DIR)/kamakura_bds_axil_last_edge
LAST_EDGE_REPORTS = $(SIGNOFF_REPORTS)/axil_last_edge
last_edge_layout_vars = TOP_NETLIST=$(LAST_EDGE_TOP_SIGNOFF)/layout/final.v \
  TOP_SPEF_SS=$(LAST_EDGE_TOP_SIGNOFF)/parasitics/SS.spef TOP_SPEF_FF=$(LAST_EDGE_TOP_SIGNOFF)/parasitics/FF.spef \
  PORT_NETLIST=$(AHEAD_PORT_SIGNOFF)/layout/final.v PORT_SPEF_SS=$(AHEAD_PORT_SIGNOFF)/parasitics/SS.spef \
  PORT_SPEF_FF=$(AHEAD_PORT_SIGNOFF)/parasitics/FF.spef PORT_VIEWS=$(AHEAD_RESULTS) TOP_SDC=$(LAST_EDGE_SDC)

# every check runs before the target fails
LAST_EDGE_CHECKS = last-edge-signoff-scripts last-edge-lanes last-edge-flat-timing last-edge-clear-arc \
  last-edge-clear-arc-fault last-edge-shift last-edge-sources-checks last-edge-handoff
last-edge-checks:
	@status=0; for check in $(LAST_EDGE_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

last-edge-signoff-scripts:
	@mkdir -p $(LAST_EDGE_REPORTS)
	@status=0; for check in lane-table clock-figures cell-mix; do \
	  $(MAKE) --no-print-directory $$check $(last_edge_layout_vars) SIGNOFF_REPORTS=$(LAST_EDGE_REPORTS) || status=1; \
	done; exit $$status

# no lane cell or wire changed, and every lane within 0.5 ps of the 1.4 top at SS and FF. Both tops are
# measured alike here, from the flow's own extraction, so that the 1.4 top needs no sign-off run of its
# own; the window itself is held by the lane table of the signed-off layout above
LAST_EDGE_LANE_REPORTS = $(LAST_EDGE_REPORTS)/lanes_from_flow
last-edge-lanes: kamakura_bds-axil_last_edge_final kamakura_bds-handshake_reset_final
	@mkdir -p $(LAST_EDGE_LANE_REPORTS)/start $(LAST_EDGE_LANE_REPORTS)/final
	$(MAKE) --no-print-directory lane-table $(call handshake_flow_vars,$(HANDSHAKE_RESULTS),$(LAST_EDGE_LANE_REPORTS)/start) \
	  TOP_SDC=$(HANDSHAKE_SDC)
	$(MAKE) --no-print-directory lane-table $(call handshake_flow_vars,$(LAST_EDGE_RESULTS),$(LAST_EDGE_LANE_REPORTS)/final) \
	  TOP_SDC=$(LAST_EDGE_SDC)
	python3 scripts/lane_compare.py $(LAST_EDGE_RESULTS)/axil_last_edge_start.def $(LAST_EDGE_RESULTS)/6_final.def \
	  $(LAST_EDGE_LANE_REPORTS)/start/lane_table.txt $(LAST_EDGE_LANE_REPORTS)/final/lane_table.txt

# flat timing with the 1.3 partition's netlist and parasitics under its four instances, and the patched
# constraints
last-edge-flat-timing: kamakura_bds-axil_last_edge_sources
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_OUT=$(CURDIR)/$(LAST_EDGE_TOP_SIGNOFF) \
	  FLAT_PORT_OUT=$(CURDIR)/$(AHEAD_PORT_SIGNOFF) FLAT_BUILD=$(CURDIR)/build/flat_timing_axil_last_edge \
	  FLAT_CONSTRAINTS_DIR=$(LAST_EDGE_SRC)/constraints

# the clear arcs on the 1.5 layout: the core reset bounds only s_axis_tready there, since the AXI4-Lite
# outputs' core term falls with the divider's reset, a timed path
last_edge_arc_vars = HANDSHAKE_ARC_NETLIST=$(LAST_EDGE_TOP_SIGNOFF)/layout/final.v \
  HANDSHAKE_ARC_SPEF=$(LAST_EDGE_TOP_SIGNOFF)/parasitics/CORNER.spef HANDSHAKE_ARC_SDC=$(LAST_EDGE_SDC) \
  HANDSHAKE_ARC_OUT=build/clear_arc_axil_last_edge HANDSHAKE_ARC_AXIL_CORE=0
last-edge-clear-arc: kamakura_bds-axil_last_edge_sources
	$(MAKE) --no-print-directory handshake-clear-arc $(last_edge_arc_vars)
last-edge-clear-arc-fault: kamakura_bds-axil_last_edge_sources
	$(MAKE) --no-print-directory handshake-clear-arc-fault $(last_edge_arc_vars)

# the ECO adds no register, so the chains are those of 1.3, whose partition they run through
last-edge-shift: kamakura_bds-axil_last_edge_final
	$(MAKE) --no-print-directory shift-top SHIFT_TOP_NETLIST=$(LAST_EDGE_RESULTS)/6_final.v $(AHEAD_SHIFT)

# the four-state check, the slot latency and the assertion faults on the patched sources
last-edge-sources-checks: kamakura_bds-axil_last_edge_sources
	$(MAKE) --no-print-directory -C $(LAST_EDGE_SRC) xcheck xcheck-fault slot-latency slot-latency-fault assertion-faults

# the 1.5 hand-off views, written and read back, and the faults of the read-back checks and of the
# timing view's steps
last-edge-handoff:
	@status=0; for check in handoff handoff-check handoff-check-fault handoff-check-sdc-fault handoff-check-compare-fault \
	  last-edge-model-fault; do \
	  $(MAKE) --no-print-directory $$check HANDOFF_VARIANT=axil_last_edge || status=1; \
	done; exit $$status
