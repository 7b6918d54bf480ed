# release 1.1: SEQ_STATE, an ECO on the routed top of release 1.0. The frozen sources stay as they are;
# the patches in eco/ are applied to a copy, which synthesis and the testbench read
ECO_PATCHES := $(sort $(wildcard $(CURDIR)/eco/*.patch))
ECO_SRC := $(CURDIR)/build/eco/src
ECO_COPY := Makefile design.json designs rtl tb tools scripts model constraints flow
ECO_SYNTH := $(FLOW_BUILD)/kamakura_bds/seq_state_synth
ECO_RESULTS := $(FLOW_BUILD)/kamakura_bds/results/asap7/kamakura_bds/eco
orfs_eco = $(call orfs,kamakura_bds) FLOW_VARIANT=eco

# the patched copy of the sources
ECO_SOURCE_INPUTS = $(ECO_PATCHES) $(RTL_FILES) $(sort $(wildcard $(CURDIR)/tb/*.sv $(CURDIR)/tb/models/*.sv)) \
  $(CURDIR)/design.json
define eco_sources_recipe
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cd $(CURDIR) && cp -r $(ECO_COPY) $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -p1 -s -d $(ECO_SRC) < $(patch) &&) true
endef
$(eval $(call stage,kamakura_bds,seq_state_sources,,$(ECO_SOURCE_INPUTS),$(eco_sources_recipe)))

# the patched top synthesized as the first netlist was, for the equivalence with the ECO's netlist
define eco_synth_recipe
	@mkdir -p $(ECO_SYNTH)
	cd $(CURDIR) && env SYNTH_TOP=kamakura_bds SYNTH_OUT_DIR=$(ECO_SYNTH) SYNTH_THREADS=$(FLOW_THREADS) \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	  SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_WIRE_RC=$(PLATFORM_DIR)/setRC.tcl SYNTH_LIBRARY_DIR=$(ECO_SRC)/rtl \
	  SYNTH_FILES="$(ECO_SRC)/rtl/bds_pkg.sv $(ECO_SRC)/rtl/kamakura_bds.sv $(ECO_SRC)/rtl/bds_port.sv" \
	  SYNTH_BLACKBOXES="bds_port" SYNTH_SDC=$(FLOW_DIR)/common/flow.sdc \
	  SYNTH_DESIGN_DIR=$(CURDIR) SYNTH_SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	  FLOW_CONSTRAINTS=$(call constraints,kamakura_bds,func) \
	  $(SYNTH_EXE) $(CURDIR)/tools/synth.tcl > $(ECO_SYNTH)/synth.log 2>&1 \
	  || { tail -30 $(ECO_SYNTH)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|PROOF-001' $(ECO_SYNTH)/synth.log
endef
$(call stamps,kamakura_bds)/seq_state_synth.sha $(call stamps,kamakura_bds)/seq_state_synth.done: $(call stamps,bds_port)/abstract.done
$(eval $(call stage,kamakura_bds,seq_state_synth,seq_state_sources,$(CURDIR)/tools/synth.tcl $(FLOW_DIR)/common/flow.sdc \
  $(PORT_ABSTRACT),$(eco_synth_recipe),$(SYNTH_SETTINGS)))

# the ECO on the 1.0 database before fill, then fill, reports and GDS in a variant folder of its own;
# the start is also written as DEF, which sign-off compares the final layout with
ECO_SETTINGS_SEQ_STATE = ECO_MAX_WIRE_LENGTH=60
define eco_recipe
	@mkdir -p $(ECO_RESULTS)
	cp $(call results,kamakura_bds)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(orfs_eco) run RUN_SCRIPT=$(FLOW_DIR)/kamakura_bds/seq_state_start.tcl RUN_LOG_NAME_STEM=seq_state_start \
	  ECO_START=$(call results,kamakura_bds)/5_2_route.odb
	$(orfs_eco) run RUN_SCRIPT=$(FLOW_DIR)/kamakura_bds/seq_state_eco.tcl RUN_LOG_NAME_STEM=seq_state_eco \
	  ECO_START=$(call results,kamakura_bds)/5_2_route.odb $(ECO_SETTINGS_SEQ_STATE)
endef
$(call stamps,kamakura_bds)/seq_state.sha: $(call stamps,kamakura_bds)/lane_trim.sha
$(call stamps,kamakura_bds)/seq_state.done: $(call stamps,kamakura_bds)/lane_trim.done
$(eval $(call stage,kamakura_bds,seq_state,seq_state_sources,$(FLOW_DIR)/kamakura_bds/seq_state_eco.tcl \
  $(FLOW_DIR)/kamakura_bds/seq_state_start.tcl $(call stamps,kamakura_bds)/lane_trim.sha,$(eco_recipe),$(ECO_SETTINGS_SEQ_STATE)))
$(eval $(call stage,kamakura_bds,seq_state_final,seq_state,,\
  $(orfs_eco) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))
$(eval $(call stage,kamakura_bds,seq_state_gds,seq_state_final,,$(orfs_eco) do-gds))

eco-sources: kamakura_bds-seq_state_sources
eco-synth: kamakura_bds-seq_state_synth
eco-top: kamakura_bds-seq_state
gds-eco: kamakura_bds-seq_state_gds kamakura_bds-seq_state_synth
.PHONY: eco-sources eco-synth eco-top gds-eco

# the hand-off views of release 1.1 come from the ECO layout
ifeq ($(HANDOFF_VARIANT),eco)
$(call stamps,kamakura_bds)/abstract.sha $(call stamps,kamakura_bds)/abstract.done: $(call stamps,kamakura_bds)/seq_state_gds.done
endif
