# Abstract of the routed top for the chip top, in the shape of the L

read_db $::env(TOP_ODB)
source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]

set die [$block getDieArea]
lassign [lmap value $plan::notch {plan::dbu $value}] notch_x1 notch_y1
if {[$die xMax] != [plan::dbu $plan::box_width] || [$die yMax] != [plan::dbu $plan::box_height]} {
  utl::error FLW 991 "die [$die xMax] x [$die yMax] is not the plan's bounding box"
}

# pins stay where the layout has them, none of them in the notch
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMax] > $notch_x1 && [$box yMax] > $notch_y1} {
        utl::error FLW 992 "pin [$bterm getName] reaches into the notch"
      }
    }
  }
}

set lef $::env(LEF_FILE)
write_abstract_lef -bloat_occupied_layers $lef
set file [open $lef]
set text [read $file]
close $file

# Every layer's obstruction covers the bounding box. Each one is replaced by
# the band under the notch and the arm beside it, so that the chip top can
# route and place inside the notch.
set width [expr {[$die xMax] / double($plan::dbu)}]
set height [expr {[$die yMax] / double($plan::dbu)}]
set notch_x [expr {$notch_x1 / double($plan::dbu)}]
set notch_y [expr {$notch_y1 / double($plan::dbu)}]
set start [string first "\n  OBS" $text]
set obstructions {}
set replaced 0
foreach line [split [string range $text $start end] \n] {
  if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    lassign [lmap value [list $x1 $y1 $x2 $y2] {plan::dbu $value}] x1 y1 x2 y2
    if {$x1 == 0 && $y1 == 0 && $x2 == [$die xMax] && $y2 == [$die yMax]} {
      lappend obstructions "${indent}RECT  0 0 $width $notch_y ;"
      lappend obstructions "${indent}RECT  0 $notch_y $notch_x $height ;"
      incr replaced
      continue
    }
    if {$x2 > $notch_x1 && $y2 > $notch_y1} {
      utl::error FLW 993 "obstruction [string trim $line] reaches into the notch"
    }
  }
  lappend obstructions $line
}
if {$replaced == 0} {
  utl::error FLW 994 "no obstruction over the bounding box in $lef"
}

set file [open $lef w]
puts -nonewline $file [string range $text 0 [expr {$start - 1}]][join $obstructions \n]
close $file
puts "handoff_lef: $lef, $replaced layers cut to the L, notch from x $notch_x and y $notch_y"
