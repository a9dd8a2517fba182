# Equivalence of each level's placed netlist with its RTL, included by the top Makefile

EQ_DIR := $(BUILD)/eq
EQ_BUDGET ?= 600
EQ_REF_CMD = gatesyn ref
EQ_CMD = eqcheck
EQ_SYNTH_CMD = gatesyn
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

# Slice mutant with the enable of column A's first merge gate stuck at 1 (survivor 3 of release
# 2.0's draw). The slice's own ports show it: a WRITE with no read-modify-write before it writes
# another word, and the banks' write data changes in reads. The proof therefore drives the slice as
# the head does, with a WRITE exactly two slots after each read-modify-write, with its address and
# mask, and no other WRITE, and lets the write data reach the bank macros only in a write. The
# golden is the slice as written and the candidate the mutated copy, synthesized.
EQ_GATE_DIR := $(EQ_DIR)/mutant_merge_gate
EQ_GATE_RTL := rtl/common/hzc_clock_gate.sv rtl/slice/hzc_slice_column.sv rtl/slice/hzc_slice_merge.sv
EQ_GATE_BUDGET ?= 900

define EQ_GATE_HARNESS
module hzc_slice_harness (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [2:0]  op,
  input  logic [7:0]  addr,
  input  logic [15:0] mask,
  input  logic [14:0] zmin,
  input  logic [14:0] zmax,
  input  logic [7:0]  rate,
  output logic        res_valid,
  output logic        res_farther,
  output logic        res_nearer
);

  logic [2:0]  op_1, op_2;
  logic [7:0]  addr_1, addr_2;
  logic [15:0] mask_1, mask_2;
  logic [2:0]  cmd_op;
  logic [7:0]  cmd_addr;
  logic [15:0] cmd_mask;
  logic        write_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_1 <= 3'd0;
      op_2 <= 3'd0;
    end else begin
      op_1 <= cmd_op;
      op_2 <= op_1;
    end
  end

  always_ff @(posedge clk) begin
    addr_1 <= cmd_addr;
    addr_2 <= addr_1;
    mask_1 <= cmd_mask;
    mask_2 <= mask_1;
  end

  assign write_due = (op_2 == 3'd2) || (op_2 == 3'd3) || (op_2 == 3'd4);
  assign cmd_op    = write_due ? 3'd5 : (op == 3'd5) ? 3'd0 : op;
  assign cmd_addr  = write_due ? addr_2 : addr;
  assign cmd_mask  = write_due ? mask_2 : mask;

  hzc_slice u_slice (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cmd_op     (cmd_op),
    .cmd_addr   (cmd_addr),
    .cmd_mask   (cmd_mask),
    .cmd_zmin   (zmin),
    .cmd_zmax   (zmax),
    .cmd_rate   (rate),
    .res_valid  (res_valid),
    .res_farther(res_farther),
    .res_nearer (res_nearer)
  );

endmodule
endef

define EQ_GATE_BANK
module hzc_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  fakeram_256x128 u_ram (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata & {128{ce && we}}),
    .rd_out (rdata)
  );

endmodule
endef

# The merge register has no reset, so its power-up value is picked after the reset
define EQ_GATE_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/mutant.v', 'in/ref.v.boxes']
verilog_design1_top: 'hzc_slice_harness'
verilog_design2_top: 'hzc_slice_harness'
liberty_files: [$(call eq_list,$(call eq_libs,hzc_slice))]
mode: reset
reset: {rst_n: 0}
reset_cycles: 3
unset_registers: chosen_after_reset
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
threads: $(THREADS)
budget_wall_s: $(EQ_GATE_BUDGET)
report_json: 'gate.json'
log_file: 'gate.log'
endef

.PHONY: equiv-mutant-merge-gate

$(EQ_GATE_DIR)/in:
	mkdir -p $@

$(EQ_GATE_DIR)/in/harness.sv: tools/equivalence.mk | $(EQ_GATE_DIR)/in
	$(file >$@,$(EQ_GATE_HARNESS))

$(EQ_GATE_DIR)/in/bank.sv: tools/equivalence.mk | $(EQ_GATE_DIR)/in
	$(file >$@,$(EQ_GATE_BANK))

$(EQ_GATE_DIR)/gate.yaml: tools/equivalence.mk | $(EQ_GATE_DIR)/in
	$(file >$@,$(EQ_GATE_JOB))

# The mutated copy, which must differ from the slice as written
$(EQ_GATE_DIR)/in/hzc_slice.sv: rtl/slice/hzc_slice.sv | $(EQ_GATE_DIR)/in
	sed 's/\.merge_enable(lane_merge_enable\[1:0\]),/.merge_enable({lane_merge_enable[1], 1'"'"'b1}),/' $< > $@
	! cmp -s $< $@

$(EQ_GATE_DIR)/in/ref.v: rtl/slice/hzc_slice.sv $(EQ_GATE_RTL) $(EQ_GATE_DIR)/in/harness.sv $(EQ_GATE_DIR)/in/bank.sv
	$(EQ_REF_CMD) --top hzc_slice_harness $(addprefix --lib ,$(call eq_libs,hzc_slice)) -o $@ \
	  rtl/slice/hzc_slice.sv $(EQ_GATE_RTL) $(EQ_GATE_DIR)/in/bank.sv $(EQ_GATE_DIR)/in/harness.sv \
	  > $(EQ_GATE_DIR)/ref.log 2>&1 || (tail -20 $(EQ_GATE_DIR)/ref.log; false)

$(EQ_GATE_DIR)/in/mutant.v: $(EQ_GATE_DIR)/in/hzc_slice.sv $(EQ_GATE_RTL) $(EQ_GATE_DIR)/in/harness.sv \
  $(EQ_GATE_DIR)/in/bank.sv
	$(EQ_SYNTH_CMD) --top hzc_slice_harness $(addprefix --lib ,$(call eq_libs,hzc_slice)) --threads $(THREADS) \
	  --same-polarity -o $@ $(EQ_GATE_DIR)/in/hzc_slice.sv $(EQ_GATE_RTL) $(EQ_GATE_DIR)/in/bank.sv \
	  $(EQ_GATE_DIR)/in/harness.sv > $(EQ_GATE_DIR)/mutant.log 2>&1 || (tail -20 $(EQ_GATE_DIR)/mutant.log; false)

# Only exit 0 is a proof. Exit 2, no answer, leaves the mutant open.
equiv-mutant-merge-gate: $(EQ_GATE_DIR)/in/ref.v $(EQ_GATE_DIR)/in/mutant.v $(EQ_GATE_DIR)/gate.yaml
	cd -P $(EQ_GATE_DIR) && $(EQ_CMD) --config gate.yaml > gate.out 2>&1 || (tail -5 gate.out; false)
	grep -m1 Verdict $(EQ_GATE_DIR)/gate.out
