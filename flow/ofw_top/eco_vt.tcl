# ECO threshold-voltage round on the routed top
# A full route moves every wire, so the timing round's repair does not hold
# exactly once routed: on the clean build it left hold at pix_data[57] at
# -4.9 ps at FF, after +8.4 ps before the route. This round mends what is
# left without routing: a cell swapped between ASAP7's LVT, RVT and SLVT
# masters keeps its footprint and pins, so wires and fill stand. Hold gets a
# slower master on the data path (LVT or SLVT to RVT), then slower clock
# buffers behind the launching register (to RVT), then faster clock
# buffers and gates ahead of the capture register; setup a faster data
# path cell. Tiles and port registers clocked late get faster clock
# buffers first. A swap that leaves any corner's worst slack below the
# margin it had is taken back.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_timed.odb 6_eco_timed.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# The timing round's extraction of this database, made after it was
# written. An extraction here would drop the router's patches from the
# database this round writes: sign-off's routing check then read 14,826 M2
# minimum-area misses. A swap moves no wire, so the values stand.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_timing.spef
}
set ::clock_tree_built 1
source $::env(TOP_SDC)
source [file join [file dirname [info script]] free_test_inputs.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]

# Margins cover the 1 to 2 ps by which such a session read sign-off's slack
# optimistic.
set margin 3.0

proc eco_worst {corner side} {
  set slacks [lmap path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    get_property $path slack
  }]
  return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 1e9}]
}
proc eco_state {} {
  set state {}
  foreach corner $::env(CORNERS) {
    lappend state [eco_worst $corner max] [eco_worst $corner min]
  }
  return $state
}
proc eco_report {label} {
  foreach {corner} $::env(CORNERS) {
    utl::info FLW 960 [format "%s: %s setup %.1f ps, hold %.1f ps" $label $corner \
      [eco_worst $corner max] [eco_worst $corner min]]
  }
}
eco_report "extracted"

# other flavour of a master, or "" where the library has none
proc eco_flavour {inst from to} {
  set name [[$inst getMaster] getName]
  if {![regsub "_ASAP7_75t_${from}\$" $name "_ASAP7_75t_${to}" other]} {
    return ""
  }
  set master [[ord::get_db] findMaster $other]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# A swap stands if no corner's worst setup or hold falls below the margin
# and below what it was.
proc eco_try {inst master} {
  global margin
  set before [eco_state]
  set old [$inst getMaster]
  $inst swapMaster $master
  foreach was $before now [eco_state] {
    if {$now < $was && $now < $margin} {
      $inst swapMaster $old
      return 0
    }
  }
  utl::info FLW 961 "[$inst getName] from [$old getName] to [$master getName]"
  return 1
}

# The clock buffers ahead of a net to SLVT, from the net back, while the
# offset that the measure gives stays over the limit; with "alone" set,
# only buffers that drive that one load. Returns the offset and the swaps.
proc eco_faster_clock {net offset limit levels alone measure} {
  set swapped {}
  for {set level 0} {$level < $levels && $offset > $limit && [$net getFirstOutput] ne "NULL"} {incr level} {
    if {$alone && [llength [$net getITerms]] != 2} {
      break
    }
    set buffer [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      break
    }
    set master [eco_flavour $buffer L SL]
    if {$master ne "" && [eco_try $buffer $master]} {
      lappend swapped [$buffer getName]
      set offset [{*}$measure]
    }
    set net [[$buffer findITerm A] getNet]
  }
  return [list $offset $swapped]
}

# Tiles clocked late
# The specification's Clocking targets hold a tile's registers within 60 ps
# of the hub registers' mean at SS, counted as the check does: midway
# between early and late arrival, plus the midway of the view's insertion.
# On the final block of commit e0ec9fb u_tile6 read +68.6 ps, since the
# timing round's repeater on its feed came ahead of the ECO's four delay
# buffers. A tile more than 45 ps behind gets the buffers that clock it
# alone in SLVT, from its pin back, until it is within 45 ps. On the clean
# build of commit fd1dc35 those ran out with u_tile5 and u_tile6 at +65.1
# and +63.6 ps, so the next three buffers up, which clock hub registers
# too, may follow, each under the round's slack rule. Arrivals
# here are late ones at SS (the latest of all corners); divided by the
# SDC's late derate they read about 4 ps under the check's midway ones,
# hence the 15 ps below the target.
set late_derate 1.05
set sum 0.0
set count 0
foreach pin [eco_hub_clock_pins] {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
set mean [expr {$sum / $count / $late_derate}]
set view [open $::env(TILE_SLOW_LIB)]
set text [read $view]
close $view
set tile_inside 0.0
foreach side {min max} {
  set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $side]
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 963 "$::env(TILE_SLOW_LIB) gives no ${side}_clock_tree_path arc"
  }
  set tile_inside [expr {$tile_inside + $value / 2.0}]
}
proc eco_tile_offset {inst} {
  global late_derate tile_inside mean
  set arrival [get_property [get_pins [$inst getName]/core_clk] arrival_max_rise]
  return [expr {$arrival / $late_derate + $tile_inside - $mean}]
}
utl::info FLW 964 [format "mean core_clk arrival of %d hub registers %.1f ps, tile insertion %.1f ps" $count $mean $tile_inside]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ofw_tile"} {
    continue
  }
  set offset [eco_tile_offset $inst]
  utl::info FLW 966 [format "%s registers at %+.1f ps from the mean" [$inst getName] $offset]
  if {$offset <= 45.0} {
    continue
  }
  set net [[$inst findITerm core_clk] getNet]
  lassign [eco_faster_clock $net $offset 45.0 1000 1 [list eco_tile_offset $inst]] offset swapped
  while {[llength [$net getITerms]] == 2 && [$net getFirstOutput] ne "NULL"} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  if {$offset > 45.0} {
    lassign [eco_faster_clock $net $offset 45.0 3 0 [list eco_tile_offset $inst]] offset shared
    lappend swapped {*}$shared
  }
  utl::info FLW 965 [format "%s registers at %+.1f ps from the mean after %s" [$inst getName] $offset \
    [expr {[llength $swapped] ? [join $swapped ", "] : "no swap"}]]
}

# Port registers clocked late
# Sign-off holds the registers on port paths within 50 ps of their mean at
# SS and TT. On the clean build of commit c5a0730 the timing round moved the
# hub's mean about 23 ps earlier after the ECO had set the port leaves, and
# sign-off read u_intake/beat_data[13] 68.7 ps behind at SS. A port
# register more than 35 ps behind the hub's mean, counted as for the tiles,
# gets its clock buffers in SLVT, from its pin back, up to five.
set port_limit 35.0
set sources {}
foreach clock [all_clocks] {
  lappend sources {*}[lmap object [get_property $clock sources] {get_full_name $object}]
}
set port_cells [dict create]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $sources || [regexp {^(scan_|test_mode|.*_rst_n)} $name]} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[get_property $pin direction] eq "input" && [regexp {^(D|SI)$} [get_property $pin lib_pin_name]]} {
      dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
foreach port [all_outputs] {
  if {[string match scan_* [get_full_name $port]]} {
    continue
  }
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
proc eco_register_offset {pin} {
  global late_derate mean
  return [expr {[get_property $pin arrival_max_rise] / $late_derate - $mean}]
}
set late_ports 0
foreach pin [eco_hub_clock_pins] {
  if {![dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
    continue
  }
  set offset [eco_register_offset $pin]
  if {$offset <= $port_limit} {
    continue
  }
  incr late_ports
  set name [get_full_name $pin]
  lassign [eco_faster_clock [[sta::sta_to_db_pin $pin] getNet] $offset $port_limit 5 0 \
    [list eco_register_offset $pin]] offset swapped
  utl::info FLW 967 [format "%s %+.1f ps from the mean after %s" $name $offset \
    [expr {[llength $swapped] ? [join $swapped ", "] : "no swap"}]]
}
utl::info FLW 968 "$late_ports port registers more than $port_limit ps behind the mean"

# A path's endpoint and the names of the cells on its data side; read before
# any swap, since a swap retimes the design and leaves the paths found
# before it stale.
proc eco_paths {corner side} {
  global margin
  set found {}
  foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max $margin \
                  -group_path_count 100 -endpoint_path_count 1] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ne "NULL" && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend cells [$inst getName]
      }
    }
    lappend found [list [get_full_name [get_property $path endpoint]] $cells \
      [get_full_name [get_property $path startpoint]]]
  }
  return $found
}

# worst hold slack at one endpoint
proc eco_hold_slack {corner endpoint_name} {
  set to [get_pins -quiet $endpoint_name]
  if {$to eq ""} {
    set to [get_ports $endpoint_name]
  }
  set slack 1e9
  foreach path [find_timing_paths -path_delay min -corner $corner -to $to -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

# Launch clock later
# The clock buffers of a launching register to RVT, from its pin back and
# through clock gates, sixteen at most, until the path meets the margin.
# On the clean build of commit 9cb725b the hold misses at the SRAMs' write
# data came from u_intake's high_half registers, clocked 100 ps ahead of
# the SRAMs at FF, through five hold buffers already in RVT: the data side
# had nothing left to swap, and their clock path has sixteen LVT buffers.
proc eco_later_launch {corner startpoint_name endpoint_name} {
  global margin
  set swapped 0
  set pin [get_pins -quiet $startpoint_name]
  if {$pin eq ""} {
    return 0
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isSequential] || [[[$iterm getInst] getMaster] isBlock]} {
    return 0
  }
  set clock_pin [[$iterm getInst] findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return 0
  }
  set net [$clock_pin getNet]
  for {set level 0} {$level < 16 && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {incr level} {
    if {[eco_hold_slack $corner $endpoint_name] >= $margin} {
      break
    }
    set cell [[$net getFirstOutput] getInst]
    set name [[$cell getMaster] getName]
    if {[string match ICG* $name]} {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    if {![string match BUF* $name]} {
      break
    }
    foreach from {SL L} {
      set master [eco_flavour $cell $from R]
      if {$master ne "" && [eco_try $cell $master]} {
        incr swapped
        break
      }
    }
    set net [[$cell findITerm A] getNet]
  }
  return $swapped
}

set swaps 0
foreach round {1 2 3} {
  set found 0
  foreach corner $::env(CORNERS) {
    foreach item [eco_paths $corner min] {
      lassign $item endpoint_name cells startpoint_name
      incr found
      set fixed 0
      foreach name $cells {
        set inst [$block findInst $name]
        foreach from {SL L} {
          set master [eco_flavour $inst $from R]
          if {$master ne "" && [eco_try $inst $master]} {
            incr swaps
            set fixed 1
            break
          }
        }
      }
      if {$fixed} {
        continue
      }
      incr swaps [eco_later_launch $corner $startpoint_name $endpoint_name]
      if {[eco_hold_slack $corner $endpoint_name] >= $margin} {
        continue
      }
      # Capture clock earlier
      # The capture register's clock cells to a faster master, from its pin
      # back and through clock gates, six at most, until the path meets the
      # margin; an SRAM's clock pin is clk. An input port's path has no
      # launch clock: on the clean build of commit 37d39e7 pix_data[15] to
      # u_intake/beat_data[15] kept -0.9 ps at FF behind the beat gate, whose
      # two SLVT buffers were all this walk reached.
      set endpoint [sta::sta_to_db_pin [get_pins -quiet $endpoint_name]]
      if {$endpoint eq "NULL" || $endpoint eq ""} {
        continue
      }
      set clock_pin [[$endpoint getInst] findITerm CLK]
      if {$clock_pin eq "NULL"} {
        set clock_pin [[$endpoint getInst] findITerm clk]
      }
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      set net [$clock_pin getNet]
      for {set level 0} {$level < 6 && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {incr level} {
        if {[eco_hold_slack $corner $endpoint_name] >= $margin} {
          break
        }
        set cell [[$net getFirstOutput] getInst]
        set name [[$cell getMaster] getName]
        if {[string match ICG* $name]} {
          foreach {from to} {R L L SL} {
            set master [eco_flavour $cell $from $to]
            if {$master ne "" && [eco_try $cell $master]} {
              incr swaps
            }
          }
          set net [[$cell findITerm CLK] getNet]
          continue
        }
        if {![string match BUF* $name]} {
          break
        }
        set master [eco_flavour $cell L SL]
        if {$master ne "" && [eco_try $cell $master]} {
          incr swaps
        }
        set net [[$cell findITerm A] getNet]
      }
    }
    foreach item [eco_paths $corner max] {
      lassign $item endpoint_name cells
      incr found
      foreach name $cells {
        set inst [$block findInst $name]
        foreach {from to} {R L L SL} {
          set master [eco_flavour $inst $from $to]
          if {$master ne "" && [eco_try $inst $master]} {
            incr swaps
            break
          }
        }
      }
    }
  }
  utl::info FLW 962 "round $round: $found paths under $margin ps, $swaps swaps so far"
  if {$found == 0} {
    break
  }
}
eco_report "swapped"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
