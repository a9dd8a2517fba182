# Settings shared by every level, by stage of the flow

export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export HZC_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# Synthesis runs before the stock flow, which takes its netlist as given
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/$(DESIGN_NAME)/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(HZC_SDC)

# Floorplan
export MACRO_PLACEMENT_TCL = $(HZC_SCRIPTS)/macro_place.tcl
export IO_CONSTRAINTS = $(HZC_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(HZC_SCRIPTS)/scan_swap.tcl
export TAPCELL_TCL = $(HZC_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(HZC_SCRIPTS)/pdn.tcl
export HZC_TAP_DISTANCE = 24
export HZC_STRAP_PITCH = 5.4
export HZC_M5_OFFSET = 0.3
export HZC_M6_PITCH = $(HZC_STRAP_PITCH)
export HZC_PIN_STRIP_DENSITY = 50
export HZC_PIN_TRACKS = 2

# Placement
export POST_GLOBAL_PLACE_TCL = $(HZC_SCRIPTS)/global_place_hooks.tcl
export HZC_SYNC_FIRST = *meta*
export HZC_SCAN_EN_FANOUT = 16
export HZC_SCAN_EN_BUFFER = BUFx8_ASAP7_75t_L
export HZC_LOCKUP_LATCH = DLLx1_ASAP7_75t_R
export HZC_SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R
export HZC_SCAN_ORDER = $(BUILD_DIR)/$(DESIGN_NAME)/scan_chains.tsv
export POST_DETAIL_PLACE_TCL = $(HZC_SCRIPTS)/place_report.tcl

# Spare cell groups, each level at its own distance
include $(PROJECT_DIR)/flow/spares.mk
export HZC_SPARE_CELLS HZC_SPARE_TIE_LOW HZC_SPARE_TIE_HIGH HZC_SPARE_ROW_WIDTH HZC_SPARE_TILE HZC_SPARE_TILE_LOGIC
export HZC_SPARE_DISTANCE = $(SPARE_DISTANCE_$(DESIGN_NAME))
export HZC_OUT = $(BUILD_DIR)/$(DESIGN_NAME)
export SKIP_REPORT_METRICS = 1

# Clock tree onward, both corners with the macros' typical views in each. The Makefile sets
# HZC_LATE for these stages only, so floorplan and placement stay at the slow corner.
HZC_FAST_LIBS ?= $(ADDITIONAL_LIBS)
ifeq ($(HZC_LATE),1)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(HZC_FAST_LIBS)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
endif

# Clock tree
export PRE_CTS_TCL = $(HZC_SCRIPTS)/clock_prepare.tcl
export POST_CTS_TCL = $(HZC_SCRIPTS)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 20 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
export HZC_MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export HZC_ROOT_DELAY_LIMIT = 8
export HZC_MACRO_SETUP_KEEP = 40
export HZC_HOLD_CELLS = HB*xp67_ASAP7_75t_*

# Routing
export MIN_ROUTING_LAYER = M2
export POST_GLOBAL_ROUTE_TCL = $(HZC_SCRIPTS)/route_report.tcl
export PRE_FILLCELL_TCL = $(HZC_SCRIPTS)/remove_blockages.tcl
export POST_FINAL_REPORT_TCL = $(HZC_SCRIPTS)/final_summary.tcl
