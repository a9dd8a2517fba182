# Action bench in the four-state simulator: sweeps under update load and core actions across presetn

ACTION_DIR ?= $(BUILD)/action
ACTION_THREADS ?= 4
ACTION_CMD := poppy sim --timescale 1ns/1ps --top hzc_action_tb --seed 1 --threads $(ACTION_THREADS) \
  --build-threads $(ACTION_THREADS)
ACTION_BENCH ?= tb/hzc_action_tb.sv
# A patched copy of the RTL runs the same tests when this names its files
ACTION_RTL ?= $(filter-out tb/hzc_model.sv tb/hzc_tb.sv,$(SIM_FILES))
# For instance ACTION_PLUSARGS=+sweep_bound=3000
ACTION_PLUSARGS ?=
ACTION_TESTS := sweep_load_1 sweep_load_2 sweep_load_3 sweep_load_4 sweep_load_random sweep_cfg_3 \
  sweep_restart_1 presetn_ctrl presetn_cfg presetn_fill presetn_before_access
ACTION_RESULTS := $(foreach test,$(ACTION_TESTS),$(ACTION_DIR)/$(test).result)

# One test: its log, and a result line with the verdict, exit code and run time.
# A run that ends without a verdict line counts as failed.
$(ACTION_RESULTS): $(ACTION_DIR)/%.result: action-always
	mkdir -p $(ACTION_DIR)
	rm -f $@
	start=$$(date +%s%N); \
	$(ACTION_CMD) $(ACTION_RTL) $(ACTION_BENCH) +test=$* $(ACTION_PLUSARGS) > $(ACTION_DIR)/$*.log 2>&1; code=$$?; \
	took=$$(awk -v start=$$start -v end=$$(date +%s%N) 'BEGIN { printf "%.1f", (end - start) / 1e9 }'); \
	verdict=$$(grep -E '^ACTION (PASS|FAIL)' $(ACTION_DIR)/$*.log | tail -1); \
	echo "$*: $${verdict:-no verdict line} (exit $$code, $$took s)" > $@

.PHONY: action-tests action-always
action-always:

action-tests: $(ACTION_RESULTS)
	@cat $(ACTION_RESULTS)
	@failed=""; \
	for test in $(ACTION_TESTS); do \
	  grep -q "^$$test: ACTION PASS (exit 0, " $(ACTION_DIR)/$$test.result || failed="$$failed $$test"; \
	done; \
	test -z "$$failed" || { echo "action tests failed:$$failed"; exit 1; }
