# Hub register clock pins of the ECO stages

# Clock pins of the hub's flops on core_clk alone, as sta pins
proc eco_hub_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property $clocks full_name] ne "core_clk"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}
