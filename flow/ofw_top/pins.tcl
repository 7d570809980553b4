# ofw_top pins by interface, after the power grid so that they keep off its straps

source $::env(TOP_SCRIPTS)/plan.tcl

# Tracks of a layer that a pin from y1 to y2 can take without touching a
# supply shape of that layer
proc free_tracks {layer_name y1 y2} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer && [$box yMax] > [plan::dbu $y1] && [$box yMin] < [plan::dbu $y2]} {
          lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
      }
    }
  }
  set free {}
  foreach x [[$block findTrackGrid $layer] getGridX] {
    set ok 1
    foreach span $blocked {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        set ok 0
        break
      }
    }
    if {$ok} {
      lappend free $x
    }
  }
  return $free
}

# Pin slots on every other free track of each layer, between x1 and x2,
# ordered across the edge. A pin grows from its edge at edge_y, upward (1) or
# downward (-1).
proc pin_slots {layers x1 x2 edge_y growth} {
  set slots {}
  foreach layer $layers {
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
    set y1 [expr {min($edge_y, $edge_y + $growth * $::pin_length)}]
    set last ""
    foreach x [free_tracks $layer $y1 [expr {$y1 + $::pin_length}]] {
      if {$x < [plan::dbu $x1] || $x > [plan::dbu $x2] || ($last ne "" && $x - $last < 2 * $pitch)} {
        continue
      }
      lappend slots [list $x $layer $y1]
      set last $x
    }
  }
  return [lsort -integer -index 0 $slots]
}

proc place_in_slots {ports slots} {
  if {[llength $ports] > [llength $slots]} {
    utl::error FLW 971 "[llength $ports] ports for [llength $slots] free pin slots"
  }
  foreach port $ports slot [lrange $slots 0 [expr {[llength $ports] - 1}]] {
    lassign $slot x layer y1
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($plan::dbu)}]
    place_pin -pin_name $port -layer $layer \
      -location [list [expr {$x / double($plan::dbu)}] [expr {$y1 + $::pin_length / 2}]] \
      -pin_size [list $width $::pin_length]
  }
}

# Port names in dictionary order, so a bus runs bit 0 first. Sorted by
# name, not by the port objects, whose handles carry memory addresses.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

# The flow sources this file inside a procedure.
set ::pin_length 0.4

# Bottom edge, in the channel between u_tile1 and u_tile2, which the pins'
# wires climb to the band. Across it, left to right: AHB, clocks, resets and
# test, then the pixel stream.
set left [expr {$plan::tile_pitch + $plan::tile_width + 0.2}]
set right [expr {2 * $plan::tile_pitch - 0.2}]
set bottom_ports [concat [port_names {ahb_h*}] \
  [port_names {fab_clk fab_rst_n scan_in[8] scan_out[8] test_mode scan_en scan_in[0] scan_in[1]
    scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[0] scan_out[1]
    scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] core_rst_n core_clk}] \
  [port_names {pix_*}]]
place_in_slots $bottom_ports [pin_slots {M5 M7} $left $right 0.0 1]

# Notch edge, right of the L's inside corner, on M5 and M7 over the band's top
place_in_slots [port_names {wake_irq wake_rules* vec_*}] \
  [pin_slots {M5 M7} [expr {$plan::notch_x + 1.0}] [expr {$plan::notch_x + 21.0}] $plan::notch_y -1]

# Clock inputs
# Each clock pin climbs the 76 um pin channel to the band. With the port
# driver on the climb, core_clk's first buffer read 82 ps at SS and fab_clk's
# 154 ps on the clean build of commit fd1dc35, against the tree's 70. Each
# clock gets a buffer on the channel's foot rows, beside its pin on a row of
# its own, fixed and kept from the placer's buffer removal. The foot rows
# become an exclusive region after global placement (clock_foot.tcl).
set block [ord::get_db_block]
set x1 [plan::dbu [expr {$plan::tile_pitch + $plan::tile_width}]]
set x2 [plan::dbu [expr {2 * $plan::tile_pitch}]]
set foot {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMax] <= [plan::dbu $plan::foot_top]} {
    lappend foot [list [$box yMin] $row]
  }
}
set foot [lsort -integer -index 0 $foot]
if {[llength $foot] < 2} {
  utl::error FLW 998 "[llength $foot] rows at the pin channel's foot, two needed"
}
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach clock {core_clk fab_clk} entry [lrange $foot 0 1] {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set row [lindex $entry 1]
  set buffer [odb::dbInst_create $block $master clkbuf_foot_$clock]
  set net [odb::dbNet_create $block clknet_foot_$clock]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set site [[$row getSite] getWidth]
  lassign [$row getOrigin] row_x row_y
  set x [expr {$row_x + round(($pin_x - [$master getWidth] / 2 - $row_x) / double($site)) * $site}]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x $row_y
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  utl::info FLW 999 [format "%s: clkbuf_foot_%s at (%.3f, %.3f) um" $clock $clock \
    [expr {$x / double($plan::dbu)}] [expr {$row_y / double($plan::dbu)}]]
}
global_connect
