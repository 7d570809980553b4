# Hand-off timing model of one level at one corner, with the level's own OCV

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set nominal_lib $::env(HANDOFF_NOMINAL_LIB)

# that corner's cells and the level's macros only
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
  }
}
foreach lib [split [string trim [expr {[info exists ::env(HANDOFF_MACRO_LIBS)] ? $::env(HANDOFF_MACRO_LIBS) : ""}]]] {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The hand-off constraints of the functional mode, less the input drivers,
# for write_timing_model: a driver would go into every arc.
set file [open $::env(HANDOFF_SDC)]
set constraints_text [read $file]
close $file
set driverless $::env(HANDOFF_WORK)/${design}_func_${corner}_driverless.sdc
set file [open $driverless w]
puts $file [regsub -all -line {^\s*set_driving_cell\M.*$} $constraints_text ""]
close $file
read_sdc $driverless
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $nominal_lib

# write_timing_model leaves out the derates and drives every input with an
# ideal edge, so its arcs are nominal. We measure each arc again below as
# sign-off times the level, with the derates and with the budgets' driving
# cell on every input. A chip timer adds that driving cell's delay into the
# pin's capacitance itself, so that delay is taken off each measured arc. It
# is derated for the setup and hold arcs and nominal for the output arcs,
# which the chip derates.
set drivers [regexp -all -inline -line {^\s*set_driving_cell\M.*$} $constraints_text]
if {[llength $drivers] != 1 || ![regexp {\-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\]} [lindex $drivers 0] -> driver_cell driver_pin]} {
  utl::error FLW 972 "expected one set_driving_cell on all inputs in $::env(HANDOFF_SDC)"
}
eval [lindex $drivers 0]
set derate [dict create early 1.0 late 1.0]
foreach {-> side factor} [regexp -all -inline -line {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*$} $constraints_text] {
  dict set derate $side $factor
}
foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
}

# The driving cell's delay tables (input slew, load) from its library
proc read_driver {cell pin} {
  global platform process
  set text [exec zcat $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz]
  set start [string first "cell ($cell)" $text]
  if {$start < 0} {
    utl::error FLW 973 "driving cell $cell is not in the RVT buffer library"
  }
  set text [string range $text $start [string first "\n  cell (" $text $start+1]]
  set text [string range $text [string first "pin ($pin)" $text] end]
  set tables [dict create]
  foreach edge {rise fall} {
    set pattern [string map [list EDGE $edge] {cell_EDGE \([^)]*\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \(([^)]+)\)}]
    if {![regexp $pattern $text -> slews loads values]} {
      utl::error FLW 975 "no cell_$edge table of $cell/$pin"
    }
    set rows [lmap row [regexp -all -inline {"[^"]+"} $values] {lmap value [split [string trim $row \"] ,] {string trim $value}}]
    dict set tables $edge [list [lmap value [split $slews ,] {string trim $value}] \
      [lmap value [split $loads ,] {string trim $value}] $rows]
  }
  return $tables
}

# Linear between the two nearest points and beyond the ends, as the timer
# looks a table up. A driving cell adds only the part of its delay that
# grows with the load, so its delay at no load is taken off.
proc between {axis value} {
  set last [expr {[llength $axis] - 2}]
  for {set i 0} {$i < $last && $value > [lindex $axis $i+1]} {incr i} {}
  set low [lindex $axis $i]
  set high [lindex $axis $i+1]
  return [list $i [expr {($value - $low) / double($high - $low)}]]
}

proc lookup {edge load} {
  lassign [dict get $::driver_tables $edge] slews loads rows
  lassign [between $slews 0.0] row row_fraction
  lassign [between $loads $load] column column_fraction
  set values {}
  foreach r [list $row [expr {$row + 1}]] {
    set low [lindex $rows $r $column]
    set high [lindex $rows $r $column+1]
    lappend values [expr {$low + ($high - $low) * $column_fraction}]
  }
  lassign $values low high
  return [expr {$low + ($high - $low) * $row_fraction}]
}

proc driver_delay {edge load} {
  expr {[lookup $edge $load] - [lookup $edge 0.0]}
}
set driver_tables [read_driver $driver_cell $driver_pin]

# arcs, capacitance and table loads of the nominal model, by pin
set file [open $nominal_lib]
set model [split [read $file] \n]
close $file
set arcs [dict create]
set capacitance [dict create]
set loads [dict create]
set pin ""
foreach line $model {
  if {[regexp {^\s*pin\s*\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {^\s*bus\s*\(} $line]} {
    set pin ""
  } elseif {[regexp {^\s*capacitance\s*:\s*([0-9.]+)\s*;} $line -> value] && $pin ne ""} {
    dict set capacitance $pin $value
  } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type] && $type in {setup_rising hold_rising rising_edge}} {
    dict set arcs $pin $type $related
  } elseif {[regexp {^\s*index_1\s*\("([^"]+)"\)} $line -> values] && [dict exists $arcs $pin rising_edge]} {
    foreach value [split $values ,] {
      dict set loads $pin [string trim $value] 1
    }
  }
}

proc picoseconds {seconds} {
  sta::time_sta_ui $seconds
}

proc clock_driver {pin type} {
  driver_delay rise [dict get $::capacitance [dict get $::arcs $pin $type]]
}

# setup and hold at each input, with the derates
set measured [dict create]
dict for {pin types} $arcs {
  set port [get_ports $pin]
  if {[get_property $port direction] ne "input"} {
    continue
  }
  set_input_delay 0 -clock [lindex [dict values $types] 0] $port
}
dict for {pin types} $arcs {
  set port [get_ports $pin]
  if {[get_property $port direction] ne "input"} {
    continue
  }
  foreach {type side} {setup_rising max hold_rising min} {
    if {![dict exists $types $type]} {
      continue
    }
    set period [picoseconds [[sta::find_clock [dict get $types $type]] period]]
    foreach edge {rise fall} {
      set worst ""
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1] {
        if {![$end is_check] || [$end is_path_delay]} {
          continue
        }
        set slack [picoseconds [$end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        continue
      }
      set data [driver_delay $edge [dict get $capacitance $pin]]
      set clock [clock_driver $pin $type]
      if {$side eq "max"} {
        set value [expr {$period - $worst + [dict get $derate early] * $clock - [dict get $derate late] * $data}]
      } else {
        set value [expr {-$worst + [dict get $derate early] * $data - [dict get $derate late] * $clock}]
      }
      dict set measured $pin $type constraint $edge $value
    }
  }
}

# clock to output, nominal, at each load of the model's tables
foreach side {early late} {
  set_timing_derate -$side 1.0 -cell_delay
  set_timing_derate -$side 1.0 -net_delay
  set macro_cells [get_lib_cells -quiet */fakeram_256x128]
  if {[llength $macro_cells]} {
    set_timing_derate -$side 1.0 -cell_delay $macro_cells
  }
}
set by_load [dict create]
dict for {pin values} $loads {
  set_output_delay 0 -clock [dict get $arcs $pin rising_edge] [get_ports $pin]
  foreach load [dict keys $values] {
    dict lappend by_load $load $pin
  }
}

# The timer keeps the reduced parasitics that it made with the loads of the
# time the SPEF was read, so the SPEF is read again after each load.
dict for {load pins} $by_load {
  set ports [get_ports $pins]
  set_load $load $ports
  read_spef $::env(HANDOFF_SPEF)
  foreach port $ports {
    set pin [get_full_name $port]
    set clock [clock_driver $pin rising_edge]
    set period [picoseconds [[sta::find_clock [dict get $arcs $pin rising_edge]] period]]
    foreach edge {rise fall} {
      foreach side {max min} {
        set found ""
        foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1] {
          if {![$end is_output_delay]} {
            continue
          }
          # With the output delay and uncertainty at 0, the slack gives the
          # arrival against the next edge (setup) or the same edge (hold).
          set slack [picoseconds [$end slack]]
          set time [expr {$side eq "max" ? $period - $slack : $slack}]
          if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
            set found $time
          }
        }
        if {$found ne ""} {
          dict set measured $pin rising_edge $side $load delay $edge [expr {$found - $clock}]
          dict set measured $pin rising_edge $side $load slew $edge [get_property $port slew_${side}_$edge]
        }
      }
    }
  }
}

# One timing group with the measured values. An output table's loads become
# the pin's own capacitance plus the load outside, which is what the timer
# looks up.
set groups {rise_constraint {constraint rise} fall_constraint {constraint fall} cell_rise {delay rise}
  cell_fall {delay fall} rise_transition {slew rise} fall_transition {slew fall}}

proc rewrite {lines pin side} {
  global measured groups capacitance kept
  set type ""
  set group ""
  set index {}
  set result {}
  set count 0
  foreach line $lines {
    if {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> name] && [dict exists $groups $name]} {
      set group [dict get $groups $name]
    } elseif {[regexp {^(\s*index_1\s*\(")([^"]+)("\).*)$} $line -> head values tail] && $type eq "rising_edge"} {
      set index [lmap value [split $values ,] {string trim $value}]
      set total [lmap value $index {format %.5f [expr {$value + [dict get $capacitance $pin]}]}]
      set line $head[join $total {,  }]$tail
    } elseif {[regexp {^(\s*values\s*\(")([^"]+)("\).*)$} $line -> head values tail] && $group ne ""} {
      lassign $group kind edge
      set new {}
      if {$kind eq "constraint" && [dict exists $measured $pin $type constraint $edge]} {
        set new [list [dict get $measured $pin $type constraint $edge]]
      } elseif {$kind ne "constraint" && $type eq "rising_edge"} {
        foreach load $index {
          if {![dict exists $measured $pin $type $side $load $kind $edge]} {
            utl::error FLW 974 "no $side $kind of $pin at $load fF"
          }
          lappend new [dict get $measured $pin $type $side $load $kind $edge]
        }
      }
      if {[llength $new]} {
        set line $head[join [lmap value $new {format %.5f $value}] ,]$tail
        incr count
      } else {
        lappend kept "$pin $type $group"
      }
      set group ""
    }
    lappend result $line
  }
  return [list $result $count]
}

# The late values go into the model itself and the early ones into its
# twin for min analysis (read_liberty -min), because a Liberty arc holds
# one value and hold at an output takes the earliest arrival.
set kept {}
foreach {side path name} [list max $::env(HANDOFF_OUT_LIB) ${design}_$corner min $::env(HANDOFF_OUT_MIN_LIB) ${design}_${corner}_min] {
  set written {}
  set replaced 0
  set pin ""
  set depth 0
  set timing {}
  foreach line $model {
    if {$depth == 0 && [regexp {^library\s*\(} $line]} {
      lappend written "library ($name) \{"
      continue
    }
    if {$depth == 0 && [regexp {^\s*pin\s*\("([^"]+)"\)} $line -> pin]} {
      lappend written $line
      continue
    }
    if {$depth == 0 && ![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      lappend written $line
      continue
    }
    lappend timing $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }
    lassign [rewrite $timing $pin $side] values count
    incr replaced $count
    lappend written {*}$values
    set timing {}
  }
  if {$depth != 0} {
    utl::error FLW 971 "unbalanced timing group in $nominal_lib"
  }
  set file [open $path w]
  puts -nonewline $file [join $written \n]
  close $file
  puts "handoff_liberty: $path, $replaced tables measured"
}
foreach item [lsort -unique $kept] {
  puts "handoff_liberty: nominal, no timed path: $item"
}
