# shift simulation of the placed partition in the four-state simulator, with the kit's cell models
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
