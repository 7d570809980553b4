# Scan chain check: every register on one chain from scan_in to scan_out

set block [ord::get_db_block]
set scan_in_port [$block findBTerm [get_full_name [get_ports scan_in*]]]
set scan_out_port [$block findBTerm [get_full_name [get_ports scan_out*]]]
set scan_enable_port [$block findBTerm scan_en]

# registers
set registers {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    dict set registers [$inst getName] 0
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
    utl::error FLW 931 "[$inst getName] ($master_name) is not a scan flop"
  }
}

# Sinks of a net, seen through buffers and inverters, with their inversion.
# Repair may have buffered any net of the chain or the enable.
proc scan_sinks {net} {
  set sinks {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net inverted
    set frontier [lrange $frontier 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list $bterm port $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set flip [string match INV* $master_name]
            lappend frontier [list [$output getNet] [expr {$inverted ^ $flip}]]
          }
        }
      } else {
        lappend sinks [list $inst [[$iterm getMTerm] getName] $inverted]
      }
    }
  }
  return $sinks
}

# walk the chain
set length 0
set net [$scan_in_port getNet]
while 1 {
  set next {}
  foreach sink [scan_sinks $net] {
    lassign $sink object pin
    if {$pin eq "SI" || ($pin eq "port" && $object eq $scan_out_port)} {
      lappend next $object $pin
    }
  }
  if {[llength $next] != 2} {
    utl::error FLW 932 "scan chain splits or breaks after $length flops"
  }
  lassign $next object pin
  if {$pin eq "port"} {
    break
  }
  set name [$object getName]
  if {[dict get $registers $name]} {
    utl::error FLW 933 "scan chain passes $name twice"
  }
  dict set registers $name 1
  incr length
  set net [[$object findITerm QN] getNet]
}

set unchained [dict size [dict filter $registers value 0]]
if {$unchained} {
  utl::error FLW 934 "$unchained of [dict size $registers] scan flops are not on the chain"
}

# enable at every flop, not inverted
set enabled 0
foreach sink [scan_sinks [$scan_enable_port getNet]] {
  lassign $sink object pin inverted
  if {$pin eq "SE" && !$inverted} {
    incr enabled
  }
}
if {$enabled != [dict size $registers]} {
  utl::error FLW 935 "scan_en reaches $enabled of [dict size $registers] SE pins"
}
utl::info FLW 936 "scan chain: $length flops from [$scan_in_port getName] to [$scan_out_port getName], scan_en on every SE"
