# Stage figures by corner, and the clock arrival at the macros

proc top_stage_report {stage} {
  set setup_wns [sta::worst_slack -scene slow -max]
  set setup_tns [sta::total_negative_slack -scene slow -max]
  set hold_wns [sta::worst_slack -scene fast -min]
  set hold_tns [sta::total_negative_slack -scene fast -min]
  utl::info FLW 971 [format "%s: setup WNS %.1f ps, TNS %.1f ps at slow; hold WNS %.1f ps, TNS %.1f ps at fast" \
    $stage $setup_wns $setup_tns $hold_wns $hold_tns]

  # hub registers against the tiles' and SRAMs' clock pins, slow corner
  set count 0
  set sum 0
  set slew 0
  set earliest ""
  set latest ""
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set clocks [get_property $pin clocks]
    if {[get_property [get_cells -of_objects $pin] ref_name] in {ofw_tile fakeram_256x128}} {
      continue
    }
    if {$arrival ne "" && [llength $clocks] == 1 && [get_property $clocks full_name] eq "core_clk"} {
      incr count
      set sum [expr {$sum + $arrival}]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  utl::info FLW 972 [format "%s: clock slew at the registers %.1f ps at most" $stage $slew]
  if {$count > 0} {
    utl::info FLW 973 [format "%s: core_clk at %d hub registers: mean %.1f ps, from %.1f to %.1f ps" \
      $stage $count [expr {$sum / $count}] $earliest $latest]
  }
  set holds 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
      incr holds
    }
  }
  utl::info FLW 975 "$stage: $holds hold buffers"
  set macro_pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name == ofw_tile"] {
    lappend macro_pins [get_pins [get_full_name $cell]/core_clk]
  }
  foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
    lappend macro_pins [get_pins [get_full_name $cell]/clk]
  }
  foreach pin $macro_pins {
    utl::info FLW 974 [format "%s: %s arrival %.1f ps, slew %.1f ps" $stage [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
  }

  report_clock_skew -setup -scenes slow
  report_clock_skew -hold -scenes fast
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}
