BUILD := ../build/model
MODELS := update_messages update_pipeline
THREADS := 4
TIME_LIMIT := 300

.PHONY: model clean $(MODELS:%=run-%)

model: $(MODELS:%=run-%)

$(BUILD)/%.c: murphi/%.m
	@command -v rumur >/dev/null || { echo "rumur not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(BUILD)
	rumur --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# a verifier that finds an error, crashes or runs past the limit fails the target
$(MODELS:%=run-%): run-%: $(BUILD)/%
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -60 $(BUILD)/$*.log; echo "$*: error found, crash or time-out ($(TIME_LIMIT) s)"; exit 1; }
	@grep -q "No error found" $(BUILD)/$*.log || { echo "$*: no verdict in $(BUILD)/$*.log"; exit 1; }
	@echo "$*: $$(grep -E '^[[:space:]]*[0-9]+ states' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//')"

clean:
	rm -f $(MODELS:%=$(BUILD)/%) $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.log)
