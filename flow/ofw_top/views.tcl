# Routed top's timing view at one corner, for the chip top

set corner $::env(VIEW_CORNER)
set design ofw_top
set view_odb $::env(TOP_ODB)
set view_sdc $::env(TOP_SDC)
set view_spef $::env(TOP_SPEF)
set view_dir $::env(VIEW_DIR)

# The SRAM has one typical view, which the top's constraints derate.
set macro_libs [list $::env(TILE_VIEWS)/ofw_tile_$corner.lib \
  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib]
source [file join [file dirname [info script]] .. common timing_view.tcl]
