# Floorplan and scan targets of a placed ofw_tile or ofw_top

set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "check_floorplan: FAIL $message"
}

proc pass {message} {
  puts "check_floorplan: ok $message"
}

proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

# Route points of the DEF's NETS section that lie inside a box, in dbu
proc def_points_inside {def box dbu} {
  lassign $box x1 y1 x2 y2
  set file [open $def]
  set scale 1.0
  set section ""
  set found 0
  set points 0
  while {[gets $file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      set scale [expr {double($dbu) / $units}]
    } elseif {[regexp {^(NETS|SPECIALNETS) } $line -> section]} {
      continue
    } elseif {[regexp {^END (NETS|SPECIALNETS)} $line]} {
      set section ""
    }
    if {$section ne "NETS" || ![regexp {^\s*(\+ ROUTED|NEW) } $line]} {
      continue
    }
    # patches are given relative to the point before them
    regsub -all {RECT \([^)]*\)} $line "" line
    set x ""
    set y ""
    foreach {all px py} [regexp -all -inline {\(\s*(\S+)\s+(\S+)[^)]*\)} $line] {
      if {$px ne "*"} {
        set x [expr {$px * $scale}]
      }
      if {$py ne "*"} {
        set y [expr {$py * $scale}]
      }
      if {$x eq "" || $y eq ""} {
        continue
      }
      incr points
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        incr found
      }
    }
  }
  close $file
  if {$points == 0} {
    error "no route points in the NETS section of $def"
  }
  return $found
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Clock port behind a register's clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CLKBUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sinks of a net seen through buffers and inverters: {iterm-or-bterm kind}
proc scan_sinks {net} {
  set sinks {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list $bterm port]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      } else {
        lappend sinks [list $iterm pin]
      }
    }
  }
  return $sinks
}

proc check {} {
  set level $::env(CHECK_LEVEL)
  set stage placed
  if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
  }
  if {$stage ni {placed final}} {
    error "CHECK_STAGE must be placed or final, not $stage"
  }
  if {$level ni {tile top}} {
    error "CHECK_LEVEL must be tile or top, not $level"
  }
  foreach settings $::env(CHECK_SETTINGS) {
    uplevel #0 [list source $settings]
  }
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]

  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      ofw_tile { dict set tiles [$inst getName] $inst }
      fakeram_256x128 { lappend srams $inst }
    }
  }

  # routing layers
  set top_layer [dict get {tile M6 top M7} $level]
  if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
    fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the $level routes up to $top_layer"
  } else {
    pass "MAX_ROUTING_LAYER $top_layer"
  }
  # Routed wires are held to the top layer at sign-off. Here the pins are.
  set highest 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
        }
      }
    }
  }
  if {$highest > [layer_number $top_layer]} {
    fail "signal pins reach routing level $highest, above $top_layer"
  } else {
    pass "no signal pin above $top_layer"
  }

  # utilization of the logic cells
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set cell_area 0.0
  set row_area 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    # fill, decap and taps follow the free area, not the logic
    set type [[$inst getMaster] getType]
    if {![[$inst getMaster] isBlock] && $type ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  if {$level eq "tile"} {
    set utilization [expr {100.0 * $cell_area / $core_area}]
    # The outline is either sized by the flow at CORE_UTILIZATION or fixed.
    # Either way the placed cells, repair and scan included, stay within a
    # few points of the 52% that the outline was sized for.
    if {[info exists ::env(CORE_UTILIZATION)] && $::env(CORE_UTILIZATION) != 52} {
      fail "CORE_UTILIZATION is $::env(CORE_UTILIZATION), the tile's target is 52"
    }
    # The clock tree and hold repair come on top of the starting 52%, so a
    # routed tile is only reported.
    if {$stage eq "final"} {
      pass [format "tile utilization %.1f%% after routing" $utilization]
    } elseif {abs($utilization - 52) > 5} {
      fail [format "tile utilization %.1f%%, target 52%% within 5 points" $utilization]
    } else {
      pass [format "tile utilization %.1f%%" $utilization]
    }
  } else {
    # The hub has no utilization target of its own, so its cells are held to
    # the flow's placement density over the rows that remain.
    set utilization [expr {100.0 * $cell_area / $row_area}]
    set limit [expr {100.0 * $::env(PLACE_DENSITY)}]
    if {$utilization > $limit} {
      fail [format "hub cells fill %.1f%% of the rows, above the placement density %.0f%%" $utilization $limit]
    } else {
      pass [format "hub cells fill %.1f%% of the rows (placement density %.0f%%)" $utilization $limit]
    }
  }

  # pins by edge, and macros, channels and keep-outs at the top
  if {$level eq "tile"} {
    check_tile_pins $block $die
    if {[dict size $tiles] + [llength $srams] > 0} {
      fail "the tile holds macros"
    }
  } else {
    check_top_floorplan $block $die $tiles $srams
  }

  check_scan $block $level $tiles
}

proc check_tile_pins {block die} {
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set ok [llength [$bterm getBPins]]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M5" || [$box yMax] != [$die yMax]} {
          set ok 0
        }
      }
    }
    if {!$ok} {
      lappend misplaced [$bterm getName]
    }
  }
  if {[llength $misplaced]} {
    fail "[llength $misplaced] of $count tile pins are not on the top edge on M5: [lrange $misplaced 0 7]"
  } else {
    pass "all $count tile pins on the top edge on M5"
  }
}

proc check_top_floorplan {block die tiles srams} {
  set dbu [$block getDbUnitsPerMicron]

  # The notch is the part of the box right of its middle and above the hub
  # band, which starts 27 um above the bottom row and is 90 um tall. The flow
  # must have blocked it by a hard placement blockage and by obstructions on
  # every layer.
  if {[dict size $tiles] != 8} {
    fail "[dict size $tiles] ofw_tile instances, expected 8"
    return
  }
  set row_top 0
  foreach name {u_tile0 u_tile1 u_tile2 u_tile3} {
    set row_top [expr {max($row_top, [[[dict get $tiles $name] getBBox] yMax])}]
  }
  set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set notch_y [expr {$row_top + 117 * $dbu}]
  set found 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && abs([$box xMin] - $notch_x) < $dbu / 2 && [$box yMin] == $notch_y
        && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set found 1
      set notch_x [$box xMin]
    }
  }
  if {!$found} {
    fail "no hard placement blockage over the notch x > [microns $notch_x], y > [microns $notch_y]"
  }

  # The notch is the box's upper right quarter, to within a row and a site.
  set half_width [expr {([$die xMax] - [$die xMin]) / 2.0}]
  set half_height [expr {([$die yMax] - [$die yMin]) / 2.0}]
  set notch_width [expr {[$die xMax] - $notch_x}]
  set notch_height [expr {[$die yMax] - $notch_y}]
  if {abs($notch_width - $half_width) > 0.054 * $dbu || abs($notch_height - $half_height) > 0.27 * $dbu} {
    fail "notch [microns $notch_width] x [microns $notch_height] um, the quarter is [microns $half_width] x [microns $half_height] um"
  } else {
    pass "notch [microns $notch_width] x [microns $notch_height] um, the quarter [microns $half_width] x [microns $half_height] um"
  }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $blocked} {
      fail "no $layer obstruction over the notch"
    }
  }
  # Shapes may touch the notch's edges but not enter it.
  set inside [list [expr {$notch_x + 1}] [expr {$notch_y + 1}] [$die xMax] [$die yMax]]

  # keep-out
  set cells {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$inside]} {
      lappend cells [$inst getName]
    }
  }
  set pins {}
  set signal 0
  set power 0
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[overlaps $box {*}$inside]} {
            incr power
          }
        }
      }
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[overlaps $box {*}$inside]} {
            lappend pins [$bterm getName]
          }
        }
      }
    }
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }

  # Signal wires, from the layout's DEF: OpenROAD's Tcl cannot read a wire's
  # bounding box. The notch runs to the die's edges, so a segment that
  # enters it ends inside it.
  if {[info exists ::env(CHECK_DEF)]} {
    set signal [def_points_inside $::env(CHECK_DEF) $inside $dbu]
  } elseif {$routed > 0} {
    fail "$routed nets are routed and no CHECK_DEF is given to check their wires"
  }
  if {[llength $cells] || [llength $pins] || $power || $signal} {
    fail "notch holds [llength $cells] cells [lrange $cells 0 4], [llength $pins] pins, $power supply shapes, $signal signal wires"
  } else {
    pass "notch x > [microns $notch_x], y > [microns $notch_y] is empty"
  }

  # tile orientation and channels
  foreach name [lsort [dict keys $tiles]] {
    set inst [dict get $tiles $name]
    regexp {(\d+)$} $name -> index
    set expected [expr {$index < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
      fail "$name is [$inst getOrient], expected $expected"
    }
  }
  pass "tile orientations checked"
  set widest 0
  foreach first [dict values $tiles] {
    set a [$first getBBox]
    foreach second [dict values $tiles] {
      set b [$second getBBox]
      if {$first eq $second} {
        continue
      }
      if {[overlaps $a {*}[list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]]} {
        fail "[$first getName] overlaps [$second getName]"
        continue
      }
      # Neighbours face each other across a gap narrower than a tile. The
      # band between the bottom row and the upper arm is no such channel.
      if {[$a yMax] > [$b yMin] && [$a yMin] < [$b yMax] && [$b xMin] >= [$a xMax]} {
        set gap [expr {[$b xMin] - [$a xMax]}]
      } elseif {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$b yMin] >= [$a yMax]} {
        set gap [expr {[$b yMin] - [$a yMax]}]
      } else {
        continue
      }
      if {$gap >= [$a getDX] / 2} {
        continue
      }
      set widest [expr {max($widest, $gap)}]
      if {$gap > 12 * $dbu} {
        fail "channel of [microns $gap] um between [$first getName] and [$second getName], above 12 um"
      }
    }
  }
  pass "widest channel between tiles [microns $widest] um"

  # SRAM pairs face each other, the left one mirrored, u_sram0 faces the hub.
  if {[llength $srams] != 9} {
    fail "[llength $srams] fakeram_256x128 instances, expected 9"
  }
  set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
  set pairs 0
  for {set k 0} {$k < [llength $ordered]} {incr k} {
    set inst [lindex $ordered $k]
    set orient [$inst getOrient]
    if {$k == 0} {
      if {$orient ne "R0"} {
        fail "[$inst getName], the leftmost SRAM, is $orient and does not face the hub"
      }
      continue
    }
    set expected [expr {$k % 2 ? "MY" : "R0"}]
    if {$orient ne $expected} {
      fail "[$inst getName] is $orient, expected $expected for a mirrored pair"
      continue
    }
    if {$expected eq "MY"} {
      set partner [lindex $ordered [expr {$k + 1}]]
      set gap [expr {[[$partner getBBox] xMin] - [[$inst getBBox] xMax]}]
      if {$gap < 4 * $dbu || $gap > 8 * $dbu} {
        fail "pin channel of [microns $gap] um between [$inst getName] and [$partner getName], expected 4 to 8 um"
      } else {
        incr pairs
      }
    }
  }
  pass "$pairs mirrored SRAM pairs with shared pin channels"

  # pins by interface: the bottom edge near the middle, the notch's inner edge
  set bottom {pix_* ahb_* core_clk core_rst_n fab_clk fab_rst_n test_mode scan_en scan_in* scan_out*}
  set notch_edge {wake_* vec_*}
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set name [$bterm getName]
    set side ""
    foreach pattern $bottom {
      if {[string match $pattern $name]} {
        set side bottom
      }
    }
    foreach pattern $notch_edge {
      if {[string match $pattern $name]} {
        set side notch
      }
    }
    set ok [expr {$side ne "" && [llength [$bterm getBPins]]}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$layer ni {M5 M7}} {
          set ok 0
        } elseif {$side eq "bottom"} {
          if {[$box yMin] != [$die yMin] || abs($x - $notch_x) > 40 * $dbu} {
            set ok 0
          }
        } elseif {$side eq "notch"} {
          # on the notch's bottom edge, or on its left edge, near the corner
          set on_bottom [expr {[$box yMax] == $notch_y && $x >= $notch_x && $x - $notch_x < 40 * $dbu}]
          set on_left [expr {[$box xMax] == $notch_x && [$box yMin] >= $notch_y && [$box yMin] - $notch_y < 40 * $dbu}]
          if {!$on_bottom && !$on_left} {
            set ok 0
          }
        }
      }
    }
    if {!$ok} {
      lappend misplaced $name
    }
  }
  if {[llength $misplaced]} {
    fail "[llength $misplaced] of $count pins off their edge: [lrange $misplaced 0 7]"
  } else {
    pass "all $count pins on their edges (bottom near x = [microns $notch_x], notch corner)"
  }
}

proc scan_port {block name n} {
  set port [$block findBTerm "$name\[$n\]"]
  if {$port eq "NULL" && $n == 0} {
    set port [$block findBTerm $name]
  }
  return $port
}

proc check_scan {block level tiles} {
  set expected [dict get {tile 1 top 9} $level]

  # every register a scan flop but the reset synchronizers
  set flops {}
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      dict set flops [$inst getName] [clock_root [$inst findITerm CLK]]
    } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![string match *reset_sync* [$inst getName]]} {
      lappend plain "[$inst getName] ($master)"
    }
  }
  if {[llength $plain]} {
    fail "[llength $plain] registers are not scan flops: [lrange $plain 0 4]"
  }
  if {![dict size $flops]} {
    fail "no scan flop in the design"
    return
  }

  # Walk each chain from its input over SI and QN, and over the tiles' own
  # chains, to its output.
  set chained {}
  set chains 0
  for {set n 0} {$n < $expected} {incr n} {
    set port [scan_port $block scan_in $n]
    set end [scan_port $block scan_out $n]
    if {$port eq "NULL" || $end eq "NULL" || [$port getNet] eq "NULL"} {
      fail "scan_in or scan_out bit $n missing or unconnected"
      continue
    }
    set net [$port getNet]
    set clocks {}
    set length 0
    set ended 0
    while 1 {
      set next {}
      foreach sink [scan_sinks $net] {
        lassign $sink object kind
        if {$kind eq "port"} {
          if {[string match scan_out* [$object getName]]} {
            lappend next $sink
          }
        } elseif {[[$object getMTerm] getName] in {SI scan_in[0] scan_in}} {
          lappend next $sink
        }
      }
      if {[llength $next] != 1} {
        fail "chain $n splits or breaks after $length flops"
        break
      }
      lassign [lindex $next 0] object kind
      if {$kind eq "port"} {
        if {$object ne $end} {
          fail "chain $n ends at [$object getName]"
        }
        set ended 1
        break
      }
      set inst [$object getInst]
      set name [$inst getName]
      if {[dict exists $chained $name]} {
        fail "chain $n passes $name twice"
        break
      }
      dict set chained $name $n
      if {[dict exists $tiles $name]} {
        lappend clocks [clock_root [$inst findITerm core_clk]]
        set output [$inst findITerm scan_out]
        if {$output eq "NULL"} {
          set output [$inst findITerm {scan_out[0]}]
        }
      } else {
        lappend clocks [dict get $flops $name]
        set output [$inst findITerm QN]
        incr length
      }
      set net [$output getNet]
      if {$net eq "NULL"} {
        fail "chain $n stops at $name"
        break
      }
    }
    if {!$ended} {
      continue
    }
    incr chains
    set clocks [lsort -unique $clocks]
    set want [expr {$level eq "top" && $n == 8 ? "fab_clk" : "core_clk"}]
    if {$clocks ne $want} {
      fail "chain $n runs on {$clocks}, expected $want alone"
    }
    if {$level eq "top" && $n < 8 && ![dict exists $chained u_tile$n]} {
      fail "chain $n does not pass u_tile$n"
    }
    pass "chain $n: $length flops on $clocks"
  }

  set unchained 0
  foreach name [dict keys $flops] {
    if {![dict exists $chained $name]} {
      incr unchained
    }
  }
  if {$unchained} {
    fail "$unchained of [dict size $flops] scan flops are on no chain"
  }
  if {$chains != $expected} {
    fail "$chains complete chains, expected $expected"
  } else {
    pass "all [dict size $flops] scan flops on the expected $chains chain(s)"
  }
}

if {[catch check message]} {
  puts "check_floorplan: FAIL the check could not run: $message"
  exit 1
}
if {$failures} {
  puts "check_floorplan: FAIL, $failures targets missed"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
