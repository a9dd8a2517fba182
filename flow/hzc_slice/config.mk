# Cull slice partition
export DESIGN_NAME = hzc_slice
include $(PROJECT_DIR)/flow/common.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan
export DIE_AREA = 0 0 95.472 130.140
export CORE_AREA = 1.08 1.08 94.392 129.060
export HZC_HALO = 1.08
export HZC_PIN_STRIP = 3.0

# Placement
export PLACE_DENSITY = 0.50
export HZC_ABSTRACT = 1

# Routing
export MAX_ROUTING_LAYER = M6
