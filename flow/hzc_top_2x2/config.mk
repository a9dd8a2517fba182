# Derivative top: the top's flow and settings, with the partitions in two rows of two
include $(PROJECT_DIR)/flow/hzc_top/config.mk

# Same module as the product top, in a folder of its own
export DESIGN_NICKNAME = hzc_top_2x2
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/hzc_top_2x2/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export HZC_OUT = $(BUILD_DIR)/hzc_top_2x2
export HZC_SCAN_ORDER = $(HZC_OUT)/scan_chains.tsv
export HZC_SPARE_DISTANCE = $(SPARE_DISTANCE_hzc_top_2x2)

# Spare groups on 40 um tiles. On the product's 30 um tiles the logic region and the spine, where
# the derivative's logic packs, took 28 groups, 4.4% of the logic area against the 4% limit.
export HZC_SPARE_TILE = 40

# Budget views of its own, from its own partitions' views (flow/budget.mk)
HZC_BUDGET_VIEWS = $(foreach level,hzc_remap hzc_slice,$(BUILD_DIR)/hzc_top_2x2/budget/$(level)$(1))

# Hold after routing: the product top's delay cell and setup keep. With release 2.1's HB1xp67 and
# a keep of 0 ps, one cell took the flow's setup slack at the primitive inputs to 2.3 ps and left
# flat timing 11.5 ps inside their late budget, 0.5 ps under the margin, while the early side needed
# the cell.

# Constraints that the flow adds to the top's, from the clock tree on
export HZC_FLOW_SDC = $(PROJECT_DIR)/flow/hzc_top_2x2/scan_out.sdc

# Floorplan: the slot's die, 240.786 x 283.5 um. The south row is mirrored about the x axis, so
# that both rows' pin edges face the spine channel.
export DIE_AREA = 0 0 240.786 283.500
export CORE_AREA = 1.08 1.08 239.706 282.420
export HZC_WEST = 8.0
export HZC_SOUTH = 6.0
export HZC_SPINE = 10.0
export HZC_GAP = 6.0
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/hzc_top_2x2/macro_place.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/hzc_top_2x2/pins.tcl
