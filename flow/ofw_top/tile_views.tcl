# ofw_tile abstract and timing view for the top, one corner per session

set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS typical TT fast FF} $corner]

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_db $::env(TILE_ODB)

# The tile's own constraints, less the input drivers: the model would carry
# the clock port's driver into every arc and read hold too optimistic.
set constraints [open $::env(TILE_SDC)]
set text [read $constraints]
close $constraints
set driverless [file join $::env(VIEW_DIR) ofw_tile_views.sdc]
set file [open $driverless w]
puts $file [regsub -all -line {^\s*set_driving_cell\M.*$} $text ""]
close $file
read_sdc $driverless

source $platform/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set lib $::env(VIEW_DIR)/ofw_tile_$corner.lib
write_timing_model -library_name ofw_tile_$corner $lib

# The placed tile has no clock tree yet. Its clock nets are unbuffered, and
# their estimated delay (several ns) would reach the top as the tile's clock
# latency, so the model's latency is set to zero until it comes from the
# routed tile.
set file [open $lib]
set text [read $file]
close $file
set text [regsub -all {(timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.]+} $text {\10.00000}]
set text [regsub -all {(timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[-0-9.]+"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.]+} $text {\10.00000}]
set file [open $lib w]
puts -nonewline $file $text
close $file

# The global router also closes the layer above a macro's top obstruction,
# which would take M7 over the tiles from the top. So the abstract keeps
# M1 to M5 only, and the top blocks M6 over each tile by an obstruction.
if {$corner eq "slow"} {
  set lef $::env(VIEW_DIR)/ofw_tile.lef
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
