# Routed top with five leaf buffers of the register tree chained behind the
# latest leaf, each feeding the next, so that the registers of the last one
# arrive some five buffer delays after every other hub register

source [file join [file dirname [info script]] .. .. scripts top_session.tcl]
read_top_session SS $::env(IN_ODB) $::env(IN_SPEF) $::env(IN_SDC) $::env(TILE_LIB)

proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc leaf_mean {net} {
  global register_objects
  set sum 0.0
  foreach pin [dict get $register_objects [$net getName]] {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength [dict get $register_objects [$net getName]]]}]
}

# Whether a net hangs below the clock port through buffers alone
proc ungated {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# hub registers by clock net
set register_pins [dict create]
set register_objects [dict create]
set clock_nets [dict create]
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_property $clocks full_name] ne "core_clk"
      || [get_property [get_cells -of_objects $pin] ref_name] in {ofw_tile fakeram_256x128}} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict set clock_nets [$net getName] $net
  dict lappend register_pins [$net getName] [get_full_name $pin]
  dict lappend register_objects [$net getName] $pin
  set sum [expr {$sum + [arrival $pin]}]
  incr count
}
set mean [expr {$sum / $count}]

# leaf buffers of the ungated tree: a buffer whose net feeds registers and no
# further buffer or gate
set leaves {}
foreach net [dict values $clock_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inner 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set inner 1
    }
  }
  if {!$inner && [ungated $net]} {
    lappend leaves [list [leaf_mean $net] [$driver getInst] $net]
  }
}
# The latest leaf takes the chain. The chained leaves are those nearest the
# mean with four registers or more.
set latest [lindex [lsort -real -decreasing -index 0 $leaves] 0]
set ranked {}
foreach leaf $leaves {
  if {$leaf ne $latest && [llength [dict get $register_pins [[lindex $leaf 2] getName]]] >= 4} {
    lappend ranked [list [expr {abs([lindex $leaf 0] - $mean)}] {*}[lrange $leaf 1 2]]
  }
}
if {[llength $ranked] < 5} {
  puts "check_clock_tree_late_leaf: only [llength $ranked] leaf buffers to chain"
  exit 1
}
set chain [lrange [lsort -real -index 0 $ranked] 0 4]
set before [leaf_mean [lindex $chain end 2]]
set parent [lindex $latest 2]
puts [format "check_clock_tree_late_leaf: hub mean %.1f ps, latest leaf %s at %.1f ps" $mean [[lindex $latest 1] getName] [lindex $latest 0]]
foreach leaf $chain {
  lassign $leaf off inst net
  set input [$inst findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $parent
  puts "check_clock_tree_late_leaf: moved [$inst getName]/A from [$old getName] to [$parent getName]"
  set parent $net
}

# registers of the last leaf, as the check names them
set registers [dict get $register_pins [$parent getName]]
set file [open $::env(OUT_REGISTERS) w]
puts $file [join $registers \n]
close $file
puts [format "check_clock_tree_late_leaf: %d registers behind %s now at %.1f ps, were at %.1f ps" \
  [llength $registers] [[$parent getFirstOutput] getName] [leaf_mean $parent] $before]
write_db $::env(OUT_ODB)
