# The block's hand-off LEF on a chip top, with a stand-in microcontroller in the notch

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# The hand-off LEF as text, which a case under tests/cases may change, and
# the size of the stand-in beyond the upper right quarter (um), which it may
# set. Both are read again from the scratch copy.
set file [open $::env(BLOCK_LEF)]
set lef_text [read $file]
close $file
set standin_extra {0.0 0.0}
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
file mkdir $::env(CHECK_WORK)
set block_lef [file join $::env(CHECK_WORK) block.lef]
set file [open $block_lef w]
puts -nonewline $file $lef_text
close $file

read_lef $::env(TECH_LEF)
read_lef $block_lef
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set block_master [$db findMaster ofw_top]
if {$block_master eq "NULL"} {
  puts "check_integration: FAIL, no macro ofw_top in $::env(BLOCK_LEF)"
  exit 1
}

proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc box_text {box} {
  lassign $box x1 y1 x2 y2
  return "([microns $x1] [microns $y1]) ([microns $x2] [microns $y2])"
}

# The stand-in takes the upper right quarter of the block's bounding box.
set width [$block_master getWidth]
set height [$block_master getHeight]
set quarter_x [expr {($width + 1) / 2}]
set quarter_y [expr {($height + 1) / 2}]
lassign [lmap value $standin_extra {expr {round($value * $dbu)}}] extra_x extra_y
set standin_width [expr {$width - $quarter_x + $extra_x}]
set standin_height [expr {$height - $quarter_y + $extra_y}]

set standin_lef [file join $::env(CHECK_WORK) standin.lef]
set file [open $standin_lef w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $file "MACRO ofw_mcu_standin\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $file "  SIZE [microns $standin_width] BY [microns $standin_height] ;\n  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  puts $file "    LAYER $layer ;\n      RECT 0 0 [microns $standin_width] [microns $standin_height] ;"
}
puts $file "  END\nEND ofw_mcu_standin\n\nEND LIBRARY"
close $file
read_lef $standin_lef
set standin_master [$db findMaster ofw_mcu_standin]

# chip top: the block at (20, 20), the stand-in against the bounding box's
# upper right corner, grown downward and leftward by the case's extra size
set chip [odb::dbChip_create $db $tech chip_top]
set top [odb::dbBlock_create $chip chip_top]
set origin_x [expr {20 * $dbu}]
set origin_y [expr {20 * $dbu}]
set die [odb::Rect]
$die init 0 0 [expr {$width + 2 * $origin_x}] [expr {$height + 2 * $origin_y}]
$top setDieArea $die

proc place {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}
set block_inst [place $block_master u_ofw_top $origin_x $origin_y]
set standin_inst [place $standin_master u_mcu [expr {$origin_x + $quarter_x - $extra_x}] [expr {$origin_y + $quarter_y - $extra_y}]]
set standin [$standin_inst getBBox]
set standin_box [list [expr {[$standin xMin] - $origin_x}] [expr {[$standin yMin] - $origin_y}] \
  [expr {[$standin xMax] - $origin_x}] [expr {[$standin yMax] - $origin_y}]]

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {max($ax1, $bx1) < min($ax2, $bx2) && max($ay1, $by1) < min($ay2, $by2)}
}

# Shapes of the block in its own coordinates. Each of M1 to M7 must have
# obstructions that span the bounding box, so that a LEF whose obstructions
# were lost on reading can't pass as free of overlap.
set obstructions {}
set spans [dict create]
foreach box [$block_master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    continue
  }
  set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend obstructions [list [$layer getName] $shape]
  if {[dict exists $spans [$layer getName]]} {
    lassign [dict get $spans [$layer getName]] x1 y1 x2 y2
    set shape [list [expr {min($x1, [lindex $shape 0])}] [expr {min($y1, [lindex $shape 1])}] \
      [expr {max($x2, [lindex $shape 2])}] [expr {max($y2, [lindex $shape 3])}]]
  }
  dict set spans [$layer getName] $shape
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $spans $layer] || [dict get $spans $layer] ne [list 0 0 $width $height]} {
    fail "the obstructions of ofw_top on $layer do not span its bounding box"
  }
}
if {[dict exists $spans M9]} {
  fail "ofw_top has obstructions on M9, where the chip's grid lands on its supply pins"
}

# The L's inside corner, from the M1 obstructions: the top of the band that
# reaches the right edge, and the right side of the arm that reaches the top.
set corner_x 0
set corner_y 0
foreach item $obstructions {
  lassign $item layer shape
  lassign $shape x1 y1 x2 y2
  if {$layer ne "M1"} {
    continue
  }
  if {$x2 == $width} {
    set corner_y [expr {max($corner_y, $y2)}]
  }
  if {$y2 == $height} {
    set corner_x [expr {max($corner_x, $x2)}]
  }
}

# no shape of the block under the stand-in
set overlaps 0
foreach item $obstructions {
  lassign $item layer shape
  if {[overlap $shape $standin_box]} {
    incr overlaps
    fail "u_mcu overlaps the obstruction on $layer at [box_text $shape]"
  }
}

# Pin edges, from the specification's port table: pixel, AHB-Lite, clock,
# reset and test pins on the bottom edge, wake and vector pins on the
# notch's inner edge. Supply pins on M9, open for the chip's grid.
set bottom_pins {pix_* ahb_* core_clk core_rst_n fab_clk fab_rst_n test_mode scan_en scan_in* scan_out*}
set notch_pins {wake_* vec_*}
set supplies 0
set counted [dict create bottom 0 notch 0]
foreach mterm [$block_master getMTerms] {
  set name [$mterm getName]
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  set edge ""
  foreach pattern $bottom_pins {
    if {[string match $pattern $name]} {
      set edge bottom
    }
  }
  foreach pattern $notch_pins {
    if {[string match $pattern $name]} {
      set edge notch
    }
  }
  if {$edge ne ""} {
    dict incr counted $edge
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lassign $shape x1 y1 x2 y2
      if {[overlap $shape $standin_box]} {
        incr overlaps
        fail "u_mcu overlaps pin $name on $layer at [box_text $shape]"
      }
      if {$edge eq "bottom" && $y1 != 0} {
        fail "pin $name at [box_text $shape] is not on the bottom edge"
      }
      if {$edge eq "notch" && !(($y2 == $corner_y && $x1 >= $corner_x) || ($x2 == $corner_x && $y1 >= $corner_y))} {
        fail "pin $name at [box_text $shape] is not on the notch's inner edge"
      }
      if {$supply && $layer ne "M9"} {
        fail "supply pin $name has a shape on $layer at [box_text $shape], which a chip M9 grid cannot reach"
      }
      if {$supply && $layer eq "M9"} {
        foreach item $obstructions {
          lassign $item obstruction_layer obstruction
          if {$obstruction_layer eq "M9" && [overlap $shape $obstruction]} {
            fail "supply pin $name at [box_text $shape] lies under an M9 obstruction"
          }
        }
      }
    }
  }
  if {$shapes == 0} {
    fail "pin $name has no shape"
  }
  if {$supply} {
    incr supplies
  }
}
if {$supplies < 2} {
  fail "ofw_top has $supplies supply pins, not a power and a ground pin"
}
if {[dict get $counted bottom] == 0 || [dict get $counted notch] == 0} {
  fail "ofw_top has [dict get $counted bottom] bottom-edge and [dict get $counted notch] notch pins of the specification's names"
}

if {[llength $failures] > 0} {
  foreach message [lrange $failures 0 24] {
    puts "check_integration: FAIL $message"
  }
  if {[llength $failures] > 25} {
    puts "check_integration: FAIL ... and [expr {[llength $failures] - 25}] more"
  }
  puts "check_integration: FAIL, [llength $failures] [expr {[llength $failures] == 1 ? {problem} : {problems}}], $overlaps shapes of ofw_top under u_mcu"
  exit 1
}
puts [format "check_integration: PASS, u_mcu %s x %s um in the upper right quarter of ofw_top's %s x %s um box, %s um clear of the arm and %s um of the band, %d bottom and %d notch pins on their edges" \
  [microns $standin_width] [microns $standin_height] [microns $width] [microns $height] \
  [microns [expr {[lindex $standin_box 0] - $corner_x}]] [microns [expr {[lindex $standin_box 1] - $corner_y}]] \
  [dict get $counted bottom] [dict get $counted notch]]
