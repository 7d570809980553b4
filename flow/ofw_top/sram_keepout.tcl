# Routing keep-out around the SRAMs
# The flow's route and the ECO's full route both ended with one M2 spacing
# violation beside u_sram1 on the clean build: a V2 on the first M3 track
# outside the SRAM's pin edge, whose M2 end stood 13 nm from the SRAM's M2
# obstruction, and 60 router passes left it. A ring of M2 and M3 three
# pitches wide (108 nm) around each SRAM keeps wires and vias off the first
# tracks beside its obstructions. The rows already stop 2 um short of the
# SRAMs, so no cell pin lies under the ring.

# the ring's boxes: layer and corners, in database units
proc sram_keepout_boxes {block} {
  set dbu [$block getDbUnitsPerMicron]
  set ring [expr {round(0.108 * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
      continue
    }
    set box [$inst getBBox]
    foreach layer {M2 M3} {
      lappend boxes [list $layer [expr {[$box xMin] - $ring}] [expr {[$box yMin] - $ring}] \
        [expr {[$box xMax] + $ring}] [expr {[$box yMax] + $ring}]]
    }
  }
  return $boxes
}
