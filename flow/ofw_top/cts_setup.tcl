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
