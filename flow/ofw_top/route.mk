# ofw_top routing and final settings

export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/route_layers.tcl

# Extracted slews on long nets read up to 40% over the global route's
# estimate (131 pins over 320 ps at SS, cur_row's bus drivers most of them),
# so the repair after global routing fixes slews to 80% of the limit.
export SLEW_MARGIN = 20
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/global_route_report.tcl

# tile layout, and the SRAM, which has no layout in the platform
TILE_GDS ?= build/ofw_tile/results/asap7/ofw_tile/dx20/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram_256x128

export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/final_report.tcl
