# Scan chains after global placement: eight on the core clock, each through
# its tile and then a run of hub flops, and one on the fabric clock. The
# order within the runs is set again once the clock tree is built.

source [file join [file dirname [info script]] scan_procs.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flops [scan_flops $block]
set strip_width [expr {8.0 * $dbu}]

scan_stitch_core $block [scan_split [scan_order [dict get $flops core_clk] $strip_width] 8]
scan_stitch_fabric $block [scan_order [dict get $flops fab_clk] $strip_width]
