# synthesis: gatesyn; place and route: laypnr in the OpenROAD flow scripts; equivalence: eqcheck
SYNTH_EXE := gatesyn
OPENROAD_EXE := $(shell command -v laypnr)
EQUIV_EXE := eqcheck

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_DIR := $(CURDIR)/flow
FLOW_BUILD := $(CURDIR)/build/flow
CONSTRAINTS_DIR := $(CURDIR)/constraints
SDC_HELPER_DIR := /opt/signoff

# threads of each run, and the placer's seed, fixed so that a rerun places alike
FLOW_THREADS ?= 4
PLACE_SEED ?= 1

# DFFHQx4 has no scan twin, and the platform's own list would drop it, so the list goes on the command line
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
SYNTH_DONT_USE := $(DONT_USE_CELLS) SDF*

# slow-corner cells for synthesis, RVT first for the time unit; macros last
CELL_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SYNTH_CELL_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(CELL_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(CELL_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(CELL_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(CELL_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(CELL_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS := fakeram_256x64 fakeram7_256x32 fakeram7_64x28
MACRO_LIBS := $(foreach macro,$(MACROS),$(CELL_LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS MACRO_LEFS

# each level reads the package and its own top; the modules below come from the folder
RTL_DIR := $(CURDIR)/rtl
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
rtl_sources = $(RTL_DIR)/bds_pkg.sv $(RTL_DIR)/$(1).sv

# constraints of each level and mode
constraints = $(CONSTRAINTS_DIR)/$(1)_$(2).sdc

results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(or $(2),base)
reports = $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base
stamps = $(FLOW_BUILD)/$(1)/stamps

# the OpenROAD flow scripts, run on one level, in the base variant unless $(2) names another; their steps
# run one after the other even under make -j, since the do- targets name no inputs
orfs = env FLOW_CONSTRAINTS=$(call constraints,$(1),func) \
  $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk FLOW_DIR=$(FLOW_DIR) FLOW_SDC=$(FLOW_DIR)/common/flow.sdc \
  WORK_HOME=$(FLOW_BUILD)/$(1) FLOW_VARIANT=$(or $(2),base) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(FLOW_BUILD)/$(1)/synth/$(1).v DONT_USE_CELLS="$(DONT_USE_CELLS)" SKIP_REPORT_METRICS=1 \
  GLOBAL_PLACEMENT_ARGS="-random_seed $(PLACE_SEED)"

# a stage reruns when the hash of its inputs changes: the previous stage's hash and the named files
# $(1) level, $(2) stage, $(3) previous stage, $(4) input files, $(5) recipe, $(6) settings that count
define stage
$(call stamps,$(1))/$(2).sha: FORCE $(if $(3),$(call stamps,$(1))/$(3).sha)
	@mkdir -p $$(@D)
	@cat $(if $(3),$(call stamps,$(1))/$(3).sha) $(4) > $$@.in && echo '$(6)' >> $$@.in
	@sha256sum < $$@.in > $$@.new && rm $$@.in
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi

$(call stamps,$(1))/$(2).done: $(call stamps,$(1))/$(2).sha $(if $(3),$(call stamps,$(1))/$(3).done)
	$(5)
	@touch $$@

$(1)-$(2): $(call stamps,$(1))/$(2).done
.PHONY: $(1)-$(2)
endef

# synthesis by gatesyn, then the flow's database of the netlist
# $(1) level, $(2) black boxes
define synth_recipe
	@mkdir -p $(FLOW_BUILD)/$(1)/synth $(call results,$(1))
	cd $(CURDIR) && env SYNTH_TOP=$(1) SYNTH_OUT_DIR=$(FLOW_BUILD)/$(1)/synth SYNTH_THREADS=$(FLOW_THREADS) \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	  SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_WIRE_RC=$(PLATFORM_DIR)/setRC.tcl SYNTH_LIBRARY_DIR=$(RTL_DIR) \
	  SYNTH_FILES="$(call rtl_sources,$(1)) $(foreach box,$(2),$(RTL_DIR)/$(box).sv)" \
	  SYNTH_BLACKBOXES="$(2)" SYNTH_SDC=$(FLOW_DIR)/common/flow.sdc \
	  SYNTH_DESIGN_DIR=$(CURDIR) SYNTH_SDC_HELPER_DIR=$(SDC_HELPER_DIR) \
	  FLOW_CONSTRAINTS=$(call constraints,$(1),func) \
	  $(SYNTH_EXE) $(CURDIR)/tools/synth.tcl > $(FLOW_BUILD)/$(1)/synth/synth.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(1)/synth/synth.log; exit 1; }
	@grep -h 'FLOW-040\|PROOF-001' $(FLOW_BUILD)/$(1)/synth/synth.log
	cp $(FLOW_BUILD)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	cp $(FLOW_DIR)/common/flow.sdc $(call results,$(1))/1_2_yosys.sdc
	$(call orfs,$(1)) do-1_synth
endef

# checks of the placed level in both modes
# both modes run before the stage fails, so that both reports stand
define checks_recipe
	status=0; \
	$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/checks.tcl RUN_LOG_NAME_STEM=checks_func \
	  CHECK_MODE=func CHECK_SDC=$(call constraints,$(1),func) || status=1; \
	$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/checks.tcl RUN_LOG_NAME_STEM=checks_shift \
	  CHECK_MODE=shift CHECK_SDC=$(call constraints,$(1),shift) || status=1; \
	exit $$$$status
endef

SYNTH_INPUTS = $(RTL_FILES) $(CURDIR)/tools/synth.tcl $(FLOW_DIR)/common/flow.sdc \
  $(filter-out %_shift.sdc,$(wildcard $(CONSTRAINTS_DIR)/*))
SYNTH_SETTINGS = $(SYNTH_DONT_USE) $(SYNTH_CELL_LIBS) $(MACRO_LIBS)
PLACE_HOOKS = $(FLOW_DIR)/common/place.tcl
SCAN_SWAP = $(FLOW_DIR)/common/scan_swap.tcl $(FLOW_DIR)/common/scan_rules.tcl
SCAN_STITCH = $(FLOW_DIR)/common/scan_stitch.tcl $(FLOW_DIR)/common/scan_rules.tcl $(FLOW_DIR)/common/scan_chain.tcl

# bds_port
$(eval $(call stage,bds_port,synth,,$(SYNTH_INPUTS) $(call constraints,bds_port,func),$(call synth_recipe,bds_port,),$(SYNTH_SETTINGS)))
$(eval $(call stage,bds_port,floorplan,synth,$(FLOW_DIR)/bds_port/config.mk $(FLOW_DIR)/bds_port/floorplan.tcl \
  $(SCAN_SWAP),$(call orfs,bds_port) do-2_1_floorplan))
$(eval $(call stage,bds_port,macro_place,floorplan,,$(call orfs,bds_port) do-2_2_floorplan_macro))
$(eval $(call stage,bds_port,tapcell,macro_place,,$(call orfs,bds_port) do-2_3_floorplan_tapcell))
$(eval $(call stage,bds_port,pdn,tapcell,$(FLOW_DIR)/bds_port/pdn.tcl,\
  $(call orfs,bds_port) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage,bds_port,global_place,pdn,$(FLOW_DIR)/bds_port/place.mk $(FLOW_DIR)/bds_port/pins.tcl $(FLOW_DIR)/common/lane_slots.tcl $(PLACE_HOOKS) \
  $(SCAN_STITCH),\
  $(call orfs,bds_port) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,seed $(PLACE_SEED)))
$(eval $(call stage,bds_port,resize,global_place,$(FLOW_DIR)/common/repair.tcl,$(call orfs,bds_port) do-3_4_place_resized))
$(eval $(call stage,bds_port,detail_place,resize,,$(call orfs,bds_port) do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call stage,bds_port,checks,detail_place,$(FLOW_DIR)/common/checks.tcl $(call constraints,bds_port,shift),\
  $(call checks_recipe,bds_port)))

# clock tree, routing, fill and GDS of the partition
ROUTE_HOOKS = $(FLOW_DIR)/common/post_cts.tcl $(PLACE_HOOKS)
$(eval $(call stage,bds_port,cts,detail_place,$(FLOW_DIR)/bds_port/route.mk $(ROUTE_HOOKS),\
  $(call orfs,bds_port) do-4_1_cts do-4_cts))
$(eval $(call stage,bds_port,global_route,cts,,$(call orfs,bds_port) do-5_1_grt))
$(eval $(call stage,bds_port,detail_route,global_route,,$(call orfs,bds_port) do-5_2_route))
$(eval $(call stage,bds_port,final,detail_route,,\
  $(call orfs,bds_port) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))
$(eval $(call stage,bds_port,gds,final,,$(call orfs,bds_port) do-gds))

# placed netlist of the partition, for the shift simulation and the equivalence check
$(eval $(call stage,bds_port,netlist,detail_place,$(FLOW_DIR)/common/write_netlist.tcl,\
  $(call orfs,bds_port) run RUN_SCRIPT=$(FLOW_DIR)/common/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist))

# abstract of the routed partition for the top, one session a corner
$(eval $(call stage,bds_port,abstract,gds,$(FLOW_DIR)/common/abstract.tcl,\
  $(call orfs,bds_port) run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow CORNERS=slow && \
  $(call orfs,bds_port) run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical CORNERS=typical && \
  $(call orfs,bds_port) run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast CORNERS=fast))

PORT_ABSTRACT := $(call results,bds_port)/bds_port.lef $(call results,bds_port)/6_final.gds $(call results,bds_port)/bds_port_slow.lib \
  $(call results,bds_port)/bds_port_typical.lib $(call results,bds_port)/bds_port_fast.lib
export PORT_LEF := $(call results,bds_port)/bds_port.lef
export PORT_SLOW_LIB := $(call results,bds_port)/bds_port_slow.lib
export PORT_FAST_LIB := $(call results,bds_port)/bds_port_fast.lib
export PORT_TYPICAL_LIB := $(call results,bds_port)/bds_port_typical.lib
export PORT_GDS := $(call results,bds_port)/6_final.gds

# kamakura_bds, with the partition as a black box and then as its abstract
# the top's database takes the partition's abstract from its first step on
$(call stamps,kamakura_bds)/synth.sha $(call stamps,kamakura_bds)/synth.done: $(call stamps,bds_port)/abstract.done
$(eval $(call stage,kamakura_bds,synth,,$(SYNTH_INPUTS) $(call constraints,kamakura_bds,func) $(PORT_ABSTRACT),\
  $(call synth_recipe,kamakura_bds,bds_port),$(SYNTH_SETTINGS)))
$(eval $(call stage,kamakura_bds,floorplan,synth,$(FLOW_DIR)/kamakura_bds/config.mk $(FLOW_DIR)/kamakura_bds/floorplan.tcl \
  $(SCAN_SWAP),$(call orfs,kamakura_bds) do-2_1_floorplan))
$(eval $(call stage,kamakura_bds,macro_place,floorplan,$(FLOW_DIR)/kamakura_bds/macro_place.tcl,\
  $(call orfs,kamakura_bds) do-2_2_floorplan_macro))
$(eval $(call stage,kamakura_bds,tapcell,macro_place,,$(call orfs,kamakura_bds) do-2_3_floorplan_tapcell))
$(eval $(call stage,kamakura_bds,pdn,tapcell,$(FLOW_DIR)/kamakura_bds/pdn.tcl,\
  $(call orfs,kamakura_bds) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage,kamakura_bds,global_place,pdn,$(FLOW_DIR)/kamakura_bds/place.mk $(FLOW_DIR)/kamakura_bds/pins.tcl $(FLOW_DIR)/common/lane_slots.tcl $(PLACE_HOOKS) \
  $(FLOW_DIR)/kamakura_bds/scan_stitch.tcl $(FLOW_DIR)/kamakura_bds/channels.tcl $(SCAN_STITCH),\
  $(call orfs,kamakura_bds) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,seed $(PLACE_SEED)))
$(eval $(call stage,kamakura_bds,resize,global_place,$(FLOW_DIR)/common/repair.tcl,$(call orfs,kamakura_bds) do-3_4_place_resized))
$(eval $(call stage,kamakura_bds,detail_place,resize,,$(call orfs,kamakura_bds) do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call stage,kamakura_bds,checks,detail_place,$(FLOW_DIR)/common/checks.tcl $(call constraints,kamakura_bds,shift),\
  $(call checks_recipe,kamakura_bds)))

# clock tree, routing, fill and GDS of the top
$(eval $(call stage,kamakura_bds,cts,detail_place,$(FLOW_DIR)/kamakura_bds/route.mk $(FLOW_DIR)/kamakura_bds/clock_edits.tcl \
  $(FLOW_DIR)/kamakura_bds/lane_timing.tcl $(FLOW_DIR)/common/lane_slots.tcl \
  $(ROUTE_HOOKS),$(call orfs,kamakura_bds) do-4_1_cts do-4_cts))
$(eval $(call stage,kamakura_bds,global_route,cts,,$(call orfs,kamakura_bds) do-5_1_grt))
$(eval $(call stage,kamakura_bds,detail_route,global_route,,$(call orfs,kamakura_bds) do-5_2_route && \
  cp $(call results,kamakura_bds)/5_2_route.odb $(call results,kamakura_bds)/5_2_route_routed.odb,routed copy for the eco))

# timing repair on the routed top, setup in a session with the slow corner alone and hold with the fast one
ECO_SETTINGS = ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=5
$(eval $(call stage,kamakura_bds,eco,detail_route,$(FLOW_DIR)/common/eco.tcl,\
  $(call orfs,kamakura_bds) run RUN_SCRIPT=$(FLOW_DIR)/common/eco.tcl RUN_LOG_NAME_STEM=eco_setup CORNERS=slow \
    ECO_REPAIR=setup ECO_INPUT=5_2_route_routed.odb ECO_OUTPUT=5_2_route_setup.odb $(ECO_SETTINGS) && \
  $(call orfs,kamakura_bds) run RUN_SCRIPT=$(FLOW_DIR)/common/eco.tcl RUN_LOG_NAME_STEM=eco_hold CORNERS=fast \
    ECO_REPAIR=hold ECO_INPUT=5_2_route_setup.odb ECO_OUTPUT=5_2_route_eco.odb $(ECO_SETTINGS),$(ECO_SETTINGS)))

# lane trim on the routed top: threshold flavours of the lane cells, with both corners loaded
LANE_TRIM_SETTINGS = LANE_TRIM_STEPS=12
$(eval $(call stage,kamakura_bds,lane_trim,eco,$(FLOW_DIR)/kamakura_bds/lane_trim.tcl $(FLOW_DIR)/kamakura_bds/lane_timing.tcl,\
  $(call orfs,kamakura_bds) run RUN_SCRIPT=$(FLOW_DIR)/kamakura_bds/lane_trim.tcl RUN_LOG_NAME_STEM=lane_trim \
    LANE_TRIM_INPUT=5_2_route_eco.odb LANE_TRIM_OUTPUT=5_2_route.odb $(LANE_TRIM_SETTINGS),$(LANE_TRIM_SETTINGS)))
$(eval $(call stage,kamakura_bds,final,lane_trim,,\
  $(call orfs,kamakura_bds) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))
$(eval $(call stage,kamakura_bds,gds,final,,$(call orfs,kamakura_bds) do-gds))

# hand-off views of the routed top, from the layout in the results of HANDOFF_VARIANT: abstract and a
# timing view a corner, one session each, and the constraints of both modes as the timer holds them, as
# plain SDC for the netlist and for the model
HANDOFF_VARIANT ?= base
HANDOFF_RESULTS = $(call results,kamakura_bds,$(HANDOFF_VARIANT))
handoff_orfs = $(call orfs,kamakura_bds,$(HANDOFF_VARIANT))
$(eval $(call stage,kamakura_bds,abstract,gds,$(FLOW_DIR)/kamakura_bds/abstract.tcl $(FLOW_DIR)/kamakura_bds/write_mode_sdc.tcl \
  $(call constraints,kamakura_bds,shift) $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.spef,\
  $(foreach corner,slow typical fast,$(handoff_orfs) run RUN_SCRIPT=$(FLOW_DIR)/kamakura_bds/abstract.tcl \
    RUN_LOG_NAME_STEM=abstract_$(corner) CORNERS=$(corner) &&) \
  $(foreach mode,func shift,$(handoff_orfs) run RUN_SCRIPT=$(FLOW_DIR)/kamakura_bds/write_mode_sdc.tcl \
    RUN_LOG_NAME_STEM=write_sdc_$(mode) MODE_SDC=$(call constraints,kamakura_bds,$(mode)) \
    MODE_SDC_OUT=$(HANDOFF_RESULTS)/kamakura_bds_$(mode).sdc \
    MODE_SDC_MODEL_OUT=$(HANDOFF_RESULTS)/kamakura_bds_$(mode)_model.sdc CORNERS=slow &&) true,variant $(HANDOFF_VARIANT)))

# floorplan and scan check of a placed level; $(1) level, $(2) layout
floorplan_check = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
  RUN_LOG_NAME_STEM=check_floorplan CHECK_LAYOUT=$(2)

# a deliberately faulty layout must fail that check with the finding named; $(1) level, $(2) layout, $(3) finding
logs = $(FLOW_BUILD)/$(1)/logs/asap7/$(1)/base
define floorplan_fault
	@if $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_case \
	  CHECK_LAYOUT=$(CURDIR)/$(2) > /dev/null 2>&1; then echo "$(2): passed the floorplan check"; exit 1; fi
	@grep -h 'FLW-0920' $(call logs,$(1))/check_case.log | sed 's|^|$(2): |'
	@grep -q '$(3)' $(call logs,$(1))/check_case.log || { echo "$(2): no finding '$(3)'"; exit 1; }
endef

# equivalence of the partition's last netlist against its RTL, scan held off; several clocks, so the
# pulse rule is off and crossings go unchecked; eqcheck refuses links, so it runs in the real folder
EQUIV_DIR = $(shell mkdir -p $(FLOW_BUILD)/equiv && cd $(FLOW_BUILD)/equiv && pwd -P)
equiv-bds_port: bds_port-netlist
	@rm -rf $(EQUIV_DIR)/in && mkdir -p $(EQUIV_DIR)/in
	cp $(call results,bds_port)/3_place_equiv.v $(EQUIV_DIR)/in/bds_port_placed.v
	cp -r $(FLOW_BUILD)/bds_port/synth/stages $(EQUIV_DIR)/in/stages
	cd $(CURDIR) && $(SYNTH_EXE) ref --top bds_port $(foreach lib,$(SYNTH_CELL_LIBS),--lib $(lib)) \
	  -o $(EQUIV_DIR)/in/bds_port_ref.v --findings $(EQUIV_DIR)/in/bds_port_ref.found \
	  --remove-port scan_out -y $(RTL_DIR) $(call rtl_sources,bds_port) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	sh $(CURDIR)/tools/equiv_job.sh $(EQUIV_DIR) bds_port "$(SYNTH_CELL_LIBS)" $(EQUIV_DIR)/in/bds_port_ref.found \
	  > $(EQUIV_DIR)/bds_port.yaml
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config bds_port.yaml > bds_port.log 2>&1; status=$$?; \
	  tail -5 bds_port.log; exit $$status
.PHONY: equiv-bds_port

# picture of a placed level, drawn by KLayout from a DEF of the database
PICTURE_LEFS = $(SYNTH_LEFS) $(MACRO_LEFS) $(PORT_LEF)
define picture_recipe
	$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/write_def.tcl RUN_LOG_NAME_STEM=write_def
	PICTURE=$(call reports,$(1))/3_place.png PICTURE_DEF=$(call results,$(1))/3_place.def \
	  PICTURE_LEFS="$(PICTURE_LEFS)" klayout -zz -r $(CURDIR)/scripts/layout_picture.py
	@echo "picture: $(call reports,$(1))/3_place.png"
endef
picture-bds_port: bds_port-detail_place
	$(call picture_recipe,bds_port)
picture-kamakura_bds: kamakura_bds-detail_place
	$(call picture_recipe,kamakura_bds)
.PHONY: picture-bds_port picture-kamakura_bds

FORCE:
.PHONY: FORCE

# placed level as DEF, which sign-off's early run reads
def-bds_port: bds_port-detail_place
	$(call orfs,bds_port) run RUN_SCRIPT=$(FLOW_DIR)/common/write_def.tcl RUN_LOG_NAME_STEM=write_def
def-kamakura_bds: kamakura_bds-detail_place
	$(call orfs,kamakura_bds) run RUN_SCRIPT=$(FLOW_DIR)/common/write_def.tcl RUN_LOG_NAME_STEM=write_def
.PHONY: def-bds_port def-kamakura_bds

include $(CURDIR)/tools/shift_sim.mk
