# ofw_top global route after placement, with the M6 use over the SRAM row

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(GRT_DIR)

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $::env(TILE_SLOW_LIB)
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(PLACED_ODB)
read_sdc $::env(PLACED_SDC)
source $platform/setRC.tcl

file delete -force $out/congestion.rpt

set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(TOP_SCRIPTS)/route_layers.tcl
global_route -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $out/congestion.rpt -verbose
write_guides $out/ofw_top.guide
write_db $out/ofw_top_grt.odb

# setup at the slow corner with global-route parasitics
estimate_parasitics -global_routing
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format end > $out/worst_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} > $out/worst_path.rpt

# M6 over the SRAM row: every net with an M6 guide across a vertical line
# through an SRAM's middle takes a track there.
source $::env(TOP_SCRIPTS)/plan.tcl
set guides [open $out/ofw_top.guide]
set crossing [dict create]
set y_low [plan::dbu $plan::sram_y]
set y_high [plan::dbu [expr {$plan::sram_y + $plan::sram_height}]]
set lines {}
dict for {index place} $plan::srams {
  lappend lines [plan::dbu [expr {[lindex $place 0] + $plan::sram_width / 2}]]
}
set net ""
while {[gets $guides line] >= 0} {
  set words [split [string trim $line]]
  if {[llength $words] == 1 && $words ne "(" && $words ne ")"} {
    set net $words
  } elseif {[llength $words] == 5 && [lindex $words 4] eq "M6"} {
    lassign $words x1 y1 x2 y2
    if {$y2 <= $y_low || $y1 >= $y_high} {
      continue
    }
    foreach x $lines {
      if {$x1 <= $x && $x2 >= $x} {
        dict set crossing $x $net 1
      }
    }
  }
}
close $guides
set tracks [expr {int($plan::sram_height / 0.064)}]
set usable [expr {int($tracks * 0.75)}]
set report [open $out/sram_row_m6.rpt w]
puts $report "M6 over the SRAM row, y [format %.2f $plan::sram_y] to [format %.2f [expr {$plan::sram_y + $plan::sram_height}]]: $tracks tracks, $usable usable"
dict for {index place} [lsort -stride 2 -integer -index 0 $plan::srams] {
  set x [plan::dbu [expr {[lindex $place 0] + $plan::sram_width / 2}]]
  set nets [expr {[dict exists $crossing $x] ? [dict size [dict get $crossing $x]] : 0}]
  puts $report [format "u_sram%d  x %7.2f  %4d nets  %5.1f%% of usable tracks" $index \
    [expr {$x / double($plan::dbu)}] $nets [expr {100.0 * $nets / $usable}]]
}
close $report
puts [exec cat $out/sram_row_m6.rpt]

# layout and congestion pictures
if {[gui::enabled]} {
  set die [[ord::get_db_block] getDieArea]
  set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  save_image -area $area -width 600 $out/ofw_top_place.png

  gui::set_display_controls "Layers/*" visible false
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -area $area -width 600 $out/ofw_top_congestion.png
  gui::set_heatmap Routing Layer M6
  gui::set_heatmap Routing rebuild
  save_image -area $area -width 600 $out/ofw_top_congestion_m6.png
}
exit
