# Murphi models of the command stream

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(or $(BUILD),build)/model
MODEL_NAMES ?= stream pipeline
MODEL_SECONDS ?= 300

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads 4 --pack-state off --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The checker exits with 1 on a failed check, a deadlock or a cover never hit,
# and timeout with 124 once the limit has passed
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.checker
	timeout $(MODEL_SECONDS) $< > $@.part; status=$$?; \
	if [ $$status -ne 0 ]; then grep -m 8 -E 'failed|undefined|deadlock|not hit|error' $@.part; \
	  echo "model $*: checker exit $$status, trace in $@.part"; exit 1; fi
	mv $@.part $@
	@grep -A 2 'State Space Explored' $@ | tail -n 1
