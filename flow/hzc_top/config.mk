# Top level, with the partitions as hardened blocks
export DESIGN_NAME = hzc_top
include $(PROJECT_DIR)/flow/common.mk

# Routed partitions by their LEF, and timed by budget views: each port arc is the partition's
# budget for that port, so that every stage repairs the top to the budgets and not to the views'
# looser arcs. Flat timing then checks the real views' arcs.
HZC_VIEWS = $(foreach level,hzc_remap hzc_slice,$(BUILD_DIR)/$(level)/views/$(level)$(1))
HZC_BUDGET_VIEWS = $(foreach level,hzc_remap hzc_slice,$(BUILD_DIR)/hzc_top/budget/$(level)$(1))
export ADDITIONAL_LEFS = $(call HZC_VIEWS,.lef)
export ADDITIONAL_LIBS = $(call HZC_BUDGET_VIEWS,_slow.lib)
export HZC_FAST_LIBS = $(call HZC_BUDGET_VIEWS,_fast.lib)
export HZC_BUDGET_TABLES = $(call HZC_BUDGET_VIEWS,.tsv)
export HZC_CLOCK_MEANS = $(call HZC_VIEWS,_slow_clock.txt) $(call HZC_VIEWS,_fast_clock.txt)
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

# The partitions' rst_n pins share the top's synchronized reset, which repair otherwise buffers as
# one net with its 375 loads in the top
export HZC_BRANCH_PINS = rst_n
export HZC_BRANCH_BUFFER = BUFx8_ASAP7_75t_L

# Clock tree onward. On the top held to the partition budgets, the flow's final hold slack exceeded
# sign-off's by 1.9 ps on average, 12.3 ps at the 99th percentile of endpoints and 24.2 ps at most
# (a tap register, which sign-off still holds), and sign-off's worst hold was 2.1 ps at a clock-gate
# enable that the flow read 7.3 ps better (hold cell census). 20 ps covers all but the few largest,
# and every endpoint past it keeps positive hold at sign-off.
export HOLD_SLACK_MARGIN = 20

# Repeaters on a partition's clock feed, so that a long feed tracks the tree across corners
export HZC_CLOCK_FEED_SPACING = 90

# Routing, and hold into the partitions' inputs from the routed wires. The flow's hold slack on a
# routed top exceeded sign-off's by up to 17.0 ps at release 1.0 (u_remap/scan_in[2]) and 13.9 ps
# on the first top with spares (u_remap/req_hold), so the margin covers the larger with 1 ps over.
# Since the budget views the flow reads these inputs' early side 2 to 59 ps under flat timing, so
# the margin keeps more than that at the budgets' edge.
export MAX_ROUTING_LAYER = M7
export POST_DETAIL_ROUTE_TCL = $(HZC_SCRIPTS)/hold_eco.tcl
export HZC_ECO_HOLD_MARGIN = 18

# The delay cell's delay at FF and at SS with about 1.4 fF of load, from its Liberty tables. Timed
# by budget views, the flow reads a partition input's late part 20 to 57 ps over flat timing's, and
# 33 to 41 ps at the remap's primitive inputs, the only ones short of hold after routing
# (flow/budget.mk). A delay cell may take the flow's setup slack there to -25 ps, which left flat
# timing 28 ps inside their 400 ps budget and 7 ps above their 0 ps minimum. An HB2xp67 instead
# gave 6 ps and 14 ps: its 7 ps more at FF cost 22 ps at SS.
export HZC_ECO_HOLD_CELL = HB1xp67_ASAP7_75t_R
export HZC_ECO_HOLD_STEP = 17
export HZC_ECO_SETUP_STEP = 36
export HZC_ECO_SETUP_KEEP = -25

# Final report
export PRE_FINAL_REPORT_TCL = $(HZC_SCRIPTS)/final_rc.tcl
