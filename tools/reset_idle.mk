# release 1.2: the reset idle ECO on the routed partition of release 1.0, carried into the 1.1 top.
# The frozen sources stay as they are; the 1.1 patches and then those in eco/reset_idle/ are applied to
# a copy of its own, which synthesis and the testbench read
IDLE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard $(CURDIR)/eco/reset_idle/*.patch))
IDLE_SRC := $(CURDIR)/build/eco/src_reset_idle

# the patched copy of the sources
define idle_sources_recipe
	rm -rf $(IDLE_SRC) && mkdir -p $(IDLE_SRC)
	cd $(CURDIR) && cp -r $(ECO_COPY) $(IDLE_SRC)/
	$(foreach patch,$(IDLE_PATCHES),patch -p1 -s -d $(IDLE_SRC) < $(patch) &&) true
endef
$(eval $(call stage,bds_port,reset_idle_sources,,$(IDLE_PATCHES) $(ECO_SOURCE_INPUTS),$(idle_sources_recipe)))

idle-sources: bds_port-reset_idle_sources
.PHONY: idle-sources

# the patched partition synthesized as the first netlist was, for the equivalence with the ECO's netlist
IDLE_SYNTH := $(FLOW_BUILD)/bds_port/reset_idle_synth
define idle_synth_recipe
	@mkdir -p $(IDLE_SYNTH)
	cd $(CURDIR) && env SYNTH_TOP=bds_port SYNTH_OUT_DIR=$(IDLE_SYNTH) SYNTH_THREADS=$(FLOW_THREADS) \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	  SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_WIRE_RC=$(PLATFORM_DIR)/setRC.tcl SYNTH_LIBRARY_DIR=$(IDLE_SRC)/rtl \
	  SYNTH_FILES="$(IDLE_SRC)/rtl/bds_pkg.sv $(IDLE_SRC)/rtl/bds_port.sv" \
	  SYNTH_BLACKBOXES="" SYNTH_SDC=$(FLOW_DIR)/common/flow.sdc \
	  SYNTH_DESIGN_DIR=$(CURDIR) SYNTH_SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	  FLOW_CONSTRAINTS=$(call constraints,bds_port,func) \
	  $(SYNTH_EXE) $(CURDIR)/tools/synth.tcl > $(IDLE_SYNTH)/synth.log 2>&1 \
	  || { tail -30 $(IDLE_SYNTH)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|PROOF-001' $(IDLE_SYNTH)/synth.log
endef
$(eval $(call stage,bds_port,reset_idle_synth,reset_idle_sources,$(CURDIR)/tools/synth.tcl $(FLOW_DIR)/common/flow.sdc,\
  $(idle_synth_recipe),$(SYNTH_SETTINGS)))

# the ECO on the 1.0 partition before fill, then fill, reports, GDS and the partition's views in a
# variant folder of its own; the start is also written as DEF, which sign-off compares the final layout with
IDLE_RESULTS := $(call results,bds_port,reset_idle)
orfs_idle_port = $(call orfs,bds_port,reset_idle)
define idle_eco_recipe
	@mkdir -p $(IDLE_RESULTS)
	cp $(call results,bds_port)/5_1_grt.sdc $(IDLE_RESULTS)/5_1_grt.sdc
	$(orfs_idle_port) run RUN_SCRIPT=$(FLOW_DIR)/bds_port/reset_idle_start.tcl RUN_LOG_NAME_STEM=reset_idle_start \
	  ECO_START=$(call results,bds_port)/5_2_route.odb
	$(orfs_idle_port) run RUN_SCRIPT=$(FLOW_DIR)/bds_port/reset_idle_eco.tcl RUN_LOG_NAME_STEM=reset_idle_eco \
	  ECO_START=$(call results,bds_port)/5_2_route.odb
endef
$(call stamps,bds_port)/reset_idle.sha: $(call stamps,bds_port)/detail_route.sha
$(call stamps,bds_port)/reset_idle.done: $(call stamps,bds_port)/detail_route.done
$(eval $(call stage,bds_port,reset_idle,reset_idle_sources,$(FLOW_DIR)/bds_port/reset_idle_eco.tcl \
  $(FLOW_DIR)/bds_port/reset_idle_start.tcl $(call stamps,bds_port)/detail_route.sha,$(idle_eco_recipe)))
$(eval $(call stage,bds_port,reset_idle_final,reset_idle,,\
  $(orfs_idle_port) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))
$(eval $(call stage,bds_port,reset_idle_gds,reset_idle_final,,$(orfs_idle_port) do-gds))

# the ECO partition's views, one session a corner
$(eval $(call stage,bds_port,reset_idle_abstract,reset_idle_gds,$(FLOW_DIR)/common/abstract.tcl,\
  $(orfs_idle_port) run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow CORNERS=slow && \
  $(orfs_idle_port) run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical CORNERS=typical && \
  $(orfs_idle_port) run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast CORNERS=fast))

idle-synth: bds_port-reset_idle_synth
idle-port: bds_port-reset_idle
gds-idle-port: bds_port-reset_idle_gds bds_port-reset_idle_synth
abstract-idle-port: bds_port-reset_idle_abstract
.PHONY: idle-synth idle-port gds-idle-port abstract-idle-port

# the top of release 1.2: the 1.1 top layout as it is, with the ECO partition's abstract, timing views
# and GDS, in a variant folder of its own; only the GDS merge runs again
IDLE_TOP_RESULTS := $(call results,kamakura_bds,reset_idle)
IDLE_PORT_VIEWS = PORT_LEF=$(IDLE_RESULTS)/bds_port.lef PORT_GDS=$(IDLE_RESULTS)/6_final.gds \
  PORT_SLOW_LIB=$(IDLE_RESULTS)/bds_port_slow.lib PORT_FAST_LIB=$(IDLE_RESULTS)/bds_port_fast.lib \
  PORT_TYPICAL_LIB=$(IDLE_RESULTS)/bds_port_typical.lib
orfs_idle_top = $(call orfs,kamakura_bds,reset_idle) $(IDLE_PORT_VIEWS)
IDLE_TOP_FILES = 6_final.def 6_final.odb 6_final.v 6_final.spef 6_final.sdc 6_1_fill.odb 6_1_fill.sdc
define idle_top_recipe
	@mkdir -p $(IDLE_TOP_RESULTS) $(FLOW_BUILD)/kamakura_bds/logs/asap7/kamakura_bds/reset_idle
	$(foreach file,$(IDLE_TOP_FILES),cp $(ECO_RESULTS)/$(file) $(IDLE_TOP_RESULTS)/$(file) &&) true
	$(orfs_idle_top) do-gds
endef
$(call stamps,kamakura_bds)/reset_idle_top.sha $(call stamps,kamakura_bds)/reset_idle_top.done: \
  $(call stamps,kamakura_bds)/seq_state_gds.done $(call stamps,bds_port)/reset_idle_abstract.done
$(eval $(call stage,kamakura_bds,reset_idle_top,,$(call stamps,kamakura_bds)/seq_state_gds.sha \
  $(call stamps,bds_port)/reset_idle_abstract.sha,$(idle_top_recipe),$(IDLE_TOP_FILES)))

gds-idle: kamakura_bds-reset_idle_top gds-idle-port
.PHONY: gds-idle

# hand-off views of the 1.2 top: abstract and a timing view a corner, one session each, and the
# constraints of both modes, with the ECO partition's views loaded
$(eval $(call stage,kamakura_bds,reset_idle_abstract,reset_idle_top,$(FLOW_DIR)/kamakura_bds/abstract.tcl \
  $(FLOW_DIR)/kamakura_bds/write_mode_sdc.tcl $(call constraints,kamakura_bds,shift),\
  $(foreach corner,slow typical fast,$(orfs_idle_top) run RUN_SCRIPT=$(FLOW_DIR)/kamakura_bds/abstract.tcl \
    RUN_LOG_NAME_STEM=abstract_$(corner) CORNERS=$(corner) &&) \
  $(foreach mode,func shift,$(orfs_idle_top) run RUN_SCRIPT=$(FLOW_DIR)/kamakura_bds/write_mode_sdc.tcl \
    RUN_LOG_NAME_STEM=write_sdc_$(mode) MODE_SDC=$(call constraints,kamakura_bds,$(mode)) \
    MODE_SDC_OUT=$(IDLE_TOP_RESULTS)/kamakura_bds_$(mode).sdc \
    MODE_SDC_MODEL_OUT=$(IDLE_TOP_RESULTS)/kamakura_bds_$(mode)_model.sdc CORNERS=slow &&) true))

# release 1.2 hands off the 1.2 top with the ECO partition's views
ifeq ($(HANDOFF_VARIANT),reset_idle)
HANDOFF_ABSTRACT = kamakura_bds-reset_idle_abstract
HANDOFF_PORT_RESULTS = $(IDLE_RESULTS)
endif
