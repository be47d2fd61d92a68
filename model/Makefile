# Protocol model checks

BUILD ?= $(abspath ../build/model)
THREADS ?= 2
LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
RUMUR_FLAGS = --threads $(THREADS) --pack-state off --deadlock-detection stuck \
	--colour off --counterexample-trace diff

CHECKS = sf_messages sf_messages_drain sf_pipeline

.PHONY: all $(CHECKS)
.SECONDARY:

all: $(CHECKS)

$(BUILD):
	mkdir -p $@

# The drain variant lets the cores stop sending and requires every read and
# queue to finish. It uses a one-entry probe FIFO to stay within the limit.
$(BUILD)/sf_messages_drain.m: sf_messages.m | $(BUILD)
	sed -e 's/^  DRAIN_CHECK: 0;/  DRAIN_CHECK: 1;/' \
	    -e 's/^  PROBE_FIFO_DEPTH: 2;/  PROBE_FIFO_DEPTH: 1;/' $< > $@
	grep -q '^  DRAIN_CHECK: 1;' $@
	grep -q '^  PROBE_FIFO_DEPTH: 1;' $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# Fail on an error trace, on a missing verdict and on the time limit.
$(CHECKS): %: $(BUILD)/%
	@echo "model $*: checking, limit $(LIMIT) s"
	@status=0; timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, over $(LIMIT) s"; exit 1; fi; \
	summary=$$(grep -a 'states, .* rules fired' $(BUILD)/$*.log | tail -1); \
	if [ $$status -ne 0 ] || ! grep -a -q 'No error found' $(BUILD)/$*.log; then \
	  grep -a -A2 'error trace for the error' $(BUILD)/$*.log | tail -1; \
	  echo "model $*: FAIL, see $(BUILD)/$*.log"; exit 1; fi; \
	echo "model $*: PASS,$$summary"
