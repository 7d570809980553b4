# ECO on the routed top: clock edges and input hold found by sign-off

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
}
set block [ord::get_db_block]
set db [ord::get_db]

# Only new and resized cells may move.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
set touched {}

# SRAM clock feed
# u_sram7 and u_sram8 take their clock buffers' inputs from a branch some
# 200 um away, with a 445 ps edge at SS. A buffer beside them drives both.
set feed_loads {}
set x 0
set y 0
foreach name {clkbuf_sram_7 clkbuf_sram_8} {
  set inst [$block findInst $name]
  lappend feed_loads $name/A
  lassign [[$inst findITerm A] getAvgXY] found pin_x pin_y
  set x [expr {$x + $pin_x / 2.0}]
  set y [expr {$y + $pin_y / 2.0}]
  lappend touched [[$inst findITerm A] getNet]
}
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $feed_loads \
  -location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y) - 3000}]]] \
  -buffer_name clkbuf_sram_feed_78 -net_name clknet_sram_feed_78

# Clock leaves with slow edges
# A leaf whose register pins see more than 60 ps at SS gets the next
# larger buffer, which keeps them within 60 ps at TT.
set bigger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
            BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set resized {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 60} {
    continue
  }
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[dict exists $resized [$inst getName]] || ![dict exists $bigger $master]} {
    continue
  }
  set target [$db findMaster [dict get $bigger $master]]
  $inst swapMaster $target
  dict set resized [$inst getName] [dict get $bigger $master]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [$iterm getNet]
    }
  }
}
utl::info FLW 981 "[dict size $resized] clock buffers resized"

# input hold from the pixel port
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
set added [expr {[llength [$block getInsts]] - $before}]
utl::info FLW 982 "$added hold buffers"

# legalize the new and resized cells, whose nets are all routed again
dict for {name master} $resized {
  [$block findInst $name] setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched $net
      }
    }
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set touched [lsort -unique [lsearch -all -inline -not -exact $touched NULL]]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 983 "[llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
