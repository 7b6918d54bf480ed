# sign-off figures of the lanes, the clock trees and the cell mix, from the extracted layouts
.PHONY: signoff-scripts lane-table clock-figures cell-mix
.PHONY: signoff-scripts-faults lane-table-fault clock-figures-fault cell-mix-fault

# layouts as the sign-off command writes them, one folder a level
SIGNOFF_DIR ?= build/signoff
SIGNOFF_REPORTS ?= build/signoff_scripts
TOP_NETLIST ?= $(SIGNOFF_DIR)/kamakura_bds/layout/final.v
TOP_SPEF_SS ?= $(SIGNOFF_DIR)/kamakura_bds/parasitics/SS.spef
TOP_SPEF_FF ?= $(SIGNOFF_DIR)/kamakura_bds/parasitics/FF.spef
PORT_NETLIST ?= $(SIGNOFF_DIR)/bds_port/layout/final.v
PORT_SPEF_SS ?= $(SIGNOFF_DIR)/bds_port/parasitics/SS.spef
PORT_SPEF_FF ?= $(SIGNOFF_DIR)/bds_port/parasitics/FF.spef

# the partition's timing views, which the top reads in its place
PORT_VIEWS ?= build/flow/bds_port/results/asap7/bds_port/base
PORT_LIB_SS ?= $(PORT_VIEWS)/bds_port_slow.lib
PORT_LIB_FF ?= $(PORT_VIEWS)/bds_port_fast.lib

TOP_SDC ?= constraints/kamakura_bds_func.sdc
PORT_SDC ?= constraints/bds_port_func.sdc

# cells at the slow and fast corners; the memories have a typical view only
FLOW_HOME ?= /opt/orfs/flow
ASAP7_NLDM ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_libs = $(foreach vt,RVT LVT SLVT,\
  $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
RAM_LIBS ?= $(foreach ram,fakeram_256x64 fakeram7_256x32 fakeram7_64x28,$(ASAP7_NLDM)/$(ram).lib)

# every session is single-threaded
STA_RUN = sta -no_init -no_splash -threads 1 -exit
signoff_env = env REPORT_DIR=$(1) TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF_SS=$(TOP_SPEF_SS) TOP_SPEF_FF=$(TOP_SPEF_FF) \
  PORT_NETLIST=$(PORT_NETLIST) PORT_SPEF_SS=$(PORT_SPEF_SS) PORT_SPEF_FF=$(PORT_SPEF_FF) \
  PORT_LIB_SS=$(PORT_LIB_SS) PORT_LIB_FF=$(PORT_LIB_FF) TOP_SDC=$(TOP_SDC) PORT_SDC=$(PORT_SDC) \
  CELL_LIBS_SS="$(call asap7_libs,SS)" CELL_LIBS_FF="$(call asap7_libs,FF)" RAM_LIBS="$(RAM_LIBS)"

signoff-scripts: lane-table clock-figures cell-mix

lane-table:
	@$(call signoff_env,$(SIGNOFF_REPORTS)) $(STA_RUN) scripts/lane_table.tcl

clock-figures:
	@$(call signoff_env,$(SIGNOFF_REPORTS)) $(STA_RUN) scripts/clock_figures.tcl

cell-mix:
	@$(call signoff_env,$(SIGNOFF_REPORTS)) $(STA_RUN) scripts/cell_mix.tcl

# each check must fail on a faulty copy of its input, with the miss named in its output
SIGNOFF_FAULTS ?= $(SIGNOFF_REPORTS)/faults
signoff-scripts-faults: lane-table-fault clock-figures-fault cell-mix-fault

# $(1) case, $(2) command, $(3) pattern of the expected miss
define expect_miss
	@if $(2) > $(SIGNOFF_FAULTS)/$(1).log 2>&1; then echo "$(1): passed on a faulty input"; exit 1; fi
	@grep -Eq '$(3)' $(SIGNOFF_FAULTS)/$(1).log || { tail -20 $(SIGNOFF_FAULTS)/$(1).log; echo "$(1): no miss '$(3)'"; exit 1; }
	@grep -Eh '$(3)' $(SIGNOFF_FAULTS)/$(1).log | sed 's|^|$(1): |'
endef

# $(1) netlist, $(2) copy, $(3) sed script, $(4) pattern of the changed lines, $(5) least count of them
define swap_cells
	@mkdir -p $(SIGNOFF_FAULTS)
	sed -E '$(3)' $(1) > $(2)
	@test $$(grep -Ec '$(4)' $(2)) -ge $(5) || { echo "$(2): the cells were not swapped"; exit 1; }
endef

# port 0 lane 0 forwards its clock through a hold buffer, so the clock lags its data
LANE_FAULT = $(SIGNOFF_FAULTS)/lane_fault.v
lane-table-fault:
	$(call swap_cells,$(TOP_NETLIST),$(LANE_FAULT),s/^( *)[A-Za-z0-9_]+ (\\u_lane_out0\.u_fwd0\.u_fwd )/\1HB1xp67_ASAP7_75t_R \2/,HB1xp67_ASAP7_75t_R \\u_lane_out0,1)
	$(call expect_miss,lane-table-fault,$(call signoff_env,$(SIGNOFF_FAULTS)/lane) TOP_NETLIST=$(LANE_FAULT) \
	  $(STA_RUN) scripts/lane_table.tcl,^SS +0 +0 .* miss)

# every buffer of the partition's core_clk tree is a hold buffer, so its insertion grows
CLOCK_FAULT = $(SIGNOFF_FAULTS)/clock_fault.v
clock-figures-fault:
	$(call swap_cells,$(PORT_NETLIST),$(CLOCK_FAULT),s/^( *)BUF[A-Za-z0-9_]+ (clkbuf_[A-Za-z0-9_]*core_clk )/\1HB1xp67_ASAP7_75t_R \2/,HB1xp67_ASAP7_75t_R clkbuf,1)
	$(call expect_miss,clock-figures-fault,$(call signoff_env,$(SIGNOFF_FAULTS)/clock) PORT_NETLIST=$(CLOCK_FAULT) \
	  $(STA_RUN) scripts/clock_figures.tcl,^SS +core_clk +partition insertion .* miss)

# every RVT cell of the partition becomes its SLVT twin
CELL_FAULT = $(SIGNOFF_FAULTS)/cell_fault.v
cell-mix-fault:
	$(call swap_cells,$(PORT_NETLIST),$(CELL_FAULT),s/_ASAP7_75t_R /_ASAP7_75t_SL /,_ASAP7_75t_SL ,1000)
	$(call expect_miss,cell-mix-fault,$(call signoff_env,$(SIGNOFF_FAULTS)/cell) PORT_NETLIST=$(CELL_FAULT) \
	  $(STA_RUN) scripts/cell_mix.tcl,^bds_port .* miss)
