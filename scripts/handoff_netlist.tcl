# Netlist of a routed level with its supply connections

read_db $::env(HANDOFF_ODB)

# physical-only cells left out (fill, decap, taps, end caps, antenna cells)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [string match "ENDCAP*" [$master getType]]
        || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_OUT_NETLIST)
puts "handoff_netlist: $::env(HANDOFF_OUT_NETLIST), [llength $physical] physical-only cells left out"
