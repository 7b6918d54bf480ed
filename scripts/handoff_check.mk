# the hand-off views read back with the integrator's tools
.PHONY: handoff-check handoff-check-sdc handoff-check-model handoff-check-netlist handoff-check-compare
.PHONY: handoff-check-abstract handoff-check-layout handoff-check-fault handoff-check-sdc-fault
.PHONY: handoff-check-compare-fault

HANDOFF_CHECK_DIR ?= build/handoff_check/$(HANDOFF_VARIANT)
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
	for step in sdc model netlist compare abstract layout; do $(MAKE) --no-print-directory handoff-check-$$step || status=1; done; \
	if [ $$status = 0 ]; then echo "handoff check: every view read back and matched"; \
	else echo "handoff check: failed, see $(HANDOFF_CHECK_DIR)"; fi; \
	exit $$status

handoff-check-sdc:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@env HANDOFF_DIR=$(HANDOFF_DIR) MODES="$(HANDOFF_MODES)" tclsh scripts/handoff_sdc.tcl

handoff-check-model:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@env HANDOFF_DIR=$(HANDOFF_DIR) REPORT_DIR=$(HANDOFF_CHECK_DIR)/model $(STA_RUN) scripts/handoff_model.tcl

NETLIST_LINES = '^(read|check_setup|worst|lanes|netlist|cfg_clk_out|lane clocks)'
handoff-check-netlist:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	$(call handoff_netlist,func,slow,SS) || status=1; grep -E $(NETLIST_LINES) $(HANDOFF_CHECK_DIR)/netlist_func_slow.log; \
	$(call handoff_netlist,func,typical,TT) || status=1; grep -E $(NETLIST_LINES) $(HANDOFF_CHECK_DIR)/netlist_func_typical.log; \
	$(call handoff_netlist,func,fast,FF) || status=1; grep -E $(NETLIST_LINES) $(HANDOFF_CHECK_DIR)/netlist_func_fast.log; \
	$(call handoff_netlist,shift,slow,SS) || status=1; grep -E $(NETLIST_LINES) $(HANDOFF_CHECK_DIR)/netlist_shift_slow.log; \
	exit $$status

# stream, AXI4-Lite and slot_start on the model against the netlist with its parasitics, at every corner.
# The model may be optimistic by no more than the margin that the chip adds to those pins, as given in
# the Kamakura-BDS integration notes, section Timing model limits.
HANDOFF_MODEL_MARGIN = 0.5
handoff-check-compare:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@env HANDOFF_DIR=$(HANDOFF_DIR) REPORT_DIR=$(HANDOFF_CHECK_DIR)/compare RAM_LIBS="$(RAM_LIBS)" \
	  MODEL_MARGIN=$(HANDOFF_MODEL_MARGIN) \
	  CELL_LIBS_SS="$(call asap7_libs,SS)" CELL_LIBS_TT="$(call asap7_libs,TT)" CELL_LIBS_FF="$(call asap7_libs,FF)" \
	  $(STA_RUN) scripts/handoff_compare.tcl

handoff-check-abstract:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@$(handoff_abstract_env) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/handoff_abstract.tcl \
	  > $(HANDOFF_CHECK_DIR)/abstract.log 2>&1; status=$$?; cat $(HANDOFF_CHECK_DIR)/abstract.txt; \
	  [ $$status = 0 ] || tail -5 $(HANDOFF_CHECK_DIR)/abstract.log; exit $$status

handoff-check-layout:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@env HANDOFF_DIR=$(HANDOFF_DIR) LAYOUT_TECH=$(HANDOFF_PLATFORM)/KLayout/asap7.lyt LAYOUT_BLOCKS=bds_port \
	  LAYOUT_EMPTY_CELLS="$(MACROS)" klayout -zz -r scripts/handoff_layout.py

# a hand-off folder whose slow timing model lost one lane bit's arcs and the arc of cfg_clk_out must fail
# the check, with both arcs and the AXI4-Lite budget that the model then misses named; the other views
# are the good ones
HANDOFF_FAULT_DIR = $(HANDOFF_CHECK_DIR)/fault/handoff
HANDOFF_FAULT_PINS = \Qport1_lane2_data[5]\E|\Qcfg_clk_out\E
HANDOFF_FAULT_EDIT = $$pins = 0; s{(\n    pin\("(?:$(HANDOFF_FAULT_PINS))"\) \{.*?\n    \})}{ my $$pin = $$1; $$pins += $$pin =~ s/\n      timing\(\) (\{(?:[^{}]++|(?1))*\})//g ? 1 : 0; $$pin }sge; END { $$pins == 2 or die "arcs of $$pins pins removed, not 2\n" }
handoff-check-fault:
	@rm -rf $(HANDOFF_FAULT_DIR) && mkdir -p $(HANDOFF_FAULT_DIR)
	@for view in $(HANDOFF_DIR)/*; do ln -s $$(realpath $$view) $(HANDOFF_FAULT_DIR)/; done
	@rm $(HANDOFF_FAULT_DIR)/kamakura_bds_slow.lib
	perl -0777 -pe '$(HANDOFF_FAULT_EDIT)' $(HANDOFF_DIR)/kamakura_bds_slow.lib > $(HANDOFF_FAULT_DIR)/kamakura_bds_slow.lib
	@if $(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(HANDOFF_FAULT_DIR) \
	  HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR)/fault > $(HANDOFF_CHECK_DIR)/fault.log 2>&1; then \
	  echo "handoff-check-fault: passed on a timing model without the arcs of port1_lane2_data[5] and cfg_clk_out"; exit 1; fi
	@for finding in 'lane arc port_clk1 -> port1_lane2_data[5] missing' 'no arc from core_clk to cfg_clk_out' \
	  'SS cfg axil input: AXI4-Lite against cfg_clk_out fails its budget'; do \
	  grep -F "$$finding" $(HANDOFF_CHECK_DIR)/fault.log || { tail -20 $(HANDOFF_CHECK_DIR)/fault.log; \
	  echo "handoff-check-fault: the finding '$$finding' is not named"; exit 1; }; done
	@grep -E '^handoff check|no figure|lane checks timed|^compare: |cfg_clk_out has no latency' $(HANDOFF_CHECK_DIR)/fault.log

# a hand-off folder whose model constraints hold a Tcl variable must fail the constraints check, with the
# command named
HANDOFF_SDC_FAULT_DIR = $(HANDOFF_CHECK_DIR)/sdc_fault/handoff
HANDOFF_SDC_FAULT_FILE = kamakura_bds_func_model.sdc
handoff-check-sdc-fault:
	@rm -rf $(HANDOFF_SDC_FAULT_DIR) && mkdir -p $(HANDOFF_SDC_FAULT_DIR)
	@for view in $(HANDOFF_DIR)/*.sdc; do ln -s $$(realpath $$view) $(HANDOFF_SDC_FAULT_DIR)/; done
	@rm $(HANDOFF_SDC_FAULT_DIR)/$(HANDOFF_SDC_FAULT_FILE)
	perl -pe 's/^set_input_delay 890\.0000 (-clock .*s_axil_awvalid.*)$$/set axil_budget 890.0\nset_input_delay \$$axil_budget $$1/' \
	  $(HANDOFF_DIR)/$(HANDOFF_SDC_FAULT_FILE) > $(HANDOFF_SDC_FAULT_DIR)/$(HANDOFF_SDC_FAULT_FILE)
	@grep -q '^set axil_budget' $(HANDOFF_SDC_FAULT_DIR)/$(HANDOFF_SDC_FAULT_FILE) || { echo "handoff-check-sdc-fault: no line edited"; exit 1; }
	@if $(MAKE) --no-print-directory handoff-check-sdc HANDOFF_DIR=$(HANDOFF_SDC_FAULT_DIR) \
	  > $(HANDOFF_CHECK_DIR)/sdc_fault.log 2>&1; then \
	  echo "handoff-check-sdc-fault: passed on constraints with a Tcl variable"; exit 1; fi
	@for finding in '$(HANDOFF_SDC_FAULT_FILE) holds the command set' '$(HANDOFF_SDC_FAULT_FILE) holds a variable outside braces'; do \
	  grep -F "$$finding" $(HANDOFF_CHECK_DIR)/sdc_fault.log || { cat $(HANDOFF_CHECK_DIR)/sdc_fault.log; \
	  echo "handoff-check-sdc-fault: the finding '$$finding' is not named"; exit 1; }; done

# a slow model whose setup arcs at s_axis_tlast are 2 ps short must fail the compare, with the stream
# inputs named over the margin and no other interface
HANDOFF_COMPARE_FAULT_DIR = $(HANDOFF_CHECK_DIR)/compare_fault/handoff
HANDOFF_COMPARE_FAULT_EDIT = $$arcs = 0; s{(\n    pin\("s_axis_tlast"\) \{.*?\n    \})}{ my $$pin = $$1; \
  $$pin =~ s{(\n      timing\(\) (\{(?:[^{}]++|(?2))*\}))}{ my $$arc = $$1; if ($$arc =~ /timing_type : setup_/) { $$arcs++; \
  $$arc =~ s{values\(([^)]*)\)}{ my $$values = $$1; $$values =~ s/(-?\d+(?:\.\d+)?)/sprintf("%.2f", $$1 - 2)/ge; "values($$values)" }ge } \
  $$arc }ge; $$pin }se; END { $$arcs == 1 or die "setup arcs of s_axis_tlast edited: $$arcs, not 1\n" }
handoff-check-compare-fault:
	@test -f $(HANDOFF_DIR)/kamakura_bds_slow.lib || { echo "handoff-check-compare-fault: no slow model in $(HANDOFF_DIR)"; exit 1; }
	@rm -rf $(HANDOFF_COMPARE_FAULT_DIR) && mkdir -p $(HANDOFF_COMPARE_FAULT_DIR)
	@for view in $(HANDOFF_DIR)/*; do ln -s $$(realpath $$view) $(HANDOFF_COMPARE_FAULT_DIR)/; done
	@rm $(HANDOFF_COMPARE_FAULT_DIR)/kamakura_bds_slow.lib
	perl -0777 -pe '$(HANDOFF_COMPARE_FAULT_EDIT)' $(HANDOFF_DIR)/kamakura_bds_slow.lib > $(HANDOFF_COMPARE_FAULT_DIR)/kamakura_bds_slow.lib
	@if $(MAKE) --no-print-directory handoff-check-compare HANDOFF_DIR=$(HANDOFF_COMPARE_FAULT_DIR) \
	  HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR)/compare_fault > $(HANDOFF_CHECK_DIR)/compare_fault.log 2>&1; then \
	  echo "handoff-check-compare-fault: passed on a model 2 ps optimistic at s_axis_tlast"; exit 1; fi
	@grep -E '^SS arc stream input: the model is \+[0-9.]+ ps optimistic, over the margin of $(HANDOFF_MODEL_MARGIN) ps$$' \
	  $(HANDOFF_CHECK_DIR)/compare_fault.log || { tail -20 $(HANDOFF_CHECK_DIR)/compare_fault.log; \
	  echo "handoff-check-compare-fault: the stream inputs are not named over the margin"; exit 1; }
	@others=$$(grep -E 'over the margin|session failed|no figure|one side only|unparsed' $(HANDOFF_CHECK_DIR)/compare_fault.log \
	  | grep -v '^SS arc stream input: '); \
	  [ -z "$$others" ] || { echo "$$others"; echo "handoff-check-compare-fault: the compare failed on more than the stream inputs"; exit 1; }
	@grep -E '^SS +arc +stream +inp +[0-9]|^compare: ' $(HANDOFF_CHECK_DIR)/compare_fault.log
