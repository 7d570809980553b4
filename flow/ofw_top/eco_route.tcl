# Route rounds and SRAM keep-outs of the ECO stages

source [file join [file dirname [info script]] sram_keepout.tcl]

# Nets named in the router's violation report are routed again, twice at
# most; the stage fails if any violation is left.
proc eco_route_rounds {drc} {
  set block [ord::get_db_block]
  for {set round 1} {1} {incr round} {
    set report [open $drc]
    set text [read $report]
    close $report
    set violations [regexp -all {violation type:} $text]
    utl::info FLW 984 "$violations violations in $drc"
    if {$violations == 0} {
      return
    }
    if {$round > 2} {
      utl::error FLW 984 "the ECO's routing ends with $violations violations"
    }
    set names [lsort -unique [regexp -all -inline {net:\S+} $text]]
    if {$names eq ""} {
      utl::error FLW 984 "$violations violations, none on a net"
    }
    file copy -force $drc [file rootname $drc]_$round.rpt
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net eq "NULL"} {
        utl::error FLW 984 "net $name of the route's violations is not in the design"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::warn FLW 984 "[llength $names] nets with a violation are routed again"
    detailed_route -output_drc $drc -verbose 1 -droute_end_iter 64
  }
}

# The keep-outs serve the ECO's routes; the hand-off views must not carry
# them.
proc eco_keepouts_off {} {
  set block [ord::get_db_block]
  set keepouts [sram_keepout_boxes $block]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$key in $keepouts} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != [llength $keepouts]} {
    utl::error FLW 985 "$removed of [llength $keepouts] SRAM keep-outs found"
  }
}
