# slot start to the header published in each port FIFO, over the sustained workload in the simulator:
# make slot-latency, and make slot-latency-fault for a copy of the RTL with the slot start delayed
LATENCY_EXE ?= poppy
LATENCY_BUILD ?= build/slot_latency
LATENCY_LIMIT ?= 10
LATENCY_THREADS ?= 4
LATENCY_SEED ?= 1
LATENCY_FAULT_STAGES ?= 6
LATENCY_RUN = $(LATENCY_EXE) sim --top bds_slot_latency_tb --seed $(LATENCY_SEED) --threads $(LATENCY_THREADS) \
  --build-threads $(LATENCY_THREADS) +test=workload +seed=$(LATENCY_SEED) +period_ns=0.8889 +latency_limit=$(LATENCY_LIMIT)

$(LATENCY_BUILD)/files.f: design.json
	@mkdir -p $(@D)
	python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + ['tb/models/fakeram_256x64.sv', 'tb/models/fakeram7_256x32.sv', 'tb/models/fakeram7_64x28.sv', 'tb/models/asap7_cells.sv'] + d['bench']['files'] + ['tb/bds_slot_latency_tb.sv']))" > $@

# the slot start capture followed by LATENCY_FAULT_STAGES more registers, patched in at three places
$(LATENCY_BUILD)/delayed/files.f: $(LATENCY_BUILD)/files.f rtl/bds_slot_seq.sv
	@mkdir -p $(@D)
	sed -e 's/^\(  logic  *slot_start_q;\)$$/\1\n  logic [$(LATENCY_FAULT_STAGES)-1:0] slot_start_delay;/' \
	  -e "s/slot_start_q <= 1'b0;/{slot_start_q, slot_start_delay} <= '0;/" \
	  -e 's/slot_start_q <= slot_start;/{slot_start_q, slot_start_delay} <= {slot_start_delay, slot_start};/' \
	  rtl/bds_slot_seq.sv > $(@D)/bds_slot_seq.sv
	@test $$(grep -c 'slot_start_delay' $(@D)/bds_slot_seq.sv) -eq 3 || { echo "slot start delay not patched in"; exit 1; }
	sed 's|^rtl/bds_slot_seq.sv$$|$(@D)/bds_slot_seq.sv|' $< > $@

.PHONY: slot-latency slot-latency-fault
slot-latency: $(LATENCY_BUILD)/files.f
	@$(LATENCY_RUN) -f $< > $(LATENCY_BUILD)/workload.log 2>&1; status=$$?; \
	  grep -E '^(SLOT_LATENCY|FIGURE|BENCH)' $(LATENCY_BUILD)/workload.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^SLOT_LATENCY PASS' $(LATENCY_BUILD)/workload.log \
	    || ! grep -q '^BENCH PASS' $(LATENCY_BUILD)/workload.log; then exit 1; fi

# must end in SLOT_LATENCY FAIL with a nonzero exit
slot-latency-fault: $(LATENCY_BUILD)/delayed/files.f
	@$(LATENCY_RUN) -f $< > $(LATENCY_BUILD)/delayed/workload.log 2>&1; status=$$?; \
	  grep -E '^(SLOT_LATENCY|FIGURE|BENCH)' $(LATENCY_BUILD)/delayed/workload.log; \
	  if [ $$status -eq 0 ] || ! grep -q '^SLOT_LATENCY FAIL' $(LATENCY_BUILD)/delayed/workload.log; then \
	    echo "slot start delayed by $(LATENCY_FAULT_STAGES) cycles: not reported"; exit 1; \
	  fi; \
	  echo "slot start delayed by $(LATENCY_FAULT_STAGES) cycles: reported as expected"
