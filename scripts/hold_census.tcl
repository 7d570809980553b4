# Hold buffers of the routed top against the specification's count, and a
# census at FF of what each chain feeds and the clock skew that the fed
# register sees

set limit 2000  ;# the specification's Clocking targets: under 2,000

proc stop {message} {
  puts "hold_census: FAIL, $message"
  exit 1
}

# inputs
foreach variable {CENSUS_ODB CENSUS_SPEF CENSUS_SDC CENSUS_TILE_LIB} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]
      || [file size $::env($variable)] == 0} {
    stop "$variable is not set, or its file is missing or empty"
  }
}

# timing session at FF alone, with the shift paths timed too, as the
# flow's repair saw them
source [file join [file dirname [info script]] top_session.tcl]
if {[catch {
  read_top_session FF $::env(CENSUS_ODB) $::env(CENSUS_SPEF) $::env(CENSUS_SDC) $::env(CENSUS_TILE_LIB)
  unset_case_analysis [get_ports {test_mode scan_en}]
} message]} {
  stop "the timing session could not be set up: $message"
}
set block [ord::get_db_block]

source [file join [file dirname [info script]] .. flow common hold_chains.tcl]

# Pins that a hold buffer's chain ends on, past any further hold buffers
proc chain_ends {inst} {
  set ends {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    } elseif {[hold_is_buffer [$iterm getInst]]} {
      lappend ends {*}[chain_ends [$iterm getInst]]
    } else {
      lappend ends $iterm
    }
  }
  return [concat $ends [$net getBTerms]]
}

# kind of end: scan input, data input, macro input, port or gate
proc end_kind {end} {
  if {[string match *dbBTerm* $end]} {
    return "output port"
  }
  set master [[$end getInst] getMaster]
  set pin [[$end getMTerm] getName]
  if {[$master isBlock]} {
    return "[$master getName] input"
  }
  if {[$master isSequential]} {
    return [expr {$pin eq "SI" ? "flop scan input (SI)" : "flop data input ($pin)"}]
  }
  return "gate input"
}

# clock gate in front of a register, or "ungated"
proc clock_group {inst} {
  set net [[clock_pin $inst] getNet]
  for {set level 0} {$level < 12 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$driver getInst] getName]
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return "ungated"
}

# A register's clock pin
proc clock_pin {inst} {
  foreach name {CLK CLKN} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  stop "[$inst getName] ([[$inst getMaster] getName]) has no clock pin"
}

proc midway {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins -quiet $name]
}

proc skew_bin {skew} {
  foreach {low high label} {-1000 0 "<0" 0 10 "0..10" 10 20 "10..20" 20 40 "20..40" 40 1000 ">=40"} {
    if {$skew >= $low && $skew < $high} {
      return $label
    }
  }
  return "out of range"
}

# The worst hold path into or through a chain's end: the register that it
# reaches (SI or D), and the capture clock minus the launch clock there,
# midway arrivals at FF. A path launched from a port or a macro has no
# launch register.
proc end_class {end} {
  if {[string match *dbBTerm* $end]} {
    return [list "output port" "-" "-"]
  }
  set master [[$end getInst] getMaster]
  if {[$master isBlock]} {
    return [list "[$master getName] input" "-" "-"]
  }
  set pin [sta_pin $end]
  if {$pin eq ""} {
    stop "no timing pin for [[$end getInst] getName]/[[$end getMTerm] getName]"
  }
  if {[$master isSequential]} {
    set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay min -through $pin -group_path_count 1]
  }
  if {![llength $paths]} {
    stop "no hold path into or through [get_full_name $pin]"
  }
  set path [lindex $paths 0]
  set endpoint [sta::sta_to_db_pin [get_property $path endpoint]]
  if {$endpoint eq "NULL"} {
    return [list "output port, through a gate" "-" "-"]
  }
  if {[[[$endpoint getInst] getMaster] isBlock]} {
    return [list "[[[$endpoint getInst] getMaster] getName] input, through a gate" "-" "-"]
  }
  set kind [expr {[[$endpoint getMTerm] getName] eq "SI" ? "scan input (SI)" : "data input (D)"}]
  set capture [$endpoint getInst]
  set start [sta::sta_to_db_pin [get_property $path startpoint]]
  if {$start eq "NULL"} {
    return [list $kind "launched from an input port" "-"]
  }
  if {[[[$start getInst] getMaster] isBlock]} {
    return [list $kind "launched from [[[$start getInst] getMaster] getName]" "-"]
  }
  set launch [$start getInst]
  set skew [expr {[midway [sta_pin [clock_pin $capture]]] - [midway [sta_pin [clock_pin $launch]]]}]
  set launch_group [clock_group $launch]
  set capture_group [clock_group $capture]
  set pair [expr {$launch_group eq $capture_group ? "one group" : "$launch_group to $capture_group"}]
  return [list $kind [skew_bin $skew] $pair]
}

# buffers by what their chain's first end reaches
set total 0
set classes [dict create]
array set by_kind {}
array set by_skew {}
array set by_pair {}
foreach inst [$block getInsts] {
  if {![hold_is_buffer $inst]} {
    continue
  }
  incr total
  set ends [chain_ends $inst]
  if {![llength $ends]} {
    stop "[$inst getName] feeds nothing"
  }
  set end [lindex $ends 0]
  if {![dict exists $classes $end]} {
    dict set classes $end [end_class $end]
  }
  lassign [dict get $classes $end] kind skew pair
  incr by_kind($kind)
  incr by_skew($kind|$skew)
  incr by_pair($kind|$pair)
}

# Buffers that the present clocks no longer need, an estimate at the tree
# stage's margin (20 ps) and the timing round's (8 ps)
set margins {20 8}
foreach margin $margins {
  set spare($margin) [llength [hold_spare_buffers $margin]]
}

puts "hold_census: $total hold buffers"
foreach kind [lsort [array names by_kind]] {
  puts [format "hold_census: %5d reach a %s" $by_kind($kind) $kind]
  foreach key [lsort -dictionary [array names by_skew $kind|*]] {
    set label [string range $key [string length $kind|] end]
    if {[regexp {^[<>0-9]} $label]} {
      set label "capture minus launch clock $label ps"
    }
    if {$label ne "-"} {
      puts [format "hold_census:   %5d %s" $by_skew($key) $label]
    }
  }
  set pairs {}
  foreach key [array names by_pair $kind|*] {
    set label [string range $key [string length $kind|] end]
    if {$label ne "-"} {
      lappend pairs [list $by_pair($key) $label]
    }
  }
  foreach item [lrange [lsort -integer -decreasing -index 0 $pairs] 0 4] {
    puts [format "hold_census:   %5d clock groups %s" {*}$item]
  }
}
foreach margin $margins {
  puts "hold_census: $spare($margin) hold buffers not needed by the present clocks with $margin ps kept at FF (estimate)"
}
if {$total < $limit} {
  puts "hold_census: PASS, $total hold buffers, under $limit"
} else {
  puts "hold_census: FAIL, $total hold buffers, target under $limit"
  exit 1
}
