# ofw_top rows and keep-outs, after the flow's floorplan initialization

source $::env(TOP_SCRIPTS)/plan.tcl
set block [ord::get_db_block]

# Rows are cut out of a box: a row that enters it keeps its parts left and
# right of it.
proc cut_rows {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [plan::dbu $y1] || [$box yMin] >= [plan::dbu $y2]
        || [$box xMax] <= [plan::dbu $x1] || [$box xMin] >= [plan::dbu $x2]} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    lassign [$row getOrigin] row_x row_y
    set name [$row getName]
    set orient [$row getOrient]
    set left [expr {([plan::dbu $x1] - $row_x) / $step}]
    set right_x [expr {$row_x + int(ceil(double([plan::dbu $x2] - $row_x) / $step)) * $step}]
    set right [expr {([$box xMax] - $right_x) / $step}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_left $site $row_x $row_y $orient HORIZONTAL $left $step
    }
    if {$right > 0} {
      odb::dbRow_create $block ${name}_right $site $right_x $row_y $orient HORIZONTAL $right $step
    }
  }
  odb::dbBlockage_create $block [plan::dbu $x1] [plan::dbu $y1] [plan::dbu $x2] [plan::dbu $y2]
}

# The notch stays empty on every layer.
cut_rows {*}$plan::notch
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    {*}[lmap value $plan::notch {plan::dbu $value}]
}

# The channels of the bottom row carry the block's pins and the climb to the
# band. A cell there could reach a pin over a tile only across the tile,
# where no layer runs east and west, so the channels get no rows.
# The pin channel keeps its bottom rows for the clock inputs' buffers, in a
# region of their own (pins.tcl).
for {set n 0} {$n < 3} {incr n} {
  set x [expr {$n * $plan::tile_pitch + $plan::tile_width}]
  set y [expr {$n == 1 ? $plan::foot_top : 0.0}]
  cut_rows $x $y [expr {($n + 1) * $plan::tile_pitch}] [expr {$plan::edge + $plan::tile_height}]
}
