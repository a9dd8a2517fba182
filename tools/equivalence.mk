# Equivalence of each level's placed netlist with its RTL, included by the top Makefile

EQ_DIR := $(BUILD)/eq
EQ_BUDGET ?= 600
EQ_REF_CMD = gatesyn ref
EQ_CMD = eqcheck
EQ_NETLIST_CMD = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit

EQ_CLOCKS_hzc_slice := clk
EQ_CLOCKS_hzc_remap := clk
EQ_CLOCKS_hzc_top := clk pclk

# For the failing case the first AND2 of the placed netlist becomes an OR2
EQ_BAD_CELL := AND2x2_ASAP7_75t_R
EQ_BAD_SWAP := OR2x2_ASAP7_75t_R

comma := ,
empty :=
space := $(empty) $(empty)
eq_list = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))
eq_libs = $(VT_LIBS) $(foreach macro,$(MACROS_$(1)),$(LIB_DIR)/$(macro).lib)

# Job of level $(1) on netlist in/$(2), reporting to $(3).json and $(3).log. With two clocks the
# control rule must be off, which leaves crossings and glitches unchecked.
eq_job = sed -e "s|@TOP@|$(1)|" -e "s|@NETLIST@|$(2)|" -e "s|@NAME@|$(3)|" \
  -e "s|@LIBS@|$(call eq_list,$(call eq_libs,$(1)))|" -e "s|@CLOCKS@|$(call eq_list,$(EQ_CLOCKS_$(1)))|" \
  -e "s|@CONTROL_RULE@|$(if $(word 2,$(EQ_CLOCKS_$(1))),off,on)|" \
  -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET)|" tools/equivalence_job.yaml

define eq_rules
.PHONY: equiv-$(1) equiv-bad-$(1)

# The reference, with scan_out left out as in the netlist
$(EQ_DIR)/$(1)/in/ref.v: $(RTL_$(1)) tools/equivalence.mk
	mkdir -p $(EQ_DIR)/$(1)/in
	$(EQ_REF_CMD) --top $(1) $(addprefix --lib ,$(call eq_libs,$(1))) $(addprefix --blackbox ,$(BOXES_$(1))) \
	  --remove-port scan_out --findings $(EQ_DIR)/$(1)/findings.txt -o $$@ $(RTL_$(1)) \
	  > $(EQ_DIR)/$(1)/ref.log 2>&1 || (tail -20 $(EQ_DIR)/$(1)/ref.log; false)

$(EQ_DIR)/$(1)/in/net.v: $(call results,$(1))/3_place.odb flow/scripts/write_netlist.tcl
	mkdir -p $(EQ_DIR)/$(1)/in
	HZC_ODB=$(call results,$(1))/3_place.odb HZC_NETLIST=$$@ HZC_DROP_PORTS='scan_out*' \
	  $(EQ_NETLIST_CMD) flow/scripts/write_netlist.tcl > $(EQ_DIR)/$(1)/netlist.log 2>&1 \
	  || (tail -20 $(EQ_DIR)/$(1)/netlist.log; false)

# The synthesis stages guide the search. A hint path with .. is not taken, so they are copied.
$(EQ_DIR)/$(1)/in/stages/ladder.txt: $(BUILD)/$(1)/synth.v
	rm -rf $(EQ_DIR)/$(1)/in/stages
	mkdir -p $(EQ_DIR)/$(1)/in
	cp -r $(BUILD)/$(1)/synth/stages $(EQ_DIR)/$(1)/in/stages

$(EQ_DIR)/$(1)/in/bad.v: $(EQ_DIR)/$(1)/in/net.v
	sed '0,/^ $(EQ_BAD_CELL) /s// $(EQ_BAD_SWAP) /' $(EQ_DIR)/$(1)/in/net.v > $$@
	! cmp -s $(EQ_DIR)/$(1)/in/net.v $$@

# eqcheck refuses a path through a symbolic link, such as build, so it runs inside the level's
# folder on paths below it.
# Only exit 0 is a pass. The bad case must end in exit 1, a difference found, because a real
# fault can also end in exit 2 (no answer).
equiv-$(1): $(EQ_DIR)/$(1)/in/ref.v $(EQ_DIR)/$(1)/in/net.v $(EQ_DIR)/$(1)/in/stages/ladder.txt
	$(call eq_job,$(1),net.v,placed) > $(EQ_DIR)/$(1)/placed.yaml
	cd -P $(EQ_DIR)/$(1) && $(EQ_CMD) --config placed.yaml > placed.out 2>&1 \
	  || (tail -20 placed.out; false)
	grep -m1 Verdict $(EQ_DIR)/$(1)/placed.out

equiv-bad-$(1): $(EQ_DIR)/$(1)/in/ref.v $(EQ_DIR)/$(1)/in/bad.v $(EQ_DIR)/$(1)/in/stages/ladder.txt
	$(call eq_job,$(1),bad.v,bad) > $(EQ_DIR)/$(1)/bad.yaml
	cd -P $(EQ_DIR)/$(1) && { $(EQ_CMD) --config bad.yaml > bad.out 2>&1; test $$$$? -eq 1; } \
	  || (tail -20 bad.out; false)
	grep -m1 Verdict $(EQ_DIR)/$(1)/bad.out
endef

$(foreach level,$(LEVELS),$(eval $(call eq_rules,$(level))))
