# Clock gating checks of the slices: the bench with tb/hzc_gating_checks.sv bound in, in the
# four-state simulator, every run of the sign-off list on the RTL and on the slice's final netlist

GATING_DIR := $(BUILD)/gating
GATING_CMD := poppy sim --timescale 1ns/1ps --top hzc_tb --seed 1 --threads 1 --build-threads 1
GATING_MODELS := tb/models/asap7_cells.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
  tb/models/fakeram7_64x28.v
GATING_BENCH := tb/hzc_model.sv tb/hzc_tb.sv tb/hzc_gating_checks.sv
GATING_NETLIST ?= $(BUILD)/hzc_slice/final.v
gating_files = $(GATING_MODELS) $(COMMON_RTL) $(1) $(REMAP_RTL) $(TOP_RTL) $(GATING_BENCH)
gating_name = $(subst :,_,$(subst +,,$(subst =,,$(1))))
gating_args = +test=$(word 1,$(subst :, ,$(1))) $(word 2,$(subst :, ,$(1))) +period_ns=0.833

# One run: log $(1), slice sources $(2), run $(3). It passes with exit 0 and a BENCH PASS line; the
# check's edge counts follow that line.
gating_run = $(GATING_CMD) $(call gating_files,$(2)) $(call gating_args,$(3)) > $(GATING_DIR)/$(1).log 2>&1 \
  && grep -qx "BENCH PASS" $(GATING_DIR)/$(1).log

.PHONY: gating-checks gating-checks-rtl gating-checks-bad
gating-checks: $(GATING_NETLIST)
	$(MAKE) --no-print-directory gating-checks-rtl
	failed=""; \
	$(foreach run,$(SIM_RUNS),$(call gating_run,netlist_$(call gating_name,$(run)),$(GATING_NETLIST),$(run)) \
	  || failed="$$failed netlist:$(run)";) \
	test -z "$$failed" || { echo "gating checks failed:$$failed"; exit 1; }
	echo "gating checks: $(words $(SIM_RUNS)) runs on $(GATING_NETLIST) passed"

# The RTL alone, which CI runs
gating-checks-rtl:
	rm -rf $(GATING_DIR)
	mkdir -p $(GATING_DIR)
	failed=""; \
	$(foreach run,$(SIM_RUNS),$(call gating_run,rtl_$(call gating_name,$(run)),$(SLICE_RTL),$(run)) \
	  || failed="$$failed rtl:$(run)";) \
	test -z "$$failed" || { echo "gating checks failed:$$failed"; exit 1; }
	grep -h "^gating u_slice" $(GATING_DIR)/rtl_workload.log | tee $(GATING_DIR)/workload_edges.txt
	test $$(wc -l < $(GATING_DIR)/workload_edges.txt) -eq 4
	echo "gating checks: $(words $(SIM_RUNS)) runs on the RTL passed"

# Each hand-made mutant of a copy of the slice RTL must fail the workload run with its own message
GATING_BAD := $(GATING_DIR)/bad
gating_bad = mkdir -p $(GATING_BAD)/$(1) && cp $(SLICE_RTL) $(GATING_BAD)/$(1)/ && \
  sed -f tests/cases/gating_$(1).sed $(2) > $(GATING_BAD)/$(1)/$(notdir $(2)) && \
  ! cmp -s $(2) $(GATING_BAD)/$(1)/$(notdir $(2)) && \
  ! { $(call gating_run,bad_$(1),$(addprefix $(GATING_BAD)/$(1)/,$(notdir $(SLICE_RTL))),workload); } && \
  grep -F '$(3)' $(GATING_DIR)/bad_$(1).log > /dev/null && echo "gating bad case $(1): failed as it must"

gating-checks-bad:
	mkdir -p $(GATING_DIR)
	$(call gating_bad,bank_high,rtl/slice/hzc_slice.sv,gen_bank_clock[0].u_bank_gate.u_icg gave 1 edges)
	$(call gating_bad,bank_low,rtl/slice/hzc_slice.sv,gen_bank_clock[0].u_bank_gate.u_icg gave 0 edges)
	$(call gating_bad,merge_high,rtl/slice/hzc_slice_column.sv,u_column_a.gen_bank[0].u_merge_gate.u_icg gave 1 edges)
	$(call gating_bad,merge_low,rtl/slice/hzc_slice_column.sv,u_column_a.gen_bank[0].u_merge_gate.u_icg gave 0 edges)
