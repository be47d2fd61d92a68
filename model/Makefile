# Protocol models: build with rumur, run each with a five-minute limit

BUILD ?= ../build/model
THREADS ?= 2
LIMIT ?= 300
MODELS = sf_messages sf_pipeline

.PHONY: all $(MODELS)

all: $(MODELS)

$(MODELS): %: %.m
	@mkdir -p $(BUILD)
	@echo "model $@: rumur"
	rumur --threads $(THREADS) --output $(BUILD)/$@.c $<
	cc -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@echo "model $@: checking, at most $(LIMIT) s"
	@timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	  tail -8 $(BUILD)/$@.log; \
	  if [ $$status -eq 124 ]; then echo "model $@: FAIL, over $(LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "model $@: FAIL"; exit 1; fi; \
	  echo "model $@: pass"
