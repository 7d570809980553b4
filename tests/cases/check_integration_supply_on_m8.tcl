# Bad input for check_integration: the VDD pin on M8, under the block's own M9
set start [string first "\n  PIN VDD\n" $lef_text]
set end [string first "\n  END VDD\n" $lef_text]
if {$start < 0 || $end < $start} {
  error "no pin VDD in the LEF"
}
set lef_text [string replace $lef_text $start $end [string map {"LAYER M9 ;" "LAYER M8 ;"} [string range $lef_text $start $end]]]
