# the RTL's arbitration and reset assertions in the simulator, each on a copy of the RTL with the fault it
# must report: make assertion-faults
ASSERT_FAULT_EXE ?= poppy
ASSERT_FAULT_BUILD ?= build/assertion_faults
ASSERT_FAULT_THREADS ?= 4
ASSERT_FAULT_RUN = $(ASSERT_FAULT_EXE) sim --top kamakura_bds_tb --seed 1 --threads $(ASSERT_FAULT_THREADS) \
  --build-threads $(ASSERT_FAULT_THREADS) +seed=1 +period_ns=0.8889

$(ASSERT_FAULT_BUILD)/files.f: design.json
	@mkdir -p $(@D)
	python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + ['tb/models/fakeram_256x64.sv', 'tb/models/fakeram7_256x32.sv', 'tb/models/fakeram7_64x28.sv', 'tb/models/asap7_cells.sv'] + d['bench']['files']))" > $@

# $(1) case, $(2) source, $(3) sed expression, $(4) bench run, $(5) message that must appear
define assertion_fault
	@mkdir -p $(ASSERT_FAULT_BUILD)/$(1)
	@sed -e "$(3)" rtl/$(2).sv > $(ASSERT_FAULT_BUILD)/$(1)/$(2).sv
	@! cmp -s rtl/$(2).sv $(ASSERT_FAULT_BUILD)/$(1)/$(2).sv || { echo "$(1): fault not patched in"; exit 1; }
	@sed 's|^rtl/$(2).sv$$|$(ASSERT_FAULT_BUILD)/$(1)/$(2).sv|' $(ASSERT_FAULT_BUILD)/files.f > $(ASSERT_FAULT_BUILD)/$(1)/files.f
	@$(ASSERT_FAULT_RUN) -f $(ASSERT_FAULT_BUILD)/$(1)/files.f +test=$(4) > $(ASSERT_FAULT_BUILD)/$(1)/run.log 2>&1; \
	  status=$$?; grep -m 1 '$(5)' $(ASSERT_FAULT_BUILD)/$(1)/run.log | sed 's|^|$(1): |'; \
	  if [ $$status -eq 0 ] || ! grep -q '$(5)' $(ASSERT_FAULT_BUILD)/$(1)/run.log; then \
	    echo "$(1): not reported by test=$(4)"; exit 1; \
	  fi; \
	  echo "$(1): reported as expected by test=$(4)"
endef

# the round robin pointer of way 0 never advances; a core reset lets one descriptor request out
.PHONY: assertion-faults
assertion-faults: $(ASSERT_FAULT_BUILD)/files.f
	$(call assertion_fault,pointer_stuck,bds_bank_group,s/round_robin\[v\] <= winner\[v\] + 2'd1;/round_robin[v] <= (v == 0) ? round_robin[v] : winner[v] + 2'd1;/,samegroup,out of round robin order)
	$(call assertion_fault,request_in_reset,bds_prefetch,s/desc_req_valid <= 1'b0;/desc_req_valid <= request;/,resets,request or commit during a core reset)
