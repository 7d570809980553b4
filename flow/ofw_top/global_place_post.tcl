# After global placement: scan chains, then the clock inputs' foot region

source [file join $::env(TOP_SCRIPTS) scan_stitch.tcl]
source [file join $::env(TOP_SCRIPTS) clock_foot.tcl]
