# Placed tile's timing view at one corner, and its abstract, for the top's synthesis in CI

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS typical TT fast FF} $corner]

# The flow's files by name: a glob also takes the later SIMPLE RVT FF file.
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
  }
}
read_db $::env(TILE_ODB)

# Constraints less the input drivers, as for the routed views. The clock
# stays ideal because the placed tile has no tree yet.
set constraints [open $::env(TILE_SDC)]
set text [read $constraints]
close $constraints
set driverless [file join $view_dir ofw_tile_views_$corner.sdc]
set file [open $driverless w]
puts $file [regsub -all -line {^\s*set_driving_cell\M.*$} $text ""]
close $file
read_sdc $driverless

# wire parasitics estimated from the placement
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ofw_tile_$corner [file join $view_dir ofw_tile_$corner.lib]

# Same abstract as the routed one: M6 is left to the obstruction that the top
# draws over each tile.
if {$corner eq "slow"} {
  set lef $view_dir/ofw_tile.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set text [read $file]
  close $file
  set start [string first "\n  OBS" $text]
  set obstructions [regsub -line {^\s*LAYER M6 ;\n(\s*RECT .*\n)+(?=\s*(LAYER|END))} [string range $text $start end] ""]
  set file [open $lef w]
  puts -nonewline $file [string range $text 0 [expr {$start - 1}]]$obstructions
  close $file
}
