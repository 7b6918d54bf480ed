# release 1.4: handshake outputs low from the assertion of each reset, an ECO on the routed top of
# releases 1.1 to 1.3 with the partition of 1.3. The frozen sources stay as they are; the 1.1, 1.2 and
# 1.3 patches and then those in eco/handshake_reset/ are applied to a copy of its own, which synthesis,
# the layout and the testbench read; the patch of the function mode's constraints holds the exception
# of the new reset paths
HANDSHAKE_PATCHES := $(AHEAD_PATCHES) $(sort $(wildcard $(CURDIR)/eco/handshake_reset/*.patch))
HANDSHAKE_SRC := $(CURDIR)/build/eco/src_handshake_reset
HANDSHAKE_SDC := $(HANDSHAKE_SRC)/constraints/kamakura_bds_func.sdc

# the patched copy of the sources
define handshake_sources_recipe
	rm -rf $(HANDSHAKE_SRC) && mkdir -p $(HANDSHAKE_SRC)
	cd $(CURDIR) && cp -r $(ECO_COPY) $(HANDSHAKE_SRC)/
	$(foreach patch,$(HANDSHAKE_PATCHES),patch -p1 -s -d $(HANDSHAKE_SRC) < $(patch) &&) true
endef
$(eval $(call stage,kamakura_bds,handshake_reset_sources,,$(HANDSHAKE_PATCHES) $(ECO_SOURCE_INPUTS),$(handshake_sources_recipe)))

handshake-sources: kamakura_bds-handshake_reset_sources
.PHONY: handshake-sources

# the patched top synthesized as the first netlist was, for the equivalence with the ECO's netlist
HANDSHAKE_SYNTH := $(FLOW_BUILD)/kamakura_bds/handshake_reset_synth
define handshake_synth_recipe
	@mkdir -p $(HANDSHAKE_SYNTH)
	cd $(CURDIR) && env SYNTH_TOP=kamakura_bds SYNTH_OUT_DIR=$(HANDSHAKE_SYNTH) SYNTH_THREADS=$(FLOW_THREADS) \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	  SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_WIRE_RC=$(PLATFORM_DIR)/setRC.tcl SYNTH_LIBRARY_DIR=$(HANDSHAKE_SRC)/rtl \
	  SYNTH_FILES="$(HANDSHAKE_SRC)/rtl/bds_pkg.sv $(HANDSHAKE_SRC)/rtl/kamakura_bds.sv $(HANDSHAKE_SRC)/rtl/bds_port.sv" \
	  SYNTH_BLACKBOXES="bds_port" SYNTH_SDC=$(FLOW_DIR)/common/flow.sdc \
	  SYNTH_DESIGN_DIR=$(CURDIR) SYNTH_SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	  FLOW_CONSTRAINTS=$(HANDSHAKE_SDC) \
	  $(SYNTH_EXE) $(CURDIR)/tools/synth.tcl > $(HANDSHAKE_SYNTH)/synth.log 2>&1 \
	  || { tail -30 $(HANDSHAKE_SYNTH)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|PROOF-001' $(HANDSHAKE_SYNTH)/synth.log
endef
$(call stamps,kamakura_bds)/handshake_reset_synth.sha $(call stamps,kamakura_bds)/handshake_reset_synth.done: \
  $(call stamps,bds_port)/abstract.done
$(eval $(call stage,kamakura_bds,handshake_reset_synth,handshake_reset_sources,$(CURDIR)/tools/synth.tcl \
  $(FLOW_DIR)/common/flow.sdc $(PORT_ABSTRACT),$(handshake_synth_recipe),$(SYNTH_SETTINGS)))

# the ECO on the routed 1.1 top before fill, which the tops of 1.2 and 1.3 keep, with the 1.3
# partition's views; then fill, reports and GDS in a variant folder of its own. The start is also
# written as DEF, which sign-off compares the final layout with
HANDSHAKE_RESULTS := $(call results,kamakura_bds,handshake_reset)
orfs_handshake = $(call orfs,kamakura_bds,handshake_reset) $(AHEAD_PORT_VIEWS) FLOW_CONSTRAINTS=$(HANDSHAKE_SDC)
ECO_SETTINGS_HANDSHAKE = ECO_MAX_WIRE_LENGTH=60
define handshake_eco_recipe
	@mkdir -p $(HANDSHAKE_RESULTS)
	$(orfs_handshake) run RUN_SCRIPT=$(FLOW_DIR)/kamakura_bds/handshake_reset_start.tcl \
	  RUN_LOG_NAME_STEM=handshake_reset_start ECO_START=$(ECO_RESULTS)/5_2_route.odb
	$(orfs_handshake) run RUN_SCRIPT=$(FLOW_DIR)/kamakura_bds/handshake_reset_eco.tcl \
	  RUN_LOG_NAME_STEM=handshake_reset_eco ECO_START=$(ECO_RESULTS)/5_2_route.odb $(ECO_SETTINGS_HANDSHAKE)
endef
$(call stamps,kamakura_bds)/handshake_reset.sha $(call stamps,kamakura_bds)/handshake_reset.done: \
  $(call stamps,kamakura_bds)/seq_state.done $(call stamps,bds_port)/prepare_ahead_abstract.done
$(eval $(call stage,kamakura_bds,handshake_reset,handshake_reset_sources,$(FLOW_DIR)/kamakura_bds/handshake_reset_eco.tcl \
  $(FLOW_DIR)/kamakura_bds/handshake_reset_start.tcl $(call stamps,kamakura_bds)/seq_state.sha \
  $(call stamps,bds_port)/prepare_ahead_abstract.sha,$(handshake_eco_recipe),$(ECO_SETTINGS_HANDSHAKE)))
$(eval $(call stage,kamakura_bds,handshake_reset_final,handshake_reset,,\
  $(orfs_handshake) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))
$(eval $(call stage,kamakura_bds,handshake_reset_gds,handshake_reset_final,,$(orfs_handshake) do-gds))

handshake-synth: kamakura_bds-handshake_reset_synth
handshake-top: kamakura_bds-handshake_reset
gds-handshake: kamakura_bds-handshake_reset_gds kamakura_bds-handshake_reset_synth gds-ahead-port
.PHONY: handshake-synth handshake-top gds-handshake

# hand-off views of the 1.4 top: abstract and a timing view a corner, one session each, and the
# constraints of both modes, the function mode's from the patched copy, with the 1.3 partition's views
$(eval $(call stage,kamakura_bds,handshake_reset_abstract,handshake_reset_gds,$(FLOW_DIR)/kamakura_bds/abstract.tcl \
  $(FLOW_DIR)/kamakura_bds/write_mode_sdc.tcl $(call constraints,kamakura_bds,shift),\
  $(foreach corner,slow typical fast,$(orfs_handshake) run RUN_SCRIPT=$(FLOW_DIR)/kamakura_bds/abstract.tcl \
    RUN_LOG_NAME_STEM=abstract_$(corner) CORNERS=$(corner) &&) \
  $(orfs_handshake) run RUN_SCRIPT=$(FLOW_DIR)/kamakura_bds/write_mode_sdc.tcl RUN_LOG_NAME_STEM=write_sdc_func \
    MODE_SDC=$(HANDSHAKE_SDC) MODE_SDC_OUT=$(HANDSHAKE_RESULTS)/kamakura_bds_func.sdc \
    MODE_SDC_MODEL_OUT=$(HANDSHAKE_RESULTS)/kamakura_bds_func_model.sdc CORNERS=slow && \
  $(orfs_handshake) run RUN_SCRIPT=$(FLOW_DIR)/kamakura_bds/write_mode_sdc.tcl RUN_LOG_NAME_STEM=write_sdc_shift \
    MODE_SDC=$(call constraints,kamakura_bds,shift) MODE_SDC_OUT=$(HANDSHAKE_RESULTS)/kamakura_bds_shift.sdc \
    MODE_SDC_MODEL_OUT=$(HANDSHAKE_RESULTS)/kamakura_bds_shift_model.sdc CORNERS=slow))

# release 1.4 hands off the 1.4 top with the 1.3 partition's views
ifeq ($(HANDOFF_VARIANT),handshake_reset)
HANDOFF_ABSTRACT = kamakura_bds-handshake_reset_abstract
HANDOFF_PORT_RESULTS = $(AHEAD_RESULTS)
endif
