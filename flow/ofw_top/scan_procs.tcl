# Scan chain procedures shared by the stitch after placement and the
# restitch after the clock tree

# Clock port behind a clock pin, through clock gates and buffers
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# scan flops by clock port
proc scan_flops {block} {
  set flops [dict create core_clk {} fab_clk {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    if {![dict exists $flops $root]} {
      utl::error FLW 961 "[$inst getName] has no clock from core_clk or fab_clk"
    }
    dict lappend flops $root $inst
  }
  return $flops
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [scan_center [$iterm getInst]]
  }
  return [list $x $y]
}

proc scan_bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Serpentine over vertical strips, down one strip and up the next
proc scan_order {flops strip_width} {
  set keyed {}
  foreach flop $flops {
    lassign [scan_center $flop] x y
    set strip [expr {int($x / $strip_width)}]
    set along [expr {$strip % 2 == 0 ? -$y : $y}]
    lappend keyed [list $strip $along $x $flop]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend order [lindex $entry 3]
  }
  return $order
}

# The tile's one-bit chain ports may have kept their bus index.
proc tile_scan_pin {tile name} {
  foreach pin [list $name "$name\[0\]"] {
    if {[$tile findITerm $pin] ne "NULL"} {
      return [$tile findITerm $pin]
    }
  }
  utl::error FLW 964 "[$tile getName] has no $name pin"
}

# Output net of a pin, made if the pin has none
proc scan_output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# A net left without loads goes, with the ties or repeaters that drove it.
proc scan_release {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    set next NULL
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      if {![regexp {^(TIE|BUF|HB|INV)} $master]} {
        return
      }
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc scan_reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  $iterm disconnect
  scan_release $old
  $iterm connect $net
}

# SI of each flop from QN of the one before; returns the last QN net
proc scan_link {block from_net flops} {
  set previous $from_net
  foreach flop $flops {
    scan_reconnect [$flop findITerm SI] $previous
    set previous [scan_output_net $block [$flop findITerm QN]]
  }
  return $previous
}

# Buffer beside a scan port, made once: inputs drive the chain from its
# output, outputs take the chain at its input.
proc scan_port_buffer {block bterm} {
  set name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
  set buffer [$block findInst $name]
  if {$buffer ne "NULL"} {
    return $buffer
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  lassign [scan_bterm_center $bterm] x y
  set die [$block getDieArea]
  set x [expr {min(max($x, [$die xMin] + 2000), [$die xMax] - 2000)}]
  set y [expr {min(max($y, [$die yMin] + 2000), [$die yMax] - 2000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $port_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect [odb::dbNet_create $block "${name}_out"]
  } else {
    # The RTL ties the chain outputs low, maybe through a port buffer.
    foreach iterm [$port_net getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      set master [[$driver getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set input [[$driver findITerm A] getNet]
        [$driver findITerm A] disconnect
        scan_release $input
        odb::dbInst_destroy $driver
      } elseif {[string match TIE* $master]} {
        set others 0
        foreach other [$driver getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            incr others
          }
        }
        if {!$others} {
          odb::dbInst_destroy $driver
        }
      }
    }
    [$buffer findITerm Y] connect $port_net
  }
  return $buffer
}

# A chain's last net into its output port's buffer
proc scan_end {block bterm net} {
  set buffer [scan_port_buffer $block $bterm]
  scan_reconnect [$buffer findITerm A] $net
}

# Each run of flops to the tile whose scan_out lies nearest its start, with
# the run's end near that chain's scan_out port: the least total distance
# over all assignments.
proc scan_assign {block runs tiles} {
  set chains [lsort -integer [dict keys $tiles]]
  set cost [dict create]
  foreach run $runs index [lsort -integer [dict keys $tiles]] {
    set first [scan_center [lindex $run 0]]
    set last [scan_center [lindex $run end]]
    foreach chain $chains {
      set start [scan_iterm_center [tile_scan_pin [dict get $tiles $chain] scan_out]]
      set port [scan_bterm_center [$block findBTerm "scan_out\[$chain\]"]]
      dict set cost $index $chain [expr {[scan_distance $start $first] + [scan_distance $last $port]}]
    }
  }
  set best {}
  set best_cost ""
  foreach order [scan_permutations $chains] {
    set total 0
    set index 0
    foreach chain $order {
      set total [expr {$total + [dict get $cost $index $chain]}]
      incr index
    }
    if {$best_cost eq "" || $total < $best_cost} {
      set best_cost $total
      set best $order
    }
  }
  return $best
}

proc scan_permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [scan_permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

# Core chains: each from its scan_in port through its tile, as the RTL
# connects them, then a run of the hub's core flops to its scan_out port.
proc scan_stitch_core {block runs} {
  set tiles [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ofw_tile"} {
      regexp {(\d+)$} [$inst getName] -> chain
      dict set tiles $chain $inst
    }
  }
  if {[dict size $tiles] != [llength $runs]} {
    utl::error FLW 965 "[dict size $tiles] tiles for [llength $runs] core chains"
  }
  foreach run $runs chain [scan_assign $block $runs $tiles] {
    set tile [dict get $tiles $chain]
    set from [scan_output_net $block [tile_scan_pin $tile scan_out]]
    set last [scan_link $block $from $run]
    scan_end $block [$block findBTerm "scan_out\[$chain\]"] $last
    utl::info FLW 962 "scan chain $chain: [$tile getName], then [llength $run] hub flops"
  }
}

proc scan_stitch_fabric {block flops} {
  set buffer [scan_port_buffer $block [$block findBTerm {scan_in[8]}]]
  set last [scan_link $block [[$buffer findITerm Y] getNet] $flops]
  scan_end $block [$block findBTerm {scan_out[8]}] $last
  utl::info FLW 963 "scan chain 8: [llength $flops] fabric flops"
}

# Equal runs of an ordered list
proc scan_split {order count} {
  set runs {}
  set total [llength $order]
  set start 0
  for {set k 1} {$k <= $count} {incr k} {
    set stop [expr {$k * $total / $count}]
    lappend runs [lrange $order $start [expr {$stop - 1}]]
    set start $stop
  }
  return $runs
}

# Flops grouped by the clock net at their clock pin, the groups in serpentine
# order of their centres, and each group walked from the flop nearest the
# last one placed. A chain then steps from one clock leaf to another only
# between groups.
proc scan_cluster_order {flops strip_width} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {net members} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [scan_center $flop] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set strip [expr {int($x / $strip_width)}]
    set along [expr {$strip % 2 == 0 ? -$y : $y}]
    lappend keyed [list $strip $along $net]
  }
  set order {}
  set bounds {}
  set here ""
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set left [dict get $groups [lindex $entry 2]]
    if {$here eq ""} {
      set here [scan_center [lindex [scan_order $left $strip_width] 0]]
    }
    while {[llength $left]} {
      set best 0
      set best_distance ""
      set index 0
      foreach flop $left {
        set distance [scan_distance $here [scan_center $flop]]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $flop
      set here [scan_center $flop]
    }
    lappend bounds [llength $order]
  }
  return [list $order $bounds]
}

# Runs of about equal length, cut at a group boundary where one lies within
# a fiftieth of the total of the even cut
proc scan_split_at {order bounds count} {
  set total [llength $order]
  set slack [expr {$total / 50}]
  set runs {}
  set start 0
  for {set k 1} {$k <= $count} {incr k} {
    set stop [expr {$k * $total / $count}]
    if {$k < $count} {
      set nearest ""
      foreach bound $bounds {
        if {$nearest eq "" || abs($bound - $stop) < abs($nearest - $stop)} {
          set nearest $bound
        }
      }
      if {$nearest ne "" && abs($nearest - $stop) <= $slack} {
        set stop $nearest
      }
    }
    lappend runs [lrange $order $start [expr {$stop - 1}]]
    set start $stop
  }
  return $runs
}
