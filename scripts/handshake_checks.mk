# the project's own checks on the top of release 1.4 (the handshake ECO with the 1.3 partition), its
# lanes against 1.3's, the resets' way to the handshake outputs through the clear arcs, and the patched
# sources
.PHONY: handshake-checks handshake-signoff-scripts handshake-lanes handshake-flat-timing handshake-shift
.PHONY: handshake-sources-checks

HANDSHAKE_TOP_SIGNOFF = $(SIGNOFF_DIR)/kamakura_bds_handshake_reset
HANDSHAKE_REPORTS = $(SIGNOFF_REPORTS)/handshake_reset
handshake_layout_vars = TOP_NETLIST=$(HANDSHAKE_TOP_SIGNOFF)/layout/final.v \
  TOP_SPEF_SS=$(HANDSHAKE_TOP_SIGNOFF)/parasitics/SS.spef TOP_SPEF_FF=$(HANDSHAKE_TOP_SIGNOFF)/parasitics/FF.spef \
  PORT_NETLIST=$(AHEAD_PORT_SIGNOFF)/layout/final.v PORT_SPEF_SS=$(AHEAD_PORT_SIGNOFF)/parasitics/SS.spef \
  PORT_SPEF_FF=$(AHEAD_PORT_SIGNOFF)/parasitics/FF.spef PORT_VIEWS=$(AHEAD_RESULTS) TOP_SDC=$(HANDSHAKE_SDC)

# every check runs before the target fails
HANDSHAKE_CHECKS = handshake-signoff-scripts handshake-lanes handshake-flat-timing handshake-clear-arc \
  handshake-clear-arc-fault handshake-shift handshake-sources-checks
handshake-checks:
	@status=0; for check in $(HANDSHAKE_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

handshake-signoff-scripts:
	@mkdir -p $(HANDSHAKE_REPORTS)
	@status=0; for check in lane-table clock-figures cell-mix; do \
	  $(MAKE) --no-print-directory $$check $(handshake_layout_vars) SIGNOFF_REPORTS=$(HANDSHAKE_REPORTS) || status=1; \
	done; exit $$status

# no lane cell or wire changed, and every lane within 0.5 ps of the 1.3 top at SS and FF. Both tops are
# measured alike here, from the flow's own extraction, so that the 1.3 top needs no sign-off run of its
# own; the window itself is held by the lane table of the signed-off layout above
HANDSHAKE_LANE_REPORTS = $(HANDSHAKE_REPORTS)/lanes_from_flow
handshake_flow_vars = TOP_SPEF_SS=$(1)/6_final.spef TOP_SPEF_FF=$(1)/6_final.spef TOP_NETLIST=$(1)/6_final.v \
  PORT_NETLIST=$(AHEAD_PORT_SIGNOFF)/layout/final.v PORT_SPEF_SS=$(AHEAD_PORT_SIGNOFF)/parasitics/SS.spef \
  PORT_SPEF_FF=$(AHEAD_PORT_SIGNOFF)/parasitics/FF.spef PORT_VIEWS=$(AHEAD_RESULTS) SIGNOFF_REPORTS=$(2)
handshake-lanes: kamakura_bds-handshake_reset_final kamakura_bds-prepare_ahead_top
	@mkdir -p $(HANDSHAKE_LANE_REPORTS)/start $(HANDSHAKE_LANE_REPORTS)/final
	$(MAKE) --no-print-directory lane-table $(call handshake_flow_vars,$(AHEAD_TOP_RESULTS),$(HANDSHAKE_LANE_REPORTS)/start)
	$(MAKE) --no-print-directory lane-table $(call handshake_flow_vars,$(HANDSHAKE_RESULTS),$(HANDSHAKE_LANE_REPORTS)/final) \
	  TOP_SDC=$(HANDSHAKE_SDC)
	python3 scripts/lane_compare.py $(HANDSHAKE_RESULTS)/handshake_reset_start.def $(HANDSHAKE_RESULTS)/6_final.def \
	  $(HANDSHAKE_LANE_REPORTS)/start/lane_table.txt $(HANDSHAKE_LANE_REPORTS)/final/lane_table.txt

# flat timing with the 1.3 partition's netlist and parasitics under its four instances, and the patched
# constraints
handshake-flat-timing: kamakura_bds-handshake_reset_sources
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_OUT=$(CURDIR)/$(HANDSHAKE_TOP_SIGNOFF) \
	  FLAT_PORT_OUT=$(CURDIR)/$(AHEAD_PORT_SIGNOFF) FLAT_BUILD=$(CURDIR)/build/flat_timing_handshake_reset \
	  FLAT_CONSTRAINTS_DIR=$(HANDSHAKE_SRC)/constraints

# the ECO adds no register, so the chains are those of 1.3, whose partition they run through
handshake-shift: kamakura_bds-handshake_reset_final
	$(MAKE) --no-print-directory shift-top SHIFT_TOP_NETLIST=$(HANDSHAKE_RESULTS)/6_final.v $(AHEAD_SHIFT)

# the four-state check, the slot latency and the assertion faults on the patched sources
handshake-sources-checks: kamakura_bds-handshake_reset_sources
	$(MAKE) --no-print-directory -C $(HANDSHAKE_SRC) xcheck xcheck-fault slot-latency slot-latency-fault assertion-faults
