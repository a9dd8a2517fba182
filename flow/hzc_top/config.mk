# Top level, with the partitions as hardened blocks
export DESIGN_NAME = hzc_top
include $(PROJECT_DIR)/flow/common.mk

export ADDITIONAL_LEFS = $(BUILD_DIR)/hzc_remap/abstract/hzc_remap.lef $(BUILD_DIR)/hzc_slice/abstract/hzc_slice.lef
export ADDITIONAL_LIBS = $(BUILD_DIR)/hzc_remap/abstract/hzc_remap.lib $(BUILD_DIR)/hzc_slice/abstract/hzc_slice.lib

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

# Routing
export MAX_ROUTING_LAYER = M7
