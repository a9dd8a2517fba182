# The bench in the four-state simulator, one job per run of the sign-off list

SIM_CMD := poppy sim
# One thread a run, for scripts that run many side by side
SIM_SINGLE_CMD := $(SIM_CMD) --threads 1 --build-threads 1
SIM_DIR := $(BUILD)/sim
SIM_FILES := tb/models/asap7_cells.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
  tb/models/fakeram7_64x28.v $(COMMON_RTL) $(SLICE_RTL) $(REMAP_RTL) $(TOP_RTL) tb/hzc_model.sv tb/hzc_tb.sv
SIM_RUNS := workload random:+seed=1 random:+seed=2 footprints backpressure sweep malformed resets \
  review hazards apb bypass

.PHONY: sim
sim: $(foreach run,$(SIM_RUNS),$(SIM_DIR)/$(subst :,_,$(subst +,,$(subst =,,$(run)))).log)

$(SIM_DIR)/%.log: $(SIM_FILES)
	mkdir -p $(SIM_DIR)
	$(SIM_CMD) --timescale 1ns/1ps --top hzc_tb --seed 1 $(SIM_FILES) \
	  +test=$(firstword $(subst _, ,$*)) $(if $(findstring _,$*),+$(subst seed,seed=,$(lastword $(subst _, ,$*)))) \
	  +period_ns=0.833 > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	tail -1 $@.tmp | grep -qx "BENCH PASS" || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@
