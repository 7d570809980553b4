# ofw_tile routing and final settings

export PRE_GLOBAL_ROUTE_TCL = $(TILE_SCRIPTS)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(TILE_SCRIPTS)/global_route_report.tcl

export PRE_DETAIL_ROUTE_TCL = $(TILE_SCRIPTS)/detail_route.tcl

export POST_FINAL_REPORT_TCL = $(TILE_SCRIPTS)/final_report.tcl
