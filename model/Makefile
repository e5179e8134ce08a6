# Deneb-DLT models

BUILD := $(abspath ../build/model)
MODELS := dlt_protocol dlt_pipeline
THREADS := 2
TIME_LIMIT := 300
PYTHON ?= python3

RUMUR_FLAGS := --threads $(THREADS) --colour off --deadlock-detection stuttering --counterexample-trace diff
CFLAGS := -O2 -mcx16

.PHONY: model test $(MODELS:%=run-%)
.SECONDARY:

model: $(MODELS:%=run-%)

test:
	cd $(CURDIR) && $(PYTHON) -m unittest -v test_dlt_model

$(BUILD)/%.c: murphi/%.m
	mkdir -p $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

# A timeout fails like an error, because a model that cannot finish has checked nothing.
$(MODELS:%=run-%): run-%: $(BUILD)/%.verifier
	@echo "$*: checking, limit $(TIME_LIMIT) s, $(THREADS) threads"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(BUILD)/$*.log | tail -n 1); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, timeout after $$seconds s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  grep -E "failed|deadlock|error" $(BUILD)/$*.log | head -n 3; \
	  echo "$*: FAIL, $${states:-unknown} states, exit $$status, log $(BUILD)/$*.log"; exit 1; \
	fi; \
	echo "$*: PASS, $$states states in $$seconds s"
