# ofw_tile placement settings

# Target density of the global placer: the tile at 52% utilization routed
# clean with it (runs/tile_route_dx20.rst).
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(TILE_SCRIPTS)/pins.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_SCRIPTS)/post_place.tcl
