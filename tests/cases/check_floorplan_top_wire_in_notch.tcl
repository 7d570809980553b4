# ofw_top placement as it is, with a DEF whose one signal net runs a short M7
# segment inside the notch

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set x [expr {[$die xMax] / 2 + 5000}]
set y [expr {[$die yMax] - 100000}]

set def [file rootname $::env(OUT_ODB)].def
set file [open $def w]
puts $file "VERSION 5.8 ;"
puts $file "DESIGN ofw_top ;"
puts $file "UNITS DISTANCE MICRONS 1000 ;"
puts $file "NETS 1 ;"
puts $file "    - stray ( PIN wake_irq )"
puts $file "      + ROUTED M7 ( $x $y ) ( * [expr {$y + 2000}] ) ;"
puts $file "END NETS"
puts $file "END DESIGN"
close $file

write_db $::env(OUT_ODB)
set file [open $::env(OUT_SETTINGS) w]
puts $file "set ::env(CHECK_DEF) $def"
close $file
