# Tile pins on the top edge on M5, in lane order

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M5]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set row_bits [llength [get_ports {row_data[*]}]]
set pixels [expr {$row_bits / 8}]
set lanes [expr {$pixels - 7}]

# Each pin gets a key in row pixels along the edge and a group rank for ties.
# Row pixel i sits at i, since lane j reads row pixels j to j+7.
set slots {}
for {set i 0} {$i < $pixels} {incr i} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend slots [list $i 0 "row_data\[[expr {8 * $i + $bit}]\]"]
  }
}

# Current pixel k meets row pixels k to k+lanes-1, so it sits at their middle.
for {set k 0} {$k < 8} {incr k} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend slots [list [expr {$k + ($lanes - 1) / 2.0}] 1 "cur_data\[[expr {8 * $k + $bit}]\]"]
  }
}

# lane masks at the middle of their windows
for {set j 0} {$j < $lanes} {incr j} {
  lappend slots [list [expr {$j + 3.5}] 2 "cur_dx_ok\[$j\]"]
}

# strobes, clock, reset and result at the middle of the edge
set middle [expr {($pixels - 1) / 2.0}]
set centre_pins {cur_first cur_valid cur_last row_dy_ok best_valid}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend centre_pins "best_dx\[$bit\]"
}
lappend centre_pins core_clk core_rst_n test_mode scan_en
for {set bit 0} {$bit < 14} {incr bit} {
  lappend centre_pins "best_sad\[$bit\]"
}
foreach name $centre_pins {
  lappend slots [list $middle 3 $name]
}

# Tcl's sort is stable, so this orders by key, then group, then bit.
set order {}
foreach slot [lsort -real -index 0 [lsort -integer -index 1 $slots]] {
  lappend order [lindex $slot 2]
}

# The chain enters at the left end and leaves at the right end, next to the
# neighbouring tile's entry in a row of tiles.
set order [concat [get_full_name [get_ports scan_in*]] $order [get_full_name [get_ports scan_out*]]]

# every signal port exactly once
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
if {[lsort $signal_ports] ne [lsort $order]} {
  utl::error FLW 911 "pin order and ports differ: [llength $order] ordered, [llength $signal_ports] ports"
}

# M5 tracks along the top edge, clear of the M5 straps and the corners
set pin_width 0.024
set pin_length 0.2
set clearance [expr {round((0.04 + $pin_width / 2) * $dbu)}]
set corner [expr {round(1.0 * $dbu)}]
set blocked {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer} {
        lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
}
set tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  if {$x < [$die xMin] + $corner || $x > [$die xMax] - $corner} {
    continue
  }
  set free 1
  foreach span $blocked {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend tracks $x
  }
}
set count [llength $order]
if {[llength $tracks] < 2 * $count} {
  utl::error FLW 912 "[llength $tracks] free M5 tracks on the top edge for $count pins"
}

# spread evenly over the free tracks
set top [expr {double([$die yMax]) / $dbu}]
set last [expr {[llength $tracks] - 1}]
for {set n 0} {$n < $count} {incr n} {
  set x [lindex $tracks [expr {round($n * double($last) / ($count - 1))}]]
  place_pin -pin_name [lindex $order $n] -layer M5 \
    -location [list [expr {double($x) / $dbu}] $top] \
    -pin_size [list $pin_width $pin_length] -force_to_die_boundary
}
utl::info FLW 913 "placed $count pins on the top edge over [llength $tracks] free M5 tracks"
