# Tools of the implementation flow, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Synthesis runs tools/synth.tcl on the SYNTH_* variables that the Makefile sets
SYNTH_CMD = gatesyn tools/synth.tcl

# The stock flow calls laypnr for every OpenROAD step. Its own synthesis must never run, because
# the Makefile marks the netlist as made (-o), so a call to it fails at once.
PNR_EXE := /usr/local/bin/laypnr
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE) YOSYS_EXE=/bin/false

# Pictures and the floorplan check read the placed DEF in OpenROAD
VIEW_CMD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit
CHECK_CMD = openroad -no_init -no_splash -threads $(THREADS) -exit

# Every tool that CI calls must be on the machine; a missing one fails the run
CI_TOOLS := signoff gatesyn laypnr eqcheck openroad verilator yosys
.PHONY: tools-present
tools-present:
	@for tool in $(CI_TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@test -d $(FLOW_HOME) || { echo "missing flow scripts in $(FLOW_HOME)"; exit 1; }

# The router's own settings of a level, sourced after its floorplan and before its clock tree
PNR_SETTINGS_hzc_top = $(CURDIR)/tools/pnr_top.tcl
PNR_LATE_SETTINGS_hzc_top = $(CURDIR)/tools/pnr_top_route.tcl

# Partition views are written by laypnr outside the stock flow
PNR_CMD = $(PNR_EXE) -threads $(THREADS) -exit
