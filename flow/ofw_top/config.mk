# ofw_top on the ASAP7 platform, run from the project root

export PLATFORM = asap7
export DESIGN_NAME = ofw_top
export DESIGN_NICKNAME = ofw_top

export TOP_SCRIPTS = flow/ofw_top

# Twelve threads, fixed so that runs compare: one block run at a time on
# the machine's 15 cores, with room for a sign-off run beside it.
export NUM_CORES = 12

# hardened tile and SRAM views
TOP_TILE_VIEWS ?= build/ofw_tile/views
export TILE_LEF = $(TOP_TILE_VIEWS)/ofw_tile.lef
export TILE_SLOW_LIB = $(TOP_TILE_VIEWS)/ofw_tile_slow.lib
export TILE_FAST_LIB = $(TOP_TILE_VIEWS)/ofw_tile_fast.lib
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export ADDITIONAL_LEFS = $(TILE_LEF) $(SRAM_LEF)
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB) $(SRAM_LIB)

# timing corners after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB) $(SRAM_LIB)

include $(TOP_SCRIPTS)/synth.mk
include $(TOP_SCRIPTS)/floorplan.mk
include $(TOP_SCRIPTS)/place.mk
include $(TOP_SCRIPTS)/cts.mk
include $(TOP_SCRIPTS)/route.mk

