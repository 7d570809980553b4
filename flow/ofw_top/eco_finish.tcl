# ECO finish: the nets that the ECO's route left with a violation are routed
# again, twice at most. The keep-outs stay for the timing round.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_routed.odb 6_eco_routed.sdc
source [file join [file dirname [info script]] eco_route.tcl]
eco_route_rounds $::env(REPORTS_DIR)/6_eco_drc.rpt
orfs_write_db $::env(RESULTS_DIR)/6_eco_clean.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_eco_clean.sdc
