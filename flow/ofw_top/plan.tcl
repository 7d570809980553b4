# ofw_top floorplan geometry, derived from the tile abstract

namespace eval ::plan {
  set db [ord::get_db]
  set dbu [[$db getTech] getDbUnitsPerMicron]

  set tile_master [$db findMaster ofw_tile]
  set sram_master [$db findMaster fakeram_256x128]
  if {$tile_master eq "NULL" || $sram_master eq "NULL"} {
    error "plan: ofw_tile or fakeram_256x128 is not loaded"
  }
  set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
  set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
  set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
  set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

  # Tiles sit on the common grid of sites and M5 tracks (0.432 um) across and
  # of rows (0.27 um) upward. Each pitch is rounded down, so that no channel
  # exceeds its 12 um.
  set grid_x 0.432
  set grid_y 0.27
  set channel 12.0
  set lower_channel 27.0
  set band_height 90.0
  set tile_pitch [expr {floor(($tile_width + $channel) / $grid_x) * $grid_x}]
  set row_pitch [expr {floor(($tile_height + $channel) / $grid_y) * $grid_y}]

  # Rows of the L, bottom up. The core stops one row short of the die's top
  # and bottom edges, so that the rails on its edges, and the straps that
  # pdngen extends to them, stay inside the die.
  set edge 0.27
  set box_width [expr {3 * $tile_pitch + $tile_width}]
  set band_bottom [expr {$edge + $tile_height + $lower_channel}]
  set band_top [expr {$band_bottom + $band_height}]
  # top of the four rows kept at the foot of the pin channel
  set foot_top [expr {$edge + 4 * $grid_y}]

  # The microcontroller takes the upper right quarter, so the box is twice as
  # tall as the notch's lower edge, the band's top, rounded up to whole rows.
  # The upper arm sits against the box's top edge, and the height this adds
  # goes to the hub channel under u_tile4 and u_tile5.
  set box_height [expr {ceil(2.0 * $band_top / $grid_y - 1e-6) * $grid_y}]
  set top_y [expr {$box_height - $edge - $tile_height}]
  set upper_y [expr {$top_y - $row_pitch}]
  if {$upper_y < $band_top + $channel} {
    error "plan: upper arm at $upper_y um leaves less than $channel um above the band"
  }
  set core [list 0.0 $edge $box_width [expr {$box_height - $edge}]]

  set notch_x [expr {floor($box_width / 2 / 0.054) * 0.054}]
  set notch_y $band_top
  set notch [list $notch_x $notch_y $box_width $box_height]

  # tile name {x y orientation}: bottom row pins up, upper arm pins down
  set tiles [dict create]
  for {set n 0} {$n < 4} {incr n} {
    dict set tiles u_tile$n [list [expr {$n * $tile_pitch}] $edge R0]
  }
  dict set tiles u_tile4 [list 0.0 $upper_y MX]
  dict set tiles u_tile5 [list $tile_pitch $upper_y MX]
  dict set tiles u_tile6 [list 0.0 $top_y MX]
  dict set tiles u_tile7 [list $tile_pitch $top_y MX]

  # SRAM row under the notch, against the band's top with its pins on M4
  # tracks, and one halo of 2 um from the right edge so that its power grid
  # stays inside the die. Each pair shares one pin channel between its pin
  # edges, the left SRAM mirrored, and u_sram0 at the left end faces the hub.
  set pin_channel 6.0
  set back_gap 2.0
  set sram_y [expr {floor(($band_top - $sram_height) / 0.048) * 0.048}]
  set srams [dict create]
  set x [expr {floor(($box_width - 2.0 - $sram_width) / 0.054) * 0.054}]
  for {set n 8} {$n >= 2} {incr n -2} {
    dict set srams $n [list $x $sram_y R0]
    set x [expr {$x - $pin_channel - $sram_width}]
    dict set srams [expr {$n - 1}] [list $x $sram_y MY]
    set x [expr {$x - $back_gap - $sram_width}]
  }
  dict set srams 0 [list $x $sram_y R0]
  set sram_row_x $x

  proc dbu {microns} {
    variable dbu
    return [expr {round($microns * $dbu)}]
  }

  # Tiles by instance name, SRAMs by the index in their wrapper's name
  proc tile_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq "ofw_tile"} {
        dict set found [$inst getName] $inst
      }
    }
    return $found
  }

  proc sram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        if {![regexp {u_sram(\d+)} [$inst getName] -> index]} {
          error "plan: SRAM [$inst getName] is not inside a u_sram wrapper"
        }
        dict set found $index $inst
      }
    }
    return $found
  }
}
