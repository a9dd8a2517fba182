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

# Budget views of its own, which allow for the clock feed at the inputs that the top drives from
# its ports (flow/budget.mk)
HZC_BUDGET_VIEWS = $(foreach level,hzc_remap hzc_slice,$(BUILD_DIR)/hzc_top_2x2/budget/$(level)$(1))

# Hold after routing. The constraints are read again on the routed wires, since on the wire
# estimates the reference register of the port budgets came 8.7 ps late at the remap's primitive
# inputs. The budget views read those inputs about 12 ps over flat timing, which keeps the late
# margin, so a delay cell may take the flow's setup slack there down to 0 ps.
export HZC_ECO_ROUTED_SDC = 1
export HZC_ECO_SETUP_KEEP = 0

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

# Hold repair margin. The top's 20 ps came from the largest difference between the flow's final hold
# slack and sign-off's, 20.8 ps, but that and every difference over 8 ps lay at endpoints with 85
# to 210 ps of hold slack. At the endpoints that the flow read under 30 ps, release 2.0's top
# differed by +6.2 ps at most (+1.2 ps on average, hold census), and the partitions by +5.5 ps. With
# 20 ps the repair put a cell on 1,656 of the 2,078 scan inputs, 1,246 of them not needed. The
# derivative repairs to the partitions' 10 ps.
export HOLD_SLACK_MARGIN = 10

# Clock targets. The remap's request outputs and primitive inputs keep their budgets' margins only
# with its registers 0 to +13 ps after the top's mean at SS and at most +20 ps at FF. The primitive
# inputs are tight both ways (late part 12 ps and early part 2 ps inside the budget), and a remap
# later at SS than at FF widens their window. Sign-off's clock report read the remap 3.4 ps later
# than the flow at SS and 0.7 ps earlier at FF, so the flow aims it 5 ps after the mean at SS and
# 2 ps at FF. The buffer that drives each partition's clock pin is then sized to the target.
export HZC_CLOCK_OFFSETS = u_remap {5.0 2.0}
export HZC_CLOCK_TRIM_SIZES = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
