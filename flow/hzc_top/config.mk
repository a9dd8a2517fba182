# Top level, with the partitions as hardened blocks
export DESIGN_NAME = hzc_top
include $(PROJECT_DIR)/flow/common.mk

# Routed partitions by their views, one Liberty file a corner
HZC_VIEWS = $(foreach level,hzc_remap hzc_slice,$(BUILD_DIR)/$(level)/views/$(level)$(1))
export ADDITIONAL_LEFS = $(call HZC_VIEWS,.lef)
export ADDITIONAL_LIBS = $(call HZC_VIEWS,_slow.lib)
export HZC_FAST_LIBS = $(call HZC_VIEWS,_fast.lib)
export ADDITIONAL_GDS = $(foreach level,hzc_remap hzc_slice,$(BUILD_DIR)/$(level)/final.gds)
export HZC_PARTITIONS = hzc_remap hzc_slice
export HZC_CLOCK_PORTS = clk pclk
export HZC_CLOCK_PORT_BUFFER = BUFx12_ASAP7_75t_L

# Floorplan
export DIE_AREA = 0 0 443.826 147.420
export CORE_AREA = 1.08 1.08 442.746 146.340
export HZC_WEST = 8.0
export HZC_SOUTH = 12.0
export HZC_GAP = 6.0
export HZC_HALO = 1.08
export HZC_PIN_STRIP = 0
export PDN_TCL = $(HZC_SCRIPTS)/pdn_top.tcl

# Placement
export PLACE_DENSITY = 0.60

# Clock tree onward. With the remap's feed repeated, a top repaired to 20 ps on estimated wires
# kept 13.5 ps at sign-off, and the flow's final hold slack exceeded sign-off's by 7.0 ps at the
# 99th percentile of endpoints (hold cell census of the trial run with these margins).
export HOLD_SLACK_MARGIN = 20

# Repeaters on a partition's clock feed, so that a long feed tracks the tree across corners
export HZC_CLOCK_FEED_SPACING = 90

# Routing, and hold into the partitions' inputs from the routed wires. The flow's hold slack on a
# routed top exceeded sign-off's by up to 17.0 ps at release 1.0 (u_remap/scan_in[2]) and 13.9 ps
# on the first top with spares (u_remap/req_hold), so the margin covers the larger with 1 ps over.
export MAX_ROUTING_LAYER = M7
export POST_DETAIL_ROUTE_TCL = $(HZC_SCRIPTS)/hold_eco.tcl
export HZC_ECO_HOLD_MARGIN = 18
export HZC_ECO_HOLD_CELL = HB1xp67_ASAP7_75t_R

# The delay cell's delay at FF and at SS with about 1.4 fF of load, from its Liberty tables. The
# flow's setup slack on that top was about 10 ps under sign-off's, so 5 ps kept is enough.
export HZC_ECO_HOLD_STEP = 17
export HZC_ECO_SETUP_STEP = 36
export HZC_ECO_SETUP_KEEP = 5

# Final report
export PRE_FINAL_REPORT_TCL = $(HZC_SCRIPTS)/final_rc.tcl
