# Scan chains of a stitched database: clock, length and inversion of each

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# A tile macro's own chain counts by the tile's table: "chain clock length inversion".
set macro_length 0
set macro_inversion 0
if {[info exists ::env(SCAN_MACRO_CHAINS)]} {
  set table [open $::env(SCAN_MACRO_CHAINS)]
  set rows [split [string trim [read $table]] "\n"]
  close $table
  if {[llength $rows] != 1} {
    utl::error FLW 981 "$::env(SCAN_MACRO_CHAINS) must hold exactly one chain"
  }
  lassign [lindex $rows 0] -> -> macro_length macro_inversion
}

proc is_repeater {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

proc is_inverter {master_name} {
  return [regexp {^(INV|CKINV)} $master_name]
}

# Clock port behind a clock pin, through repeaters and clock gates, with a
# leading ! for an inverted clock
proc clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "!" : ""}][$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $master_name]} {
      set inverted [expr {$inverted ^ [is_inverter $master_name]}]
      set net [[$driver findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

# Chain elements fed by a net, seen through repeaters: scan flops by SI, tile
# macros by scan_in, and scan output ports
proc chain_sinks {net} {
  set sinks {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net inverted
    set frontier [lrange $frontier 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list $bterm port $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_repeater $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [list [$output getNet] [expr {$inverted ^ [is_inverter $master_name]}]]
          }
        }
      } elseif {[string match SDFH* $master_name] && $pin eq "SI"} {
        lappend sinks [list $inst flop $inverted]
      } elseif {[$master isBlock] && [regexp {^scan_in(\[0\])?$} $pin]} {
        lappend sinks [list $inst macro $inverted]
      }
    }
  }
  return $sinks
}

proc macro_pin {inst name} {
  foreach pin [list $name "$name\[0\]"] {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  utl::error FLW 982 "[$inst getName] has no $name pin"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}

# walk each chain from its input port
set results {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^scan_in(\[(\d+)\])?$} $port -> -> index]} {
    continue
  }
  if {$index eq ""} {
    set index 0
  }
  set length 0
  set inversion 0
  set clocks {}
  set net [$bterm getNet]
  while 1 {
    if {$net eq "NULL"} {
      utl::error FLW 983 "chain $index is open after $length flops"
    }
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      utl::error FLW 984 "chain $index has [llength $sinks] successors after $length flops"
    }
    lassign [lindex $sinks 0] object kind inverted
    set inversion [expr {$inversion ^ $inverted}]
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {$kind eq "macro"} {
      dict set clocks [clock_root [macro_pin $object core_clk]] 1
      incr length $macro_length
      set inversion [expr {$inversion ^ $macro_inversion}]
      set net [[macro_pin $object scan_out] getNet]
      continue
    }
    set name [$object getName]
    if {[dict get $flops $name]} {
      utl::error FLW 985 "chain $index passes $name twice"
    }
    dict set flops $name 1
    dict set clocks [clock_root [$object findITerm CLK]] 1
    incr length
    set inversion [expr {$inversion ^ 1}]
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne [string map {scan_in scan_out} $port]} {
    utl::error FLW 986 "chain $index ends at $end"
  }
  if {[dict size $clocks] != 1} {
    utl::error FLW 987 "chain $index has clocks [dict keys $clocks]"
  }
  lappend results [list $index [dict keys $clocks] $length $inversion]
  utl::info FLW 988 "chain $index: $port to $end, [dict keys $clocks], $length flops, inversion $inversion"
}

set unchained [dict size [dict filter $flops value 0]]
if {$unchained} {
  utl::error FLW 989 "$unchained of [dict size $flops] scan flops are on no chain"
}
if {[llength $results] == 0} {
  utl::error FLW 990 "no scan_in port"
}

set table [open $::env(SCAN_CHAINS) w]
foreach row [lsort -integer -index 0 $results] {
  puts $table [join $row " "]
}
close $table
