# the project's own checks on the SEQ_STATE ECO layout of release 1.1, and its lanes against 1.0's
.PHONY: eco-checks eco-signoff-scripts eco-flat-timing eco-shift eco-sources-checks eco-lanes eco-lanes-fault

ECO_SIGNOFF = $(SIGNOFF_DIR)/kamakura_bds_seq_state
ECO_REPORTS = $(SIGNOFF_REPORTS)/seq_state
ECO_LAYOUT = $(FLOW_BUILD)/kamakura_bds/results/asap7/kamakura_bds/eco
eco_layout_vars = TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v TOP_SPEF_SS=$(ECO_SIGNOFF)/parasitics/SS.spef \
  TOP_SPEF_FF=$(ECO_SIGNOFF)/parasitics/FF.spef SIGNOFF_REPORTS=$(ECO_REPORTS)

# every check runs before the target fails
ECO_CHECKS = eco-signoff-scripts eco-lanes eco-lanes-fault eco-flat-timing eco-shift eco-sources-checks
eco-checks:
	@status=0; for check in $(ECO_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

eco-signoff-scripts:
	@mkdir -p $(ECO_REPORTS)
	@status=0; for check in lane-table clock-figures cell-mix; do \
	  $(MAKE) --no-print-directory $$check $(eco_layout_vars) || status=1; done; exit $$status

eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_OUT=$(CURDIR)/$(ECO_SIGNOFF) FLAT_BUILD=$(CURDIR)/build/flat_timing_seq_state

# the chains are those of 1.0, since the ECO adds no register
eco-shift: kamakura_bds-seq_state_final
	$(MAKE) --no-print-directory shift-top SHIFT_TOP_NETLIST=$(ECO_LAYOUT)/6_final.v

# the four-state check, the slot latency and the assertion faults on the patched sources
eco-sources-checks: kamakura_bds-seq_state_sources
	$(MAKE) --no-print-directory -C $(ECO_SRC) xcheck xcheck-fault slot-latency slot-latency-fault assertion-faults

# no lane cell or wire changed, and every lane within 0.5 ps of the 1.0 lane table at SS and FF
eco-lanes:
	python3 scripts/lane_compare.py $(ECO_LAYOUT)/seq_state_start.def $(ECO_LAYOUT)/6_final.def \
	  $(SIGNOFF_REPORTS)/lane_table.txt $(ECO_REPORTS)/lane_table.txt

# a copy with one lane register moved by a site and a lane's table entry 0.6 ps later must fail
ECO_LANE_FAULTS = $(ECO_REPORTS)/faults
eco-lanes-fault:
	@mkdir -p $(ECO_LANE_FAULTS)
	perl -pe '$$moved ||= s/^(\s*- u_lane_out0\.\S+ \S+ .*(?:PLACED|FIXED) \( )(\d+)/$$1 . ($$2 + 54)/e; END { $$moved or die "no lane cell moved\n" }' \
	  $(ECO_LAYOUT)/6_final.def > $(ECO_LANE_FAULTS)/6_final.def
	perl -pe '$$late ||= s/^(SS\s+1\s+2\s+-?\d+\.\d\s+)(-?\d+\.\d)/$$1 . sprintf("%.1f", $$2 + 0.6)/e; END { $$late or die "no lane entry changed\n" }' \
	  $(ECO_REPORTS)/lane_table.txt > $(ECO_LANE_FAULTS)/lane_table.txt
	@if python3 scripts/lane_compare.py $(ECO_LAYOUT)/seq_state_start.def $(ECO_LANE_FAULTS)/6_final.def \
	  $(SIGNOFF_REPORTS)/lane_table.txt $(ECO_LANE_FAULTS)/lane_table.txt > $(ECO_LANE_FAULTS)/lanes.log 2>&1; then \
	  echo "eco-lanes-fault: passed on a moved lane cell and a later lane"; exit 1; fi
	@grep -E '^lane cell u_lane_out0\..* became' $(ECO_LANE_FAULTS)/lanes.log && grep -E '^lane table SS port 1 lane 2 max: .* miss' $(ECO_LANE_FAULTS)/lanes.log \
	  || { cat $(ECO_LANE_FAULTS)/lanes.log; echo "eco-lanes-fault: a miss is not named"; exit 1; }
