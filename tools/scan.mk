# Scan shift of every chain on the gate-level netlists, in the four-state simulator

SCAN_DIR := $(BUILD)/scan
SCAN_SIM := poppy sim --timescale 1ns/1ps --top scan_tb --seed 1 --threads $(THREADS)
SCAN_MODELS := tb/models/asap7_cells.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
  tb/models/fakeram7_64x28.v

SCAN_NETLIST_hzc_slice ?= $(BUILD)/hzc_slice/final.v
SCAN_NETLIST_hzc_remap ?= $(BUILD)/hzc_remap/final.v
SCAN_NETLIST_hzc_top ?= $(BUILD)/hzc_top/final.v
SCAN_NETLIST_hzc_top_2x2 ?= $(BUILD)/hzc_top_2x2/final.v
$(foreach level,$(LEVELS),$(eval SCAN_ORDER_$(level) ?= $(BUILD)/$(level)/scan_chains.tsv))

# The partitions' netlists come first, then the level's own. The derivative top is the product top's
# module, whose chain order is given under that module's name.
SCAN_PARTS_hzc_top := hzc_remap hzc_slice
SCAN_PARTS_hzc_top_2x2 := $(SCAN_PARTS_hzc_top)
SCAN_MODULE_hzc_top_2x2 := hzc_top
scan_module = $(or $(SCAN_MODULE_$(1)),$(1))
scan_levels = $(SCAN_PARTS_$(1)) $(1)
scan_netlists = $(foreach level,$(call scan_levels,$(1)),$(SCAN_NETLIST_$(level)))
scan_orders = $(foreach level,$(call scan_levels,$(1)),--order $(call scan_module,$(level))=$(SCAN_ORDER_$(level)))

# Trace and bench of a level into folder $(2), from netlists $(3), then the shift itself
define scan_run
python3 scripts/scan_shift.py generate --level $(1) $(if $(SCAN_MODULE_$(1)),--module $(SCAN_MODULE_$(1))) --out $(2) \
  $(foreach netlist,$(3),--netlist $(netlist)) $(foreach model,$(SCAN_MODELS),--models $(model)) \
  $(4) && \
start=$$(date +%s%N) && \
$(SCAN_SIM) $(SCAN_MODELS) $(3) $(2)/scan_tb.sv && \
echo "$$(( ($$(date +%s%N) - start) / 1000000 )) ms" > $(2)/time.txt
endef

.PHONY: scan-shift scan-shift-bad

define scan_level_rules
.PHONY: scan-shift-$(1)
scan-shift-$(1): $(SCAN_DIR)/$(1)/shift.log

$(SCAN_DIR)/$(1)/shift.log: $(call scan_netlists,$(1)) $(foreach level,$(call scan_levels,$(1)),$(SCAN_ORDER_$(level))) \
  $(SCAN_MODELS) scripts/scan_shift.py
	mkdir -p $(SCAN_DIR)/$(1)
	{ $$(call scan_run,$(1),$(SCAN_DIR)/$(1),$(call scan_netlists,$(1)),$(call scan_orders,$(1))); } \
	  > $$@.tmp 2>&1 || { tail -20 $$@.tmp; exit 1; }
	tail -1 $$@.tmp | grep -q "^SCAN PASS $(1) " || { tail -20 $$@.tmp; exit 1; }
	mv $$@.tmp $$@
	tail -1 $$@
endef

$(foreach level,$(LEVELS),$(eval $(call scan_level_rules,$(level))))

# The product's three levels share one summary, and the derivative top has one of its own
scan-shift: $(foreach level,$(LEVELS),$(SCAN_DIR)/$(level)/shift.log)
	python3 scripts/scan_shift.py summary --out runs/scan_shift.txt \
	  $(foreach level,$(filter-out hzc_top_2x2,$(LEVELS)),$(SCAN_DIR)/$(level))
	python3 scripts/scan_shift.py summary --out runs/hzc_top_2x2_scan_shift.txt $(SCAN_DIR)/hzc_top_2x2
	cat runs/scan_shift.txt runs/hzc_top_2x2_scan_shift.txt

# Each bad case is a copy of a netlist with one fault, and must fail with the message that the
# breaking script expects. The flop faults sit in chain 0 of the slice, the lockup latch fault in
# the pclk chain of each top. A case is named after its fault, and after its level too where the
# fault is used twice.
SCAN_FAULTS := edge:hzc_slice:0 enable:hzc_slice:0 cut:hzc_slice:0 swap:hzc_slice:0 lockup:hzc_top:3 \
  lockup:hzc_top_2x2:3:lockup-hzc_top_2x2

define scan_fault_rules
.PHONY: scan-shift-bad-$(4)
scan-shift-bad: scan-shift-bad-$(4)

scan-shift-bad-$(4): $(call scan_netlists,$(2)) $(foreach level,$(call scan_levels,$(2)),$(SCAN_ORDER_$(level))) \
  $(SCAN_MODELS) scripts/scan_shift.py scripts/scan_break.py
	rm -rf $(SCAN_DIR)/bad/$(4)
	python3 scripts/scan_break.py --fault $(1) --level $(2) --chain $(3) --netlist $(SCAN_NETLIST_$(2)) \
	  --order $(SCAN_ORDER_$(2)) --out $(SCAN_DIR)/bad/$(4)
	! { $$(call scan_run,$(2),$(SCAN_DIR)/bad/$(4),$(foreach level,$(SCAN_PARTS_$(2)),$(SCAN_NETLIST_$(level))) \
	  $(SCAN_DIR)/bad/$(4)/final.v,$(call scan_orders,$(2))); } > $(SCAN_DIR)/bad/$(4)/shift.log 2>&1
	grep -Ef $(SCAN_DIR)/bad/$(4)/expect.txt $(SCAN_DIR)/bad/$(4)/shift.log \
	  || { echo "$(4): no message like $$$$(cat $(SCAN_DIR)/bad/$(4)/expect.txt)"; tail -20 $(SCAN_DIR)/bad/$(4)/shift.log; exit 1; }
endef

scan_field = $(word $(2),$(subst :, ,$(1)))
scan_case = $(or $(call scan_field,$(1),4),$(call scan_field,$(1),1))
$(foreach fault,$(SCAN_FAULTS),$(eval $(call scan_fault_rules,$(call scan_field,$(fault),1),$(call scan_field,$(fault),2),$(call scan_field,$(fault),3),$(call scan_case,$(fault)))))
