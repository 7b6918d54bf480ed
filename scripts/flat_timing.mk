# flat timing of the top with the partition's netlist and parasitics under each of its four instances
FLOW_HOME ?= /opt/orfs/flow
FLAT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_BUILD := $(CURDIR)/build/flat_timing
FLAT_THREADS ?= 4
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift

# inputs from the sign-off output of each level; CORNER stands for the corner's name
FLAT_TOP_OUT ?= $(CURDIR)/build/signoff/kamakura_bds
FLAT_PORT_OUT ?= $(CURDIR)/build/signoff/bds_port
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_PORT_NETLIST ?= $(FLAT_PORT_OUT)/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_OUT)/parasitics/CORNER.spef
FLAT_PORT_SPEF ?= $(FLAT_PORT_OUT)/parasitics/CORNER.spef

# the kit's clock gates put a condition on ENA and SE on their falling clock arc, which the timer then
# drops while case analysis holds the gate open, so it reads copies without that condition
FLAT_MENDED_LIBS := $(foreach corner,$(FLAT_CORNERS),$(foreach vt,RVT LVT SLVT,\
  $(FLAT_BUILD)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
$(FLAT_BUILD)/liberty/%.lib: $(FLAT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	perl -0777 -pe '$$count = s/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g; END { $$count or die "no arc mended\n" }' \
	  $< > $@.new
	mv $@.new $@

# cell libraries of a corner; the memories have a typical view only
flat_libs = $(foreach vt,RVT LVT SLVT,\
  $(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_BUILD)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach memory,fakeram_256x64 fakeram7_256x32 fakeram7_64x28,$(FLAT_LIB_DIR)/$(memory).lib)

FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_PORT_NETLIST) \
  $(foreach corner,$(FLAT_CORNERS),$(subst CORNER,$(corner),$(FLAT_TOP_SPEF) $(FLAT_PORT_SPEF))) \
  $(CURDIR)/scripts/flat_timing.tcl $(wildcard $(CURDIR)/constraints/*.sdc) $(FLAT_MENDED_LIBS)

# one session of a level; $(1) level, $(2) mode, $(3) corner
FLAT_CONSTRAINTS_DIR ?= $(CURDIR)/constraints
flat_session = env FLAT_LEVEL=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(FLAT_BUILD)/$(2)_$(3)/$(1) \
  FLAT_LIBS="$(call flat_libs,$(3))" FLAT_CONSTRAINTS=$(FLAT_CONSTRAINTS_DIR) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) \
  FLAT_TOP_SPEF=$(subst CORNER,$(3),$(FLAT_TOP_SPEF)) FLAT_PORT_SPEF=$(subst CORNER,$(3),$(FLAT_PORT_SPEF)) \
  FLAT_PORT_HOLD=$(FLAT_BUILD)/$(2)_$(3)/bds_port/internal_hold.txt \
  sta -no_splash -no_init -threads $(FLAT_THREADS) -exit $(CURDIR)/scripts/flat_timing.tcl \
  > $(FLAT_BUILD)/$(2)_$(3)/$(1).log 2>&1

# the partition alone with its own constraints, then the top flat; the status file keeps the result,
# so that every session runs before the target fails, and every session runs again each time
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_STATUS = $(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/$(session)/status)
$(FLAT_STATUS): $(FLAT_BUILD)/%/status: $(FLAT_INPUTS) flat-rerun
	@rm -rf $(@D) && mkdir -p $(@D)
	@mode=$(firstword $(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); \
	  echo "flat timing: $$mode at $$corner"; \
	  if $(call flat_session,bds_port,$${mode},$${corner}); then \
	    $(call flat_session,kamakura_bds,$${mode},$${corner}); \
	    echo $$? > $@; \
	  else \
	    echo "the partition's own session failed: $(@D)/bds_port.log"; echo 1 > $@; \
	  fi

.PHONY: flat-timing flat-rerun
flat-rerun: ;
flat-timing: $(FLAT_STATUS)
	@status=0; for session in $(FLAT_SESSIONS); do \
	  echo; cat $(FLAT_BUILD)/$$session/kamakura_bds/summary.txt 2>/dev/null \
	    || echo "$$session: no summary, see $(FLAT_BUILD)/$$session/kamakura_bds.log"; \
	  [ "$$(cat $(FLAT_BUILD)/$$session/status)" = 0 ] || status=1; \
	done; exit $$status
