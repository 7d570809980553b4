# ECO finish: the nets that the ECO's route left with a violation are routed
# again, twice at most; then the SRAM keep-outs go, and fill goes in.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_routed.odb 6_eco_routed.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set drc $::env(REPORTS_DIR)/6_eco_drc.rpt

for {set round 1} {1} {incr round} {
  set report [open $drc]
  set text [read $report]
  close $report
  set violations [regexp -all {violation type:} $text]
  utl::info FLW 984 "$violations violations in $drc"
  if {$violations == 0} {
    break
  }
  if {$round > 2} {
    utl::error FLW 984 "the ECO's routing ends with $violations violations"
  }
  set names [lsort -unique [regexp -all -inline {net:\S+} $text]]
  if {$names eq ""} {
    utl::error FLW 984 "$violations violations, none on a net"
  }
  file copy -force $drc $::env(REPORTS_DIR)/6_eco_drc_$round.rpt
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

# SRAM keep-outs, which the hand-off views must not carry
source [file join [file dirname [info script]] sram_keepout.tcl]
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

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
