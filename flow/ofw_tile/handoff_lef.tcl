# Abstract of the routed tile for the chip top, obstructed on M1 to M6

read_db $::env(TILE_ODB)
set lef $::env(LEF_FILE)
write_abstract_lef -bloat_occupied_layers $lef

# The top's own abstract leaves M6 out for its router. This one must not.
set file [open $lef]
set text [read $file]
close $file
set start [string first "\n  OBS" $text]
set obstructions [string range $text $start end]
foreach layer {M1 M2 M3 M4 M5 M6} {
  if {![regexp "\n\\s*LAYER $layer ;\n\\s*RECT " $obstructions]} {
    utl::error FLW 995 "$lef has no obstruction on $layer"
  }
}

# Outline and pins must be those of the abstract that the block was built
# with, so that the tile in the chip's view is the tile inside the block.
set file [open $::env(TILE_VIEW_LEF)]
set view [read $file]
close $file
if {[string range $view 0 [string first "\n  OBS" $view]] ne [string range $text 0 $start]} {
  utl::error FLW 997 "outline or pins of $lef differ from $::env(TILE_VIEW_LEF)"
}
puts "handoff_lef: $lef, obstructed on M1 to M6, outline and pins as in $::env(TILE_VIEW_LEF)"
