# ofw_top settings that let signals route on M8

read_db $::env(IN_ODB)
write_db $::env(OUT_ODB)
set file [open $::env(OUT_SETTINGS) w]
puts $file {set env(MAX_ROUTING_LAYER) "M8"}
close $file
