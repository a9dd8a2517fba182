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

# Hold repair margin. Release 2.0's top repaired to 20 ps, and a margin of 10 ps still put a cell on
# 1,354 to 1,466 of the product top's 2,097 scan inputs, over 1,200 of them needed only for the
# margin (hold census). The repair after the clock tree now only brings hold to 0 ps on the
# placement's wire estimates, and the repair on the routed wires adds the margin (hold_eco.tcl).
export HOLD_SLACK_MARGIN = 0

# Clock targets. The remap's request outputs and primitive inputs keep their budgets' margins only
# with its registers 0 to +13 ps after the top's mean at SS and at most +20 ps at FF. The primitive
# inputs are tight both ways (late part 12 ps and early part 2 ps inside the budget), and a remap
# later at SS than at FF widens their window. Sign-off's clock report read the remap 3.4 ps later
# than the flow at SS and 0.7 ps earlier at FF on the derivative, so the flow aims it 5 ps after the
# mean at SS and 2 ps at FF. The buffer that drives each partition's clock pin is then sized to the
# target.
export HZC_CLOCK_OFFSETS = u_remap {5.0 2.0}
export HZC_CLOCK_TRIM_SIZES = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L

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

# The delay cell's delay at FF and at SS with about 1.4 fF of load, from its Liberty tables. The
# product's primitive ports sit beside the remap, and with the mended views its primitive inputs
# came 5.9 ps short of hold at sign-off without delay cells. One HB1xp67 (17 ps at FF, 36 ps at SS)
# took flat timing's late part to 389.6 ps, 10.4 ps inside the 400 ps budget. So did a low-Vt BUFx2
# (11 ps at FF, 21 ps at SS) on another layout, where it left the early side 6.1 ps over the 0 ps
# minimum. The super-low-Vt BUFx2 gives 10 ps at FF for 17 ps at SS.
export HZC_ECO_HOLD_CELL = BUFx2_ASAP7_75t_SL
export HZC_ECO_HOLD_STEP = 10
export HZC_ECO_SETUP_STEP = 17

# The constraints are read again on the routed wires, since on the wire estimates the reference
# register of the port budgets came 8.7 ps late at the remap's primitive inputs. On the product
# top the flow read those inputs' setup within 5 ps of flat timing's late room (3.4 ps against
# 8.4 ps with two delay cells), so a delay cell may take the flow's setup slack there down to the
# budgets' 12 ps late margin.
export HZC_ECO_ROUTED_SDC = 1
export HZC_ECO_SETUP_KEEP = 12

# Hold at global routing only where the wire estimates read it 20 ps short, and everywhere to 4 ps
# on the routed wires (flow/scripts/route_prepare.tcl and hold_eco.tcl). On the product top's
# endpoints that the routed wires left under 20 ps of hold, the flow read scan inputs at most 3.9 ps
# and register D pins at most 2.3 ps better than sign-off. Partition inputs, which differed by up to
# 5.7 ps, keep their own delay cells to 18 ps.
export PRE_GLOBAL_ROUTE_TCL = $(HZC_SCRIPTS)/route_prepare.tcl
export HZC_GRT_HOLD_MARGIN = -20
export HZC_ECO_REPAIR_HOLD_MARGIN = 4

# Constraints that the flow adds to the top's, from the clock tree on
export HZC_FLOW_SDC = $(PROJECT_DIR)/flow/hzc_top/scan_out.sdc

# Final report
export PRE_FINAL_REPORT_TCL = $(HZC_SCRIPTS)/final_rc.tcl
