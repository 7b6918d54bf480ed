# the hand-off views read back with the integrator's tools
.PHONY: handoff-check handoff-check-sdc handoff-check-model handoff-check-netlist handoff-check-abstract
.PHONY: handoff-check-layout handoff-check-fault

HANDOFF_CHECK_DIR ?= build/handoff_check
HANDOFF_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_TECH_LEF ?= $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef
HANDOFF_CELL_LEFS ?= $(foreach vt,R L SL,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_MODES = func shift

# pin sides, slot pitch and supply layer as specified, with the pin placer's M5 on the north and south
# edges and M4 on the others. The test top's margin is a whole number of every layer's track period.
handoff_abstract_env = env HANDOFF_DIR=$(HANDOFF_DIR) REPORT=$(HANDOFF_CHECK_DIR)/abstract.txt \
  TECH_LEF=$(HANDOFF_TECH_LEF) CELL_LEFS="$(HANDOFF_CELL_LEFS)" MAKE_TRACKS=$(HANDOFF_PLATFORM)/openRoad/make_tracks.tcl \
  CORE_CLK_OFFSET=2.0 LANE_SLOT_PITCH=0.864 SUPPLY_LAYER=M7 BLOCKED_LAYERS="M1 M2 M3 M4 M5 M6 M7" \
  FREE_LAYERS="M8 M9 Pad" TEST_MARGIN=17.28 PIN_ACCESS_LAYERS=M2-M7

# one netlist session: $(1) mode, $(2) corner of the views, $(3) the kit's name of the corner
handoff_netlist = env HANDOFF_DIR=$(HANDOFF_DIR) NETLIST_MODE=$(1) NETLIST_CORNER=$(2) \
  CELL_LIBS="$(call asap7_libs,$(3))" RAM_LIBS="$(RAM_LIBS)" \
  sta -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/handoff_netlist.tcl \
  > $(HANDOFF_CHECK_DIR)/netlist_$(1)_$(2).log 2>&1

# every step runs, and the target fails if any of them failed
handoff-check:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	for step in sdc model netlist abstract layout; do $(MAKE) --no-print-directory handoff-check-$$step || status=1; done; \
	if [ $$status = 0 ]; then echo "handoff check: every view read back and matched"; \
	else echo "handoff check: failed, see $(HANDOFF_CHECK_DIR)"; fi; \
	exit $$status

handoff-check-sdc:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@env HANDOFF_DIR=$(HANDOFF_DIR) MODES="$(HANDOFF_MODES)" tclsh scripts/handoff_sdc.tcl

handoff-check-model:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@env HANDOFF_DIR=$(HANDOFF_DIR) REPORT_DIR=$(HANDOFF_CHECK_DIR)/model $(STA_RUN) scripts/handoff_model.tcl

handoff-check-netlist:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	$(call handoff_netlist,func,slow,SS) || status=1; grep -E '^(read|check_setup|worst|lanes|netlist|cfg_clk_out|lane clocks)' $(HANDOFF_CHECK_DIR)/netlist_func_slow.log; \
	$(call handoff_netlist,func,fast,FF) || status=1; grep -E '^(read|check_setup|worst|lanes|netlist|cfg_clk_out|lane clocks)' $(HANDOFF_CHECK_DIR)/netlist_func_fast.log; \
	$(call handoff_netlist,shift,slow,SS) || status=1; grep -E '^(read|check_setup|worst|lanes|netlist|cfg_clk_out|lane clocks)' $(HANDOFF_CHECK_DIR)/netlist_shift_slow.log; \
	exit $$status

handoff-check-abstract:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@$(handoff_abstract_env) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/handoff_abstract.tcl \
	  > $(HANDOFF_CHECK_DIR)/abstract.log 2>&1; status=$$?; cat $(HANDOFF_CHECK_DIR)/abstract.txt; \
	  [ $$status = 0 ] || tail -5 $(HANDOFF_CHECK_DIR)/abstract.log; exit $$status

handoff-check-layout:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@env HANDOFF_DIR=$(HANDOFF_DIR) LAYOUT_TECH=$(HANDOFF_PLATFORM)/KLayout/asap7.lyt LAYOUT_BLOCKS=bds_port \
	  LAYOUT_EMPTY_CELLS="$(MACROS)" klayout -zz -r scripts/handoff_layout.py

# a hand-off folder whose slow timing model lost one lane bit's arcs must fail the check, with the
# arc named; the other views are the good ones
HANDOFF_FAULT_DIR = $(HANDOFF_CHECK_DIR)/fault/handoff
HANDOFF_FAULT_PIN = port1_lane2_data[5]
HANDOFF_FAULT_EDIT = $$count = 0; s{(\n    pin\("\Q$(HANDOFF_FAULT_PIN)\E"\) \{.*?\n    \})}{ my $$pin = $$1; $$count += $$pin =~ s/\n      timing\(\) (\{(?:[^{}]++|(?1))*\})//g; $$pin }se; END { $$count or die "no arc removed\n" }
handoff-check-fault:
	@rm -rf $(HANDOFF_FAULT_DIR) && mkdir -p $(HANDOFF_FAULT_DIR)
	@for view in $(HANDOFF_DIR)/*; do ln -s $$(realpath $$view) $(HANDOFF_FAULT_DIR)/; done
	@rm $(HANDOFF_FAULT_DIR)/kamakura_bds_slow.lib
	perl -0777 -pe '$(HANDOFF_FAULT_EDIT)' $(HANDOFF_DIR)/kamakura_bds_slow.lib > $(HANDOFF_FAULT_DIR)/kamakura_bds_slow.lib
	@if $(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(HANDOFF_FAULT_DIR) \
	  HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR)/fault > $(HANDOFF_CHECK_DIR)/fault.log 2>&1; then \
	  echo "handoff-check-fault: passed on a timing model without the arcs of $(HANDOFF_FAULT_PIN)"; exit 1; fi
	@grep -F 'lane arc port_clk1 -> $(HANDOFF_FAULT_PIN) missing' $(HANDOFF_CHECK_DIR)/fault.log \
	  || { tail -20 $(HANDOFF_CHECK_DIR)/fault.log; echo "handoff-check-fault: the missing arc is not named"; exit 1; }
	@grep -E '^handoff check|no figure|lane checks timed' $(HANDOFF_CHECK_DIR)/fault.log
