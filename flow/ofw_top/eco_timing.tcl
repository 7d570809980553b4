# ECO timing round on the routed top
# The ECO times the nets it makes from placement estimates, and on the clean
# build those missed the routed values by tens of ps: hold at pix_data[12]
# read +20 ps in the ECO and -27.4 ps at sign-off (runs/top_eco.rst). This
# round extracts the routed block and repairs on the extracted values at the
# three corners: clock slew, the SRAMs' clock window, setup, then hold. On
# the same database such a session read hold within 1 ps of sign-off's at
# FF and setup within 2 ps at SS. The changed cells are legalized, the
# block is routed again from its guides, and fill goes in.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_clean.odb 6_eco_clean.sdc
source [file join [file dirname [info script]] eco_route.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Extracted wires on every routed net; the nets made below get the
# placement's estimate.
# The resizer refuses a net edited after the SPEF was read (EST-0104), so
# each edit round ends with the estimate and the SPEF read again; a net that
# lost loads keeps its extracted values, which errs on the slow side.
define_process_corner -ext_model_index 0 X
proc eco_parasitics {spef} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  eco_parasitics $spef
}
eco_extract $::env(RESULTS_DIR)/6_eco_clean.spef
set ::clock_tree_built 1
source $::env(TOP_SDC)
source [file join [file dirname [info script]] free_test_inputs.tcl]
set_dont_use $::env(DONT_USE_CELLS)

proc eco_worst {corner side} {
  set slacks [lmap path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    get_property $path slack
  }]
  return [expr {[llength $slacks] ? [format "%.1f ps" [tcl::mathfunc::min {*}$slacks]] : "none"}]
}
proc eco_report {label} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 970 "$label: $corner setup [eco_worst $corner max], hold [eco_worst $corner min]"
  }
}
eco_report "extracted"

# Only new and resized cells may move.
set locked {}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source [file join [file dirname [info script]] route_layers.tcl]
global_route -start_incremental

# Clock slew
# Sign-off holds every register clock pin to 60 ps at TT, and the
# specification's Clocking targets hold every clock network pin to 60 ps at
# TT and 70 at SS. The slew read here is the worst over the three corners,
# and where the wire makes the slew it is about the same at SS and TT
# (63.6 and 61.5 ps at u_intake/beat_data[25] on the clean build's ECO
# result), so the limit is 58 ps. A clock gate goes up a size. A buffer whose
# own output edge makes most of the slew goes up a size too; where the wire
# makes it, a single load gets a repeater halfway, and a leaf the half of
# its loads farthest from it, on a new buffer of the same size fed from the
# leaf's own input.
set slew_limit 58.0
set bigger {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R
            BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
            BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc eco_slew {iterm} {
  set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
  return [expr {$slew eq "" ? 0.0 : $slew}]
}

# on a macro or within a margin of it, 3 um unless given; the rows stop 2 um
# short of the macros
set ::eco_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::eco_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc eco_on_macro {x y {margin 3.0}} {
  set margin [expr {$margin * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach box $::eco_macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} {
      return 1
    }
  }
  return 0
}

proc eco_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set index 0
foreach round {1 2} {
  set slow {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set worst 0.0
    foreach iterm [eco_sinks $net] {
      set worst [expr {max($worst, [eco_slew $iterm])}]
    }
    if {$worst > $slew_limit} {
      lappend slow [list $net $driver $worst]
    }
  }
  utl::info FLW 971 "round $round: [llength $slow] clock nets with a load over $slew_limit ps"
  if {![llength $slow]} {
    break
  }
  foreach item $slow {
    lassign $item net driver worst
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set own [eco_slew $driver]
    set sinks [eco_sinks $net]
    if {[string match ICG* $master] || $own >= 0.6 * $worst} {
      if {![dict exists $bigger $master]} {
        utl::warn FLW 972 [format "%s (%s) drives %.1f ps and has no larger size here" [$inst getName] $master $worst]
        continue
      }
      $inst swapMaster [$db findMaster [dict get $bigger $master]]
      $inst setPlacementStatus PLACED
      utl::info FLW 972 [format "%s up to %s: %.1f ps at its loads, %.1f ps at its output" \
        [$inst getName] [dict get $bigger $master] $worst $own]
      continue
    }
    if {![string match BUF* $master]} {
      utl::warn FLW 972 [format "%s (%s) drives %.1f ps through its wire and is left" [$inst getName] $master $worst]
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend far [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
    }
    set far [lsort -real -decreasing -index 0 $far]
    if {[llength $sinks] == 1} {
      # halfway, or as near it as a point off the macros allows, on either
      # L-shaped path to the load
      set moved [list [lindex $sinks 0]]
      lassign [[lindex $sinks 0] getAvgXY] found load_x load_y
      set input $net
      set point ""
      foreach share {0.5 0.4 0.6 0.3 0.7} {
        set along [expr {$share * (abs($load_x - $driver_x) + abs($load_y - $driver_y))}]
        foreach first {x y} {
          set leg [expr {$first eq "x" ? abs($load_x - $driver_x) : abs($load_y - $driver_y)}]
          set step_x [expr {$load_x > $driver_x ? 1 : -1}]
          set step_y [expr {$load_y > $driver_y ? 1 : -1}]
          if {$first eq "x"} {
            set x [expr {$driver_x + $step_x * min($along, $leg)}]
            set y [expr {$driver_y + $step_y * max(0, $along - $leg)}]
          } else {
            set y [expr {$driver_y + $step_y * min($along, $leg)}]
            set x [expr {$driver_x + $step_x * max(0, $along - $leg)}]
          }
          if {![eco_on_macro $x $y 2.5]} {
            set point [list $x $y]
            break
          }
        }
        if {$point ne ""} {
          break
        }
      }
      if {$point eq ""} {
        utl::warn FLW 972 [format "%s drives %.1f ps to one load, and its path lies on a macro" [$inst getName] $worst]
        continue
      }
      lassign $point x y
    } else {
      set moved [lmap item [lrange $far 0 [expr {[llength $far] / 2 - 1}]] {lindex $item 1}]
      set points [lmap iterm $moved {lrange [$iterm getAvgXY] 1 2}]
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      set input [[$inst findITerm A] getNet]
    }
    set name eco_timing_$index
    incr index
    set buffer [odb::dbInst_create $block [$inst getMaster] clkbuf_$name]
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 973 [format "clkbuf_%s takes %d of %d loads of %s (%.1f ps at the loads, %.1f at its output)" \
      $name [llength $moved] [llength $sinks] [$inst getName] $worst $own]
  }
  eco_parasitics $::env(RESULTS_DIR)/6_eco_clean.spef
  eco_report "clock round $round"
}

# SRAM clock window
# The specification's Clocking targets put each SRAM's clock pin from 60 ps
# ahead of the hub registers' mean to 10 ps behind it, at SS. An SRAM more
# than 6 ps behind it gets its own clock buffers in SLVT, which has the same
# footprint: u_sram7 read +14.1 ps on the clean build's ECO result. Here
# both are late arrivals at SS, which put u_sram7 at +28.7 ps on the same
# database.
proc eco_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    set sum [expr {$sum + $arrival}]
    incr count
  }
}
set mean [expr {$sum / $count}]
utl::info FLW 974 [format "mean core_clk arrival of %d hub registers %.1f ps" $count $mean]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set off [expr {[eco_arrival $clock_pin] - $mean}]
  if {$off <= 6.0} {
    continue
  }
  # back from the pin while each buffer drives this SRAM alone
  set net [$clock_pin getNet]
  set swapped {}
  while {[llength [eco_sinks $net]] == 1 && [$net getFirstOutput] ne "NULL"} {
    set driver [$net getFirstOutput]
    set buffer [$driver getInst]
    set name [[$buffer getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL fast]} {
      break
    }
    $buffer swapMaster [$db findMaster $fast]
    lappend swapped [$buffer getName]
    set net [[$buffer findITerm A] getNet]
  }
  utl::info FLW 975 [format "%s clocked %+.1f ps from the mean: %s to SLVT" [$inst getName] $off \
    [expr {[llength $swapped] ? [join $swapped ", "] : "no buffer of its own"}]]
}

eco_parasitics $::env(RESULTS_DIR)/6_eco_clean.spef

# setup and hold on the extracted values
# Margins of 8 ps cover the 1 to 2 ps by which this session read sign-off's
# slack optimistic, and the estimate of the new nets.
repair_timing -setup -setup_margin 8 -skip_pin_swap
repair_timing -hold -hold_margin 8 -max_buffer_percent 1
repair_design -slew_margin 20
repair_timing -hold -hold_margin 8 -max_buffer_percent 1
eco_report "repaired"

# Legalize what changed, a site of padding on each side
# A cell swapped to a master of its own width, such as the SRAMs' clock
# buffers in SLVT, keeps its place. Freed and padded, it was moved: on the
# block of commit a02e5cf clkbuf_sram_4 went 12 um and its feed 26 um from
# where the round had timed them, u_sram4's clock came 6 ps later at FF, and
# hold at its inputs read -21.7 ps after the route (runs/build_a02e5cf.rst).
set free {}
set resized 0
set in_place 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    set width [[$db findMaster [dict get $masters $name]] getWidth]
    if {$width == [[$inst getMaster] getWidth] && [$inst getPlacementStatus] ne "PLACED"} {
      incr in_place
    } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    incr resized
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend free $inst
  }
}
utl::info FLW 976 "[expr {[llength $free] - $resized + $in_place}] new cells, $resized resized, $in_place of them in place"
if {![llength $free]} {
  utl::error FLW 976 "the timing round changed nothing"
}
set_placement_padding -instances [get_cells [lmap inst $free {$inst getName}]] -left 1 -right 1
detailed_placement -max_displacement {50 50}
check_placement -verbose

# The block is routed again from the global route's guides, as the ECO
# routes it. A route of only the changed nets, with the other wires kept,
# read 468,000 violations a fifth into its first pass on the clean build's
# block, with guides on every net and with guides on the changed nets alone
# (the full route read 2,600 there), and was stopped.
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
set wires [lmap net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  $net getWire
}]
foreach wire $wires {
  odb::dbWire_destroy $wire
}
utl::info FLW 977 "[llength $wires] nets routed again"
set drc $::env(REPORTS_DIR)/6_eco_timing_drc.rpt
detailed_route -output_drc $drc -verbose 1 -droute_end_iter 64
eco_route_rounds $drc

# keep-outs off, fill
eco_keepouts_off
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# the routed result, extracted again
eco_extract $::env(RESULTS_DIR)/6_eco_timing.spef
eco_report "routed"
