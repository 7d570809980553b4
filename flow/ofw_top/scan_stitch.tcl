# Nine scan chains by location: eight on the core clock through the tiles,
# one on the fabric clock

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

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

# Serpentine over vertical strips about 8 um wide, down one strip and up the
# next, so that neighbours on a chain sit close together.
proc scan_order {flops strip_width} {
  set keyed {}
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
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
      return $pin
    }
  }
  utl::error FLW 964 "[$tile getName] has no $name pin"
}

# A tie left with nothing to drive goes, with its net.
proc scan_release {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# SI of each element from the output of the one before
proc scan_link {block from_net elements} {
  set previous $from_net
  foreach element $elements {
    lassign $element inst input output
    set iterm [$inst findITerm $input]
    set old [$iterm getNet]
    $iterm disconnect
    scan_release $old
    $iterm connect $previous
    set out [$inst findITerm $output]
    set previous [$out getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $out connect $previous
    }
  }
  return $previous
}

# The RTL ties the scan outputs low, and each chain ends at its port instead.
proc scan_end {port net} {
  set tied [$port getNet]
  $port disconnect
  scan_release $tied
  $port connect $net
}

proc scan_start {block port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
  }
  return $net
}

set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [scan_clock_root [$inst findITerm CLK]] {
    core_clk { lappend core_flops $inst }
    fab_clk { lappend fabric_flops $inst }
    default { utl::error FLW 961 "[$inst getName] has no clock from core_clk or fab_clk" }
  }
}

set strip_width [expr {8.0 * $dbu}]

# Core chains: the hub's core flops in eight equal runs, each run ending in
# the tile nearest to it along the serpentine.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ofw_tile"} {
    set box [$inst getBBox]
    lappend tiles [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $inst]
  }
}
set tiles [lsort -integer -index 0 [lsort -integer -index 1 $tiles]]
set order [scan_order $core_flops $strip_width]
set count [llength $order]
set start 0
for {set k 0} {$k < 8} {incr k} {
  set tile [lindex $tiles $k 2]
  regexp {(\d+)$} [$tile getName] -> chain
  set stop [expr {($k + 1) * $count / 8}]
  set elements {}
  foreach flop [lrange $order $start [expr {$stop - 1}]] {
    lappend elements [list $flop SI QN]
  }
  lappend elements [list $tile [tile_scan_pin $tile scan_in] [tile_scan_pin $tile scan_out]]
  set from [scan_start $block [$block findBTerm "scan_in\[$chain\]"]]
  set last [scan_link $block $from $elements]
  scan_end [$block findBTerm "scan_out\[$chain\]"] $last
  utl::info FLW 962 "scan chain $chain: [expr {$stop - $start}] hub flops, then [$tile getName]"
  set start $stop
}

# fabric chain
set elements {}
foreach flop [scan_order $fabric_flops $strip_width] {
  lappend elements [list $flop SI QN]
}
set from [scan_start $block [$block findBTerm {scan_in[8]}]]
set last [scan_link $block $from $elements]
scan_end [$block findBTerm {scan_out[8]}] $last
utl::info FLW 963 "scan chain 8: [llength $fabric_flops] fabric flops"
