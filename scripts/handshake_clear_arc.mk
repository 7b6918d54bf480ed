# the assertion of each raw reset through the clear arc of its synchronizer to the top's handshake
# outputs of release 1.4, which sign-off's timing does not trace, against the reset's maximum delay
# less the output delay; CORNER stands for the corner's name
.PHONY: handshake-clear-arc handshake-clear-arc-fault

HANDSHAKE_ARC_NETLIST ?= $(HANDSHAKE_TOP_SIGNOFF)/layout/final.v
HANDSHAKE_ARC_SPEF ?= $(HANDSHAKE_TOP_SIGNOFF)/parasitics/CORNER.spef
HANDSHAKE_ARC_SDC ?= $(HANDSHAKE_SDC)
HANDSHAKE_ARC_PORT_LIB_SS ?= $(AHEAD_RESULTS)/bds_port_slow.lib
HANDSHAKE_ARC_PORT_LIB_FF ?= $(AHEAD_RESULTS)/bds_port_fast.lib
HANDSHAKE_ARC_CORNERS ?= SS FF
HANDSHAKE_ARC_OUT ?= build/clear_arc_handshake_reset
HANDSHAKE_ARC_AXIL_CORE ?= 1
HANDSHAKE_ARC_INPUTS = $(HANDSHAKE_ARC_NETLIST) \
  $(foreach corner,$(HANDSHAKE_ARC_CORNERS),$(subst CORNER,$(corner),$(HANDSHAKE_ARC_SPEF)) $(HANDSHAKE_ARC_PORT_LIB_$(corner))) \
  $(HANDSHAKE_ARC_SDC) $(wildcard $(dir $(HANDSHAKE_ARC_SDC))kamakura_bds_*.sdc) scripts/handshake_clear_arc.tcl \
  $(FLAT_MENDED_LIBS)

# $(1) output folder, $(2) corners
handshake_arc_env = env HANDSHAKE_ARC_OUT=$(1) HANDSHAKE_ARC_CORNERS="$(2)" HANDSHAKE_ARC_NETLIST=$(HANDSHAKE_ARC_NETLIST) \
  HANDSHAKE_ARC_SPEF=$(HANDSHAKE_ARC_SPEF) HANDSHAKE_ARC_SDC=$(HANDSHAKE_ARC_SDC) HANDSHAKE_ARC_AXIL_CORE=$(HANDSHAKE_ARC_AXIL_CORE) \
  $(foreach corner,$(2),HANDSHAKE_ARC_LIBS_$(corner)="$(call flat_libs,$(corner)) $(HANDSHAKE_ARC_PORT_LIB_$(corner))")
# outputs that the core reset's assertion must reach: six up to release 1.4, s_axis_tready alone from 1.5
HANDSHAKE_ARC_CORE_OUTPUTS = $(if $(filter 0,$(HANDSHAKE_ARC_AXIL_CORE)),1,6)
HANDSHAKE_ARC_RUN = sta -no_init -no_splash -threads 1 -exit scripts/handshake_clear_arc.tcl

handshake-clear-arc: $(HANDSHAKE_ARC_INPUTS)
	@$(call handshake_arc_env,$(HANDSHAKE_ARC_OUT),$(HANDSHAKE_ARC_CORNERS)) $(HANDSHAKE_ARC_RUN)

# the check must fail with the clear arcs left out, where no path is found, and on a netlist whose
# stream gate is a weak NAND2 followed by sixteen hold buffers in front of the output buffer. A hold
# buffer adds only about 25 ps at SS, and the chain must outgrow any slack the stream output can have,
# so that the miss does not rest on the layout missing already
HANDSHAKE_ARC_HOLDS = 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
HANDSHAKE_ARC_WIRES = $(foreach hold,$(HANDSHAKE_ARC_HOLDS),\n\1wire handshake_reset_tready_held$(hold);)
HANDSHAKE_ARC_CHAIN = $(foreach hold,$(HANDSHAKE_ARC_HOLDS),\1HB1xp67_ASAP7_75t_R handshake_reset_tready_hold$(hold) \
  (.A(handshake_reset_tready_$(if $(filter 1,$(hold)),out,held$(word $(hold),0 $(HANDSHAKE_ARC_HOLDS)))), .Y(handshake_reset_tready_held$(hold)));\n)
HANDSHAKE_ARC_SLOW_SED = s/^( *)AND2x[0-9a-z]+_ASAP7_75t_[A-Z]+ (handshake_reset_tready )/\1NAND2xp33_ASAP7_75t_R \2/; \
  s/^( *)wire handshake_reset_tready_out;/&$(HANDSHAKE_ARC_WIRES)/; \
  s/^( *)(BUF[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ [A-Za-z0-9_]+ \(\.A\()handshake_reset_tready_out\),/$(HANDSHAKE_ARC_CHAIN)\1\2handshake_reset_tready_held$(lastword $(HANDSHAKE_ARC_HOLDS))),/
HANDSHAKE_ARC_SLOW_CELLS = NAND2xp33_ASAP7_75t_R handshake_reset_tready |HB1xp67_ASAP7_75t_R handshake_reset_tready_hold[0-9]+ \(
handshake-clear-arc-fault: SIGNOFF_FAULTS = $(HANDSHAKE_ARC_OUT)/faults
handshake-clear-arc-fault: $(HANDSHAKE_ARC_INPUTS)
	@mkdir -p $(SIGNOFF_FAULTS)
	$(call expect_miss,handshake-clear-arc-untraced,$(call handshake_arc_env,$(SIGNOFF_FAULTS)/untraced,SS) \
	  HANDSHAKE_ARC_TRACED=0 $(HANDSHAKE_ARC_RUN),^handshake clear arc: SS: core_rst_n reaches 0 of $(HANDSHAKE_ARC_CORE_OUTPUTS) outputs)
	$(call swap_cells,$(HANDSHAKE_ARC_NETLIST),$(SIGNOFF_FAULTS)/slow.v,$(HANDSHAKE_ARC_SLOW_SED),$(HANDSHAKE_ARC_SLOW_CELLS),$(words x $(HANDSHAKE_ARC_HOLDS)))
	$(call expect_miss,handshake-clear-arc-slow,$(call handshake_arc_env,$(SIGNOFF_FAULTS)/slow,SS) \
	  HANDSHAKE_ARC_NETLIST=$(SIGNOFF_FAULTS)/slow.v $(HANDSHAKE_ARC_RUN),^handshake clear arc: SS: s_axis_tready from core_rst_n misses the bound)
