# release 1.3: the drain's packet preparation as a pipeline, in a partition laid out anew from the
# patched RTL, in the outline and with the pins of the released partition, carried into the 1.2 top.
# The frozen sources stay as they are; the 1.1 and 1.2 patches and then those in eco/prepare_ahead/
# are applied to a copy of its own, which synthesis and the testbench read
AHEAD_PATCHES := $(IDLE_PATCHES) $(sort $(wildcard $(CURDIR)/eco/prepare_ahead/*.patch))
AHEAD_SRC := $(CURDIR)/build/eco/src_prepare_ahead

# the patched copy of the sources
define ahead_sources_recipe
	rm -rf $(AHEAD_SRC) && mkdir -p $(AHEAD_SRC)
	cd $(CURDIR) && cp -r $(ECO_COPY) $(AHEAD_SRC)/
	$(foreach patch,$(AHEAD_PATCHES),patch -p1 -s -d $(AHEAD_SRC) < $(patch) &&) true
endef
$(eval $(call stage,bds_port,prepare_ahead_sources,,$(AHEAD_PATCHES) $(ECO_SOURCE_INPUTS),$(ahead_sources_recipe)))

ahead-sources: bds_port-prepare_ahead_sources
.PHONY: ahead-sources

# the patched partition synthesized as the first netlist was, then the flow's database of it
AHEAD_SYNTH := $(FLOW_BUILD)/bds_port/prepare_ahead_synth
AHEAD_RESULTS := $(call results,bds_port,prepare_ahead)
AHEAD_RELEASED_PINS := $(call results,bds_port)/3_2_place_iop.tcl
orfs_ahead_port = $(call orfs,bds_port,prepare_ahead) SYNTH_NETLIST_FILES=$(AHEAD_SYNTH)/bds_port.v \
  PRE_FLOORPLAN_TCL=$(FLOW_DIR)/bds_port/prepare_ahead_floorplan.tcl \
  PRE_IO_PLACEMENT_TCL=$(FLOW_DIR)/bds_port/prepare_ahead_pins.tcl RELEASED_PIN_PLACEMENT=$(AHEAD_RELEASED_PINS)
define ahead_synth_recipe
	@mkdir -p $(AHEAD_SYNTH) $(AHEAD_RESULTS)
	cd $(CURDIR) && env SYNTH_TOP=bds_port SYNTH_OUT_DIR=$(AHEAD_SYNTH) SYNTH_THREADS=$(FLOW_THREADS) \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	  SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_WIRE_RC=$(PLATFORM_DIR)/setRC.tcl SYNTH_LIBRARY_DIR=$(AHEAD_SRC)/rtl \
	  SYNTH_FILES="$(AHEAD_SRC)/rtl/bds_pkg.sv $(AHEAD_SRC)/rtl/bds_port.sv" \
	  SYNTH_BLACKBOXES="" SYNTH_SDC=$(FLOW_DIR)/common/flow.sdc \
	  SYNTH_DESIGN_DIR=$(CURDIR) SYNTH_SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	  FLOW_CONSTRAINTS=$(call constraints,bds_port,func) \
	  $(SYNTH_EXE) $(CURDIR)/tools/synth.tcl > $(AHEAD_SYNTH)/synth.log 2>&1 \
	  || { tail -30 $(AHEAD_SYNTH)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|PROOF-001' $(AHEAD_SYNTH)/synth.log
	cp $(AHEAD_SYNTH)/bds_port.v $(AHEAD_RESULTS)/1_2_yosys.v
	cp $(FLOW_DIR)/common/flow.sdc $(AHEAD_RESULTS)/1_2_yosys.sdc
	$(orfs_ahead_port) do-1_synth
endef
$(eval $(call stage,bds_port,prepare_ahead_synth,prepare_ahead_sources,$(CURDIR)/tools/synth.tcl $(FLOW_DIR)/common/flow.sdc \
  $(call constraints,bds_port,func),$(ahead_synth_recipe),$(SYNTH_SETTINGS)))

# floorplan to GDS as the released partition was built, in a variant folder of its own; the pins are
# placed as the released partition's pin placement wrote them
$(call stamps,bds_port)/prepare_ahead_global_place.sha: $(call stamps,bds_port)/global_place.sha
$(call stamps,bds_port)/prepare_ahead_global_place.done: $(call stamps,bds_port)/global_place.done
$(eval $(call stage,bds_port,prepare_ahead_floorplan,prepare_ahead_synth,$(FLOW_DIR)/bds_port/config.mk \
  $(FLOW_DIR)/bds_port/prepare_ahead_floorplan.tcl $(SCAN_SWAP),$(orfs_ahead_port) do-2_1_floorplan))
$(eval $(call stage,bds_port,prepare_ahead_macro_place,prepare_ahead_floorplan,,$(orfs_ahead_port) do-2_2_floorplan_macro))
$(eval $(call stage,bds_port,prepare_ahead_tapcell,prepare_ahead_macro_place,,$(orfs_ahead_port) do-2_3_floorplan_tapcell))
$(eval $(call stage,bds_port,prepare_ahead_pdn,prepare_ahead_tapcell,$(FLOW_DIR)/bds_port/pdn.tcl,\
  $(orfs_ahead_port) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage,bds_port,prepare_ahead_global_place,prepare_ahead_pdn,$(FLOW_DIR)/bds_port/place.mk \
  $(FLOW_DIR)/bds_port/pins.tcl $(FLOW_DIR)/bds_port/prepare_ahead_pins.tcl $(FLOW_DIR)/common/lane_slots.tcl \
  $(PLACE_HOOKS) $(SCAN_STITCH) $(call stamps,bds_port)/global_place.sha,\
  $(orfs_ahead_port) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,seed $(PLACE_SEED)))
$(eval $(call stage,bds_port,prepare_ahead_resize,prepare_ahead_global_place,$(FLOW_DIR)/common/repair.tcl,\
  $(orfs_ahead_port) do-3_4_place_resized))
$(eval $(call stage,bds_port,prepare_ahead_detail_place,prepare_ahead_resize,,\
  $(orfs_ahead_port) do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call stage,bds_port,prepare_ahead_cts,prepare_ahead_detail_place,$(FLOW_DIR)/bds_port/route.mk $(ROUTE_HOOKS),\
  $(orfs_ahead_port) do-4_1_cts do-4_cts))
$(eval $(call stage,bds_port,prepare_ahead_global_route,prepare_ahead_cts,,$(orfs_ahead_port) do-5_1_grt))
$(eval $(call stage,bds_port,prepare_ahead_detail_route,prepare_ahead_global_route,,$(orfs_ahead_port) do-5_2_route))
$(eval $(call stage,bds_port,prepare_ahead_final,prepare_ahead_detail_route,,\
  $(orfs_ahead_port) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))
$(eval $(call stage,bds_port,prepare_ahead_gds,prepare_ahead_final,,$(orfs_ahead_port) do-gds))

# the new partition's views, one session a corner
$(eval $(call stage,bds_port,prepare_ahead_abstract,prepare_ahead_gds,$(FLOW_DIR)/common/abstract.tcl,\
  $(orfs_ahead_port) run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow CORNERS=slow && \
  $(orfs_ahead_port) run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical CORNERS=typical && \
  $(orfs_ahead_port) run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast CORNERS=fast))

ahead-synth: bds_port-prepare_ahead_synth
ahead-place: bds_port-prepare_ahead_detail_place
gds-ahead-port: bds_port-prepare_ahead_gds bds_port-prepare_ahead_synth
abstract-ahead-port: bds_port-prepare_ahead_abstract
.PHONY: ahead-synth ahead-place gds-ahead-port abstract-ahead-port

# the top of release 1.3: the 1.2 top layout as it is, with the new partition's abstract, timing views
# and GDS, in a variant folder of its own; only the GDS merge runs again
AHEAD_TOP_RESULTS := $(call results,kamakura_bds,prepare_ahead)
AHEAD_PORT_VIEWS = PORT_LEF=$(AHEAD_RESULTS)/bds_port.lef PORT_GDS=$(AHEAD_RESULTS)/6_final.gds \
  PORT_SLOW_LIB=$(AHEAD_RESULTS)/bds_port_slow.lib PORT_FAST_LIB=$(AHEAD_RESULTS)/bds_port_fast.lib \
  PORT_TYPICAL_LIB=$(AHEAD_RESULTS)/bds_port_typical.lib
orfs_ahead_top = $(call orfs,kamakura_bds,prepare_ahead) $(AHEAD_PORT_VIEWS)
define ahead_top_recipe
	@mkdir -p $(AHEAD_TOP_RESULTS) $(FLOW_BUILD)/kamakura_bds/logs/asap7/kamakura_bds/prepare_ahead
	$(foreach file,$(IDLE_TOP_FILES),cp $(IDLE_TOP_RESULTS)/$(file) $(AHEAD_TOP_RESULTS)/$(file) &&) true
	$(orfs_ahead_top) do-gds
endef
$(call stamps,kamakura_bds)/prepare_ahead_top.sha $(call stamps,kamakura_bds)/prepare_ahead_top.done: \
  $(call stamps,kamakura_bds)/reset_idle_top.done $(call stamps,bds_port)/prepare_ahead_abstract.done
$(eval $(call stage,kamakura_bds,prepare_ahead_top,,$(call stamps,kamakura_bds)/reset_idle_top.sha \
  $(call stamps,bds_port)/prepare_ahead_abstract.sha,$(ahead_top_recipe),$(IDLE_TOP_FILES)))

gds-ahead: kamakura_bds-prepare_ahead_top gds-ahead-port
.PHONY: gds-ahead

# hand-off views of the 1.3 top: abstract and a timing view a corner, one session each, and the
# constraints of both modes, with the new partition's views loaded
$(eval $(call stage,kamakura_bds,prepare_ahead_abstract,prepare_ahead_top,$(FLOW_DIR)/kamakura_bds/abstract.tcl \
  $(FLOW_DIR)/kamakura_bds/write_mode_sdc.tcl $(call constraints,kamakura_bds,shift),\
  $(foreach corner,slow typical fast,$(orfs_ahead_top) run RUN_SCRIPT=$(FLOW_DIR)/kamakura_bds/abstract.tcl \
    RUN_LOG_NAME_STEM=abstract_$(corner) CORNERS=$(corner) &&) \
  $(foreach mode,func shift,$(orfs_ahead_top) run RUN_SCRIPT=$(FLOW_DIR)/kamakura_bds/write_mode_sdc.tcl \
    RUN_LOG_NAME_STEM=write_sdc_$(mode) MODE_SDC=$(call constraints,kamakura_bds,$(mode)) \
    MODE_SDC_OUT=$(AHEAD_TOP_RESULTS)/kamakura_bds_$(mode).sdc \
    MODE_SDC_MODEL_OUT=$(AHEAD_TOP_RESULTS)/kamakura_bds_$(mode)_model.sdc CORNERS=slow &&) true))

# release 1.3 hands off the 1.3 top with the new partition's views
ifeq ($(HANDOFF_VARIANT),prepare_ahead)
HANDOFF_ABSTRACT = kamakura_bds-prepare_ahead_abstract
HANDOFF_PORT_RESULTS = $(AHEAD_RESULTS)
endif

# the placed new partition as DEF, which sign-off's early run reads in CI
def-ahead-port: bds_port-prepare_ahead_detail_place
	$(orfs_ahead_port) run RUN_SCRIPT=$(FLOW_DIR)/common/write_def.tcl RUN_LOG_NAME_STEM=write_def
.PHONY: def-ahead-port
