# Hold buffers and their chains, in a timing session of the routed top

proc hold_is_buffer {inst} {
  return [regexp {(^|/)hold\d+$} [$inst getName]]
}

proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[hold_is_buffer $inst]} {
      incr count
    }
  }
  return $count
}

# Hold buffers that the present clocks no longer need: along each chain of
# hold buffers in series, from the smallest delay up, while the worst hold
# slack at the chain's output over the loaded corners keeps the margin
# without them. Delays are the earliest arrivals' steps; wires are taken as
# they are.
proc hold_spare_buffers {margin} {
  set spare {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![hold_is_buffer $inst]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [hold_is_buffer [$driver getInst]]} {
      continue
    }
    set chain {}
    set last $inst
    while {1} {
      set input [get_pins [$last getName]/A]
      set output [get_pins [$last getName]/Y]
      lappend chain [list [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}] \
        [$last getName]]
      set driven [$last findITerm Y]
      set loads [lsearch -all -inline -not [[$driven getNet] getITerms] $driven]
      if {[llength $loads] != 1 || ![hold_is_buffer [[lindex $loads 0] getInst]]} {
        break
      }
      set last [[lindex $loads 0] getInst]
    }
    set budget [expr {[get_property [get_pins [$last getName]/Y] slack_min] - $margin}]
    foreach item [lsort -real -index 0 $chain] {
      lassign $item delay name
      if {$delay > $budget} {
        break
      }
      set budget [expr {$budget - $delay}]
      lappend spare $name
    }
  }
  return $spare
}
