# Flat timing of ofw_top with its eight tiles, one mode and one corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
file mkdir $out
set summary [open $out/summary.txt w]

proc record {args} {
  puts $::summary [join $args " "]
  flush $::summary
}

proc stop {message} {
  record error $message
  puts "flat_timing: FAIL, $message"
  exit 1
}

set started [clock milliseconds]
proc step {name} {
  record time $name [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

record session $mode $corner development $development

# inputs
set top_spef $::env(FLAT_TOP_SPEF)
foreach name {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_SDC} {
  if {![file isfile $::env($name)]} {
    stop "missing input $name = '$::env($name)'"
  }
  record input $name $::env($name)
}
if {$top_spef eq "" || ![file isfile $top_spef]} {
  if {!$development} {
    stop "missing input FLAT_TOP_SPEF = '$top_spef'"
  }
  set top_spef ""
}
record input FLAT_TOP_SPEF [expr {$top_spef eq "" ? "none" : $top_spef}]

# cell and SRAM models of the one corner
set process [dict get {slow SS fast FF} $corner]
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach name [list AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
      OA_${vt}VT_${process}_nldm_211120.lib.gz SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
      SEQ_${vt}VT_${process}_nldm_220123.lib] {
    read_liberty $library/asap7sc7p5t_$name
  }
}
read_liberty $library/fakeram_256x128.lib

step libraries

# both levels, linked flat
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design ofw_top

set tiles [lsort [lmap cell [get_cells -filter "ref_name == ofw_tile"] {get_full_name $cell}]]
set srams [get_cells -filter "ref_name == fakeram_256x128"]
if {$tiles ne {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7} || [llength $srams] != 9} {
  stop "expected u_tile0 to u_tile7 and nine SRAMs, found tiles {$tiles} and [llength $srams] SRAMs"
}

# parasitics, the tile's once for each instance
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

step parasitics

# The SDC measures the clock arrival for its port budgets, and propagates the
# clocks, only once it is told that the tree is built. The placed top of the
# development mode has no tree, so its clocks may be left ideal.
if {!$development || ([info exists ::env(FLAT_CLOCK_TREE)] && $::env(FLAT_CLOCK_TREE) eq "1")} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)

# OpenSTA passes no rising edge through an ICG whose test enable is held at
# 1, which would leave every gated register untimed while shifting. test_mode
# reaches nothing but the gates' test enables, so its case analysis is taken
# off again and the gates pass the clock as they do in shift.
if {$mode eq "shift"} {
  foreach pin [get_fanout -from [get_ports test_mode] -flat -endpoints_only] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $cell] || [get_property [get_lib_pins -of_objects $pin] name] ne "SE"} {
      stop "test_mode reaches [get_full_name $pin], not only clock gates"
    }
  }
  unset_case_analysis [get_ports test_mode]
}

set propagated 1
foreach clock [all_clocks] {
  record period [get_name $clock] [ps [$clock period]]
  if {![$clock is_propagated]} {
    set propagated 0
  }
}
record clocks [expr {$propagated ? "propagated" : "ideal"}]
if {!$development && !$propagated} {
  stop "the SDC left a clock ideal"
}

step constraints

# annotation: every driver of a loaded net must have parasitics
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set unannotated 0
set loaded 0
set file [open $out/annotation.rpt]
set lines [split [read $file] "\n"]
close $file
set header 0
foreach line $lines {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set unannotated $count
    incr header
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
    incr header
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  set driver [get_pins -quiet $name]
  set instance ""
  if {$driver ne ""} {
    set instance [get_full_name [get_cells -of_objects $driver]]
  } else {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    stop "annotation report names an unknown driver '$name'"
  }

  # The fanout also holds the cell's other outputs (ASAP7 adders have arcs
  # from CON to SN), so only pins of other instances and ports count as loads.
  set loads 0
  foreach pin [get_fanout -from $driver -flat -pin_levels 1] {
    if {[get_full_name $pin] eq [get_full_name $driver]} continue
    if {[catch {get_full_name [get_cells -of_objects $pin]} cell]} {
      set cell ""
    }
    if {$cell ne $instance} {
      incr loads
    }
  }
  if {$loads > 0} {
    incr loaded
    if {$loaded <= 20} {
      record unannotated_driver $name $loads
    }
  }
}
if {$header != 2} {
  stop "annotation report could not be read"
}
record annotation unannotated_drivers $unannotated partial $partial loaded_unannotated $loaded

step annotation

# whole design
foreach delay {max min} {
  set name [dict get {max setup min hold} $delay]
  report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} \
      -digits 1 > $out/worst_$name.rpt
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    stop "no constrained $name path"
  }
  set end [lindex $ends 0]
  record worst $name [ps [$end slack]] [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]
}
report_tns -digits 1 > $out/tns.rpt
check_setup -verbose > $out/check_setup.rpt

step whole_design

# One line per endpoint with the worst path to it from the given startpoints,
# and the capture edge that the check uses. The edge is the required time less
# the capture clock latency and the library margin, so it is off by the
# uncertainty and the reconvergence credit (tens of ps). The worst path of
# each tile goes to the direction's report in full.
proc endpoint_lines {direction delay starts tile_of} {
  set worst {}
  set ends [find_timing_paths -from $starts -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    set start [get_full_name [get_property $end startpoint]]
    set tile [$tile_of $start $pin]
    if {$tile eq ""} continue
    set sign [expr {$delay eq "max" ? 1 : -1}]
    set edge [expr {[$end data_required_time] + $sign * [$end margin] - [$end target_clk_delay]}]
    set check [expr {[$end is_check] ? "check" : ([$end is_path_delay] ? "max_delay" : "other")}]
    record $direction $tile $delay [ps [$end slack]] [ps $edge] $check $start $pin
    dict incr ::crossing_count "$direction $tile $delay"
    if {![dict exists $worst $tile] || [$end slack] < [[dict get $worst $tile] slack]} {
      dict set worst $tile $end
    }
  }

  sta::redirect_file_append_begin $::out/$direction.rpt
  dict for {tile end} $worst {
    sta::report_path_end $end
  }
  sta::redirect_file_end
}

# the tile of a path from the hub into it, and of one from it into the hub
proc entered_tile {start end} {
  if {[regexp {^(u_tile[0-7])/} $end -> tile] && ![string match u_tile* $start]} {
    return $tile
  }
  return ""
}

proc left_tile {start end} {
  if {[regexp {^(u_tile[0-7])/} $start -> tile] && [string first / $end] > 0 && ![string match u_tile* $end]} {
    return $tile
  }
  return ""
}

# Registers that drive a set of hierarchical pins, found backwards through the
# buffers between them.
proc launch_registers {pins} {
  set registers {}
  foreach pin [get_fanin -to $pins -flat -startpoints_only] {
    if {[get_property $pin is_port]} continue
    lappend registers $pin
  }
  return $registers
}

# hub to tile and tile to hub
file delete $out/hub_to_tile.rpt $out/tile_to_hub.rpt
sta::set_report_path_format full_clock_expanded
set crossing_count {}
set hub_launch [launch_registers [get_pins u_tile*/* -filter "direction == input"]]
record launch hub [llength $hub_launch]
foreach delay {max min} {
  endpoint_lines hub_to_tile $delay $hub_launch entered_tile
}

# Each tile on its own, so that a hub register fed by several tiles shows
# every one of them.
foreach tile $tiles {
  set tile_launch [launch_registers [get_pins $tile/* -filter "direction == output"]]
  record launch $tile [llength $tile_launch]
  foreach delay {max min} {
    endpoint_lines tile_to_hub $delay $tile_launch left_tile
  }
}
foreach direction {hub_to_tile tile_to_hub} {
  foreach tile $tiles {
    foreach delay {max min} {
      set count 0
      if {[dict exists $crossing_count "$direction $tile $delay"]} {
        set count [dict get $crossing_count "$direction $tile $delay"]
      }
      record paths $direction $tile $delay $count
    }
  }
}

step tiles

# crossings between the clock domains and from the reset ports, each bounded
# by the SDC's set_max_delay
proc crossing_lines {kind args} {
  set count 0
  set ends [find_timing_paths {*}$args -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set check [expr {[$end is_path_delay] ? "max_delay" : ([$end is_check] ? "check" : "other")}]
    set bound [expr {[$end data_required_time] + [$end margin]}]
    set start [get_property $end startpoint]
    record $kind [ps [$end slack]] [ps $bound] $check [get_full_name $start] [get_full_name [$end pin]]
    incr count
  }
  return $count
}

foreach {from to} {core_clk fab_clk fab_clk core_clk} {
  set found [crossing_lines "clock_crossing $from $to" -from [get_clocks $from] -to [get_clocks $to]]
  record paths clock_crossing $from $to $found
}
set found [crossing_lines reset_port -from [get_ports {core_rst_n fab_rst_n}]]
record paths reset_port $found

step crossings
record done
close $summary
puts "flat_timing: $mode $corner written to $out"
