# Clock tree targets of the routed top at one corner

# targets of the specification's Clocking section, in ps
set mean_limit 750       ;# mean hub register arrival at SS
set register_window 100  ;# every hub register from the mean at SS
set port_window 50       ;# port registers from the mean at SS
set tile_window 60       ;# tile registers from the hub mean at SS
set sram_ahead 60        ;# SRAM clock pin ahead of the mean at SS, at most
set sram_behind 10       ;# SRAM clock pin behind the mean at SS, at most
set slew_typical 60      ;# every clock network pin at TT
set slew_slow 70         ;# every clock network pin at SS

set clock core_clk
set slew_clocks {core_clk fab_clk}  ;# every tree pin of both clocks
set macro_cells {ofw_tile fakeram_256x128}
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "check_clock_tree: FAIL $message"
}

proc pass {message} {
  puts "check_clock_tree: ok $message"
}

proc verdict {passed message} {
  if {$passed} {
    pass $message
  } else {
    fail $message
  }
}

proc stop {message} {
  puts "check_clock_tree: FAIL, $message"
  exit 1
}

proc ps {value} {
  return [format %.1f $value]
}

# A pin's clock arrival is taken midway between its early and late rising
# arrival, so that the derates cancel. This is the arrival the SDC's port
# budgets count from, and the tile's view gives its insertion without derates.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e20 || abs($early) > 1e20} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Text of a Liberty group from its opening brace to the matching one
proc liberty_group {text open} {
  set depth 0
  set length [string length $text]
  for {set index $open} {$index < $length} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text $open $index]
        }
      }
    }
  }
  error "a group is not closed"
}

# Rising min_clock_tree_path and max_clock_tree_path of a clock pin in a
# Liberty file, in ps: {earliest latest}
proc view_insertion {file pin_name} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit]} {
    error "$file gives no time unit of 1ps or 1ns"
  }
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  if {![regexp -indices "pin\\s*\\(\\s*\"?$pin_name\"?\\s*\\)\\s*\\\{" $text found]} {
    error "$file has no pin $pin_name"
  }
  set pin [liberty_group $text [lindex $found 1]]
  set arcs [dict create]
  foreach start [regexp -all -indices -inline {timing\s*\(\s*\)\s*\{} $pin] {
    set arc [liberty_group $pin [lindex $start 1]]
    if {[regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path} $arc -> side]
        && [regexp {cell_rise[^\{]*\{[^\}]*values\s*\(\s*"\s*([-0-9.eE+]+)} $arc -> value]} {
      dict set arcs $side [expr {$value * $scale}]
    }
  }
  foreach side {min max} {
    if {![dict exists $arcs $side]} {
      error "$file: pin $pin_name has no ${side}_clock_tree_path rising arc"
    }
  }
  return [list [dict get $arcs min] [dict get $arcs max]]
}

# Pins of the clock network below a port, through buffers, inverters and
# clock gates
proc clock_network_pins {port} {
  set pins {}
  set seen [dict create]
  set frontier [get_nets -quiet [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net in {"" NULL} || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend pins $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          set next [get_nets -quiet -of_objects $output]
          if {$next ni {"" NULL}} {
            lappend frontier $next
          }
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# inputs
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
if {$corner ni {slow typical}} {
  stop "CHECK_CORNER must be slow or typical, not '$corner'"
}
set process [dict get {slow SS typical TT} $corner]
set inputs [dict create \
  database CHECK_ODB parasitics CHECK_SPEF constraints CHECK_SDC tile_view CHECK_TILE_LIB]
foreach {role variable} $inputs {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set"
  }
  set file $::env($variable)
  if {![file readable $file] || [file size $file] == 0} {
    stop "$role $file is missing or empty"
  }
  set path($role) $file
}
puts "check_clock_tree: $clock at $corner ($process), $path(database), $path(parasitics), $path(tile_view)"

# timing session of one corner, with the libraries the views are made from
source [file join [file dirname [info script]] top_session.tcl]
if {[catch {
  read_top_session $process $path(database) $path(parasitics) $path(constraints) $path(tile_view)
} message]} {
  stop "the timing session could not be set up: $message"
}

# Extracted parasitics on the clock network. A clock net missing from the
# SPEF fails the check, while a net that only gained or lost a pin since the
# extraction is noted and timed with what the SPEF gives.
proc check_annotation {} {
  global network_pins clock path
  set drivers [dict create]
  foreach pin $network_pins {
    if {[get_property $pin direction] eq "output"} {
      dict set drivers [get_full_name $pin] 1
    }
  }
  foreach port $::slew_clocks {
    dict set drivers $port 1
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set unannotated {}
  set partial {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
      continue
    }
    set name [string trim $line]
    if {$name ne "" && [string match " *" $line] && [dict exists $drivers $name]} {
      if {$section eq "unannotated"} {
        lappend unannotated $name
      } elseif {$section eq "partially unannotated"} {
        lappend partial $name
      }
    }
  }
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "parasitic annotation could not be read"
  }
  if {[llength $unannotated]} {
    fail "[llength $unannotated] clock nets have no parasitics in $path(parasitics), for example [lindex $unannotated 0]"
  }
  if {[llength $partial]} {
    puts "check_clock_tree: note [llength $partial] clock nets differ from the SPEF in their pins, for example [lindex $partial 0]"
  }
}

# Slew at every pin of each clock's network
proc check_slew {limit every} {
  foreach port $::slew_clocks {
    check_clock_slew $port [dict get $::clock_pins $port] $limit $every
  }
}

proc check_clock_slew {port network_pins limit every} {
  set worst -1
  set worst_pin ""
  set over 0
  foreach pin $network_pins {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    if {$slew > $limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst < 0} {
    fail "$port slew: no slew at [llength $network_pins] clock network pins"
    return
  }
  set text "$port slew at [llength $network_pins] clock network pins: worst [ps $worst] ps at $worst_pin"
  if {$every} {
    verdict [expr {$over == 0}] "$text, $over over $limit ps"
  } else {
    verdict [expr {$worst <= $limit}] "$text, at most $limit ps"
  }
}

proc check_slow {} {
  global registers clock path
  global mean_limit register_window port_window tile_window sram_ahead sram_behind

  # 1 insertion delay
  set sum 0.0
  set late_sum 0.0
  set arrivals [dict create]
  set unclocked {}
  foreach pin $registers {
    set time [arrival $pin]
    if {$time eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    dict set arrivals [get_full_name $pin] $time
    set sum [expr {$sum + $time}]
    set late_sum [expr {$late_sum + [get_property $pin arrival_max_rise]}]
  }
  if {[llength $unclocked]} {
    fail "[llength $unclocked] hub registers have no $clock arrival, for example [lindex $unclocked 0]"
  }
  if {[dict size $arrivals] == 0} {
    fail "no hub registers on $clock, so no mean arrival"
    return
  }
  set mean [expr {$sum / [dict size $arrivals]}]
  # The late mean is the one the flow's stage reports give.
  verdict [expr {$mean <= $mean_limit}] [format "mean arrival of %d hub registers %s ps (late %s ps), at most %d ps" \
    [dict size $arrivals] [ps $mean] [ps [expr {$late_sum / [dict size $arrivals]}]] $mean_limit]

  # 2 every hub register near the mean
  set earliest ""
  set latest ""
  dict for {pin time} $arrivals {
    if {$earliest eq "" || $time < [dict get $arrivals $earliest]} {
      set earliest $pin
    }
    if {$latest eq "" || $time > [dict get $arrivals $latest]} {
      set latest $pin
    }
  }
  set low [dict get $arrivals $earliest]
  set high [dict get $arrivals $latest]
  set worst [expr {$mean - $low > $high - $mean ? $earliest : $latest}]
  set off [expr {[dict get $arrivals $worst] - $mean}]
  set outside 0
  dict for {pin time} $arrivals {
    if {abs($time - $mean) > $register_window} {
      incr outside
    }
  }
  verdict [expr {$outside == 0}] [format "hub registers from %s ps (%s) to %s ps (%s), spread %s ps, %d more than %d ps from the mean, worst %s at %+.1f ps" \
    [ps $low] $earliest [ps $high] $latest [ps [expr {$high - $low}]] $outside $register_window $worst $off]

  # 3 registers that face a port through logic alone
  set ports [dict create]
  set sources {}
  foreach source [all_clocks] {
    foreach object [get_property $source sources] {
      lappend sources [get_full_name $object]
    }
  }
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
      lappend data_inputs $port
    }
  }
  set hub [dict create]
  foreach pin $registers {
    dict set hub [get_full_name [get_cells -of_objects $pin]] $pin
  }
  # Endpoints are kept where a setup check is made, which leaves out the
  # reset pins: their paths ignore the clock latency.
  foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $hub $cell] || [sta::is_clock $pin]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex in_edge_iterator]
    set setup 0
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "setup"} {
        set setup 1
      }
    }
    $edges finish
    if {$setup} {
      dict set ports [get_full_name [dict get $hub $cell]] input
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $hub $cell]} {
      set key [get_full_name [dict get $hub $cell]]
      dict set ports $key [expr {[dict exists $ports $key] ? "input and output" : "output"}]
    }
  }
  if {[dict size $ports] == 0} {
    fail "no hub registers reach or are reached from a port"
  } else {
    set worst ""
    set worst_off 0
    set outside 0
    dict for {pin side} $ports {
      set off [expr {[dict get $arrivals $pin] - $mean}]
      if {abs($off) > $port_window} {
        incr outside
      }
      if {$worst eq "" || abs($off) > abs($worst_off)} {
        set worst $pin
        set worst_off $off
      }
    }
    set facing [dict create input 0 output 0]
    dict for {pin side} $ports {
      foreach word {input output} {
        if {[string match *$word* $side]} {
          dict incr facing $word
        }
      }
    }
    verdict [expr {$outside == 0}] [format "%d port registers (%d on inputs, %d on outputs), %d more than %d ps from the mean, worst %s (%s) at %+.1f ps" \
      [dict size $ports] [dict get $facing input] [dict get $facing output] $outside $port_window $worst [dict get $ports $worst] $worst_off]
  }

  # 4 tiles: clock pin plus the insertion delay of the tile's view
  # The insertion delay is read from the view of this corner, midway between
  # the rising min_clock_tree_path and max_clock_tree_path of core_clk, which
  # are the tile's earliest and latest register without derates.
  if {[catch {view_insertion $path(tile_view) core_clk} insertion]} {
    fail "tile insertion delay: $insertion"
  } else {
    set inside [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]
    set tiles [get_cells -quiet -hierarchical -filter "ref_name == ofw_tile"]
    if {[llength $tiles] == 0} {
      fail "no ofw_tile instances"
    }
    foreach tile [lsort -dictionary [lmap cell $tiles {get_full_name $cell}]] {
      set pin [get_pins -quiet $tile/core_clk]
      set time [expr {$pin eq "" ? "" : [arrival $pin]}]
      if {$time eq ""} {
        fail "$tile/core_clk has no $clock arrival"
        continue
      }
      set off [expr {$time + $inside - $mean}]
      verdict [expr {abs($off) <= $tile_window}] [format "%s/core_clk %s ps and %s ps inside, registers at %+.1f ps from the mean, within %d ps" \
        $tile [ps $time] [ps $inside] $off $tile_window]
    }
  }

  # 5 SRAMs a little ahead of the mean
  set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x128"]
  if {[llength $srams] == 0} {
    fail "no fakeram_256x128 instances"
  }
  foreach sram [lsort -dictionary [lmap cell $srams {get_full_name $cell}]] {
    set pin [get_pins -quiet $sram/clk]
    set time [expr {$pin eq "" ? "" : [arrival $pin]}]
    if {$time eq ""} {
      fail "$sram/clk has no $clock arrival"
      continue
    }
    set off [expr {$time - $mean}]
    verdict [expr {$off >= -$sram_ahead && $off <= $sram_behind}] [format "%s/clk %s ps, %+.1f ps from the mean, from -%d to +%d ps" \
      $sram [ps $time] $off $sram_ahead $sram_behind]
  }
}

if {[catch {
  set network_pins {}
  set clock_pins [dict create]
  foreach port $slew_clocks {
    set pins [clock_network_pins $port]
    if {[llength $pins] < 2} {
      fail "no clock network below $port"
    }
    dict set clock_pins $port $pins
    lappend network_pins {*}$pins
  }
  set network_pins [lsort -unique $network_pins]
  check_annotation

  # hub registers on the clock
  set registers {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property $clocks full_name] ne $clock
        || [get_property [get_cells -of_objects $pin] ref_name] in $macro_cells} {
      continue
    }
    lappend registers $pin
  }

  if {$corner eq "slow"} {
    check_slow
    check_slew $slew_slow 0
  } else {
    check_slew $slew_typical 1
  }
} message]} {
  fail "figures could not be computed: $message"
}

if {$failures > 0} {
  puts "check_clock_tree: FAIL, $failures targets missed at $corner"
  exit 1
}
puts "check_clock_tree: PASS at $corner"
