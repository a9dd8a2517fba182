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

# With the common M5 offset a VSS strap stood 12 nm from bank 0's pin edge, and its via to the
# bank's M4 supply pin came within 18 nm of the signal wires there (M4.S.2 at the top). This
# offset keeps every strap at least 0.87 um from the four pin edges.
export HZC_M5_OFFSET = 4.81

# Placement
export PLACE_DENSITY = 0.50

# Routing
export MAX_ROUTING_LAYER = M6

# Clock tree: delay at the register root that keeps the gated banks' lead. Release 2.0's slice,
# with its banks ungated on the port net, read 44.2 ps here (late arrivals at the slow corner on
# placement parasitics), and 39.3 ps at the midpoint of early and late in its sign-off parasitics.
export HZC_BANK_LEAD = 44
export HZC_BANK_LEAD_TOLERANCE = 3
export HZC_BANK_DELAY_BUFFER = BUFx12_ASAP7_75t_L
export HZC_BANK_DELAY_LIMIT = 6

# Spare groups. Around the gated banks a compare column's write-data gate ended 39.0 um from the
# nearest group after legalisation and repair, and the buffers at the banks' clock pins, which
# the clock tree adds after the plan, stood up to 50.1 um from one.
export HZC_SPARE_PLAN_MARGIN = 5
export HZC_SPARE_MACRO_CLOCKS = 1
