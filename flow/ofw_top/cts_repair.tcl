# SRAM clocks, then timing repair against the built tree

# The port budgets count from the registers' mean clock arrival, which the
# SDC only measures once ::clock_tree_built is set. Reading the SDC again
# also brings back the test inputs' case analysis, so they are freed again.
set ::clock_tree_built 1
source $::env(TOP_SDC)
source [file join [file dirname [info script]] free_test_inputs.tcl]
estimate_parasitics -placement

# Each SRAM gets a clock buffer of its own beside its clock pin. It is fed
# from the net of the register tree, behind no clock gate, whose arrival plus
# the buffer and its wire comes nearest to the hub registers' mean arrival.
# The leaf nearest to an SRAM often lies 80 um away and already carries its
# registers.
proc clock_branches {net} {
  set branches [list $net]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]] && [$master isCore]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend branches {*}[clock_branches [$output getNet]]
      }
    }
  }
  return $branches
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] scan_procs.tcl]
source [file join [file dirname [info script]] cts_balance.tcl]

# Clock gates and register leaves to the registers' mean
set target [balance_register_mean]
set moved [balance_groups $block [$block findNet core_clk] $target 20.0 250.0 0.25]
utl::info FLW 967 [format "%d clock groups moved towards the registers' mean of %.1f ps" $moved $target]

# Clock inputs
# Each clock pin drives its buffer on the pin channel's foot rows
# (pins.tcl), which drives the 76 um climb to the band. A clock whose first
# buffers are not all at the climb's top gets a second buffer there:
# fab_clk's two stood 9 and 50 um from it on the clean build of commit
# fd1dc35, and read 154 ps at SS. The foot buffers may now be resized. This
# follows the balance, which would otherwise hang groups on these nets.
set input_master [$db findMaster BUFx12_ASAP7_75t_L]
foreach clock {core_clk fab_clk} {
  set foot [$block findInst clkbuf_foot_$clock]
  if {$foot eq "NULL"} {
    utl::error FLW 998 "clkbuf_foot_$clock is missing"
  }
  $foot setDoNotTouch 0
  lassign [$foot getLocation] pin_x foot_y
  set pin_x [expr {$pin_x + [[$foot getMaster] getWidth] / 2}]
  # the climb's top: the first row above the foot at the pin
  set top_y ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $pin_x && [$box xMax] > $pin_x && [$box yMin] > $foot_y + 10 * $dbu
        && ($top_y eq "" || [$box yMin] < $top_y)} {
      set top_y [$box yMin]
    }
  }
  if {$top_y eq ""} {
    utl::error FLW 998 "no rows above $clock's foot buffer"
  }
  set net [[$foot findITerm Y] getNet]
  set loads {}
  set far 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      lassign [$iterm getAvgXY] found x y
      set far [expr {max($far, (abs($x - $pin_x) + abs($y - $top_y)) / double($dbu))}]
    }
  }
  utl::info FLW 999 [format "%s: %d first buffers up to %.1f um from the climb's top" $clock [llength $loads] $far]
  if {[llength $loads] > 1 || $far > 15.0} {
    set top [odb::dbInst_create $block $input_master clkbuf_top_$clock]
    set top_net [odb::dbNet_create $block clknet_top_$clock]
    $top_net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $top_net
    }
    [$top findITerm A] connect $net
    [$top findITerm Y] connect $top_net
    $top setLocation [expr {$pin_x - [$input_master getWidth] / 2}] $top_y
    $top setPlacementStatus PLACED
  }
}
estimate_parasitics -placement
source $::env(TOP_SDC)
source [file join [file dirname [info script]] free_test_inputs.tcl]
set target [balance_register_mean]

# Each SRAM clock aims 30 ps ahead of the registers, which favours its read
# paths over its input hold. The buffer's delay with its input wire, and the
# wire delay per um, are slow-corner figures fitted to the first trees.
set aim [expr {$target - 30.0}]
set buffer_delay 70.0
set wire_delay 0.25
set branches [dict create]
foreach {name net_name} $::sram_clock_nets {
  if {![dict exists $branches $net_name]} {
    dict set branches $net_name [clock_branches [$block findNet $net_name]]
  }
}
# A feed longer than 60 um gets a repeater every 60 um, or the SRAM buffer
# sees a slow edge (445 ps at the slow corner over 200 um).
foreach {name net_name} $::sram_clock_nets {
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set parent NULL
  set best 0
  foreach candidate [dict get $branches $net_name] {
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set repeaters [balance_repeaters $distance]
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set arrival [expr {[get_property $driver_pin arrival_max_rise] + $buffer_delay
                       + 25.0 * $repeaters + $wire_delay * $distance}]
    set error [expr {abs($arrival - $aim) + 10.0 * $repeaters}]
    if {$parent eq "NULL" || $error < $best} {
      set parent $candidate
      set master [[$driver getInst] getMaster]
      set best $error
      set estimate $arrival
      set feed $distance
      set feed_repeaters $repeaters
      set feed_from [list $x $y]
    }
  }
  if {$parent eq "NULL"} {
    utl::error FLW 962 "no register branch of $net_name for $name"
  }
  regexp {u_sram(\d+)} $name -> index
  set parent [balance_feed $block $parent clkbuf_sram_$index $feed_from [list $pin_x $pin_y] $feed_repeaters]

  set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 963 [format "%s clk %.0f um from its branch over %d repeaters, about %.0f ps against the registers' %.0f ps" \
    $name $feed $feed_repeaters $estimate $target]
}

# The macro tree reaches some tiles over long wires, with a slow edge at
# their clock pins: on one tree of this stage, with the clock gates moved to
# their registers, a single leaf drove u_tile4 to u_tile7 over about 350 um. Each tile pin over the limit gets a
# buffer of its own halfway along its wire, or as near it as a point off the
# macros allows, so that neither half is long. All pins are measured before
# any is buffered: an edited net reads no wire until the next estimate, and
# u_tile5 to u_tile7 were passed over at 157 to 169 ps that way.
estimate_parasitics -placement
set tile_buffer [$db findMaster BUFx12_ASAP7_75t_L]
set slow_tiles {}
foreach cell [get_cells -hierarchical -filter "ref_name == ofw_tile"] {
  set name [get_full_name $cell]
  set slew [get_property [get_pins $name/core_clk] slew_max]
  if {$slew > $::env(TOP_CLOCK_SLEW)} {
    lappend slow_tiles $name $slew
  }
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
# off every macro by 3 um
proc tile_feed_point_free {boxes x y} {
  set margin [expr {3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach box $boxes {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin
        && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 0
    }
  }
  return 1
}
foreach {name slew} $slow_tiles {
  set iterm [[$block findInst $name] findITerm core_clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set feed [$iterm getNet]
  lassign [[$feed getFirstOutput] getAvgXY] found driver_x driver_y
  set span [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
  set point [list $pin_x $pin_y]
  set share 1.0
  foreach try {0.5 0.4 0.6 0.3 0.7} {
    set along [expr {$try * $span}]
    set step_x [expr {$pin_x > $driver_x ? 1 : -1}]
    set step_y [expr {$pin_y > $driver_y ? 1 : -1}]
    set found_point 0
    foreach first {x y} {
      if {$first eq "x"} {
        set leg [expr {abs($pin_x - $driver_x)}]
        set x [expr {$driver_x + $step_x * min($along, $leg)}]
        set y [expr {$driver_y + $step_y * max(0, $along - $leg)}]
      } else {
        set leg [expr {abs($pin_y - $driver_y)}]
        set y [expr {$driver_y + $step_y * min($along, $leg)}]
        set x [expr {$driver_x + $step_x * max(0, $along - $leg)}]
      }
      if {[tile_feed_point_free $macro_boxes $x $y]} {
        set point [list $x $y]
        set share $try
        set found_point 1
        break
      }
    }
    if {$found_point} {
      break
    }
  }
  lassign $point x y
  set buffer [odb::dbInst_create $block $tile_buffer clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 964 [format "%s/core_clk slew %.1f ps, buffered at %.0f%% of its %.0f um wire" \
    $name $slew [expr {100 * $share}] [expr {$span / double($dbu)}]]
}
global_connect
detailed_placement
estimate_parasitics -placement
set resized [balance_upsize 55.0]
utl::info FLW 968 "$resized clock buffers upsized or split for their edges"
detailed_placement

# Chains again, now by clock leaf
# Stitched by location alone, most scan inputs took their data from a flop
# on another leaf of the tree, and hold repair put a buffer on 9,013 of them.
set scan_flops [scan_flops $block]
set strip_width [expr {20.0 * $dbu}]
lassign [scan_cluster_order [dict get $scan_flops core_clk] $strip_width] order bounds
scan_stitch_core $block [scan_split_at $order $bounds 8]
lassign [scan_cluster_order [dict get $scan_flops fab_clk] $strip_width] order bounds
scan_stitch_fabric $block $order
estimate_parasitics -placement

repair_timing_helper -setup -hold -max_buffer_percent 40

detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] stage_report.tcl]
top_stage_report cts
