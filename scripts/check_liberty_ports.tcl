# Port timing of a hand-off Liberty model in a wrapper of its own, in sta

read_liberty $::env(CHECK_DRIVER_LIB)
read_liberty $::env(CHECK_LIBERTY)
read_liberty -min $::env(CHECK_MIN_LIBERTY)
read_verilog $::env(CHECK_WRAPPER)
link_design $::env(CHECK_TOP)
read_sdc $::env(CHECK_CONSTRAINTS)

# Worst slack at each port, setup (max) and hold (min), in ps
set rows {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    foreach end $ends {
      if {[$end is_check] || [$end is_output_delay]} {
        lappend rows [join [list [get_full_name $port] $side [format %.2f [sta::time_sta_ui [$end slack]]]] \t]
      }
    }
  }
}
set file [open $::env(CHECK_OUT) w]
puts $file [join $rows \n]
close $file
puts "check_liberty_ports: [llength $rows] port slacks of [file tail $::env(CHECK_LIBERTY)]"
