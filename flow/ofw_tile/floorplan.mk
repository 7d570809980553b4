# ofw_tile floorplan settings

# The outline is sized from the synthesized cell area at NUM_DX = 20, 2,845 um2.
# At 52% the core needs 5,471 um2, here 274 rows of 1,370 sites (73.98 by
# 73.98 um). A margin of 20 sites and 4 rows keeps the die on the site grid.
export DIE_AREA = 0 0 76.14 76.14
export CORE_AREA = 1.08 1.08 75.06 75.06

export MAX_ROUTING_LAYER = M6
export PRE_FLOORPLAN_TCL = $(TILE_SCRIPTS)/free_test_inputs.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export PDN_TCL = $(TILE_SCRIPTS)/pdn.tcl
