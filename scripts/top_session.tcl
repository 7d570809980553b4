# Timing session of the routed top at one process corner (SS, TT or FF)

# ASAP7's cells in all three threshold voltages, by the flow's file names:
# a glob also takes the later SIMPLE RVT FF file
proc read_asap7_cells {process} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach flavour {RVT LVT SLVT} {
    foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                             SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$version
    }
  }
}

# the cells, the tile's view and the SRAM's, the database, its parasitics
# and constraints, with the clocks propagated; the constraints pick their
# port reference register from the built tree
proc read_top_session {process database parasitics constraints tile_view} {
  read_asap7_cells $process
  read_liberty $tile_view
  read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
  read_db $database
  read_spef $parasitics
  set ::clock_tree_built 1
  read_sdc $constraints
  set_propagated_clock [all_clocks]
}
