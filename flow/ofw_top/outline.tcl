# Die outline of ofw_top for the flow's settings, from the tile abstract

read_lef $::env(TECH_LEF)
read_lef $::env(TILE_LEF)
read_lef $::env(SRAM_LEF)
source [file join [file dirname [info script]] plan.tcl]

set die [format "0 0 %.3f %.3f" $plan::box_width $plan::box_height]
set core [format "%.3f %.3f %.3f %.3f" {*}$plan::core]
set file [open $::env(OUTLINE_FILE) w]
puts $file "export DIE_AREA = $die"
puts $file "export CORE_AREA = $core"
close $file
puts "ofw_top die $die from a tile of $plan::tile_width x $plan::tile_height"
