# shift simulation of the placed partition and top in the four-state simulator, with the kit's cell models
SHIFT_SIM_EXE ?= poppy
SHIFT_BUILD = $(FLOW_BUILD)/shift
SHIFT_TB = $(CURDIR)/tb/bds_port_shift_tb.sv
SHIFT_NETLIST ?= $(call results,bds_port)/3_place.v
SHIFT_CHAINS ?= $(call reports,bds_port)/scan_chains.rpt
CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))

# the kit models its RVT cells only, and the LVT and SLVT cells behave alike, so they take copies of
# those models under their own names
$(SHIFT_BUILD)/asap7_cells.v: $(CELL_MODELS)
	@test -n "$(CELL_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	cat $(CELL_MODELS) > $@.new
	for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CELL_MODELS) >> $@.new; done
	mv $@.new $@

# chain lengths from the stitching report; without them the testbench stops
shift-bds_port: bds_port-netlist $(SHIFT_BUILD)/asap7_cells.v
	@cd $(SHIFT_BUILD) && $(SHIFT_SIM_EXE) sim -nospecify --threads $(FLOW_THREADS) --build-threads $(FLOW_THREADS) \
	  --top bds_port_shift_tb $(SHIFT_TB) $(SHIFT_NETLIST) asap7_cells.v \
	  $$(awk 'NR > 1 { printf "+chain_length%s=%s ", $$1, $$3 }' $(SHIFT_CHAINS)) > bds_port.log 2>&1; \
	  status=$$?; grep -v '^ *Time:' bds_port.log | tail -8; \
	  if [ $$status -ne 0 ] || ! grep -q '^SHIFT PASS' bds_port.log; then exit 1; fi
.PHONY: shift-bds_port

# the top: its placed netlist, and the partition's as the module of u_port0 to u_port3
$(eval $(call stage,kamakura_bds,netlist,detail_place,$(FLOW_DIR)/common/write_netlist.tcl,\
  $(call orfs,kamakura_bds) run RUN_SCRIPT=$(FLOW_DIR)/common/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist))

SHIFT_TOP_TB = $(CURDIR)/tb/kamakura_bds_shift_tb.sv
SHIFT_TOP_NETLIST ?= $(call results,kamakura_bds)/3_place.v
SHIFT_TOP_CHAINS ?= $(call reports,kamakura_bds)/scan_chains.rpt
SHIFT_MEMORY_MODELS = $(foreach macro,$(MACROS),$(CURDIR)/tb/models/$(macro).sv)

# length of each top chain from both stitching reports: chain 4p+k holds the partition's chain k
# ahead of the top's part, and chains 16 to 19 the top's part alone
$(SHIFT_BUILD)/kamakura_bds_chains.args: $(call stamps,bds_port)/netlist.done $(call stamps,kamakura_bds)/netlist.done
	@mkdir -p $(@D)
	awk 'FNR == 1 { file++; next } file == 1 { port[$$1] = $$3; next } \
	  { flops = $$3 + ($$1 < 16 ? port[$$1 % 4] : 0); printf "+chain_length%s=%s\n", $$1, flops; chains++ } \
	  END { if (file != 2 || chains != 20 || !(0 in port && 1 in port && 2 in port && 3 in port)) { print "expected 4 partition and 20 top chains" > "/dev/stderr"; exit 1 } }' \
	  $(SHIFT_CHAINS) $(SHIFT_TOP_CHAINS) > $@.new
	mv $@.new $@

# $(1) top netlist, $(2) log
shift_top_run = cd $(SHIFT_BUILD) && $(SHIFT_SIM_EXE) sim -nospecify --threads $(FLOW_THREADS) --build-threads $(FLOW_THREADS) \
  --top kamakura_bds_shift_tb $(SHIFT_TOP_TB) $(1) $(SHIFT_NETLIST) $(SHIFT_MEMORY_MODELS) asap7_cells.v \
  $$(cat kamakura_bds_chains.args) > $(2) 2>&1

shift-kamakura_bds: kamakura_bds-netlist bds_port-netlist $(SHIFT_BUILD)/asap7_cells.v $(SHIFT_BUILD)/kamakura_bds_chains.args
	@$(call shift_top_run,$(SHIFT_TOP_NETLIST),kamakura_bds.log); \
	  status=$$?; grep -v '^ *Time:' $(SHIFT_BUILD)/kamakura_bds.log | tail -22; \
	  if [ $$status -ne 0 ] || ! grep -q '^SHIFT PASS' $(SHIFT_BUILD)/kamakura_bds.log; then exit 1; fi

# a copy of the top netlist in which the first scan flop takes scan_in[19] as its scan input, so its
# chain loses the flops ahead of it or carries chain 19's pattern, which the simulation must fail
$(SHIFT_BUILD)/kamakura_bds_broken.v: $(call stamps,kamakura_bds)/netlist.done
	@mkdir -p $(@D)
	perl -pe '$$moved ||= s/\.SI\([^)]*\)/.SI(scan_in[19])/; END { $$moved or die "no scan input\n" }' $(SHIFT_TOP_NETLIST) > $@.new
	@diff $(SHIFT_TOP_NETLIST) $@.new | grep '^[<>]' || true
	mv $@.new $@

shift-kamakura_bds-broken: kamakura_bds-netlist bds_port-netlist $(SHIFT_BUILD)/asap7_cells.v $(SHIFT_BUILD)/kamakura_bds_chains.args \
  $(SHIFT_BUILD)/kamakura_bds_broken.v
	@$(call shift_top_run,$(SHIFT_BUILD)/kamakura_bds_broken.v,kamakura_bds_broken.log); \
	  status=$$?; grep -E '^(chain|SHIFT)' $(SHIFT_BUILD)/kamakura_bds_broken.log | grep -v ' 0 mismatches'; \
	  if [ $$status -eq 0 ] || ! grep -q '^SHIFT FAIL' $(SHIFT_BUILD)/kamakura_bds_broken.log; then \
	    echo "broken chain: not reported"; exit 1; fi; \
	  echo "broken chain: reported as expected"
.PHONY: shift-kamakura_bds shift-kamakura_bds-broken

shift-top: shift-kamakura_bds
shift-top-broken: shift-kamakura_bds-broken
.PHONY: shift-top shift-top-broken
