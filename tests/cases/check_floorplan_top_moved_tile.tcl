# ofw_top placement with u_tile5 moved 4 um right and u_tile6 unmirrored:
# the channel to u_tile4 widens past 12 um and u_tile6 faces away from the hub

read_db $::env(IN_ODB)
set block [ord::get_db_block]

set tile [$block findInst u_tile5]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + 4000}] $y

set tile [$block findInst u_tile6]
$tile setPlacementStatus PLACED
$tile setOrient R0

write_db $::env(OUT_ODB)
close [open $::env(OUT_SETTINGS) w]
