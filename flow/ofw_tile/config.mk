# ofw_tile on the ASAP7 platform, run from the project root

export PLATFORM = asap7
export DESIGN_NAME = ofw_tile
export DESIGN_NICKNAME = ofw_tile

# NUM_DX comes from rtl/ofw_pkg.sv and names the variant
TILE_NUM_DX ?= 20
TILE_SCRIPTS = flow/ofw_tile

# Threads, fixed so that runs compare: eight for synthesis to placement,
# the Makefile's four (TILE_THREADS) for the clock tree and the views, and
# twelve for the detailed route (detail_route.tcl).
export NUM_CORES = 8

# timing corners after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

include $(TILE_SCRIPTS)/synth.mk
include $(TILE_SCRIPTS)/floorplan.mk
include $(TILE_SCRIPTS)/place.mk
include $(TILE_SCRIPTS)/cts.mk
include $(TILE_SCRIPTS)/route.mk
