# the testbench in the four-state simulator, every run that design.json lists, or one: make sim SIM_TESTS=workload
SIM_EXE ?= poppy
SIM_BUILD = build/sim
SIM_TESTS ?= $(shell python3 -c "import json; print(' '.join(a.split()[0].split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")
SIM_SEED ?= 1

$(SIM_BUILD)/files.f: design.json
	@mkdir -p $(SIM_BUILD)
	python3 -c "import json; d = json.load(open('design.json')); print('\n'.join(d['files'] + ['tb/models/fakeram_256x64.sv', 'tb/models/fakeram7_256x32.sv', 'tb/models/fakeram7_64x28.sv', 'tb/models/asap7_cells.sv'] + d['bench']['files']))" > $@

.PHONY: sim
sim: $(SIM_BUILD)/files.f
	@status=0; for test in $(SIM_TESTS); do \
	  $(SIM_EXE) sim -f $(SIM_BUILD)/files.f --top kamakura_bds_tb --seed $(SIM_SEED) +test=$$test +seed=$(SIM_SEED) +period_ns=0.8889 \
	    > $(SIM_BUILD)/$$test.log 2>&1 || status=1; \
	  tail -1 $(SIM_BUILD)/$$test.log | grep -q "BENCH PASS" || status=1; \
	  echo "$$test: $$(tail -1 $(SIM_BUILD)/$$test.log)"; \
	done; exit $$status
