# the project's own checks on the top of release 1.2 (the 1.1 top with the reset idle ECO partition), its
# lanes against 1.1's, and the patched sources
.PHONY: idle-checks idle-signoff-scripts idle-flat-timing idle-shift idle-shift-port idle-sources-checks idle-lanes
.PHONY: idle-clear-arc idle-clear-arc-fault

IDLE_TOP_SIGNOFF = $(SIGNOFF_DIR)/kamakura_bds_reset_idle
IDLE_PORT_SIGNOFF = $(SIGNOFF_DIR)/bds_port_reset_idle
IDLE_REPORTS = $(SIGNOFF_REPORTS)/reset_idle
idle_layout_vars = TOP_NETLIST=$(IDLE_TOP_SIGNOFF)/layout/final.v TOP_SPEF_SS=$(IDLE_TOP_SIGNOFF)/parasitics/SS.spef \
  TOP_SPEF_FF=$(IDLE_TOP_SIGNOFF)/parasitics/FF.spef PORT_NETLIST=$(IDLE_PORT_SIGNOFF)/layout/final.v \
  PORT_SPEF_SS=$(IDLE_PORT_SIGNOFF)/parasitics/SS.spef PORT_SPEF_FF=$(IDLE_PORT_SIGNOFF)/parasitics/FF.spef \
  PORT_VIEWS=$(IDLE_RESULTS) SIGNOFF_REPORTS=$(IDLE_REPORTS)

# every check runs before the target fails
IDLE_CHECKS = idle-signoff-scripts idle-lanes idle-flat-timing idle-clear-arc idle-clear-arc-fault idle-shift \
  idle-shift-port idle-sources-checks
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

# the read side's synchronized reset into the lane word and the read pointer, through the clear arc of
# its synchronizer, against the reset pins' maximum delay; CORNER stands for the corner's name
CLEAR_ARC_SIGNOFF ?= $(IDLE_PORT_SIGNOFF)
CLEAR_ARC_NETLIST ?= $(CLEAR_ARC_SIGNOFF)/layout/final.v
CLEAR_ARC_SPEF ?= $(CLEAR_ARC_SIGNOFF)/parasitics/CORNER.spef
CLEAR_ARC_SDC ?= constraints/bds_port_func.sdc
CLEAR_ARC_CORNERS ?= SS FF
CLEAR_ARC_OUT ?= build/clear_arc_reset_idle
CLEAR_ARC_INPUTS = $(CLEAR_ARC_NETLIST) $(foreach corner,$(CLEAR_ARC_CORNERS),$(subst CORNER,$(corner),$(CLEAR_ARC_SPEF))) \
  $(CLEAR_ARC_SDC) $(wildcard constraints/bds_port_*.sdc) scripts/clear_arc.tcl $(FLAT_MENDED_LIBS)

# $(1) output folder, $(2) corners
clear_arc_env = env CLEAR_ARC_OUT=$(1) CLEAR_ARC_CORNERS="$(2)" CLEAR_ARC_NETLIST=$(CLEAR_ARC_NETLIST) \
  CLEAR_ARC_SPEF=$(CLEAR_ARC_SPEF) CLEAR_ARC_SDC=$(CLEAR_ARC_SDC) \
  $(foreach corner,$(2),CLEAR_ARC_LIBS_$(corner)="$(call flat_libs,$(corner))")
CLEAR_ARC_RUN = sta -no_init -no_splash -threads 1 -exit scripts/clear_arc.tcl

idle-clear-arc: $(CLEAR_ARC_INPUTS)
	@$(call clear_arc_env,$(CLEAR_ARC_OUT),$(CLEAR_ARC_CORNERS)) $(CLEAR_ARC_RUN)

# the check must fail with the clear arcs left out, where no path is found, and on a netlist whose
# gated reset is a weak NAND2 into hold buffers, so that the lane word misses
CLEAR_ARC_SLOW_SED = s/^( *)NAND2x[0-9a-z]+_ASAP7_75t_[A-Z]+ (reset_idle_lane_reset )/\1NAND2xp33_ASAP7_75t_R \2/; \
  s/^( *)BUF[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ([A-Za-z0-9_]+ \(\.A\(reset_idle_lane_reset_out\),)/\1HB4xp67_ASAP7_75t_R \2/
CLEAR_ARC_SLOW_CELLS = NAND2xp33_ASAP7_75t_R reset_idle_lane_reset |HB4xp67_ASAP7_75t_R [A-Za-z0-9_]+ \(\.A\(reset_idle_lane_reset_out\)
idle-clear-arc-fault: SIGNOFF_FAULTS = $(CLEAR_ARC_OUT)/faults
idle-clear-arc-fault: $(CLEAR_ARC_INPUTS)
	@mkdir -p $(SIGNOFF_FAULTS)
	$(call expect_miss,clear-arc-untraced,$(call clear_arc_env,$(SIGNOFF_FAULTS)/untraced,SS) CLEAR_ARC_TRACED=0 \
	  $(CLEAR_ARC_RUN),^clear arc: SS: core_rst_n reaches 0 of [0-9]+ lane word registers)
	$(call swap_cells,$(CLEAR_ARC_NETLIST),$(SIGNOFF_FAULTS)/slow.v,$(CLEAR_ARC_SLOW_SED),$(CLEAR_ARC_SLOW_CELLS),2)
	$(call expect_miss,clear-arc-slow,$(call clear_arc_env,$(SIGNOFF_FAULTS)/slow,SS) CLEAR_ARC_NETLIST=$(SIGNOFF_FAULTS)/slow.v \
	  $(CLEAR_ARC_RUN),^clear arc: SS: u_lane\.lane_word.* from core_rst_n misses the bound)

# the chains are those of 1.0, since neither ECO adds a register; the partition's are flushed alone too
idle-shift: kamakura_bds-reset_idle_top
	$(MAKE) --no-print-directory shift-top SHIFT_TOP_NETLIST=$(IDLE_TOP_RESULTS)/6_final.v SHIFT_NETLIST=$(IDLE_RESULTS)/6_final.v
idle-shift-port: bds_port-reset_idle_final
	$(MAKE) --no-print-directory shift-bds_port SHIFT_NETLIST=$(IDLE_RESULTS)/6_final.v

# the four-state check, the slot latency and the assertion faults on the patched sources
idle-sources-checks: bds_port-reset_idle_sources
	$(MAKE) --no-print-directory -C $(IDLE_SRC) xcheck xcheck-fault slot-latency slot-latency-fault assertion-faults
