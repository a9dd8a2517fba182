# Derivative top: the top's flow and settings, with the partitions in two rows of two
include $(PROJECT_DIR)/flow/hzc_top/config.mk

# Same module as the product top, in a folder of its own
export DESIGN_NICKNAME = hzc_top_2x2
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/hzc_top_2x2/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export HZC_OUT = $(BUILD_DIR)/hzc_top_2x2
export HZC_SCAN_ORDER = $(HZC_OUT)/scan_chains.tsv
export HZC_SPARE_DISTANCE = $(SPARE_DISTANCE_hzc_top_2x2)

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

# Hold repair margin. The top's 20 ps came from the largest difference between the flow's final hold
# slack and sign-off's, 20.8 ps, but that and every difference over 8 ps lay at endpoints with 85
# to 210 ps of hold slack. At the endpoints that the flow read under 30 ps, release 2.0's top
# differed by +6.2 ps at most (+1.2 ps on average, hold census), and the partitions by +5.5 ps. With
# 20 ps the repair put a cell on 1,656 of the 2,078 scan inputs, 1,246 of them not needed. The
# derivative repairs to the partitions' 10 ps.
export HOLD_SLACK_MARGIN = 10
