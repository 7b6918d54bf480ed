# physical design flow; the tools behind each step are named in tools/
.PHONY: all synth-port floorplan-port place-port abstract-port synth-top floorplan-top place-top
.PHONY: check-floorplan check-floorplan-port check-floorplan-top check-floorplan-cases equiv-port shift-port picture ci-flow

all: place-port place-top check-floorplan

# release 1.1 hands off the layout of the SEQ_STATE ECO; HANDOFF_VARIANT=base gives the 1.0 views
HANDOFF_VARIANT ?= eco

include tools/flow.mk
include tools/seq_state.mk

# port partition
synth-port: bds_port-synth
floorplan-port: bds_port-pdn
place-port: bds_port-checks
abstract-port: bds_port-abstract
cts-port: bds_port-cts
route-port: bds_port-final
gds-port: bds_port-gds

# top level, with the partitions as abstracts
synth-top: kamakura_bds-synth
floorplan-top: kamakura_bds-pdn
place-top: kamakura_bds-checks
route-top: kamakura_bds-final
gds-top: kamakura_bds-gds

# hand-off views of the top for chip integration, from the layout in the results of HANDOFF_VARIANT; the
# netlist holds the partitions as cells, so the partition's timing views go with it
HANDOFF_DIR = build/handoff/$(HANDOFF_VARIANT)
HANDOFF_LANE_TABLE = $(SIGNOFF_REPORTS)$(if $(filter eco,$(HANDOFF_VARIANT)),/seq_state)/lane_table.txt
.PHONY: handoff
handoff: kamakura_bds-abstract
	@test -f $(HANDOFF_LANE_TABLE) || { echo "handoff: no lane table $(HANDOFF_LANE_TABLE): run make signoff first"; exit 1; }
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/kamakura_bds.gds
	cp $(HANDOFF_RESULTS)/kamakura_bds.lef $(HANDOFF_DIR)/kamakura_bds.lef
	$(foreach corner,slow typical fast,cp $(HANDOFF_RESULTS)/kamakura_bds_$(corner).lib $(HANDOFF_DIR)/;)
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_DIR)/kamakura_bds.v
	$(foreach corner,slow typical fast,cp $(call results,bds_port)/bds_port_$(corner).lib $(HANDOFF_DIR)/;)
	cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_DIR)/kamakura_bds.spef
	$(foreach mode,func shift,cp $(HANDOFF_RESULTS)/kamakura_bds_$(mode).sdc $(HANDOFF_RESULTS)/kamakura_bds_$(mode)_model.sdc $(HANDOFF_DIR)/;)
	cp $(HANDOFF_LANE_TABLE) $(HANDOFF_DIR)/kamakura_bds_lane_table.txt
	@ls $(HANDOFF_DIR)

# floorplan and scan targets of both placed levels
check-floorplan: check-floorplan-port check-floorplan-top
check-floorplan-port: bds_port-detail_place
	$(call floorplan_check,bds_port,$(call results,bds_port)/3_place.odb)
check-floorplan-top: kamakura_bds-detail_place
	$(call floorplan_check,kamakura_bds,$(call results,kamakura_bds)/3_place.odb)

# layouts with known faults, which the floorplan check must find
check-floorplan-cases: abstract-port
	$(call floorplan_fault,kamakura_bds,tests/cases/floorplan_faults.def,is turned R270)
	$(call floorplan_fault,bds_port,tests/cases/scan_chain_broken.def,scan chain 1 breaks)

# the partition's placed netlist against its RTL
equiv-port: equiv-bds_port

# every scan chain of the placed partition flushed in shift mode
shift-port: shift-bds_port

# pictures of both placed levels, and of the routed top from its GDS
picture: picture-bds_port picture-kamakura_bds
.PHONY: routed-picture
routed-picture: kamakura_bds-gds
	PICTURE_GDS=$(call results,kamakura_bds)/6_final.gds PICTURE=build/kamakura_bds_routed.png PICTURE_WIDTH=800 \
	  klayout -zz -r scripts/routed_picture.py
	@echo "picture: build/kamakura_bds_routed.png"

# the routed ECO top, with the cells that the ECO added marked
.PHONY: routed-picture-eco
routed-picture-eco: kamakura_bds-seq_state_gds
	python3 scripts/eco_cells.py $(ECO_RESULTS)/seq_state_start.def $(ECO_RESULTS)/6_final.def build/seq_state_cells.txt
	PICTURE_GDS=$(ECO_RESULTS)/6_final.gds PICTURE=build/kamakura_bds_routed_seq_state.png PICTURE_WIDTH=800 \
	  PICTURE_MARKS=build/seq_state_cells.txt klayout -zz -r scripts/routed_picture.py
	@echo "picture: build/kamakura_bds_routed_seq_state.png"

# continuous integration: the partition placed and checked, its equivalence, shift simulation and views,
# the top synthesized, placed and checked, and the floorplan targets of both levels and the faulty layouts
ci-flow: place-port equiv-port shift-port abstract-port synth-top place-top check-floorplan-port check-floorplan-top \
  check-floorplan-cases

# sign-off checks run in CI: sources and bench at both levels and on the ECO's patched sources, and the early
# of each level on its placed layout; a run that ends OPEN or PARTIAL exits 0, FAIL exits 1
CI_OUT = build/ci
CI_CHECKS = lock,design,bench,coverage,mutants
PORT_PLACED_DEF = $(call results,bds_port)/3_place.def
TOP_PLACED_DEF = $(call results,kamakura_bds)/3_place.def

.PHONY: ci ci-signoff ci-early ci-sim
ci: ci-signoff ci-flow ci-early ci-sim

# the slot latency at the port FIFOs and the faults of the RTL's assertions, seconds each
ci-sim: slot-latency slot-latency-fault assertion-faults eco-sources-checks

ci-signoff: macro-views eco-sources
	signoff run signoff/bds_port.toml --only $(CI_CHECKS) --out $(CI_OUT)/bds_port
	signoff run signoff/kamakura_bds.toml --only $(CI_CHECKS) --out $(CI_OUT)/kamakura_bds
	signoff run signoff/kamakura_bds_seq_state.toml --only $(CI_CHECKS) --out $(CI_OUT)/kamakura_bds_seq_state

ci-early: def-bds_port def-kamakura_bds abstract-port
	signoff run signoff/bds_port.toml --early $(PORT_PLACED_DEF) --out $(CI_OUT)/bds_port.early
	signoff run signoff/kamakura_bds.toml --early $(TOP_PLACED_DEF) --out $(CI_OUT)/kamakura_bds.early

include model/model.mk
include tools/sim.mk
include tools/slot_latency.mk
include tools/xcheck.mk
include tools/assertion_faults.mk
include scripts/signoff_scripts.mk
include scripts/handoff_check.mk
include scripts/flat_timing.mk
include scripts/eco_checks.mk

# the memories' typical views without the kit's placeholder power, for the top's power analysis
MACRO_VIEWS = build/macro_views
MACRO_VIEW_NAMES = fakeram_256x64 fakeram7_256x32 fakeram7_64x28
.PHONY: macro-views
macro-views:
	@mkdir -p $(MACRO_VIEWS)
	$(foreach ram,$(MACRO_VIEW_NAMES),tclsh scripts/macro_power_free.tcl $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(ram).lib $(MACRO_VIEWS)/$(ram).lib &&) true

# sign-off: every level rebuilt to GDS, then the SEQ_STATE ECO on the top, the sign-off command at the
# partition, the 1.0 top and the ECO top, and the project's own checks on both top layouts; every step
# runs, and the target fails if any of them failed (SIGNOFF_FLAGS=--release holds them to the release bars)
SIGNOFF_OUT = build/signoff
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-levels
signoff-levels: gds-port abstract-port gds-top gds-eco macro-views
	status=0; \
	signoff run signoff/bds_port.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bds_port || status=1; \
	signoff run signoff/kamakura_bds.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/kamakura_bds || status=1; \
	signoff run signoff/kamakura_bds_seq_state.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/kamakura_bds_seq_state || status=1; \
	exit $$status
SIGNOFF_SCRIPTS = lane-table clock-figures cell-mix signoff-scripts-faults flat-timing shift-port shift-top \
  shift-top-broken xcheck xcheck-fault slot-latency slot-latency-fault assertion-faults eco-checks
signoff:
	status=0; \
	$(MAKE) signoff-levels || status=1; \
	for check in $(SIGNOFF_SCRIPTS); do $(MAKE) $$check || status=1; done; \
	exit $$status
