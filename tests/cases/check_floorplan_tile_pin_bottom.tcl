# ofw_tile placement with best_valid moved to the bottom edge: a pin off its side
read_db $::env(IN_ODB)
set block [ord::get_db_block]

set bterm [$block findBTerm best_valid]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set x [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height

write_db $::env(OUT_ODB)
close [open $::env(OUT_SETTINGS) w]
