# Clock tree wires and slew limit

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M7 at 12 to 20.
set_wire_rc -clock -layer M5
set_max_transition -clock_path $::env(TOP_CLOCK_SLEW) [all_clocks]

# SRAM clock pins off the tree
# The tree builder puts the SRAMs on the tiles' macro tree, which balances
# them to the tiles' insertion delay, well ahead of the hub's flops. They are
# taken off here and joined to the register tree once it is built.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set iterm [$inst findITerm clk]
    lappend ::sram_clock_nets [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
  }
}
utl::info FLW 961 "[expr {[llength $::sram_clock_nets] / 2}] SRAM clock pins taken off the tree"

# Clock gates beside their registers
# Global placement leaves a clock gate by its enable logic, and the tree
# builder hangs the gate's tree from wherever it stands: on the block of
# commit a02e5cf the tails' gates stood 100 to 120 um from their registers,
# and the first buffers of their trees read 123 ps at SS. Each gate more
# than 10 um from its registers' centre goes onto the register nearest that
# centre; the tree stage's legalization moves it aside, and its repair
# buffers the longer enable.
set gates_moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]
  lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set off [expr {(abs($gate_x - $centre_x) + abs($gate_y - $centre_y)) / double($dbu)}]
  if {$off <= 10.0} {
    continue
  }
  set nearest ""
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest [$iterm getInst]
      set best $distance
    }
  }
  $inst setLocation {*}[$nearest getLocation]
  $inst setPlacementStatus PLACED
  incr gates_moved
  utl::info FLW 969 [format "%s moved %.1f um to its %d loads" [$inst getName] $off [llength $loads]]
}
utl::info FLW 969 "$gates_moved clock gates moved to their registers"
