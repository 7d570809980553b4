# Stage figures by corner

proc tile_stage_report {stage} {
  set setup_wns [sta::worst_slack -scene slow -max]
  set setup_tns [sta::total_negative_slack -scene slow -max]
  set hold_wns [sta::worst_slack -scene fast -min]
  set hold_tns [sta::total_negative_slack -scene fast -min]
  set slew 0
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  utl::info FLW 941 [format "%s: setup WNS %.1f ps, TNS %.1f ps at slow; hold WNS %.1f ps, TNS %.1f ps at fast" \
    $stage $setup_wns $setup_tns $hold_wns $hold_tns]
  utl::info FLW 942 [format "%s: clock slew at the registers %.1f ps at most" $stage $slew]

  report_clock_skew -setup -scenes slow
  report_clock_skew -hold -scenes fast
  report_clock_latency -scenes slow
  report_clock_latency -scenes fast
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}
