# Remap partition
export DESIGN_NAME = hzc_remap
include $(PROJECT_DIR)/flow/common.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# Floorplan
export DIE_AREA = 0 0 25.488 130.140
export CORE_AREA = 1.08 1.08 24.408 129.060
export HZC_HALO = 1.08
export HZC_PIN_STRIP = 4.0
export HZC_PIN_STRIP_DENSITY = 30
export HZC_PIN_TRACKS = 1

# The tables draw their current through the few straps that cross them. With both layers at
# 5.4 um the drop at u_table_ymax was 1.36%, over the partition's 0.5%. The straps are closer
# here, and the M5 offset puts a VDD strap over the tables' centre.
export HZC_STRAP_PITCH = 2.7
export HZC_M5_OFFSET = 2.317
export HZC_M6_PITCH = 1.35

# Placement
export PLACE_DENSITY = 0.60

# The request and configuration pins need every M5 track at the east end of the south edge
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# Routing
export MAX_ROUTING_LAYER = M6
