# the project's own checks on the top of release 1.2 (the 1.1 top with the reset idle ECO partition), its
# lanes against 1.1's, and the patched sources
.PHONY: idle-checks idle-signoff-scripts idle-flat-timing idle-shift idle-shift-port idle-sources-checks idle-lanes

IDLE_TOP_SIGNOFF = $(SIGNOFF_DIR)/kamakura_bds_reset_idle
IDLE_PORT_SIGNOFF = $(SIGNOFF_DIR)/bds_port_reset_idle
IDLE_REPORTS = $(SIGNOFF_REPORTS)/reset_idle
idle_layout_vars = TOP_NETLIST=$(IDLE_TOP_SIGNOFF)/layout/final.v TOP_SPEF_SS=$(IDLE_TOP_SIGNOFF)/parasitics/SS.spef \
  TOP_SPEF_FF=$(IDLE_TOP_SIGNOFF)/parasitics/FF.spef PORT_NETLIST=$(IDLE_PORT_SIGNOFF)/layout/final.v \
  PORT_SPEF_SS=$(IDLE_PORT_SIGNOFF)/parasitics/SS.spef PORT_SPEF_FF=$(IDLE_PORT_SIGNOFF)/parasitics/FF.spef \
  PORT_VIEWS=$(IDLE_RESULTS) SIGNOFF_REPORTS=$(IDLE_REPORTS)

# every check runs before the target fails
IDLE_CHECKS = idle-signoff-scripts idle-lanes idle-flat-timing idle-shift idle-shift-port idle-sources-checks
idle-checks:
	@status=0; for check in $(IDLE_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

idle-signoff-scripts:
	@mkdir -p $(IDLE_REPORTS)
	@status=0; for check in lane-table clock-figures cell-mix; do \
	  $(MAKE) --no-print-directory $$check $(idle_layout_vars) || status=1; done; exit $$status

# no lane cell or wire changed, and every lane within 0.5 ps of the 1.1 lane table at SS and FF
idle-lanes:
	python3 scripts/lane_compare.py $(ECO_RESULTS)/6_final.def $(IDLE_TOP_RESULTS)/6_final.def \
	  $(SIGNOFF_REPORTS)/seq_state/lane_table.txt $(IDLE_REPORTS)/lane_table.txt

# flat timing with the ECO partition's netlist and parasitics under its four instances
idle-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_OUT=$(CURDIR)/$(IDLE_TOP_SIGNOFF) \
	  FLAT_PORT_OUT=$(CURDIR)/$(IDLE_PORT_SIGNOFF) FLAT_BUILD=$(CURDIR)/build/flat_timing_reset_idle

# the chains are those of 1.0, since neither ECO adds a register; the partition's are flushed alone too
idle-shift: kamakura_bds-reset_idle_top
	$(MAKE) --no-print-directory shift-top SHIFT_TOP_NETLIST=$(IDLE_TOP_RESULTS)/6_final.v SHIFT_NETLIST=$(IDLE_RESULTS)/6_final.v
idle-shift-port: bds_port-reset_idle_final
	$(MAKE) --no-print-directory shift-bds_port SHIFT_NETLIST=$(IDLE_RESULTS)/6_final.v

# the four-state check, the slot latency and the assertion faults on the patched sources
idle-sources-checks: bds_port-reset_idle_sources
	$(MAKE) --no-print-directory -C $(IDLE_SRC) xcheck xcheck-fault slot-latency slot-latency-fault assertion-faults
