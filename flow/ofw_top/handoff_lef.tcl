# Abstract of the routed top for the chip top, in the shape of the L

read_db $::env(TOP_ODB)
source [file join [file dirname [info script]] plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The notch comes from the plan and must lie inside the die, whose corner
# it takes. Nothing of the layout may reach into it.
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set notch_x [plan::dbu $plan::notch_x]
set notch_y [plan::dbu $plan::notch_y]
if {[$die xMin] != 0 || [$die yMin] != 0 || $notch_x <= 0 || $notch_x >= $width || $notch_y <= 0 || $notch_y >= $height} {
  utl::error FLW 991 "the plan's notch at ($plan::notch_x, $plan::notch_y) is not inside the die"
}

# The L as two rectangles: the band under the notch and the arm beside it
set band [list 0 0 $width $notch_y]
set arm [list 0 $notch_y $notch_x $height]

proc in_notch {x1 y1 x2 y2} {
  expr {$x2 > $::notch_x && $y2 > $::notch_y && $x1 < $::width && $y1 < $::height}
}

# a rectangle cut to the L, as the parts that lie in the band and the arm
proc cut {x1 y1 x2 y2} {
  set parts {}
  foreach part [list $::band $::arm] {
    lassign $part left bottom right top
    set a [expr {max($x1, $left)}]
    set b [expr {max($y1, $bottom)}]
    set c [expr {min($x2, $right)}]
    set d [expr {min($y2, $top)}]
    if {$a < $c && $b < $d} {
      lappend parts [list $a $b $c $d]
    }
  }
  return $parts
}

proc microns {value} {
  set text [format %.4f [expr {$value / double($::dbu)}]]
  return [regsub {\.?0+$} $text ""]
}

proc rect_line {box} {
  return "        RECT [join [lmap value $box {microns $value}]] ;"
}

# no cell and no supply shape in the notch
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    utl::error FLW 992 "instance [$inst getName] lies in the notch"
  }
}
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[in_notch {*}$shape]} {
        utl::error FLW 993 "[$net getName] has a $layer shape in the notch"
      }
      if {$layer eq "M8"} {
        lappend straps {*}[cut {*}$shape]
      }
    }
  }
}

# Pins as the layout has them. Signal pins must lie on the L, and the
# supply pins are their M9 straps, cut to the L.
set pins {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set use [dict get {SIGNAL SIGNAL CLOCK CLOCK POWER POWER GROUND GROUND RESET SIGNAL SCAN SIGNAL ANALOG ANALOG TIEOFF SIGNAL} [$bterm getSigType]]
  set shapes [dict create]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$use in {POWER GROUND}} {
        if {$layer eq "M9"} {
          foreach part [cut {*}$shape] {
            dict lappend shapes $layer $part
          }
        }
      } elseif {[in_notch {*}$shape]} {
        utl::error FLW 994 "pin $name reaches into the notch"
      } else {
        dict lappend shapes $layer $shape
      }
    }
  }
  if {[dict size $shapes] == 0} {
    utl::error FLW 995 "pin $name has no shape on the L[expr {$use in {POWER GROUND} ? { on M9} : {}}]"
  }
  lappend pins [list $name [string map {INOUT INOUT INPUT INPUT OUTPUT OUTPUT} [$bterm getIoType]] $use $shapes]
}
if {[llength $straps] == 0} {
  utl::error FLW 996 "no M8 supply strap found"
}

# the abstract
set lines [list "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" "" \
  "MACRO ofw_top" "  CLASS BLOCK ;" "  FOREIGN ofw_top 0 0 ;" "  ORIGIN 0 0 ;" \
  "  SIZE [microns $width] BY [microns $height] ;"]
foreach pin $pins {
  lassign $pin name direction use shapes
  lappend lines "  PIN $name" "    DIRECTION $direction ;" "    USE $use ;" "    PORT"
  dict for {layer boxes} $shapes {
    lappend lines "      LAYER $layer ;"
    foreach box $boxes {
      lappend lines [rect_line $box]
    }
  }
  lappend lines "    END" "  END $name"
}

# M1 to M7 are taken over the whole L. M8 carries the block's supply mesh
# and is obstructed strap by strap. M9 holds the supply pins and nothing else.
lappend lines "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend lines "      LAYER $layer ;" [rect_line $band] [rect_line $arm]
}
lappend lines "      LAYER M8 ;"
foreach box [lsort -unique $straps] {
  lappend lines [rect_line $box]
}
lappend lines "  END" "END ofw_top" "" "END LIBRARY"

set lef $::env(LEF_FILE)
set file [open $lef w]
puts $file [join $lines \n]
close $file
puts "handoff_lef: $lef, [llength $pins] pins, L with the notch from x [microns $notch_x] and y [microns $notch_y],\
  [llength [lsort -unique $straps]] M8 straps"
