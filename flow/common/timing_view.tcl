# Timing view of a routed level at one corner, sourced with corner, design,
# view_odb, view_sdc, view_spef, view_dir and macro_libs set

set platform $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS typical TT fast FF} $corner]

# The flow's files by name: a glob also takes the later SIMPLE RVT FF file.
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $view_odb

# The level's own constraints, less the input drivers: the model would carry
# the clock port's driver into every arc and read hold too optimistic. With
# ::clock_tree_built set, the clock is propagated through the routed tree,
# whose insertion the model then carries.
set constraints [open $view_sdc]
set text [read $constraints]
close $constraints
set driverless [file join $view_dir ${design}_views_$corner.sdc]
set file [open $driverless w]
puts $file [regsub -all -line {^\s*set_driving_cell\M.*$} $text ""]
close $file
set ::clock_tree_built 1
read_sdc $driverless
set_clock_latency -source 0 [all_clocks]

# Extracted parasitics on every net with a load. Drivers of unused outputs
# have no net in the SPEF and are left out of the count.
read_spef $view_spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach name [split $annotation \n] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set loaded 2
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set loaded 1
  } else {
    incr unannotated
    continue
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] >= $loaded} {
    incr unannotated
  }
}
if {![regexp {Found \d+ unannotated drivers} $annotation] || $unannotated > 0} {
  utl::error FLW 951 "$unannotated loaded nets have no parasitics from $view_spef"
}

write_timing_model -library_name ${design}_$corner [file join $view_dir ${design}_$corner.lib]
report_clock_latency
