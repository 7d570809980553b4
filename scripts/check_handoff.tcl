# The block's hand-off LEF on a chip top, with the microcontroller in the notch

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "check_handoff: FAIL $message"
}

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(TILE_LEF)
read_lef $::env(SRAM_LEF)
read_lef $::env(BLOCK_LEF)
read_lef $::env(STANDIN_LEF)
source flow/ofw_top/plan.tcl

set db [ord::get_db]
set block_master [$db findMaster ofw_top]
set standin_master [$db findMaster ofw_mcu_standin]
if {$block_master eq "NULL" || $standin_master eq "NULL"} {
  puts "check_handoff: FAIL, ofw_top or ofw_mcu_standin is not in the LEFs read"
  exit 1
}

# The chip top puts the block at (20, 20) and the stand-in 5 um inside the
# notch. A case under tests/cases can move the stand-in.
set block_origin {20.0 20.0}
set standin_margin 5.0
set standin_shift {0.0 0.0}
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# chip top
set chip [odb::dbChip_create $db [$db getTech] chip_top]
set top [odb::dbBlock_create $chip chip_top]
set die [odb::Rect]
$die init 0 0 [plan::dbu [expr {$plan::box_width + 40.0}]] [plan::dbu [expr {$plan::box_height + 40.0}]]
$top setDieArea $die

proc place {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient R0
  $inst setLocation [plan::dbu $x] [plan::dbu $y]
  $inst setPlacementStatus FIRM
  return $inst
}
lassign $block_origin block_x block_y
set block_inst [place $block_master u_ofw_top $block_x $block_y]
set standin_inst [place $standin_master u_mcu \
  [expr {$block_x + $plan::notch_x + $standin_margin + [lindex $standin_shift 0]}] \
  [expr {$block_y + $plan::notch_y + $standin_margin + [lindex $standin_shift 1]}]]

# Both macros on the die, and the stand-in inside the block's bounding box,
# so that only the shape of the L keeps them apart.
proc inside {box outer} {
  expr {[$box xMin] >= [$outer xMin] && [$box yMin] >= [$outer yMin]
    && [$box xMax] <= [$outer xMax] && [$box yMax] <= [$outer yMax]}
}
set block_box [$block_inst getBBox]
set standin_box [$standin_inst getBBox]
foreach inst [list $block_inst $standin_inst] {
  if {![inside [$inst getBBox] [$top getDieArea]]} {
    fail "[$inst getName] lies outside the chip top's die"
  }
}
if {![inside $standin_box $block_box]} {
  fail "u_mcu is not inside the bounding box of ofw_top, so the check proves nothing"
}

# Shapes of the block on the chip top. Every metal must have obstructions
# that span the block's outline, so that a LEF whose obstructions were
# dropped on reading can't pass as free of overlap.
set offset_x [$block_box xMin]
set offset_y [$block_box yMin]
proc moved {box} {
  list [expr {[$box xMin] + $::offset_x}] [expr {[$box yMin] + $::offset_y}] \
    [expr {[$box xMax] + $::offset_x}] [expr {[$box yMax] + $::offset_y}]
}
set shapes {}
set spans [dict create]
foreach box [$block_master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    continue
  }
  lassign [moved $box] x1 y1 x2 y2
  lappend shapes [list "obstruction on [$layer getName]" $x1 $y1 $x2 $y2]
  if {[dict exists $spans [$layer getName]]} {
    lassign [dict get $spans [$layer getName]] left bottom right top
    set x1 [expr {min($x1, $left)}]
    set y1 [expr {min($y1, $bottom)}]
    set x2 [expr {max($x2, $right)}]
    set y2 [expr {max($y2, $top)}]
  }
  dict set spans [$layer getName] [list $x1 $y1 $x2 $y2]
}
foreach mterm [$block_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list "pin [$mterm getName]" {*}[moved $box]]
    }
  }
}
set outline [list [$block_box xMin] [$block_box yMin] [$block_box xMax] [$block_box yMax]]
foreach metal {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![dict exists $spans $metal]} {
    fail "ofw_top has no obstruction on $metal"
  } elseif {[dict get $spans $metal] != $outline} {
    fail "the obstructions of ofw_top on $metal do not span its outline"
  }
}

# no shape of the block under the stand-in
set overlaps 0
foreach shape $shapes {
  lassign $shape kind x1 y1 x2 y2
  if {max($x1, [$standin_box xMin]) < min($x2, [$standin_box xMax])
      && max($y1, [$standin_box yMin]) < min($y2, [$standin_box yMax])} {
    incr overlaps
    if {$overlaps <= 20} {
      fail [format "u_mcu overlaps the %s at (%.3f %.3f) (%.3f %.3f)" $kind \
        [expr {$x1 / double($plan::dbu)}] [expr {$y1 / double($plan::dbu)}] \
        [expr {$x2 / double($plan::dbu)}] [expr {$y2 / double($plan::dbu)}]]
    }
  }
}
if {$overlaps > 20} {
  fail "u_mcu overlaps [expr {$overlaps - 20}] more shapes of ofw_top"
}

set gap_x [expr {([$standin_box xMin] - $offset_x) / double($plan::dbu) - $plan::notch_x}]
set gap_y [expr {([$standin_box yMin] - $offset_y) / double($plan::dbu) - $plan::notch_y}]
if {$failures > 0} {
  puts "check_handoff: FAIL, $failures problems, $overlaps shapes of ofw_top under u_mcu"
  exit 1
}
puts [format "check_handoff: PASS, u_mcu %.3f x %.3f um in the notch, %.3f um from the arm and %.3f um from the band, %d shapes of ofw_top clear" \
  [expr {[$standin_box getDX] / double($plan::dbu)}] [expr {[$standin_box getDY] / double($plan::dbu)}] $gap_x $gap_y [llength $shapes]]
