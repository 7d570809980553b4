# Clock inputs' foot rows as an exclusive region, after global placement
# The detailed placer then keeps every other cell out of them; the port
# buffers that the placer put at the pins move to the band, as before the
# rows were kept. A hard blockage there fails the placement check on the
# rows' end caps, and a region present during global placement stopped it
# (GPL-0304, a region with no movable cell).

source $::env(TOP_SCRIPTS)/plan.tcl
set block [ord::get_db_block]
set x1 [plan::dbu [expr {$plan::tile_pitch + $plan::tile_width}]]
set x2 [plan::dbu [expr {2 * $plan::tile_pitch}]]
set y1 [plan::dbu $plan::edge]
set y2 [plan::dbu $plan::foot_top]
set region [odb::dbRegion_create $block clock_foot]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x1 $y1 $x2 $y2
set group [odb::dbGroup_create $region clock_foot]
set members 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] eq "FIRM" && [$box xMin] >= $x1 && [$box xMax] <= $x2
      && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
    $group addInst $inst
    incr members
  }
}
if {[$block findInst clkbuf_foot_core_clk] eq "NULL" || [$block findInst clkbuf_foot_fab_clk] eq "NULL"} {
  utl::error FLW 998 "clock foot buffers missing"
}
utl::info FLW 999 "clock_foot region with $members fixed cells"
