# Netlist and estimated parasitics of a placed top, for flat timing in development mode

set platform $::env(FLOW_HOME)/platforms/asap7

foreach vt {R L SL} {
  foreach name {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                SEQ_${vt}VT_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $name]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(PLACED_ODB)

# Taps and fillers have no timing view and stay out of the netlist. The
# tiles and SRAMs are kept, and get their models in the timing session.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} continue
    if {[llength [get_lib_cells -quiet [$master getName]]] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
