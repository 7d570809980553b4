# Abstract of the routed tile for the chip top, obstructed on M1 to M6

read_db $::env(TILE_ODB)
set lef $::env(LEF_FILE)
write_abstract_lef -bloat_occupied_layers $lef

# The top's own abstract leaves M6 out for its router. This one must not.
set file [open $lef]
set text [read $file]
close $file
set obstructions [string range $text [string first "\n  OBS" $text] end]
foreach layer {M1 M2 M3 M4 M5 M6} {
  if {![regexp "\n\\s*LAYER $layer ;\n\\s*RECT " $obstructions]} {
    utl::error FLW 995 "$lef has no obstruction on $layer"
  }
}
puts "handoff_lef: $lef, obstructed on M1 to M6"
