# Routed tile's timing view at one corner, and its abstract

set corner $::env(VIEW_CORNER)
set design ofw_tile
set view_odb $::env(TILE_ODB)
set view_sdc $::env(TILE_SDC)
set view_spef $::env(TILE_SPEF)
set view_dir $::env(VIEW_DIR)
set macro_libs {}
source [file join [file dirname [info script]] .. common timing_view.tcl]

# The global router also closes the layer above a macro's top obstruction,
# which would take M7 over the tiles from the top. So the abstract keeps
# M1 to M5 only, and the top blocks M6 over each tile by an obstruction.
if {$corner eq "slow"} {
  set lef $::env(VIEW_DIR)/ofw_tile.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set text [read $file]
  close $file
  set start [string first "\n  OBS" $text]
  set obstructions [regsub -line {^\s*LAYER M6 ;\n(\s*RECT .*\n)+(?=\s*(LAYER|END))} [string range $text $start end] ""]
  set file [open $lef w]
  puts -nonewline $file [string range $text 0 [expr {$start - 1}]]$obstructions
  close $file
}
