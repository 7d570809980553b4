# Reset paths into the ports that the neighbours sample: with the timer
# passing through the asynchronous set and clear arcs, no path may run from a
# reset pin to such a port, and each port must have a path from a register
# of its own clock, timed against it. Times in the libraries' unit, ps.

foreach name {CHECK_NETLIST CHECK_TOP CHECK_SDC CHECK_PORTS CHECK_RESETS CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_reset_ports: FAIL no $name"
    exit 1
  }
}
# the levels' views and macros, none for a flat case
if {![info exists ::env(CHECK_LIBS)]} {
  puts "check_reset_ports: FAIL no CHECK_LIBS"
  exit 1
}

proc fail_check {text} {
  puts "check_reset_ports: FAIL $text"
  exit 1
}

set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {RVT LVT SLVT} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                           SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_$version
  }
}
foreach lib $::env(CHECK_LIBS) {
  if {![file exists $lib]} {
    fail_check "no file $lib"
  }
  read_liberty $lib
}
if {![file exists $::env(CHECK_NETLIST)]} {
  fail_check "no file $::env(CHECK_NETLIST)"
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# A routed netlist comes with its parasitics and a built tree.
set parasitics none
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set parasitics $::env(CHECK_SPEF)
}
if {$parasitics ne "none"} {
  if {![file exists $parasitics]} {
    fail_check "no file $parasitics"
  }
  read_spef $parasitics
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {$parasitics ne "none"} {
  set_propagated_clock [all_clocks]
}
set sta_preset_clear_arcs_enabled 1

# reset pins
set resets {}
foreach name $::env(CHECK_RESETS) {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    fail_check "no reset port $name"
  }
  lappend resets $port
}

set out [open $::env(CHECK_OUT) w]
puts $out [format "%-18s %-9s %-9s %-44s %s" port clock slack_ps startpoint reset_paths]
set failures 0
set checked 0
foreach {pattern clock} $::env(CHECK_PORTS) {
  set ports [get_ports -quiet $pattern]
  if {$ports eq ""} {
    fail_check "no port $pattern"
  }
  if {[get_clocks -quiet $clock] eq ""} {
    fail_check "no clock $clock"
  }
  foreach port $ports {
    set name [get_full_name $port]
    incr checked
    # The timer frees a search's paths at the next, so each is read at once.
    # the worst path from a register of the port's clock
    set clocked [find_timing_paths -from [get_clocks $clock] -to $port -path_delay max -group_path_count 1]
    set found [llength $clocked]
    if {$found > 0} {
      set path [lindex $clocked 0]
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
    }
    # every path from a reset pin, constrained or not
    set reset_paths [find_timing_paths -from $resets -to $port -path_delay max -unconstrained \
                       -group_path_count 100 -endpoint_path_count 100]
    set count [llength $reset_paths]
    if {$count > 0} {
      set reset_start [get_full_name [get_property [lindex $reset_paths 0] startpoint]]
    }
    # a tied output has no path at all and never changes
    set any [llength [find_timing_paths -to $port -path_delay max -unconstrained -group_path_count 1]]
    if {$found == 0 && $any == 0} {
      puts $out [format "%-18s %-9s %-9s %-44s %d" $name $clock - "(tied)" $count]
      continue
    }
    if {$found == 0} {
      puts $out [format "%-18s %-9s %-9s %-44s %d" $name $clock - "(none)" $count]
      puts "check_reset_ports: FAIL $name has no path from $clock"
      incr failures
      continue
    }
    puts $out [format "%-18s %-9s %9.1f %-44s %d" $name $clock $slack $start $count]
    if {$count > 0} {
      puts "check_reset_ports: FAIL $name has $count paths from a reset pin, first from $reset_start"
      incr failures
    }
    if {$slack < 0} {
      puts "check_reset_ports: FAIL $name misses $clock by [format %.1f $slack] ps"
      incr failures
    }
  }
}
close $out
if {$failures > 0} {
  puts "check_reset_ports: FAIL $failures of $checked ports"
  exit 1
}
puts "check_reset_ports: PASS $checked ports, none reached from [join $::env(CHECK_RESETS) {, }]"
