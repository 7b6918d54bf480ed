# four-state simulation of the top from power-up: make xcheck, and make xcheck-fault for the faults it must report
XCHECK_EXE ?= poppy
XCHECK_BUILD ?= build/xcheck
XCHECK_THREADS ?= 4
XCHECK_SEED ?= 1
XCHECK_FAULTS ?= cfg_reset_early scan_mode_x
XCHECK_RUN = $(XCHECK_EXE) sim -f $(XCHECK_BUILD)/files.f --top kamakura_bds_xcheck_tb --seed $(XCHECK_SEED) \
  --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS)

$(XCHECK_BUILD)/files.f: design.json
	@mkdir -p $(@D)
	python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + ['tb/models/fakeram_256x64.sv', 'tb/models/fakeram7_256x32.sv', 'tb/models/fakeram7_64x28.sv', 'tb/models/asap7_cells.sv', 'tb/kamakura_bds_xcheck_tb.sv']))" > $@

.PHONY: xcheck xcheck-fault
xcheck: $(XCHECK_BUILD)/files.f
	@$(XCHECK_RUN) +fault=none > $(XCHECK_BUILD)/none.log 2>&1; status=$$?; \
	  grep -E '^(fault|UNKNOWN|XCHECK)' $(XCHECK_BUILD)/none.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(XCHECK_BUILD)/none.log; then exit 1; fi

# each fault must end in XCHECK FAIL with a nonzero exit
xcheck-fault: $(XCHECK_BUILD)/files.f
	@status=0; for fault in $(XCHECK_FAULTS); do \
	  $(XCHECK_RUN) +fault=$$fault > $(XCHECK_BUILD)/$$fault.log 2>&1; code=$$?; \
	  grep -E '^(fault|UNKNOWN|XCHECK)' $(XCHECK_BUILD)/$$fault.log; \
	  if [ $$code -eq 0 ] || ! grep -q '^XCHECK FAIL' $(XCHECK_BUILD)/$$fault.log; then \
	    echo "$$fault: not reported"; status=1; \
	  else \
	    echo "$$fault: reported as expected"; \
	  fi; \
	done; exit $$status
