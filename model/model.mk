# protocol models, run from the repository root: make model
MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODELS := slot_messages drain_pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v rumur >/dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off --scalarset-schedules off --set-capacity 2147483648 --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A model passes only if the verifier exits 0 within the time limit and reports no error.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	@rm -f $@
	timeout $(MODEL_TIMEOUT) ./$< > $@.run 2>&1 || { tail -40 $@.run; echo "$*: error found or run did not finish"; exit 1; }
	@grep -q "No error found" $@.run || { tail -40 $@.run; echo "$*: no pass line"; exit 1; }
	@mv $@.run $@
	@grep 'cover "' $@
	@grep -A3 "State Space Explored" $@
