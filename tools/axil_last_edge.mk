# release 1.5: the AXI4-Lite handshake outputs kept up to the divider's last cfg_clk edge after a core
# reset asserts, an ECO on the routed top of release 1.4 with the partition of 1.3. The frozen sources
# stay as they are; the patches of 1.1 to 1.4 and then those in eco/axil_last_edge/ are applied to a
# copy of its own, which synthesis, the layout and the testbench read
LAST_EDGE_PATCHES := $(HANDSHAKE_PATCHES) $(sort $(wildcard $(CURDIR)/eco/axil_last_edge/*.patch))
LAST_EDGE_SRC := $(CURDIR)/build/eco/src_axil_last_edge
LAST_EDGE_SDC := $(LAST_EDGE_SRC)/constraints/kamakura_bds_func.sdc

# the patched copy of the sources
define last_edge_sources_recipe
	rm -rf $(LAST_EDGE_SRC) && mkdir -p $(LAST_EDGE_SRC)
	cd $(CURDIR) && cp -r $(ECO_COPY) $(LAST_EDGE_SRC)/
	$(foreach patch,$(LAST_EDGE_PATCHES),patch -p1 -s -d $(LAST_EDGE_SRC) < $(patch) &&) true
endef
$(eval $(call stage,kamakura_bds,axil_last_edge_sources,,$(LAST_EDGE_PATCHES) $(ECO_SOURCE_INPUTS),$(last_edge_sources_recipe)))

last-edge-sources: kamakura_bds-axil_last_edge_sources
.PHONY: last-edge-sources

# the patched top synthesized as the first netlist was, for the equivalence with the ECO's netlist
LAST_EDGE_SYNTH := $(FLOW_BUILD)/kamakura_bds/axil_last_edge_synth
define last_edge_synth_recipe
	@mkdir -p $(LAST_EDGE_SYNTH)
	cd $(CURDIR) && env SYNTH_TOP=kamakura_bds SYNTH_OUT_DIR=$(LAST_EDGE_SYNTH) SYNTH_THREADS=$(FLOW_THREADS) \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	  SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_WIRE_RC=$(PLATFORM_DIR)/setRC.tcl SYNTH_LIBRARY_DIR=$(LAST_EDGE_SRC)/rtl \
	  SYNTH_FILES="$(LAST_EDGE_SRC)/rtl/bds_pkg.sv $(LAST_EDGE_SRC)/rtl/kamakura_bds.sv $(LAST_EDGE_SRC)/rtl/bds_port.sv" \
	  SYNTH_BLACKBOXES="bds_port" SYNTH_SDC=$(FLOW_DIR)/common/flow.sdc \
	  SYNTH_DESIGN_DIR=$(CURDIR) SYNTH_SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	  FLOW_CONSTRAINTS=$(LAST_EDGE_SDC) \
	  $(SYNTH_EXE) $(CURDIR)/tools/synth.tcl > $(LAST_EDGE_SYNTH)/synth.log 2>&1 \
	  || { tail -30 $(LAST_EDGE_SYNTH)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|PROOF-001' $(LAST_EDGE_SYNTH)/synth.log
endef
$(call stamps,kamakura_bds)/axil_last_edge_synth.sha $(call stamps,kamakura_bds)/axil_last_edge_synth.done: \
  $(call stamps,bds_port)/abstract.done
$(eval $(call stage,kamakura_bds,axil_last_edge_synth,axil_last_edge_sources,$(CURDIR)/tools/synth.tcl \
  $(FLOW_DIR)/common/flow.sdc $(PORT_ABSTRACT),$(last_edge_synth_recipe),$(SYNTH_SETTINGS)))

# the ECO on the routed 1.4 top before fill, with the 1.3 partition's views; then fill, reports and GDS
# in a variant folder of its own. The start is also written as DEF, which sign-off compares the final
# layout with
LAST_EDGE_RESULTS := $(call results,kamakura_bds,axil_last_edge)
orfs_last_edge = $(call orfs,kamakura_bds,axil_last_edge) $(AHEAD_PORT_VIEWS) FLOW_CONSTRAINTS=$(LAST_EDGE_SDC)
ECO_SETTINGS_LAST_EDGE = ECO_MAX_WIRE_LENGTH=60
define last_edge_eco_recipe
	@mkdir -p $(LAST_EDGE_RESULTS)
	$(orfs_last_edge) run RUN_SCRIPT=$(FLOW_DIR)/kamakura_bds/axil_last_edge_start.tcl \
	  RUN_LOG_NAME_STEM=axil_last_edge_start ECO_START=$(HANDSHAKE_RESULTS)/5_2_route.odb
	$(orfs_last_edge) run RUN_SCRIPT=$(FLOW_DIR)/kamakura_bds/axil_last_edge_eco.tcl \
	  RUN_LOG_NAME_STEM=axil_last_edge_eco ECO_START=$(HANDSHAKE_RESULTS)/5_2_route.odb $(ECO_SETTINGS_LAST_EDGE)
endef
$(call stamps,kamakura_bds)/axil_last_edge.sha $(call stamps,kamakura_bds)/axil_last_edge.done: \
  $(call stamps,kamakura_bds)/handshake_reset.done
$(eval $(call stage,kamakura_bds,axil_last_edge,axil_last_edge_sources,$(FLOW_DIR)/kamakura_bds/axil_last_edge_eco.tcl \
  $(FLOW_DIR)/kamakura_bds/axil_last_edge_start.tcl $(call stamps,kamakura_bds)/handshake_reset.sha,\
  $(last_edge_eco_recipe),$(ECO_SETTINGS_LAST_EDGE)))
$(eval $(call stage,kamakura_bds,axil_last_edge_final,axil_last_edge,,\
  $(orfs_last_edge) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))
$(eval $(call stage,kamakura_bds,axil_last_edge_gds,axil_last_edge_final,,$(orfs_last_edge) do-gds))

last-edge-synth: kamakura_bds-axil_last_edge_synth
last-edge-top: kamakura_bds-axil_last_edge
gds-last-edge: kamakura_bds-axil_last_edge_gds kamakura_bds-axil_last_edge_synth gds-ahead-port
.PHONY: last-edge-synth last-edge-top gds-last-edge

# hand-off views of the 1.5 top: abstract and a timing view a corner, one session each, the timing
# view with the core reset term cut where it joins the cfg_clk paths, and the constraints of both modes,
# the function mode's from the patched copy, with the 1.3 partition's views
LAST_EDGE_MODEL_STEPS = $(FLOW_DIR)/kamakura_bds/axil_last_edge_model.tcl
$(eval $(call stage,kamakura_bds,axil_last_edge_abstract,axil_last_edge_gds,$(FLOW_DIR)/kamakura_bds/abstract.tcl \
  $(LAST_EDGE_MODEL_STEPS) $(FLOW_DIR)/kamakura_bds/write_mode_sdc.tcl $(call constraints,kamakura_bds,shift),\
  $(foreach corner,slow typical fast,$(orfs_last_edge) run RUN_SCRIPT=$(FLOW_DIR)/kamakura_bds/abstract.tcl \
    RUN_LOG_NAME_STEM=abstract_$(corner) CORNERS=$(corner) MODEL_STEPS=$(LAST_EDGE_MODEL_STEPS) &&) \
  $(orfs_last_edge) run RUN_SCRIPT=$(FLOW_DIR)/kamakura_bds/write_mode_sdc.tcl RUN_LOG_NAME_STEM=write_sdc_func \
    MODE_SDC=$(LAST_EDGE_SDC) MODE_SDC_OUT=$(LAST_EDGE_RESULTS)/kamakura_bds_func.sdc \
    MODE_SDC_MODEL_OUT=$(LAST_EDGE_RESULTS)/kamakura_bds_func_model.sdc CORNERS=slow && \
  $(orfs_last_edge) run RUN_SCRIPT=$(FLOW_DIR)/kamakura_bds/write_mode_sdc.tcl RUN_LOG_NAME_STEM=write_sdc_shift \
    MODE_SDC=$(call constraints,kamakura_bds,shift) MODE_SDC_OUT=$(LAST_EDGE_RESULTS)/kamakura_bds_shift.sdc \
    MODE_SDC_MODEL_OUT=$(LAST_EDGE_RESULTS)/kamakura_bds_shift_model.sdc CORNERS=slow))

# release 1.5 hands off the 1.5 top with the 1.3 partition's views
ifeq ($(HANDOFF_VARIANT),axil_last_edge)
HANDOFF_ABSTRACT = kamakura_bds-axil_last_edge_abstract
HANDOFF_PORT_RESULTS = $(AHEAD_RESULTS)
endif

# the timing view's steps must stop on a layout whose core reset term outlasts the cfg_clk paths at the
# handshake outputs, before any view is written
LAST_EDGE_MODEL_FAULT_LOG = build/handoff_check/axil_last_edge/model_fault.log
last-edge-model-fault: kamakura_bds-axil_last_edge_gds
	@mkdir -p $(dir $(LAST_EDGE_MODEL_FAULT_LOG))
	@if $(orfs_last_edge) run RUN_SCRIPT=$(FLOW_DIR)/kamakura_bds/abstract.tcl RUN_LOG_NAME_STEM=model_fault \
	  CORNERS=slow MODEL_STEPS=$(CURDIR)/scripts/model_span_fault.tcl MODEL_FAULT_STEPS=$(LAST_EDGE_MODEL_STEPS) \
	  > $(LAST_EDGE_MODEL_FAULT_LOG) 2>&1; then \
	  echo "last-edge-model-fault: the timing view's steps passed with the core reset term 200 ps slow"; exit 1; fi
	@grep -E 'FLW-0906.*at s_axil_arready the cfg_clk arrivals .* do not span the core_clk' $(LAST_EDGE_MODEL_FAULT_LOG) \
	  || { tail -5 $(LAST_EDGE_MODEL_FAULT_LOG); echo "last-edge-model-fault: the span miss is not named"; exit 1; }
.PHONY: last-edge-model-fault
