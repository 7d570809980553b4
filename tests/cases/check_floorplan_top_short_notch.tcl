# ofw_top placement with the die 17.28 um lower, as the block was before its
# outline was fixed: the notch is then 8.6 um short of the quarter's height

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set top [$die yMax]
set lower [expr {$top - 17280}]

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMax] == $top} {
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] $lower
    odb::dbBlockage_destroy $blockage
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box yMax] == $top} {
    odb::dbObstruction_create $block [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] $lower
    odb::dbObstruction_destroy $obstruction
  }
}
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] $lower]

write_db $::env(OUT_ODB)
close [open $::env(OUT_SETTINGS) w]
