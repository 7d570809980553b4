# ofw_top placement settings

export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/post_place.tcl
