# Pin table of the block's hand-off LEF by edge, as reStructuredText

read_lef $::env(TECH_LEF)
read_lef $::env(BLOCK_LEF)
set master [[ord::get_db] findMaster ofw_top]
if {$master eq "NULL"} {
  error "no macro ofw_top in $::env(BLOCK_LEF)"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

proc microns {value} {
  regsub {\.?0+$} [format %.3f [expr {$value / double($::dbu)}]] ""
}

# the L's inside corner, from the M1 obstructions
set corner_x 0
set corner_y 0
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M1"} {
    continue
  }
  if {[$box xMax] == $width} {
    set corner_y [expr {max($corner_y, [$box yMax])}]
  }
  if {[$box yMax] == $height} {
    set corner_x [expr {max($corner_x, [$box xMax])}]
  }
}

# Each signal pin by its bus, with its edge, layers and place along the edge
set groups [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies $mterm
    continue
  }
  set bus [regsub {\[\d+\]$} $name ""]
  set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : ""}]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMin] == 0} {
        set edge "bottom"
        set place $x
      } elseif {[$box yMax] == $corner_y && [$box xMin] >= $corner_x} {
        set edge "notch, lower side"
        set place $x
      } elseif {[$box xMax] == $corner_x && [$box yMin] >= $corner_y} {
        set edge "notch, left side"
        set place $y
      } else {
        set edge "elsewhere"
        set place $x
      }
      dict set groups $bus direction [string tolower [$mterm getIoType]]
      dict set groups $bus edge $edge
      dict set groups $bus layers [concat [expr {[dict exists $groups $bus layers] ? [dict get $groups $bus layers] : {}}] \
        [[$box getTechLayer] getName]]
      dict set groups $bus places [concat [expr {[dict exists $groups $bus places] ? [dict get $groups $bus places] : {}}] \
        [list [list $place $bit]]]
    }
  }
}

# one row a bus, ordered by edge and place
set rows {}
dict for {bus group} $groups {
  set places [lsort -integer -index 0 [dict get $group places]]
  set first [lindex $places 0]
  set last [lindex $places end]
  set axis [expr {[string match "*left side" [dict get $group edge]] ? "y" : "x"}]
  if {[llength $places] == 1} {
    set name $bus
    set span "$axis [microns [lindex $first 0]]"
  } else {
    set bits [lmap place $places {lindex $place 1}]
    set name "$bus\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]"
    set span "$axis [microns [lindex $first 0]] to [microns [lindex $last 0]]"
    if {$bits eq [lsort -integer $bits] || $bits eq [lsort -integer -decreasing $bits]} {
      append span ", bit [lindex $first 1] first"
    } else {
      append span ", bits interleaved with other pins"
    }
  }
  lappend rows [list [dict get $group edge] [lindex $first 0] $name [dict get $group direction] \
    [join [lsort -unique [dict get $group layers]] ", "] $span]
}
set rows [lsort -index 0 [lsort -integer -index 1 $rows]]

set header {edge pins direction layers position}
set table {}
foreach row $rows {
  lassign $row edge place name direction layers span
  lappend table [list $edge "``$name``" $direction $layers "$span"]
}
set widths {}
for {set column 0} {$column < 5} {incr column} {
  set widest [string length [lindex $header $column]]
  foreach row $table {
    set widest [expr {max($widest, [string length [lindex $row $column]])}]
  }
  lappend widths $widest
}
proc line {cells widths} {
  set parts {}
  foreach cell $cells width $widths {
    lappend parts [format "%-${width}s" $cell]
  }
  string trimright [join $parts "  "]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set out [list $rule [line $header $widths] $rule]
foreach row $table {
  lappend out [line $row $widths]
}
lappend out $rule

# supply straps on M9
lappend out "" "Supply pins (all on M9, vertical straps):" ""
foreach mterm $supplies {
  set straps {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  set lefts [lsort -unique -integer [lmap strap $straps {lindex $strap 0}]]
  set layers [lsort -unique [lmap strap $straps {lindex $strap 4}]]
  set strap [lindex $straps 0]
  lappend out "* ``[$mterm getName]`` ([string tolower [$mterm getSigType]]): [llength $lefts] straps on [join $layers {, }],\
 [microns [expr {[lindex $strap 1] - [lindex $strap 0]}]] um wide, left edges at x [join [lmap left $lefts {microns $left}] {, }]"
}

set file [open $::env(PIN_TABLE) w]
puts $file [join $out \n]
close $file
puts "handoff_pin_table: $::env(PIN_TABLE), [llength $rows] pin groups, [llength $supplies] supply pins"
