# physical design flow; the tools behind each step are named in tools/
.PHONY: all synth-port floorplan-port place-port abstract-port synth-top floorplan-top place-top
.PHONY: check-floorplan check-floorplan-port check-floorplan-top check-floorplan-cases equiv-port shift-port picture ci-flow

all: place-port place-top check-floorplan

# release 1.5 hands off the last-edge ECO top with the 1.3 partition; HANDOFF_VARIANT=handshake_reset
# gives the 1.4 views, prepare_ahead the 1.3 views, reset_idle the 1.2 views, eco the 1.1 views and base
# the 1.0 views
HANDOFF_VARIANT ?= axil_last_edge

include tools/flow.mk
include tools/seq_state.mk
include tools/reset_idle.mk
include tools/prepare_ahead.mk
include tools/handshake_reset.mk
include tools/axil_last_edge.mk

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
HANDOFF_LANE_TABLE = $(SIGNOFF_REPORTS)$(if $(filter eco,$(HANDOFF_VARIANT)),/seq_state)$(if $(filter reset_idle,$(HANDOFF_VARIANT)),/reset_idle)$(if $(filter prepare_ahead,$(HANDOFF_VARIANT)),/prepare_ahead)$(if $(filter handshake_reset,$(HANDOFF_VARIANT)),/handshake_reset)$(if $(filter axil_last_edge,$(HANDOFF_VARIANT)),/axil_last_edge)/lane_table.txt
HANDOFF_ABSTRACT ?= kamakura_bds-abstract
HANDOFF_PORT_RESULTS ?= $(call results,bds_port)
.PHONY: handoff
handoff: $(HANDOFF_ABSTRACT)
	@test -f $(HANDOFF_LANE_TABLE) || { echo "handoff: no lane table $(HANDOFF_LANE_TABLE): run make signoff first"; exit 1; }
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/kamakura_bds.gds
	cp $(HANDOFF_RESULTS)/kamakura_bds.lef $(HANDOFF_DIR)/kamakura_bds.lef
	$(foreach corner,slow typical fast,cp $(HANDOFF_RESULTS)/kamakura_bds_$(corner).lib $(HANDOFF_DIR)/;)
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_DIR)/kamakura_bds.v
	$(foreach corner,slow typical fast,cp $(HANDOFF_PORT_RESULTS)/bds_port_$(corner).lib $(HANDOFF_DIR)/;)
	cp $(HANDOFF_PORT_RESULTS)/bds_port.lef $(HANDOFF_DIR)/bds_port.lef
	cp $(HANDOFF_PORT_RESULTS)/6_final.v $(HANDOFF_DIR)/bds_port.v
	cp $(HANDOFF_PORT_RESULTS)/6_final.spef $(HANDOFF_DIR)/bds_port.spef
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
	  PICTURE_LEFS="$(PICTURE_LEFS)" klayout -zz -r scripts/routed_picture.py
	@echo "picture: build/kamakura_bds_routed.png"

# the routed ECO top, with the cells that the ECO added marked
.PHONY: routed-picture-eco
routed-picture-eco: kamakura_bds-seq_state_gds
	python3 scripts/eco_cells.py $(ECO_RESULTS)/seq_state_start.def $(ECO_RESULTS)/6_final.def build/seq_state_cells.txt
	PICTURE_GDS=$(ECO_RESULTS)/6_final.gds PICTURE=build/kamakura_bds_routed_seq_state.png PICTURE_WIDTH=800 \
	  PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_MARKS=build/seq_state_cells.txt klayout -zz -r scripts/routed_picture.py
	@echo "picture: build/kamakura_bds_routed_seq_state.png"

# the routed top of release 1.2, with its memories, partitions and channels outlined
.PHONY: routed-picture-idle
routed-picture-idle: kamakura_bds-reset_idle_top
	PICTURE_GDS=$(IDLE_TOP_RESULTS)/6_final.gds PICTURE=build/kamakura_bds_routed_reset_idle.png PICTURE_WIDTH=800 \
	  PICTURE_LEFS="$(PICTURE_LEFS)" klayout -zz -r scripts/routed_picture.py
	@echo "picture: build/kamakura_bds_routed_reset_idle.png"

# the routed top of release 1.3, with the new partitions merged in
.PHONY: routed-picture-ahead
routed-picture-ahead: kamakura_bds-prepare_ahead_top
	PICTURE_GDS=$(AHEAD_TOP_RESULTS)/6_final.gds PICTURE=build/kamakura_bds_routed_prepare_ahead.png PICTURE_WIDTH=800 \
	  PICTURE_LEFS="$(PICTURE_LEFS)" klayout -zz -r scripts/routed_picture.py
	@echo "picture: build/kamakura_bds_routed_prepare_ahead.png"

# the routed top of release 1.4, the handshake ECO with the 1.3 partitions merged in
.PHONY: routed-picture-handshake
routed-picture-handshake: kamakura_bds-handshake_reset_gds
	PICTURE_GDS=$(HANDSHAKE_RESULTS)/6_final.gds PICTURE=build/kamakura_bds_routed_handshake_reset.png PICTURE_WIDTH=800 \
	  PICTURE_LEFS="$(PICTURE_LEFS)" klayout -zz -r scripts/routed_picture.py
	@echo "picture: build/kamakura_bds_routed_handshake_reset.png"

# the routed top of release 1.5, the last-edge ECO on the 1.4 top
.PHONY: routed-picture-last-edge
routed-picture-last-edge: kamakura_bds-axil_last_edge_gds
	PICTURE_GDS=$(LAST_EDGE_RESULTS)/6_final.gds PICTURE=build/kamakura_bds_routed_axil_last_edge.png PICTURE_WIDTH=800 \
	  PICTURE_LEFS="$(PICTURE_LEFS)" klayout -zz -r scripts/routed_picture.py
	@echo "picture: build/kamakura_bds_routed_axil_last_edge.png"

# continuous integration: the partition placed and checked, its equivalence, shift simulation and views,
# the top synthesized, placed and checked, and the floorplan targets of both levels and the faulty layouts
ci-flow: place-port equiv-port shift-port abstract-port synth-top place-top check-floorplan-port check-floorplan-top \
  check-floorplan-cases

# sign-off checks run in CI: sources and bench at both levels and on every release's patched sources, and the
# early of each level and of the 1.3 partition on its placed layout; a run that ends OPEN or PARTIAL exits 0, FAIL exits 1
CI_OUT = build/ci
CI_CHECKS = lock,design,bench,coverage,mutants
PORT_PLACED_DEF = $(call results,bds_port)/3_place.def
TOP_PLACED_DEF = $(call results,kamakura_bds)/3_place.def

.PHONY: ci ci-signoff ci-early ci-sim
ci: ci-signoff ci-flow ci-early ci-sim

# the slot latency at the port FIFOs and the faults of the RTL's assertions, seconds each, on the frozen
# sources and on every patched copy
ci-sim: slot-latency slot-latency-fault assertion-faults eco-sources-checks idle-sources-checks ahead-sources-checks \
  handshake-sources-checks last-edge-sources-checks

# the nine configurations side by side, two cores each; every run ends before the target fails
CI_CONFIGS = bds_port kamakura_bds kamakura_bds_seq_state bds_port_reset_idle kamakura_bds_reset_idle \
  bds_port_prepare_ahead kamakura_bds_prepare_ahead kamakura_bds_handshake_reset kamakura_bds_axil_last_edge
CI_CORES ?= 2
ci-signoff: macro-views eco-sources idle-sources ahead-sources handshake-sources last-edge-sources
	@mkdir -p $(CI_OUT)
	@for config in $(CI_CONFIGS); do \
	  ( signoff run signoff/$$config.toml --only $(CI_CHECKS) -j $(CI_CORES) --out $(CI_OUT)/$$config \
	    > $(CI_OUT)/$$config.log 2>&1; echo $$? > $(CI_OUT)/$$config.status ) & \
	done; wait; \
	status=0; for config in $(CI_CONFIGS); do \
	  cat $(CI_OUT)/$$config.log; [ "$$(cat $(CI_OUT)/$$config.status)" = 0 ] || status=1; \
	done; exit $$status

ci-early: def-bds_port def-kamakura_bds abstract-port def-ahead-port
	signoff run signoff/bds_port.toml --early $(PORT_PLACED_DEF) --out $(CI_OUT)/bds_port.early
	signoff run signoff/kamakura_bds.toml --early $(TOP_PLACED_DEF) --out $(CI_OUT)/kamakura_bds.early
	signoff run signoff/bds_port_prepare_ahead.toml --early $(AHEAD_RESULTS)/3_place.def --out $(CI_OUT)/bds_port_prepare_ahead.early

include model/model.mk
include tools/sim.mk
include tools/slot_latency.mk
include tools/xcheck.mk
include tools/assertion_faults.mk
include scripts/signoff_scripts.mk
include scripts/handoff_check.mk
include scripts/flat_timing.mk
include scripts/eco_checks.mk
include scripts/idle_checks.mk
include scripts/ahead_checks.mk
include scripts/handshake_checks.mk
include scripts/handshake_clear_arc.mk
include scripts/axil_last_edge_checks.mk

# the memories' typical views without the kit's placeholder power, for the top's power analysis
MACRO_VIEWS = build/macro_views
MACRO_VIEW_NAMES = fakeram_256x64 fakeram7_256x32 fakeram7_64x28
.PHONY: macro-views
macro-views:
	@mkdir -p $(MACRO_VIEWS)
	$(foreach ram,$(MACRO_VIEW_NAMES),tclsh scripts/macro_power_free.tcl $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(ram).lib $(MACRO_VIEWS)/$(ram).lib &&) true

# sign-off: every level rebuilt to GDS with every release's changes, the sign-off command on the 1.0
# partition and top, the 1.1 top, the partition and top of 1.2 and of 1.3, the 1.4 top and the 1.5 top,
# and the project's own checks on the six top layouts.
# Every step runs, and the target fails if any of them failed (SIGNOFF_FLAGS=--release holds the runs to
# the release bars). The partitions' runs go side by side with the top's builds, and each group of the
# project's checks goes beside the next top run; the top runs go one at a time for their memory, and every
# step that calls make again waits for the builds, so that no two of them check a stage at once. A top run
# takes ten cores and a group of checks at most four beside it, so the 15 cores are not oversubscribed
SIGNOFF_OUT = build/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 3
SIGNOFF_CORES_PORT ?= 4
SIGNOFF_CORES_TOP ?= 10
SIGNOFF_STATUS = $(SIGNOFF_OUT)/status
SIGNOFF_RUNS = bds_port bds_port_reset_idle bds_port_prepare_ahead kamakura_bds kamakura_bds_seq_state \
  kamakura_bds_reset_idle kamakura_bds_prepare_ahead kamakura_bds_handshake_reset kamakura_bds_axil_last_edge
SIGNOFF_GROUPS = scripts_base scripts_seq_state scripts_reset_idle scripts_prepare_ahead scripts_handshake_reset \
  scripts_axil_last_edge
SIGNOFF_SCRIPTS = lane-table clock-figures cell-mix signoff-scripts-faults flat-timing shift-port shift-top \
  shift-top-broken xcheck xcheck-fault slot-latency slot-latency-fault assertion-faults
.PHONY: signoff signoff-steps signoff-builds-port signoff-builds

signoff-builds-port: gds-port abstract-port gds-idle-port abstract-idle-port gds-ahead-port abstract-ahead-port macro-views
signoff-builds: signoff-builds-port gds-top gds-eco gds-idle gds-ahead gds-handshake gds-last-edge

# one sign-off run or group of checks; its exit status goes to a file
signoff_step = mkdir -p $(SIGNOFF_STATUS) && { ( $(1) ); echo $$? > $(SIGNOFF_STATUS)/$(2); }
signoff_run = $(call signoff_step,signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) -j $(2) --out $(SIGNOFF_OUT)/$(1) \
  > $(SIGNOFF_OUT)/$(1).log 2>&1; status=$$?; tail -3 $(SIGNOFF_OUT)/$(1).log; exit $$status,$(1))
signoff_checks = $(call signoff_step,status=0; for check in $(1); do $(MAKE) -j1 --no-print-directory $$check || status=1; done; exit $$status,$(2))

# the steps among those named that a step waits for; SIGNOFF_RUNS and SIGNOFF_GROUPS can name a part of
# the list, such as the configurations that a release changed, and the order stays the same
signoff_after = $(addprefix $(SIGNOFF_STATUS)/,$(filter $(1),$(SIGNOFF_RUNS) $(SIGNOFF_GROUPS)))
SIGNOFF_PORTS = bds_port bds_port_reset_idle bds_port_prepare_ahead

$(SIGNOFF_STATUS)/bds_port: signoff-builds-port
	@$(call signoff_run,bds_port,$(SIGNOFF_CORES_PORT))
$(SIGNOFF_STATUS)/bds_port_reset_idle: signoff-builds-port
	@$(call signoff_run,bds_port_reset_idle,$(SIGNOFF_CORES_PORT))
$(SIGNOFF_STATUS)/bds_port_prepare_ahead: signoff-builds-port
	@$(call signoff_run,bds_port_prepare_ahead,$(SIGNOFF_CORES_PORT))
$(SIGNOFF_STATUS)/kamakura_bds: signoff-builds $(call signoff_after,$(SIGNOFF_PORTS))
	@$(call signoff_run,kamakura_bds,$(SIGNOFF_CORES_TOP))
$(SIGNOFF_STATUS)/kamakura_bds_seq_state: signoff-builds $(call signoff_after,$(SIGNOFF_PORTS) kamakura_bds)
	@$(call signoff_run,kamakura_bds_seq_state,$(SIGNOFF_CORES_TOP))
$(SIGNOFF_STATUS)/kamakura_bds_reset_idle: signoff-builds $(call signoff_after,$(SIGNOFF_PORTS) kamakura_bds \
  kamakura_bds_seq_state)
	@$(call signoff_run,kamakura_bds_reset_idle,$(SIGNOFF_CORES_TOP))
$(SIGNOFF_STATUS)/kamakura_bds_prepare_ahead: signoff-builds $(call signoff_after,$(SIGNOFF_PORTS) kamakura_bds \
  kamakura_bds_seq_state kamakura_bds_reset_idle)
	@$(call signoff_run,kamakura_bds_prepare_ahead,$(SIGNOFF_CORES_TOP))
$(SIGNOFF_STATUS)/kamakura_bds_handshake_reset: signoff-builds $(call signoff_after,$(SIGNOFF_PORTS) kamakura_bds \
  kamakura_bds_seq_state kamakura_bds_reset_idle kamakura_bds_prepare_ahead)
	@$(call signoff_run,kamakura_bds_handshake_reset,$(SIGNOFF_CORES_TOP))
$(SIGNOFF_STATUS)/kamakura_bds_axil_last_edge: signoff-builds $(call signoff_after,$(SIGNOFF_PORTS) kamakura_bds \
  kamakura_bds_seq_state kamakura_bds_reset_idle kamakura_bds_prepare_ahead kamakura_bds_handshake_reset)
	@$(call signoff_run,kamakura_bds_axil_last_edge,$(SIGNOFF_CORES_TOP))
$(SIGNOFF_STATUS)/scripts_base: $(SIGNOFF_STATUS)/kamakura_bds
	@$(call signoff_checks,$(SIGNOFF_SCRIPTS),scripts_base)
$(SIGNOFF_STATUS)/scripts_seq_state: $(SIGNOFF_STATUS)/kamakura_bds_seq_state $(call signoff_after,scripts_base)
	@$(call signoff_checks,eco-checks,scripts_seq_state)
$(SIGNOFF_STATUS)/scripts_reset_idle: $(SIGNOFF_STATUS)/kamakura_bds_reset_idle $(call signoff_after,scripts_base \
  scripts_seq_state)
	@$(call signoff_checks,idle-checks,scripts_reset_idle)
$(SIGNOFF_STATUS)/scripts_prepare_ahead: $(SIGNOFF_STATUS)/kamakura_bds_prepare_ahead $(call signoff_after,scripts_base \
  scripts_seq_state scripts_reset_idle)
	@$(call signoff_checks,ahead-checks,scripts_prepare_ahead)
$(SIGNOFF_STATUS)/scripts_handshake_reset: $(SIGNOFF_STATUS)/kamakura_bds_handshake_reset $(call signoff_after,scripts_base \
  scripts_seq_state scripts_reset_idle scripts_prepare_ahead)
	@$(call signoff_checks,handshake-checks,scripts_handshake_reset)
$(SIGNOFF_STATUS)/scripts_axil_last_edge: $(SIGNOFF_STATUS)/kamakura_bds_axil_last_edge $(call signoff_after,scripts_base \
  scripts_seq_state scripts_reset_idle scripts_prepare_ahead scripts_handshake_reset)
	@$(call signoff_checks,last-edge-checks,scripts_axil_last_edge)

signoff-steps: $(foreach step,$(SIGNOFF_RUNS) $(SIGNOFF_GROUPS),$(SIGNOFF_STATUS)/$(step))
signoff:
	@rm -rf $(SIGNOFF_STATUS)
	@status=0; $(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-steps || status=1; \
	for step in $(SIGNOFF_RUNS) $(SIGNOFF_GROUPS); do \
	  result=$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null || echo "not run"); \
	  echo "signoff step $$step: exit $$result"; [ "$$result" = 0 ] || status=1; \
	done; exit $$status
