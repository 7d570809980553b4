# Final figures with the SPEF on each corner

# The stock report reads the SPEF once, without a corner, and its fast-corner
# hold then reads a few ps off sign-off's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source [file join [file dirname [info script]] stage_report.tcl]
top_stage_report final
