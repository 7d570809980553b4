# ofw_top placement settings

# Target density of the global placer, set at the first placement and not
# varied since: the placements of the last two floorplans routed with no
# overflow (runs/top_route_dx20.rst, runs/top_route_quarter.rst).
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/post_place.tcl
