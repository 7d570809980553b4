# ofw_top floorplan settings

# Die and core outline, computed from the tile abstract by outline.tcl
include $(WORK_HOME)/outline.mk

export MAX_ROUTING_LAYER = M7
export PRE_FLOORPLAN_TCL = $(TOP_SCRIPTS)/free_test_inputs.tcl
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/macros.tcl
# Rows stop 2 um short of the tiles and SRAMs, so that no cell sits under
# the wires that reach the pins on their edges.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/pins.tcl

# The tiles' own tap cell. The LVS well check counts as taps only the tap
# masters that the block itself places, so with the platform's RVT tap here
# no n-well inside a tile found its tap.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
