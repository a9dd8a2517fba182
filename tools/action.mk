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
  sweep_restart_1 presetn_ctrl presetn_cfg presetn_fill presetn_before_access presetn_next_access
ACTION_RESULTS := $(foreach test,$(ACTION_TESTS),$(ACTION_DIR)/$(test).result)

# One run of test $(1) on the files $(2) with plusargs $(3): the log $(4).log, and in $(4).result a line
# named $(5) with the verdict, exit code and run time. A run that ends without a verdict line counts as failed.
define action_run
start=$$(date +%s%N); \
$(ACTION_CMD) $(2) $(ACTION_BENCH) +test=$(1) $(3) > $(4).log 2>&1; code=$$?; \
took=$$(awk -v start=$$start -v end=$$(date +%s%N) 'BEGIN { printf "%.1f", (end - start) / 1e9 }'); \
verdict=$$(grep -E '^ACTION (PASS|FAIL)' $(4).log | tail -1); \
echo "$(5): $${verdict:-no verdict line} (exit $$code, $$took s)" > $(4).result
endef

$(ACTION_RESULTS): $(ACTION_DIR)/%.result: action-always
	mkdir -p $(ACTION_DIR)
	rm -f $@
	$(call action_run,$*,$(ACTION_RTL),$(ACTION_PLUSARGS),$(ACTION_DIR)/$*,$*)

.PHONY: action-tests action-tests-bad action-always
action-always:

action-tests: $(ACTION_RESULTS)
	@cat $(ACTION_RESULTS)
	@failed=""; \
	for test in $(ACTION_TESTS); do \
	  grep -q "^$$test: ACTION PASS (exit 0, " $(ACTION_DIR)/$$test.result || failed="$$failed $$test"; \
	done; \
	test -z "$$failed" || { echo "action tests failed:$$failed"; exit 1; }

# Broken copies of the RTL
# Each case patches one file of ACTION_RTL with tests/cases/action_bad_CASE.patch, runs one test on
# it without ACTION_PLUSARGS, and must fail with the given text in its verdict line.
ACTION_BAD_CASES := sweep ack copy
ACTION_BAD_FILE_sweep := hzc_head.sv
ACTION_BAD_TEST_sweep := sweep_load_3
ACTION_BAD_TEXT_sweep := STATUS bit 1 still set
ACTION_BAD_FILE_ack := hzc_apb_regs.sv
ACTION_BAD_TEST_ack := presetn_next_access
ACTION_BAD_TEXT_ack := the COUNT_UPDATE word read before the cut
ACTION_BAD_FILE_copy := hzc_core_regs.sv
ACTION_BAD_TEST_copy := presetn_cfg
ACTION_BAD_TEXT_copy := after the sweep, the cut CFG_WRITE held
ACTION_BAD_RESULTS := $(foreach case,$(ACTION_BAD_CASES),$(ACTION_DIR)/bad/$(case).result)
ACTION_BAD_EXIT := (exit [1-9][0-9]*,

action_bad_source = $(filter %/$(ACTION_BAD_FILE_$(1)),$(ACTION_RTL))
action_bad_copy = $(ACTION_DIR)/bad/$(1)/$(ACTION_BAD_FILE_$(1))
action_bad_rtl = $(patsubst $(call action_bad_source,$(1)),$(call action_bad_copy,$(1)),$(ACTION_RTL))

$(ACTION_BAD_RESULTS): $(ACTION_DIR)/bad/%.result: tests/cases/action_bad_%.patch action-always
	mkdir -p $(ACTION_DIR)/bad/$*
	rm -f $@ $(call action_bad_copy,$*)
	test $(words $(call action_bad_source,$*)) = 1 || { echo "ACTION_RTL holds no single $(ACTION_BAD_FILE_$*)"; exit 1; }
	patch -s -N -r - -o - $(call action_bad_source,$*) $< > $(call action_bad_copy,$*)
	$(call action_run,$(ACTION_BAD_TEST_$*),$(call action_bad_rtl,$*),,$(ACTION_DIR)/bad/$*,$*)

action-tests-bad: $(ACTION_BAD_RESULTS)
	@cat $(ACTION_BAD_RESULTS)
	@missed=""; \
	$(foreach case,$(ACTION_BAD_CASES),grep -q \
	  '^$(case): ACTION FAIL $(ACTION_BAD_TEST_$(case)): .*$(ACTION_BAD_TEXT_$(case)).*$(ACTION_BAD_EXIT)' \
	  $(ACTION_DIR)/bad/$(case).result || missed="$$missed $(case)";) \
	test -z "$$missed" || { echo "bad cases not failed as expected:$$missed"; exit 1; }
