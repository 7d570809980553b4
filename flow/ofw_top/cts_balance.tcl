# Clock groups moved onto branches that bring their registers to the mean,
# after scan_procs.tcl, whose scan_release it uses

# The tree builder hangs the hub's clock gates on the tiles' macro tree and
# balances each by the delay of its own gated tree, while the register tree
# takes its own path. Each group, a clock gate with its registers or a leaf
# buffer of the register tree, is moved to the branch within reach whose
# arrival brings the group's registers nearest to the hub's mean.

proc balance_fanout_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set output [$inst findITerm Y]
    } elseif {[string match ICG* $master]} {
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      lappend pins $iterm
      continue
    } else {
      continue
    }
    if {[$output getNet] ne "NULL"} {
      lappend pins {*}[balance_fanout_pins [$output getNet]]
    }
  }
  return $pins
}

proc balance_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc balance_mean {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set arrival [balance_arrival $iterm]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Nets of the tree below the clock port through buffers alone
proc balance_branches {net} {
  set branches [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend branches {*}[balance_branches [$output getNet]]
      }
    }
  }
  return $branches
}

# Repeaters every 60 um on a feed from a branch, across first and then up or
# down; returns the net that reaches the far end.
proc balance_feed {block parent name from to repeaters} {
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  lassign $from from_x from_y
  lassign $to to_x to_y
  set span_x [expr {$to_x - $from_x}]
  set span_y [expr {$to_y - $from_y}]
  set length [expr {abs($span_x) + abs($span_y)}]
  for {set k 1} {$k <= $repeaters} {incr k} {
    set along [expr {$length * $k / ($repeaters + 1)}]
    if {$along <= abs($span_x)} {
      set x [expr {$from_x + ($span_x < 0 ? -$along : $along)}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($span_y < 0 ? -1 : 1) * ($along - abs($span_x))}]
    }
    set buffer [odb::dbInst_create $block $master ${name}_feed$k]
    set net [odb::dbNet_create $block clknet_${name}_feed$k]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set parent $net
  }
  return $parent
}

# Repeaters a feed of this length needs, and what they add to its arrival
# at the slow corner: about 25 ps each, and 10 ps more in the choice, so a
# repeater has to earn its place.
proc balance_repeaters {distance} {
  return [expr {max(0, int(ceil($distance / 60.0)) - 1)}]
}

proc balance_groups {block root target tolerance reach wire_delay} {
  set dbu [$block getDbUnitsPerMicron]
  set branches [balance_branches $root]

  # groups: top clock gates and register leaves, on the ungated tree
  set groups {}
  foreach net $branches {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend groups $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        set registers 0
        foreach load [$output getITerms] {
          if {[$load isInputSignal] && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
            incr registers
          }
        }
        if {$registers} {
          lappend groups $iterm
        }
      }
    }
  }

  # worst groups first
  set keyed {}
  foreach input $groups {
    set inst [$input getInst]
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
    set mean [balance_mean [balance_fanout_pins [$output getNet]]]
    if {$mean ne ""} {
      lappend keyed [list [expr {abs($mean - $target)}] $input]
    }
  }
  set groups {}
  foreach entry [lsort -real -decreasing -index 0 $keyed] {
    lappend groups [lindex $entry 1]
  }

  # A group hangs only on a net that feeds other buffers or gates, never on
  # a leaf beside its registers.
  set inner {}
  foreach net $branches {
    set leaf 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      lappend inner $net
    }
  }

  # Each branch takes few extra groups, since the arrivals measured
  # before the moves would no longer hold on a branch that takes many.
  set per_branch 4
  set added [dict create]
  set moved 0
  set left {}
  foreach input $groups {
    set inst [$input getInst]
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
    set pins [balance_fanout_pins [$output getNet]]
    set mean [balance_mean $pins]
    set arrival [balance_arrival $input]
    if {$mean eq "" || $arrival eq "" || abs($mean - $target) <= $tolerance} {
      continue
    }
    set wanted [expr {$arrival + $target - $mean}]
    lassign [$input getAvgXY] found x y
    set current [$input getNet]
    set best $current
    set best_error [expr {abs($mean - $target)}]
    set own [balance_branches [$output getNet]]
    foreach net $inner {
      if {$net eq $current || $net in $own} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      if {$distance > $reach} {
        continue
      }
      if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $per_branch} {
        continue
      }
      set repeaters [balance_repeaters $distance]
      set estimate [expr {[balance_arrival $driver] + $wire_delay * $distance + 25.0 * $repeaters}]
      set error [expr {abs($estimate - $wanted) + 10.0 * $repeaters}]
      if {$error < $best_error - $tolerance / 2} {
        set best $net
        set best_error $error
        set best_repeaters $repeaters
        set best_from [list $driver_x $driver_y]
      }
    }
    if {$best ne $current} {
      dict incr added [$best getName]
      $input disconnect
      $input connect [balance_feed $block $best [string map {/ _ \\ {} [ _ ] _} [$inst getName]] \
        $best_from [list $x $y] $best_repeaters]
      lappend left [$current getName]
      incr moved
      utl::info FLW 966 [format "%s: registers at %.0f ps, moved to %s over %d repeaters, about %.0f ps off" \
        [$inst getName] $mean [$best getName] $best_repeaters $best_error]
    }
  }
  foreach name [lsort -unique $left] {
    scan_release [$block findNet $name]
  }
  return $moved
}

# mean core_clk arrival at the hub's registers
proc balance_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property $clocks full_name] ne "core_clk"
        || [get_property [get_cells -of_objects $pin] ref_name] in {ofw_tile fakeram_256x128}} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Clock buffers whose loads see an edge slower than the limit at the slow
# corner go up a size, twice at most, and leaves still too slow are split.
# Sign-off holds clock edges to 60 ps at the typical corner; built to 55 ps
# at the slow one, the tree keeps room for its routed wires.
proc balance_upsize {limit} {
  set db [ord::get_db]
  set sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set resized 0
  for {set round 0} {$round < 2} {incr round} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      set size [lsearch -exact $sizes $master]
      if {$size < 0 || $size == [llength $sizes] - 1} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set slew 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
      }
      if {$slew > $limit} {
        $inst swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
        incr changed
      }
    }
    incr resized $changed
    estimate_parasitics -placement
    if {!$changed} {
      break
    }
  }

  # A leaf still too slow drives registers spread along a long row, such as
  # an SRAM's pin channel. Its far half gets a buffer of its own, fed from
  # the leaf's own input net.
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $sizes [[$inst getMaster] getName]] < 0} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set slew 0
    set loads {}
    set leaf 1
    lassign [$inst getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
    if {!$leaf || $slew <= $limit || [llength $loads] < 4} {
      continue
    }
    set far [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach load $far {
      set sum_x [expr {$sum_x + [lindex $load 2]}]
      set sum_y [expr {$sum_y + [lindex $load 3]}]
    }
    set name [$inst getName]_far
    set buffer [odb::dbInst_create [ord::get_db_block] [$inst getMaster] $name]
    set far_net [odb::dbNet_create [ord::get_db_block] clknet_$name]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm Y] connect $far_net
    foreach load $far {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $far_net
    }
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    incr resized
  }
  estimate_parasitics -placement
  return $resized
}
